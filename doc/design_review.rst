Design review
=============

The plan was reviewed before design work against the requirements alone. Each finding below is a case that failed on
the plan as it stood, worked through step by step, and the plan was then fixed. Later changes to the architecture
get the same treatment, and DR-13 is one. DR-16 to DR-21 come from a second reading of the plan against the
requirements, after the first layout had been signed off. Four of them had already been met by earlier fixes, and
their rows say which. DR-22 is a case that failed on the design itself, in its recovery from a stream error. DR-23
to DR-27 come from the review of the one-lane plan, read against the requirements and the specification alone before
its RTL was written, and DR-28 is a case that failed on the design while the one-lane RTL was brought up. DR-29 to
DR-33 come from the reviews of the release 1.2 plan (register-bank clock gating and the interpolator at fixed
scales), read against the requirements and the specification alone before the RTL was written. A second reading of
the plan's later part (one product a tap, at most 32 registers a gate) found no fault, and its point on the gate
check is part of DR-29. DR-34 to DR-38 come from the review of ECO 1 (``sx = 4`` at every width in the one-lane
build), read against the requirements, the specification and the interface document alone before the patch was
written. It found no case that breaks the design, only places where the documents were wrong or silent. The twenty
cases that it worked through and found to hold (zero blanking at ``W = 64`` and 68 with every ``sy``, back-to-back
and ``G_min`` frame changes, the commit check at its boundaries, a core reset in mid-frame) are runs of the ECO's
bench, ``+test=narrow``, ``+test=narrow_changes`` and ``+test=narrow_resets``, which both builds run from release 1.4.
DR-39 to DR-48 come from the review of release 1.4 (ECO 1 in the RTL of both builds, the metal revision in ``ID`` and
the spare cells). It read the changes and ran read-only checks on both builds' databases at scan stitch and on the
final database of trial runs, and it ran no layout, synthesis, sign-off or simulation. The last column names the test
or run that covers each row. A run that does not exist yet, or does not pass yet, is listed as open in the README
and under ``signoff/pending``. The rows of release 1.4 give their state in the fix column, and the release notes
list what stays open.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-1
     - A clipped highlight (``y = 4095``) beside dark pixels keeps the estimate at 16383 through every stage, and
       ``(16383 + 2) >> 2 = 4096`` wraps to 0 in 12 bits, so the brightest pixel comes out black. A model built from
       the same table wraps alike.
     - high
     - The output is rounded and then saturated at 4095.
     - ``+test=frames``: a point light at full scale on a dark field, with 4095 typed in from the specification.
   * - DR-2
     - A stage with gain 0 was gated whole, so stage 3 got no lines. BIST with no frame active gated the line RAMs'
       clocks and March C- failed on eight RAMs. Gates closed in reset kept ``pix_out_valid`` unknown.
     - high
     - A stage's frame gate stays open from its first SOL until its virtual line has drained, and during BIST.
       A gain of 0 closes only the interpolator and the product, sum and gain registers. Every gate is forced on in
       reset.
     - ``+test=frames`` with gains (64, 0, 64); ``+test=bist`` with the pixel input idle; the four-state reset check.
   * - DR-3
     - With frames back to back and a commit that changes ``W`` and stage 3's gain, stage 3 computes the previous
       frame's last lines during the new frame's first lines with the new settings.
     - high
     - The settings set travels with the frame, and each stage loads its own copy at its own frame start.
     - ``+test=frames``: back-to-back frames whose settings differ in every field, each checked with its own set.
   * - DR-4
     - ``W = 1024`` (``L = 512``) then ``W = 64`` (``L' = 32``) with the next SOL ``L`` after the last. The old
       frame's last line is due on the output from ``T + 1536`` to ``T + 2048`` and the new frame's line 0 at
       ``T + 608``, so two lines meet on a port that cannot stall.
     - high
     - When ``L`` changes, the next frame's first SOL comes at least a minimum gap after the last SOL, and an earlier
       one sets the error bit. DR-13 tightens the gap.
     - ``+test=errors``: a change of ``L`` at the shortest legal gap, and one that breaks the rule.
   * - DR-5
     - After one commit with a toggle handshake, a ring reset alone clears req, and the core reads the change as a
       new commit of a reset shadow. A core reset alone with req at 1 makes a request appear after the reset.
     - high
     - Four-phase req and ack handshakes with held data. Both sides reset to idle, and the requester waits for ack
       low after its own reset.
     - ``+test=resets``: each reset alone in mid-traffic with a commit and a grid write in flight, and an access in
       the first cycle after each reset.
   * - DR-6
     - ``W = 960``, ``sx = 6``, two lanes, no blanking. With one column of lookahead, the next line's column 1 gets a
       slot only after the last pair, yet pixel 1 needs it on the next cycle.
     - high
     - Four column slots per interpolator, two ahead, and the fetch bound holds over every interval and every line.
     - ``+test=fetch`` at ``W = 960, sx = 6``, ``W = 480, sx = 5`` and ``W = 256, sx = 4``, zero blanking,
       ``fetch_error`` read back clear.
   * - DR-7
     - A commit during frame ``n``, then a write of the next settings before frame ``n + 1`` starts. Frame ``n + 1``
       gets a set that was never committed, or a mix (``W = 128`` with ``sx = 4``) that breaks the fetch bound.
     - medium
     - A commit copies the shadow into a held committed set with a ``commit_pending`` bit. A second commit while one
       is pending is refused.
     - ``+test=ring``: shadow writes and a second commit while a commit is pending.
   * - DR-8
     - Frame ``N`` loses its EOF and frame ``N + 1`` follows ``L`` later. The block sees one legal frame of twice the
       height, so the promise that the next good frame is exact cannot be kept.
     - medium
     - Exactness is promised from the first frame that starts after an EOF, a reset or a BIST run. The specification
       states the merge, and with blanking a missing SOL at ``L`` closes the frame.
     - ``+test=errors``: a lost EOF with and without blanking.
   * - DR-9
     - In a 121 um core the grid RAM covers ``y = 37`` to 121 and a south RAM ``y = 0`` to 42, so stage 1's pair
       cannot start inside the grid RAM's x-span.
     - medium
     - No south macro shares the grid RAM's x-span, and the stage boundaries follow the pairs.
     - The floorplan check in CI, and the placed picture.
   * - DR-10
     - ``(7,500 + 8,410) / 0.54 = 29,460 um2``, but cell area grows 8 to 24% from the scan netlist to routing, giving
       56 to 61% on the final database.
     - medium
     - The first core is sized for about 15% growth plus taps, and the outline is fixed from routed figures.
     - The utilization figure on the first routed database, in ``runs/``.
   * - DR-11
     - With SDFHx1 clock-to-output of 103 to 125 ps and setup of 25 to 44 ps at SS, 28 ps of uncertainty and 5% OCV,
       a cycle holds about 715 ps of logic, and about 595 ps after a RAM read, not 780 ps.
     - medium
     - The budget comes from the Liberty, and the specification allocates each stage's ten cycles with each multiply
       over two cycles.
     - Placed timing at SS with scan flops, clock gates, OCV and uncertainty, within 5% of the period.
   * - DR-12
     - With about 530 flops in the ring domain and 100 in the tck domain, six core chains carry about 1,395 flops
       each, 27% more shift time than planned.
     - medium
     - Eight core chains of about 1,050 flops, one ring chain and one tck chain.
     - The scan shift simulation through every chain on the final netlist, with each chain's length.
   * - DR-13
     - ``L = 100`` then ``L' = 76`` (``W' = 152``, zero blanking). The plan's gap of ``max(2L, 4L - 3L') + 16`` is
       216 cycles. Stage 2's virtual line for the old frame runs from ``T + 200`` to ``T + 300``, but stage 1 emits
       the new frame's line 0 into stage 2 from ``T + 216 + 76 = T + 292``, so stage 2 must take a new line while it
       still emits its virtual line. Stage 3 needs ``4L - 2L'`` for the same reason.
     - medium
     - The gap is ``max(2L, 3L - L', 4L - 2L') + 16``, one term for each stage. It equals the plan's rule whenever
       ``L' = L``.
     - ``+test=errors``: a change of ``L`` at the shortest legal gap.
   * - DR-14
     - ``W = 324`` with ``sx = 5`` at zero blanking: the last node interval of each line is two beats, too short to
       fetch the next line's column 1 when columns are freed only after the consumer has passed them. Back to back
       into a frame with ``sx = 4`` (``324, sx = 5`` then ``320, sx = 4`` at ``L = 162``), column 2 is needed eight
       beats after it was freed. Found by the stage's own bench after the plan was fixed.
     - medium
     - Columns are freed at the reinit that reads them and both at the line's last interval, which clears the case
       within a frame. The remaining case, back to back into ``sx = 4`` after a short last interval, is a stream
       rule in the specification's kernel fetch section, and breaking it sets ``fetch_error``.
     - ``+test=fetch``: widths off the node interval at ``sx`` of 4, 5 and 6, within a frame and back to back into
       the next, and ``W = 900, sx = 6`` (DR-21). ``W = 320, sx = 4`` back to back after ``W = 324, sx = 5`` at
       zero blanking breaks the stream rule and must set ``fetch_error``.
   * - DR-15
     - At power up, with each reset released after four cycles of its own clock, ``rst_n`` ends about 20 ns before
       the TAP's synchronized reset acts. The core then samples an unknown BIST run level, the BIST state and the
       stages' clock-gate enables become unknown, and ``pix_out_valid`` is unknown once a frame arrives. In silicon
       a random run level can start a short BIST run. Found by the four-state reset check on the netlist.
     - low
     - First a power-up rule, ``rst_n`` released last. DR-16 has since removed the cause: the core holds the run
       level off while ``trst_n`` is low, so ``rst_n`` need only follow ``ring_rst_n``.
     - The four-state reset check releases the resets in the documented order and with ``tck`` stopped, and
       ``check-reset-tap`` shows it failing when ``trst_n`` is released before ``tck`` has run.
   * - DR-16
     - In normal use ``tck`` is stopped and ``trst_n`` is low. The TAP resets on ``tck`` only, so its BIST run flop
       keeps its power-up value, and once ``rst_n`` ends the core can read a random 1 as a run request. The run
       destroys the grid and drops the pixel input, and ``trst_n`` cannot stop it without ``tck``.
     - high
     - The core takes the run level only while its own synchronizer of ``trst_n`` shows the pin high, so with
       ``trst_n`` low no run starts and a run in progress stops, whether ``tck`` runs or not.
     - ``+test=resets``: a run stopped by ``trst_n`` with ``tck`` stopped at the same edge, then a core reset that
       must start no run. The four-state reset check with ``tck`` stopped on the netlist, which shows unknown
       outputs on the previous netlist.
   * - DR-17
     - Frames back to back at ``L = 512``, stage 1's gain 64 and then 0. A stage that loads the new set at the new
       frame's first SOL emits the old frame's last line with gain 0 and its interpolator gated. Loading a line
       later fails the other way (0 to 64), because the gated interpolator has fetched no nodes for line 0.
     - high
     - Already met by DR-3 and DR-2. Each stage keeps the set of the line it takes in and the set of the line it
       emits, the emit set changes at the first output line of a frame, and the interpolator's gate closes only
       while both sides have gain 0.
     - ``+test=frames``: ``W = 1024`` frames back to back with gains (64, 64, 64), (0, 0, 0), (64, 64, 64) and mixed.
       A copy of the stage control that loads the emit set at the frame start, as the plan did, fails that run on
       the last lines of back-to-back frames.
   * - DR-18
     - ``W = 1024`` (``L = 512``) then ``W = 800`` (``L' = 400``). The plan's gap allows the new first SOL 1,040
       cycles after the last one. Stage 3 emits the old virtual line until 2,048, but the new line 0 reaches it at
       1,840, and stage 2 overlaps as well (1,440 against 1,536).
     - high
     - Already met by DR-13. The gap ``max(2L, 3L - L', 4L - 2L') + 16`` is 1,264 cycles here.
     - ``+test=errors``: this pair at the gap and one cycle later, both exact, and one cycle early, which sets
       ``stream_error``.
   * - DR-19
     - A grid command holds the staging register until its acknowledge, a few ring cycles or a whole BIST run
       (about 240 ring cycles). Words for the next node that arrive meanwhile are either lost or change the data
       under the request, and the plan gives a rule only for a second commit.
     - medium
     - Already met in the interface document. ``grid_busy`` is set from the command until the handshake is idle,
       writes to the staging words and the command are ignored meanwhile and set ``grid_refused``, and software
       waits for ``grid_busy`` to clear.
     - ``+test=bist``: a grid write held across a run, with other staging words and a second command sent while
       it is busy.
   * - DR-20
     - The plan restarts the pipeline at the first frame start after an EOF, and also promises exact results from
       the first frame after a reset. After power up no EOF has come, so frame 1 would be dropped. Taking the first
       SOL instead takes a middle line of a frame cut by a reset as line 0.
     - medium
     - After a core reset or a BIST run the input opens at an EOF or after 4,096 cycles without a beat, longer than
       any idle run inside a frame, and the first SOL after that starts a frame. One rule, stated once.
     - ``+test=resets``: a reset in mid-frame with the frame going on, a SOL right after the reset, and the idle
       bound at 4,095 and 4,096 cycles. ``+test=bist``: frames after a run.
   * - DR-21
     - ``W = 900, sx = 6`` at zero blanking: the last node interval is two beats. With columns freed only after the
       pair has passed them, the next line's column 1 gets a slot two cycles before it is needed.
     - medium
     - Already met by DR-14. A column is freed when its interval starts, because the interpolator then holds the
       running coefficients and step, and both columns of the last interval are freed at its start, so the next
       line's columns 0 and 1 are fetched during the line's last two intervals.
     - ``+test=fetch``: ``W = 900, sx = 6`` back to back at zero blanking, ``fetch_error`` read back clear.
   * - DR-22
     - ``W = 1024`` (``L = 512``), then ``W = 64`` (``L = 32``) 600 cycles after its last SOL, which is a stream
       error, then a frame that keeps the rules after that frame's EOF. Every stage still emitted the wide frame's
       last lines when the narrow one arrived, dropped the narrow frame's emits while busy, and ignored its early
       SOLs, so the following frame was lost in stages 2 and 3 and even later frames came out wrong. Found on the
       design while looking for tests for the surviving mutants.
     - high
     - A SOL that is not the frame's next line starts a new frame and drops the rest of the current one, and a new
       frame cuts a line still in flight. Neither acts on a stream that keeps the rules.
     - ``+test=errors``: this case with the following frame at the shortest spacing and at 700 and 1,680 cycles,
       every pixel exact, and a SOL 20 cycles early within a frame followed by a frame at the shortest spacing.
       The design before the fix fails the first of these.
   * - DR-23
     - At one lane the recovery example ``W = 64`` 1,000 cycles after ``W = 1024`` lands on beat 500 of the wide
       frame's last line, whose beats run to cycle 1,022. It exercises the early-SOL rule, not the rule that cuts a
       stage's virtual line short, which the two-lane example (600 cycles at ``L = 512``) exercises.
     - low
     - The one-lane example is 1,200 cycles after the last SOL: after the EOF and after ``L``, inside stage 1's
       virtual line and below ``G_min`` of 3,984.
     - ``+test=errors`` at one lane: the too-soon frame at 1,200 cycles, then a frame that keeps the rules, every
       pixel exact.
   * - DR-24
     - The plan moved two-lane declarations (``spare`` in the line window, ``first_pair`` in the raw delay) into the
       two-lane generate branch. A declaration there takes the branch's scope, so every such flop is renamed in the
       two-lane netlist, which then differs from the released one in names and in what scan and the checks find
       by name.
     - medium
     - Two-lane declarations stay at module scope, and one-lane logic and its own names sit in ``LANES == 1``
       branches beside untouched two-lane statements.
     - Two-lane synthesis of the one-lane RTL, before the DR-28 fix, gave a netlist equal byte for byte to release
       1.0's (90,173 cells, 15,286 registers).
   * - DR-25
     - At about 74,000 cells the one-lane build in the two-lane outline would stand at about 48% utilization, and
       the outline cannot simply shrink in height, because rows between the grid RAM and a south RAM need 14 um.
     - medium
     - The one-lane build has its own outline, derived in the specification's Floorplan section from its own
       synthesis count, with its own macro table.
     - Run ``one-lane-1``: the one-lane layout at its own outline, its sign-off and ``make check-cells``
       (53.7% utilization, 2.00:1).
   * - DR-26
     - The plan's one-lane cell estimate claimed one scaling factor for every unit, while its rows scaled the tap
       arrays by 0.50 and the interpolators by 0.94.
     - low
     - The estimate was replaced by synthesis counts of both builds with the same settings, per unit, in the
       specification's size table.
     - Synthesis of both builds, recorded in ``runs/``.
   * - DR-27
     - The Test section gave about 1,050 flops a ``clk`` chain, the planning figure, while the two-lane build has
       1,847 and the one-lane build about 1,500.
     - low
     - The section gives the measured chain length of each build.
     - ``make check-scan`` on each build's final netlist in runs ``one-lane-1`` and ``two-lane-dr28``.
   * - DR-28
     - A run of one-line frames in error, then a frame that keeps the rules after a valid EOF. The interpolator's
       fetch is left a frame behind, and its line-0 check compares only the line number, so the new frame takes
       the older frame's node columns and comes out wrong from its line 1 (38 pixels of line 0 off by one and
       ``fetch_error`` set for ``W = 256`` lines of 127 beats at ``L = 127`` on the released two-lane RTL). The
       specification promises that frame exact.
     - medium
     - Each slot also carries the frame toggle of its line, and a slot counts as aligned only when it matches
       the emitting frame's toggle, in both builds. The two-lane netlist changes by four flops and a compare in
       each stage, so the two-lane build was laid out and signed off again (run ``two-lane-dr28``).
     - ``+test=errors`` at both lane counts: line periods one cycle short of the line in frames of one line, then
       a frame that keeps the rules, every pixel exact. The RTL without the toggle match fails it.
   * - DR-29
     - Clock gating without a bound on the registers behind a gate split every bank into gates of at most 8
       flops: 1,133 gates over 8,874 bits at one lane, 119 of them with 4 to 7 flops, so the plan's rule of 8
       bits a gate did not hold as stated. The layout then put a clock buffer behind each of 1,116 gates.
     - medium
     - The rule counts bits under one enable (8 or more), and synthesis puts at most 32 registers behind a gate:
       322 gates of 8 to 32 flops at one lane, every enable gating 8 bits or more.
     - ``scripts/gate_check.py`` in ``make test`` on the synthesized and the stitched netlists: every gate
       drives 1 to 32 registers, every enable gates 8 bits or more, no bank of 8 flops or more outside the gates
       keeps a recirculating multiplexer, and every test enable is on ``scan_en`` after the scan swap. It fails
       on the release 1.1 netlist (112 banks on multiplexers), with a bound of 16, and on the synthesized
       netlist's tied test enables.
   * - DR-30
     - The Test section gave the chain lengths of release 1.1, while the wider steps and the dropped upper
       weights change the flop count of both builds.
     - low
     - The section gives the chain lengths of the release 1.2 netlists.
     - ``make check-scan`` on each build's final netlist in runs ``r12-one`` and ``r12-two``.
   * - DR-31
     - With gating alone the one-lane build synthesized to 63,550 cells, about 68,000 placed at release 1.1's
       growth, against the target of 66,000, and the plan gave no figure for the interpolator's saving.
     - medium
     - The weights add up to 512 once scaled, so the vertical blend takes one product a tap
       (``a0 * 512 + (a1 - a0) * w``), which saved another 3,960 cells at synthesis.
     - Run ``r12-one``: the placed cell count of the final database (``make check-cells``).
   * - DR-32
     - The Test section said that every gate's enable is on while the domain's reset is asserted. For a bank
       without a reset, such as the taken settings, that would load the bank in a core reset, which the
       specification says keeps them.
     - low
     - Only a gate in front of registers with a reset opens in reset. Synthesis keeps the reset term in the
       enable of a bank with a reset and none in a bank without one, and the text says so.
     - ``make equivalence`` (netlist against the RTL) and ``+test=resets`` (frames after a core reset under the
       kept settings, exact).
   * - DR-33
     - At the smaller one-lane core (131.76 um high) the grid RAM's south edge lies at 47.76 um, so the pixel
       input pins at 4 to 50 um would reach under the RAM.
     - low
     - The pin regions are derived again from the new outline: the pixel input at 4 to 44 um, the output between
       the east RAMs, and the test pins between the RAM pairs of stages 1 and 2.
     - The floorplan check in ``make test`` (every pin within its region) and run ``r12-one``.
   * - DR-34
     - At one lane, ``W = 64``, ``sx = 4``, ``L = 64``: the Kernel fetch section said that the next line's columns
       0 and 1 are fetched during the line's last two intervals, but its own free rule has column 0 requested in
       interval 1 of 0 to 3. A bench written from the sentence would check the wrong order.
     - low
     - The section says that the fetch walks each line's columns in order and requests each one as soon as a slot
       is free, so the next line's first columns follow the line's last ones.
     - ``+test=narrow`` at one lane: frames at ``W = 64`` and 68 with ``L = W`` and every ``sy``, exact, with
       ``fetch_error`` clear. The grant order itself is not seen at the ports.
   * - DR-35
     - At one lane, ``W = 68``, ``sx = 4``: the section said that a stage reads at most one column in each node
       interval, but the last interval's two frees bring two column requests (4 words) at the start of its 4
       cycles, whose grants run into the next line.
     - low
     - The sentence names the last interval's two requests, and the one-lane load table gives the ``W = 68`` and
       ``W = 64`` rows without a refusal.
     - ``+test=narrow``: the width sweep from 64 to 252 in steps of 4 at 0, 4 and 16 cycles of blanking, exact,
       with ``fetch_error`` clear.
   * - DR-36
     - Back to back at ``L = 64``, ``sx = 6`` and ``W = 64`` into ``sx = 4`` and ``W = 64``: the documents did not
       say which settings choose the columns that fill slots freed before or at a stage's frame start. Taken with
       the old frame's column count, line 0 of the new frame would come out wrong from pixel 16.
     - low (a gap in the documents)
     - The fetch takes each line's columns with the settings of that line's own frame, and the Kernel fetch
       section says so. The same holds for ``sx = 4`` into ``sx = 6`` at ``G_min``.
     - ``+test=narrow_changes``: that case back to back and at ``G_min``, ``sx = 4`` into ``sx = 6`` at
       ``G_min``, and the other frame changes of the review, on a grid whose nodes all differ, every frame exact.
   * - DR-37
     - A BIST run in mid-frame of a ``W = 64`` stream: the Errors and recovery section promised exact results from
       the first frame that the input takes after a BIST run, but BIST destroys the grid, and the reload over the
       ring took about 41,000 cycles (14 frames).
     - low
     - The promise starts from the first frame that starts after the grid has been loaded again.
     - ``+test=narrow_resets``: BIST in mid-frame, the grid reloaded while frames stream, the first two frames
       after the reload exact. A core reset in mid-frame with a commit pending is in the same run.
   * - DR-38
     - Software that commits ``W = 128`` with ``sx = 4`` cannot tell from the interface document whether the build
       accepts it, since the legal settings were only in the specification and both builds give the same ``ID``.
     - low
     - The interface document gives the legal settings with the rule of each build, and says to read
       ``commit_refused`` after a commit.
     - ``+test=narrow`` at both lane counts: the commit matrix (widths, ``sx`` and ``sy`` out of range, a second
       commit while one is pending), ``sx = 4`` at ``W = 64``, 68, 128 and 252 accepted at one lane and refused
       at two lanes, ``W = 256`` accepted at both.
   * - DR-39
     - CI at scan stitch: both bad inputs of the floorplan check stopped before anything was checked. Removing a
       spare cluster cleared the cells' dont_touch but not the tie nets', so the database refused to disconnect
       them, and moving a revision tie hit a fixed instance. Both runs ended in a script error, so ``ci-flow``
       failed in both builds and the distance measure had never been seen to fail.
     - critical
     - Fixed. The bad inputs clear the tie nets' dont_touch before the cluster is removed and set the tie to placed
       before it is moved, so they reach the checks, and a third bad input moves one pin.
     - ``make check-floorplan-broken`` in CI for both builds: each bad input must fail on its own reason.
   * - DR-40
     - On the final database the floorplan check counted fill in the utilization (95.51% at two lanes and 94.93%
       at one lane, against 54.5%), so ``check-spares`` failed in ``make checks`` of both builds, and the distance
       target, which is measured on the final database, could not pass. The line that counts the failures also
       ended in a script error.
     - high
     - Fixed. Fill is left out of the utilization, and the failure count prints.
     - ``check-spares`` in ``make checks`` on the final database of each build.
   * - DR-41
     - The pins moved against release 1.2 in both builds, 141 of 157 at two lanes and 147 of 157 at one lane
       (``pix_in_data[15]`` from y = 20.076 to 17.388 um at two lanes), in a new order on every edge, because the
       floorplan placed the pins afresh on the new netlist. Each pin stayed in its region, so the floorplan check
       passed.
     - high
     - Fixed. The floorplan places every pin from the hand-off's pin table of release 1.2, and the floorplan check
       compares every pin with it.
     - The floorplan check in CI, with its bad input that moves one pin, and ``make pin-table`` on the final
       database of each build.
   * - DR-42
     - The documents were wrong after the change. The register map gave ``ID`` as 0x58544301 without fields, the
       commit rules said that both builds give the same ``ID``, the chain lengths were release 1.3's, the
       specification said nothing of the spares or the metal revision, and the integration notes named the
       one-lane ECO 1 database as the product. The bench built ``ID`` from its fields as the RTL does, so a
       field-order fault in the RTL would pass.
     - high
     - Fixed by this documentation (the fields and value of ``ID`` in each build, the commit rule of each build,
       the chain lengths, the spare cells and revision ties in the Floorplan section, and the product of release
       1.4) and by ``ID`` values typed out per build in the bench.
     - The bench's ``ID`` reads after each reset in ``+test=resets``, ``+test=bist`` and ``+test=narrow_resets``,
       against 0x58544350 at one lane and 0x58544390 at two lanes.
   * - DR-43
     - A flip of a revision bit took more than one layer. The four pairs abutted, because the placement took the
       next pair's place as a centre and clamped it to the free stretch. Each bit's net reached only the tie-low
       (a V1 and M2), the tie-high had no metal, and bit 1's M2 ran across tie-high 0 and its pin, so flipping bit
       0 needed a new via, M2 on another track and a jog.
     - medium-high
     - Open in part. The pairs now stand about 2 um apart, so each flip has room beside its pair, but a flip
       still changes a via and M2. Nothing routes both tie outputs to one layer in advance.
     - The floorplan check's revision section (each pair abuts, fixed and dont_touch, its tie-high open). No trial
       flip on a copy of a final database has been made.
   * - DR-44
     - Spare clusters piled up where pins are reached. At two lanes 22 of 91 clusters lay within 7.5 um of a RAM
       pin edge, six of them in a column along the grid RAM's east pin edge, three lay within the pixel input pins
       and five under the ring pins, and hold buffers stood about 1.4 times as dense as elsewhere within 5 um of a
       cluster. A fix that takes these spares would route through the densest pin and hold wiring.
     - medium
     - Fixed. Pin-access strips keep the clusters out: 5 um past the halo beside each RAM's pin edge, and 6 um deep
       along the core edge in each pin region.
     - The spare stage and the floorplan check's distance measure (run ``r14-record`` on the final databases: 88
       clusters at two lanes and 73 at one lane, worst distance 19.93 and 21.65 um). No check fails a cluster
       inside a strip.
   * - DR-45
     - The sign-off configurations did not describe the spares. Each final netlist holds scan flops that neither
       the RTL nor the synthesized netlist has, with ``D`` tied low, gates with constant inputs and open outputs,
       and open tie-high outputs, and it was not known whether the structure and equivalence checks accept them
       without an entry.
     - medium
     - Closed. Every check of the whole sign-off, structure, equivalence, the RTL comparison, gate-level
       simulation and power among them, passed with no entry in run ``r14-record``.
     - The whole sign-off of both builds (runs ``r14-record`` and ``release-1.4``).
   * - DR-46
     - On a trial final database the one-lane utilization was 54.40% against the bound of 54.5%, room for about
       35 um2 or three spare clusters, and the cell check printed it to one decimal, so 54.4% read as a pass.
     - medium
     - Watched. The floorplan check and the cell check both fail at 54.5%, and the floorplan check prints the
       figure to two decimals.
     - ``check-spares`` and ``check-cells`` in ``make checks`` on the final database of each build.
   * - DR-47
     - Two-lane setup against release 1.3: on a trial database the flow's estimate was +16.5 ps, and the
       sign-off's extraction read 6.6 ps under release 1.3's +29.0 ps, beyond the 5 ps that release 1.4 allows.
     - medium
     - Closed. Setup repair after the clock tree and on the global routes aims 20 ps past zero (the
       specification's Timing repair section). Run ``r14-record`` read setup +33.7 ps and hold +9.8 ps at two
       lanes, and +41.1 and +10.3 ps at one lane.
     - The release sign-off's setup slack at SS and hold at FF in function mode, against +29.0 and +9.4 ps at two
       lanes and +22.4 and +9.3 ps at one lane.
   * - DR-48
     - Synthesis could not attach dont_touch to the revision nets, which reach the netlist under other names. The
       nets survive only because their tie cells are dont_touch, and nothing after synthesis shows that each bit
       still reads through to ``ID``, since the floorplan check only requires that the tie-low drive some logic.
     - low
     - Covered by ``check-revision``. Copies of the layout netlist with the nets of bits 0 and 2, or 1 and 3,
       moved to their tie-highs read 0x...5 and 0x...A in ``ID`` in the bench's ring run, and the 0x5 copy fails
       only its ``ID`` reads when it expects 0xA.
     - ``check-revision`` in ``make checks``, at scan stitch in both builds and on the final databases of the
       release run.
