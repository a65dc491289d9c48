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

DR-49 to DR-62 come from the review of ECO 2, which makes every write to ``ERROR_CLEAR`` in the one-lane build also
clear ``commit_refused`` and ``grid_refused`` and sets metal revision 1, with spare gates and revision bit 0 on the
routed release 1.4 database. The review came before the patch and the ECO script were written. It read the
requirements, the specification, the interface document, the integration notes, the ring client's RTL and bench, and
the netlist and DEF of a one-lane final database whose logic cells and spare distances equal run ``r14-record``'s, and
it made one trial synthesis at metal revision 1 and netlist copies with the revision script, but no layout, sign-off
or simulation. Every row is open until the run in its last column has passed.

DR-63 to DR-75 come from the review of release 1.6, which brings ECO 2's clear of the refused flags into the RTL
of both builds as all-layer revision 2, adds spare flops on ``ring_clk`` and ``tck``, and draws each revision bit so
that one via sets it. The review came before the RTL and flow changes. It read the requirements, the specification,
the interface document, the integration notes, the RTL of the ring client, the TAP and the top, the bench, the
model, the flow's spare, stitch and clock tree stages, the floorplan check, the constraints and ECO 2's patch, and the
kit's LEF for the tie cells' pins. It ran no layout, synthesis, sign-off or simulation, so every row is open until the
run in its last column has passed.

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
   * - DR-49
     - A ``COMMIT`` that is refused because a commit is pending, then an ``ERROR_CLEAR`` in the next packet, or the two
       in the other order. The ring client acts on one write a packet, on its data flit, and the indices 0x03, 0x05,
       0x08 to 0x0F and 0x10 decode apart, so the two writes never meet in one ring cycle and the later packet decides
       the flag. The interface document gives no outcome for these cases, although every pair of requests that can meet
       on one resource needs one. Its Error clear section says that writes during ``clear_busy`` are ignored, which no
       longer holds for the flags.
     - medium
     - Fixed in the interface document (Settings and commit, Grid access, Error clear). ``+test=error_clear`` passes at
       both lane counts in the ECO's sign-off and CI. The fix as planned before the change: the interface document gets
       the cases. An ``ERROR_CLEAR`` after a refused command clears its flag, and a refused command after it sets the
       flag again. One during ``clear_busy``, ``commit_pending`` or ``grid_busy`` clears both flags and changes nothing
       else, so no second error clear starts and the pending commit or grid command goes on.
     - A new ring run of the ECO's bench, ``+test=error_clear``, at one lane: each case in back-to-back packets, with
       ``STATUS`` read in the next packet.
   * - DR-50
     - The plan does not say which net clears the flags. In the released netlist the write decode of ``ERROR_CLEAR``
       (``write_strobe`` with ``hit_index`` 0x05) exists only as the AND4 output that enters ``clear_req``'s next-state
       gate (``_048200_`` from ``_094936_``), beside ``clear_req``'s own feedback and ``!clear_ack_sync``. Taken from
       the set term ``clear_write && !clear_busy``, an ``ERROR_CLEAR`` during ``clear_busy`` leaves a refused flag set.
       Taken from ``clear_req``'s D or output, the flags are held clear for the whole handshake, so an illegal
       ``COMMIT`` in the packet after the clear reads as taken.
     - high
     - Fixed in ECO 2 as planned. The equivalence check of run ``eco2-record`` proves both flags against the synthesized
       patched copy, and ``+test=error_clear`` fails on both wrong terms. The fix as planned before the change: each
       flag's new next state is its released next state AND NOT the write decode alone. The set and clear decodes of
       both flags exclude index 0x05, so this equals the RTL with a last branch ``else if (clear_write)`` that clears
       the flag, and the order of the branches does not matter.
     - ``+test=error_clear``: an ``ERROR_CLEAR`` during ``clear_busy`` with both flags set (both clear), then an illegal
       ``COMMIT`` and a ``GRID_DATA`` write during ``grid_busy`` in the packets right after another ``ERROR_CLEAR``
       (both set). The run must fail on RTL copies with either wrong term, and the equivalence check against the
       synthesized patched copy must prove both flags.
   * - DR-51
     - A driver writes ``ERROR_CLEAR`` and reads ``STATUS`` in the next packet. The refused flags already read 0, but
       ``stream_error`` and ``fetch_error`` still read 1, because they clear in the core after ``clear_req`` has passed
       two ``clk`` flops and come back through two ``ring_clk`` flops. The register map says that any write clears the
       error bits and gives no time for it, so a driver that takes that one read as the result of the clear sees a stale
       error.
     - low
     - Fixed in the interface document (Error clear), and checked by ``+test=error_clear``. The fix as planned before
       the change: the interface document says that the refused flags clear with the write, so a read in the next packet
       shows them clear, and that the error bits are clear once ``clear_busy`` has fallen.
     - ``+test=error_clear``: ``STATUS`` in the packet after the write reads both flags 0 with ``clear_busy`` and
       ``stream_error`` 1, and ``stream_error`` reads 0 once ``clear_busy`` has fallen.
   * - DR-52
     - A commit is pending when a driver writes a second ``COMMIT``, which is refused. Before the driver reads
       ``STATUS``, another handler writes ``ERROR_CLEAR`` after a stream error. The driver then reads ``commit_pending``
       1 and ``commit_refused`` 0 and takes its second set as committed, while the next frame runs with the first. A
       ``GRID_DATA`` write refused during ``grid_busy`` is lost the same way, and the next command writes the node with
       the old staging word. In release 1.4 only the driver's own next command could clear a flag.
     - medium
     - Fixed in the interface document (Settings and commit, Grid access), and checked by ``+test=error_clear``. The
       plan: The interface document's commit and grid sections say that a refusal must be read before anything writes
       ``ERROR_CLEAR``, so a driver that shares the ring with an error handler reads ``STATUS`` after each ``COMMIT``
       and each grid command.
     - ``+test=error_clear``: this sequence, with ``commit_pending`` 1 and ``commit_refused`` 0 after the clear and the
       next frame exact with the first set.
   * - DR-53
     - An ``ERROR_CLEAR`` whose data flit is registered in the last cycle before the synchronized ring reset acts gives
       ``write_strobe`` 1 in the first reset cycle, since ``flit_valid`` and ``hit_write`` clear only at the next edge.
       The flags end at 0 only if the new term ANDs the released next state, which carries the reset, and does not
       replace it. No run reads the flags after a ring reset in mid-traffic. The resets run reads ``ID``, ``STRIPE``,
       ``GAIN``, ``commit_pending`` and ``grid_valid`` after it, and ``STATUS`` is read whole only after power up. The
       first read after every reset is ``ID``, which the ECO changes to 0x58544351.
     - low
     - Fixed in ECO 2 as planned. ``+test=error_clear`` sends the ``ERROR_CLEAR`` packet across ``ring_rst_n`` at six
       pin offsets, the first of which acts in the first reset cycle. The fix as planned before the change: the new term
       ANDs the released next state, so the reset still wins. The one-lane ``ID`` that the bench types becomes
       0x58544351.
     - ``+test=error_clear``: both flags set, an ``ERROR_CLEAR`` packet across the assertion of ``ring_rst_n``, and
       ``ID`` then ``STATUS`` as the first reads after the two synchronizer edges (0x58544351, bits 1 and 3 clear), then
       a refused ``COMMIT`` that sets its flag again. ``+test=resets`` and the four-state reset check on the ECO's final
       netlist.
   * - DR-54
     - The cluster nearest the flags, ``spare_51`` at (58.19, 106.25) um, lies 2.1 to 3.9 um from ``commit_refused``,
       ``grid_refused`` and the write decode, and its SDFHx1 is clocked from a ``clk`` leaf and sits on a core chain.
       The plan lists that flop among the cells to rewire. A flag rebuilt in it would be a ``clk`` register in a
       ``ring_clk`` path without a synchronizer and would move a ``STATUS`` bit off chain 8. No spare flop exists in the
       ring domain.
     - low
     - Fixed in ECO 2 as planned. The script takes gates only and stops on a register; the crossings check of run
       ``eco2-record`` passes and chain 8 keeps 451 flops. The fix as planned before the change: only spare gates are
       used. The flags stay the released SDFHx1 registers on ``ring_clk`` and chain 8, and the new logic stands in front
       of their D pins.
     - The crossings check of the ECO's sign-off, ``make check-scan`` on the ECO's final netlist (chain 8 still 451
       flops), and an ECO script step that prints every spare it takes and stops on a flop.
   * - DR-55
     - ``spare_51_zero`` runs along the cluster on M2, with short M3 jogs, and drops a V1 on every pin it feeds: the
       TIELOx1 at its west end, the NAND2, NOR2 and INV inputs, and beyond them the flop's D, the XOR2 and the BUF.
       Disconnecting the NAND2, NOR2 or INV inputs in the database leaves those V1 cuts on the pins and shorts the new
       nets to the tie, and cutting the run there would leave the flop, XOR2 and BUF undriven. A gate that keeps an
       input on a controlling tie has a constant output: a NAND2 with one input on the tie-low (1), an AOI22 with a
       whole pair on the tie-high (0), and an OAI22 with one input of each pair on the tie-high (0).
     - medium
     - Fixed in ECO 2. The cluster's tie-low and tie-high nets are routed again; the AOI22 that serves as a NOR2 keeps
       ``A2`` and ``B2`` on the tie-high, and the floorplan check fails a used gate whose ties hold its output constant.
       The fix as planned before the change: the tie nets of every cluster that the ECO takes lose their wires and are
       routed again to the cluster's remaining pins. Inputs stay on a tie only where it does not control: a NOR2 with
       one input on the tie-low is an inverter, an AOI22 with A2 and B2 on the tie-high is a NOR2, an OAI22 with both B
       inputs on the tie-high is a NOR2, and a XOR2 with one input on the tie-low is a buffer. No input is left open.
     - The routing check (no open or short) and LVS of the ECO's sign-off, the structure check (no constant output) and
       equivalence, and an ECO script step that lists every pin of each cluster it takes with its net before and after.
   * - DR-56
     - Bit 1's revision net runs on M2 at y = 125.865 um from x = 78.201 to 80.433 um, with a V2 at 78.201 um, straight
       across tie-high 0 (x = 78.138 to 78.300 um), whose H pin lies at x = 78.205 to 78.282 um and from y = 125.890 um
       up. Bit 0's own M2 ends at 78.111 um on the same track, on the tie-low's L pin. Bit 0 therefore cannot reach H
       along its track, and the flip needs a jog onto another track beside bit 1's V2, or a move of bit 1's wire, which
       is more than the one via and short M2 that the integration notes promise. Of the four tie-highs only this one has
       another net over it, so DR-43's spacing did not clear it. The move also leaves tie-high 0's own net
       (``_014833_``) with no pin.
     - medium
     - Fixed in ECO 2 by routing bit 0's net again on M1 to M4 with bit 1's wire held. ``make eco-layers`` shows bits 1
       to 3 unchanged. The fix as planned before the change: the ECO script makes the flip as a fixed edit beside the
       pair, or routes bit 0's net alone with bit 1's wire held, and removes the empty net. The integration notes
       describe the flip as this database needs it.
     - An ECO script step that prints the wires of all four revision nets before and after, bits 1 to 3 unchanged, DRC
       and LVS of the ECO's sign-off, and the bench's ``ID`` reads of 0x58544351 on the ECO's final netlist.
   * - DR-57
     - Wires on M5 and above must stay as released, but the write decode's net is routed on M1 to M5 (an M5 jumper
       between two V4 cuts at x = 62.268 um), and 97 of the 431 nets with wires in the 12 by 9 um around ``spare_51``
       and the flags have wires or vias on M5 or above. Routing as ECO 1 did, with the wires taken off every touched net
       and routed again, and any repair of neighbours that the router makes, can change M5. ECO 1's frozen table froze
       no wire, and ECO 1 also took the fill out and filled again, which a check of the base layers counts.
     - high
     - Fixed in ECO 2 as planned. The frozen check of run ``eco2-record`` passes with V4 to M9 unchanged, 0 cells added,
       removed, resized or moved and 10 nets rerouted. The fix as planned before the change: the frozen table keeps
       ``base_layers`` and the layers V4 to M9 besides what ECO 1 kept, with no cell added, removed, resized or moved.
       The ECO script routes new wires on M1 to M4 only, keeps the write decode's present wires and adds its new
       branches, leaves the fill alone, and stops if a net whose wires it would take off, the nets of a pin-access
       failure of the router among them, has any on M5 or above.
     - The frozen check of the ECO's sign-off with those layers and its figures (``cells_added``, ``cells_removed``,
       ``cells_resized`` and ``cells_moved`` at 0, ``nets_rerouted`` against the planned count), and an ECO script step
       that prints each touched net's layers before and after.
   * - DR-58
     - The project's own checks fail on the ECO database by construction. The floorplan check's spare section wants
       every tie to drive exactly its cluster's inputs and every gate output open, so ``spare_51`` fails, and its
       revision section wants each tie-low to drive read logic, so bit 0 fails with "the tie-low drives nothing".
       ``scripts/revision_netlist.tcl`` reads all four pairs first and stops on a copy at metal revision 1 with "bit 0:
       u_low drives no net", for the 0x5 and the 0xA copy alike, so ``check-revision`` cannot run. The distance measure
       would also count used gates as spares.
     - medium
     - Fixed. Both checks take the ECO's list. The edit keeps the cover when it takes spares, and all four come from
       ``spare_51`` (worst distance 22.84 um on the ECO database). The fix as planned before the change: both checks
       take the ECO's list of used spares and its metal revision. Used spares leave the distance measure. With the whole
       of ``spare_51`` used, the other spares of each kind still lie within 22.84 um of every logic cell, against 25 um.
       ``check-revision`` moves only bits that are still on their tie-lows.
     - ``make checks`` on the ECO's final database (``check-spares`` and ``check-revision`` among them), with the
       floorplan check's three bad inputs still failing for their own reasons.
   * - DR-59
     - The RTL gives both builds one metal revision (``ID_METAL_REVISION``) and one flag logic, and the bench types
       ``ID`` by lane count alone. A two-lane check of the patched copy, as ECO 1 made, reads 0x58544391 and clears the
       flags on ``ERROR_CLEAR``, while the two-lane product of release 1.5 is the release 1.4 database, which reads
       0x58544390 and keeps them. Software that serves both builds cannot tell from the lane count whether
       ``ERROR_CLEAR`` clears the flags, and the interface document says that a flip of bit 0 reads 0x58544391 at two
       lanes.
     - medium
     - Fixed as planned: the patch gives the clear and metal revision 1 to the one-lane build only, and ``make
       eco-two-lane`` passes ``+test=error_clear`` on the release 1.4 two-lane final netlist with the flags kept. The
       plan: The patch gives metal revision 1 and the clear to the one-lane build only, or the copy gets no two-lane
       check. The interface document states the rule by ``ID``: the flags clear on ``ERROR_CLEAR`` where ``ID`` reads
       0x58544351, and stay until the next accepted command where it reads 0x58544350 or 0x58544390.
     - ``+test=error_clear`` at two lanes on the release 1.4 two-lane netlists, with the flags kept over an
       ``ERROR_CLEAR``, a case that the bench lacks today.
   * - DR-60
     - The documents are wrong after the change. In the interface document the register map says that ``ERROR_CLEAR``
       clears the two error bits and gives the one-lane ``ID`` as 0x58544350, the ``STATUS`` table says that only the
       next accepted command clears bits 1 and 3, the Error clear section says that writes during ``clear_busy`` are
       ignored, and the Identification tables stop at release 1.4. The specification says that every revision bit reads
       0 and that each spare tie drives exactly its cluster's inputs. The integration notes name both release 1.4
       databases as the product and describe the flip of bit 0 as one via and a short M2. The release notes and the
       README's ``ID`` row give 0x58544350. The bring-up sequence stays right as written.
     - medium
     - Fixed in the interface document, the specification, the integration notes, the release notes and the README of
       release 1.5. The fix as planned before the change: release 1.5's one-lane product is the ECO 2 database and its
       two-lane product the release 1.4 database. Each place above gives the release 1.5 behaviour and values by build.
     - ``+test=ring``, ``+test=resets`` and ``+test=error_clear`` on the ECO's final netlist, against the register map
       and the ``STATUS`` table as amended.
   * - DR-61
     - The new logic puts two gates in front of each flag's D and two more loads, about 4 um away, on the write decode's
       AND4x1, which drives one load today. Setup at SS in function mode is not at risk on a 10 ns ring clock (ECO 1's
       record read +9,440 ps into ``commit_refused``'s D on release 1.2), and every path into the two D pins becomes
       longer, so hold there only gains. What can move is what the router repairs around ``spare_51``: the flags' chain
       hops (``grid_refused`` QN to ``commit_refused`` SI to ``read_return_pending`` SI) for hold at FF in shift mode,
       and ``clk`` paths of stage 1's interpolator, whose cells lie within 10 um, for setup at SS.
     - low
     - Done. The ECO script writes the paths before and after; the ECO's goals hold the figures of ``clk`` within 3 ps,
       and run ``eco2-record`` passes them. The fix as planned before the change: the ECO script reports the paths into
       both flags' D and SI pins and out of their QN at SS and FF in both modes before and after the edit, as ECO 1's
       did for the commit registers.
     - The slack check of the ECO's sign-off in every mode at every corner, and goals that hold release 1.4's one-lane
       worst slacks (setup +41.1 ps at SS, hold +10.3 ps at FF, function mode) within 3 ps.
   * - DR-62
     - The commit task checks ``commit_refused`` after every commit that it expects refused, but the flag is sticky, so
       each refusal after the first of a row is checked against a flag that was already set (eight in a row in the ring
       run at one lane, sixteen in the narrow run's commit matrix). A design that set the flag only on the first refusal
       passes. No run writes ``ERROR_CLEAR`` with a refused flag set, so no run yet tells the ECO from release 1.4.
     - low
     - Fixed in the ECO's bench as planned. ``make eco-negative`` fails the ring run and ``+test=error_clear`` on the
       release 1.4 one-lane final netlist on the flags alone. The fix as planned before the change: in the one-lane
       ECO's bench the commit task writes ``ERROR_CLEAR`` and reads both flags clear before each commit that it expects
       refused.
     - The gate-level check of the patched bench on the release 1.4 one-lane netlists, synthesized and final, as ECO 1's
       ``eco1-on-r12``: only runs that clear a set flag may fail. Mutants of the patched RTL with the new term removed
       from either flag must be killed.
   * - DR-63
     - The negative run of release 1.6 cannot be made with the bench as it stands. The bench overrides only bits 3:0 of
       the ``ID`` it expects (``+metal_revision``), and the old two-lane value 0x58544390 differs from 0x585443A0 in
       bits 5:4, so on the release 1.5 two-lane RTL every ``ID`` read after a reset would fail beside the flags. If the
       bench instead took the clear from the ``ID`` that it is told to expect, by the interface document's rule, a run
       that expects 0x58544390 would predict kept flags and pass on that RTL, and the negative run would show nothing.
       ECO 2's bench takes the clear from the lane count (``CLEAR_REFUSED = LANES == 1`` in the bench package), which is
       wrong for both builds of release 1.6.
     - medium
     - Fixed as planned. The bench takes a whole ``ID`` from ``+id=``, expects the clear in both builds and notes every
       ``ERROR_CLEAR`` written with a refused flag set. ``make clear-negative`` on the release 1.5 two-lane RTL with
       0x58544390 expected: ``+test=ring``, ``+test=bist``, ``+test=narrow`` and ``+test=error_clear`` failed on the
       flags alone (8, 2, 19 and 12 failures), and the other eight runs passed.
     - A make target that runs every bench run with ``+id=58544390`` on the release 1.5 two-lane RTL (tag v1.5, ``LANES
       = 2``). Each run that noted an ``ERROR_CLEAR`` with a flag set must fail on ``commit_refused`` or
       ``grid_refused`` alone, ``+test=ring``, ``+test=narrow`` and ``+test=error_clear`` among them, and every other
       run must pass.
   * - DR-64
     - The two-lane build has never run the clear. In ECO 2's patch the term is ``CLEAR_REFUSED && clear_write`` with
       ``CLEAR_REFUSED = LANES == 1``, so its mutants could be caught at one lane only, and the sign-off's mutant check
       draws 50 mutants over all modules, which need not touch the term. DR-50's wrong terms are easy to write again in
       ordinary RTL. Put in the ``clear_req`` branch as ``clear_write && !clear_busy``, an ``ERROR_CLEAR`` during
       ``clear_busy`` leaves both flags set. Taken from ``clear_req``, the flags are held clear for the whole handshake,
       so an illegal ``COMMIT`` in the next packet reads as accepted.
     - medium
     - Fixed as planned. Each flag has a last branch ``else if (clear_write)`` behind the reset, with no lane parameter.
       Both sign-off configurations plant the three faults, and ``signoff run --only faults`` at two lanes caught 3 of
       3. The bench check passes at both lane counts (17 of 17 runs each).
     - ``+test=error_clear``, ``+test=ring`` and ``+test=narrow`` at both lane counts in the bench check, and the faults
       check of both builds, in which each planted fault must fail ``+test=error_clear``.
   * - DR-65
     - A ring reset during a grid write that BIST holds. The core's busy level keeps ``grid_busy`` at 1 after the reset,
       so the driver's first ``GRID_DATA`` writes and ``GRID_CMD`` after it are refused, and the staging words, which
       the ring reset does not clear, still hold the held write's word. ``+test=bist`` checks that ``grid_refused``
       stays 1 until the next command. In release 1.6 an ``ERROR_CLEAR`` from an error handler, usual after a reset,
       clears ``grid_refused`` in both builds. Once the run ends ``STATUS`` shows neither busy nor refused, and the
       driver's next ``GRID_CMD`` writes the held word to the node that the driver meant to load. The interface
       document's warning (read ``STATUS`` after each grid command with no ``ERROR_CLEAR`` between) names the one-lane
       build of release 1.5 only and says nothing of a ring reset.
     - medium
     - Fixed as planned. ``+test=bist`` clears the refusal after the ring reset while ``grid_busy`` holds, and writes
       the held word once the run ends, at both lane counts. The interface document gives the wait for ``grid_busy``
       after a ring reset and the read-before-clear rule for both builds.
     - ``+test=bist`` at both lane counts: after the refused writes that follow the ring reset, an ``ERROR_CLEAR``
       (``grid_refused`` 0, ``grid_busy`` still 1 while ``bist_active`` reads 1), then once the run has ended a
       ``GRID_CMD`` to another word, which must write the held word as the bench predicts.
   * - DR-66
     - The ring and TAP spare flops cannot be placed where the other spares are. ``flow/spare_cells.tcl`` runs on
       ``2_3_power_grid``, before global placement, when no ``ring_clk`` or ``tck`` register has a place, so "among that
       domain's registers" has nothing to query there. A query by name is wrong too: ``*tap*`` matches the nine-tap
       multiply arrays (``u_stage1.u_taps`` and the others, ``xtc_tap_array`` on ``clk``), which hold far more flops
       than the TAP's 59.
     - medium
     - Fixed. The scan stitch stage, which opens the globally placed database, places the flops before it stitches, by
       ``all_registers -clock``, fixed, with ``CLK`` on the domain's clock port net and ``SE`` on ``scan_en``. Its log
       lists each zone with its register count, the flops' place and the farthest register. The places keep out of the
       edge keep-out, the pin-access strips, the RAM pin strips and 3 um around the revision groups.
     - A flow report at that step listing each spare flop with its domain, place and the farthest register of its domain
       that it covers, and the floorplan check at scan stitch in CI.
   * - DR-67
     - The cover distance, and how many spare flops meet it, are not derived yet. A flop at the mean place of its
       domain's registers is not the nearest point to the farthest one. Along x plus y the point that minimizes the
       farthest register's distance is the centre of the registers' bounding box in ``u = x + y`` and ``v = x - y``, and
       one flop there covers ``max(du, dv) / 2``. A ring domain of 60 um by 40 um, for example (``du = dv = 100`` um),
       lies 50 um from one flop at its corners, over the bound of 40 um. A single flop a zone also fails the check on
       the first ECO database that uses it, since the cover counts free flops only, and a new synchronized core level in
       the ring client needs two flops in series. With two flops covering every register, a bad input that removes one
       flop leaves the check passing.
     - medium
     - Fixed. The specification derives the zones (at most 60 um in ``u`` and ``v``, split further until each zone's
       farthest register lies within 30 um of its pair) and the cover distance of 35 um, 5 um above the zone's cover for
       registers that later stages move, within the bound of 40 um. Each zone has two abutting flops. The bad input
       ``domain_spare`` removes every ring spare flop within 35 um of one ring register, and the check fails with 201
       registers beyond the distance at two lanes and 254 at one.
     - ``make checks`` on each final database (the worst distance of each domain's registers to a free spare flop of
       that domain), and ``make check-floorplan-broken`` with the new bad input failing on its own reason.
   * - DR-68
     - The project's own checks fail or miss the new flops by construction. ``scripts/check_floorplan.tcl`` takes a
       spare by ``^(spare_\d+)_(\w+)$`` and wants every cluster to hold all ten kinds, its flop behind the ``clk`` port,
       on a chain below 8 and ``D`` on the cluster's tie-low, with that tie driving exactly the cluster's inputs. A ring
       flop added to a cluster fails "not on the core clock's tree" and "not a core chain", and one that takes a
       cluster's tie-low breaks the tie count (DR-55). A flop named outside the pattern (``spare_ring_0_flop``) escapes
       the spare section altogether, although ``clock_tree.tcl`` still makes it dont_touch through ``spare_*_flop``.
     - medium
     - Fixed as planned. The flops are named ``spare_ring_N_flop`` and ``spare_tap_N_flop``, each with its own
       ``TIELOx1``, and the floorplan check's own section checks them as planned. The clock check reports ``ring_clk``
       and ``tck`` with their spare flops counted. The earlier bad inputs still fail for their own reasons in ``make
       check-floorplan-broken``.
     - ``make checks`` on each final database, and ``make check-floorplan-broken``, whose earlier bad inputs still fail
       for their own reasons.
   * - DR-69
     - Chain 8 holds only ``ring_clk`` flops (451) and chain 9 only ``tck`` flops (59), and no chain has a lockup. The
       stitch puts a flop on a chain by the clock it finds at ``3_1_global_place``, so a spare flop whose ``CLK`` is
       still on ``clk`` there goes to a core chain. In shift the constraints set false hold paths between ``clk`` and
       both test clocks and the crossings check does not judge scan paths, so that hold would go unchecked. The stitch
       also moves the last flop that is not a synchronizer's first stage to the chain's end, and a spare flop with ``D``
       on a tie qualifies. The likeliest use of a ring spare flop is the first stage of a new synchronizer, after which
       chain 8 ends on a first stage, which the crossings check fails and a metal-only change can mend only by stitching
       again.
     - medium
     - Fixed as planned. The stitch moves a spare flop away from either end of a chain, and the floorplan check fails a
       chain that ends on a spare flop. Chain 8 holds 455 flops in both builds and chain 9 holds 63 at two lanes and 65
       at one.
     - The floorplan check at scan stitch and on the final database, and the scan shift simulation through every chain
       on the final netlist, with chains 8 and 9 longer by the domains' spare flops.
   * - DR-70
     - Scan-shift hold at FF was +6.6 ps at one lane (``scan_in[9]`` to ``u_tap.bist_mask[4]``) and +6.7 ps at two lanes
       (to ``u_tap.bist_run``), against the +9 ps of release 1.3. The port budget of ``scan_in[9]`` counts from the mean
       ``tck`` arrival at its registers, with a minimum input delay of 0, so its hold moves with every ``tck`` spare
       flop that the tree takes in. Chain 9's head also comes from the stitch's order (clock nets by name, then the
       snake from the south-west), and ``bist_run`` and ``bist_mask`` are 10 bits under one enable and so sit behind a
       synthesis clock gate. A spare flop on the free ``tck`` net, or one that becomes the head, moves the path again.
     - medium
     - Fixed by another route than planned. The clock tree stage reports the ``tck`` and ``ring_clk`` mean arrivals with
       and without the spare flops (53.2 and 53.3 ps for ``tck`` at two lanes, 78.1 and 78.2 ps at one lane), then
       delays each scan input whose hold in shift at FF is under 20 ps on the placement estimate, one ``BUFx2`` at a
       time before its first flop (4 buffers at two lanes, 5 at one). The trial sign-off read shift hold at FF of +10.6
       and +10.1 ps, on the same paths as function mode.
     - The slack check of the release sign-off (shift, FF), with the ``scan_in[9]`` path in the run record, and the
       clock check's ``tck`` figures with the spares.
   * - DR-71
     - A single M2 track reaches both tie outputs only in part of the row. In the kit's LEF the ``L`` pin of TIELOx1
       runs from y = 0.027 to 0.200 um in the cell and the ``H`` pin of TIEHIx1 from 0.070 to 0.243 um, each on x =
       0.126 to 0.144 um, so one M2 wire with a V1 site on each pin must lie between 0.070 and 0.200 um of the row,
       three or four tracks at the 0.036 um pitch, in either row orientation. Bit 0's M2 of release 1.4 (y = 125.865 um,
       DR-56) is 0.045 um into its row, below the ``H`` pin's foot at 125.890 um. The two sites lie 0.162 um apart, and
       M2 must run past each by its end-of-line rule. The router moves neighbours and FIXED or dont_touch wires do not
       hold it, so a drawn wire or the free site can be taken by another net, and an M2 that leaves the pair along its
       track covers the pins of the cells beside it.
     - medium
     - Fixed by another route than planned. The tie-low, tie-high and buffer abut in one row, so one M2 wire on the
       track 0.117 um above the cells' foot reaches all three pins and no V2 is needed. The flow draws it as special
       wiring before placement, with a V1 obstruction over the free site and M2 obstructions on the tracks beside it,
       and turns it into a routed wire after detailed routing. The floorplan check's revision section checks the wire,
       both vias and the free site's spacing, and its bad input ``revision_via`` fails with two V1 cuts on the ties.
     - The floorplan check's revision section on each final database, the routing and DRC checks of the release
       sign-off, and the flip copy's checks (DR-73).
   * - DR-72
     - Only V1 changes in every metal fix. The cell pins are on M1 and signals route from M2, so every fix that joins a
       spare gate or moves a pin changes V1. A fix on M2 and M3 alone changes V2 but not V3, and one on M1 and M2
       changes neither, so a flip on V2 or V3 can add a mask to such a release, and one on V4 or above adds one to every
       such release (ECO 2 changed M1 to M4 and V1 to V3). ECO 2's frozen table listed V4 to V8 and M5 to M9, so a copy
       of it for the flip would leave M1 to M4 and V2 to V3 unchecked.
     - medium
     - Fixed as planned, with one item open. The revision via is on V1. The trial configurations of the flip keep the
       five items and list M1 to M9 and V2 to V9. On the two-lane copy the frozen check passes 21 of 23 items and fails
       M1 and M2, because it counts the moved ``VIA12`` against both of its metal layers. These two items stand as
       ``tool:`` rows in ``signoff/pending``, and the GDS layer comparison, which shows V1 alone changed, stands in.
     - ``signoff run --only frozen`` with the trial configuration on the flip copy of each build, with its own
       ``--out``.
   * - DR-73
     - The flip copy's planned checks do not show that the via landed. ``check-revision`` reads the netlist, so a copy
       whose netlist was edited but whose V1 stayed on ``L`` passes it, and so does one with both V1 cuts, which join
       the tie-high's output to the tie-low's. The frozen check passes either. The layer comparison of release 1.5
       (``eco/eco2_layers.py``, ``make eco-layers``) and the edit-area DRC (``eco/eco2_drc.py``) leave main with ECO 2's
       scripts in the first landing, and the sign-off's DRC draws about a fifth of the windows (76 of 378 in run
       ``eco2-record``), so it can miss the via.
     - medium
     - Fixed in part. ``scripts/layer_compare.py`` compares two GDS files layer by layer, counting a via pad that lies
       inside a cell's pin as no change, and ``make revision-flip-broken`` fails it on an added M2 bar. On each flip
       copy it must show V1 alone changed, by one cut removed and one added, and the floorplan check must find exactly
       one V1 on the new tie. The DRC of the flip's area and ``signoff run --only lvs,routing`` on the copy were not
       run.
     - On the flip copy of each build: the layer comparison, the area DRC, ``signoff run --only lvs,routing`` with its
       own ``--out``, and ``check-revision`` reading 0x58544361 and 0x585443A1.
   * - DR-74
     - The rule by ``ID`` is stated for whole values. Release 1.5's interface document tells software to match
       0x58544351 exactly, so a driver written to it reads 0x58544360 or 0x585443A0 as a build whose flags stay. In
       release 1.6 both builds clear them, so DR-52's hidden refusal reaches two-lane drivers that never had to guard
       against it. Decoded by field, release 1.3's 0x58544301 reads as metal revision 1 of all-layer revision 0. The
       values themselves are right: the RTL's read is ``{ID_BLOCK, ID_LANES, ID_LAYER_REVISION, metal_revision}``, and
       ``ID_LAYER_REVISION = 2'd2`` gives 0x60 at one lane and 0xA0 at two.
     - medium
     - Fixed in the interface document, the model and the bench. The rule is given by field, and ``+test=ring`` and
       ``+test=resets`` check the model's function against every value of the ``ID`` table at both lane counts. The
       check was not run against a copy of the function that compares whole values.
     - ``+test=ring`` and ``+test=resets`` at both lane counts against the typed values, and the bench's check of the
       rule, seen to fail once on a copy of the function that compares whole values.
   * - DR-75
     - The ``tck`` spare flops have ``D`` on a tie and no reset, and ``tck`` is stopped with ``trst_n`` low in normal
       use, so they keep their power-up value until ``tck`` runs. The TAP's own flops are reset only by the synchronized
       ``trst_n`` or in Test-Logic-Reset, and both need ``tck``. A fix that uses a spare as a TAP register must take
       both terms into its ``D``, and anything it sends into the core must be held off by the core's own ``trst_n``
       synchronizer as the run level is (DR-16). DR-45 showed that the structure, equivalence, RTL and crossing checks
       accept spare flops with constant ``D`` on ``clk`` without an entry, not on ``ring_clk`` or ``tck``.
     - low
     - Fixed in the documents. The specification's spare section and the integration notes' metal-only procedure give
       the rule for ``tck`` spare flops. The trial sign-off's structure and crossings checks passed with the spare flops
       in place and no new entry.
     - The four-state reset check with ``tck`` stopped on the final netlists (no new unknown control output), and the
       structure, equivalence, RTL and crossings checks of the release sign-off with no new entry.
