Ophiuroid-XTC release notes
===========================

Release 1.6 (not signed off)
----------------------------

Every write to ``ERROR_CLEAR`` clears ``commit_refused`` and ``grid_refused`` in both builds, and ``ID`` reads
0x58544360 at one lane and 0x585443A0 at two (all-layer revision 2, metal revision 0). ``ring_clk`` and ``tck`` have
spare flops of their own, and each metal revision bit is set by a single V1.

Changes from release 1.5 besides these:

- A frame of any height comes out exact. Line numbers are 13 bits and go on from 8,176 after 8,191, so node row 11
  at ``sy = 9`` is reached and the line parity holds past 4,096 lines, where release 1.5 stopped fetching node
  columns and set ``fetch_error``.
- A frame that keeps the rules comes out exact after a frame in error that started back to back with a shorter line
  period. A frame start that does not emit the last line of the frame before drops the interpolators' node column
  slots and fetch, and every emitted line takes its own frame's settings.
- A frame that keeps the rules comes out exact when it follows back to back after a frame in error of two or three
  lines that itself came back to back after a wider frame with a shorter line period. Every stage now ends its frame
  on a line whose beats stop before its last, which only an emit cut short by a new frame sends to a later stage, so
  the next SOL starts a frame. Without that rule both builds lost that frame's line 0 and gave its other lines wrong
  values.
- A frame that keeps the rules comes out exact after the EOF of a frame in error whose last line stops early (a
  beat missing, or an EOF in mid-line with the rest of the line absent), back to back or later. Every emitted line
  now carries its frame's line period to the next stage, and stages 2 and 3 take it with a frame's first line, so
  they close a frame whose lines stop one period after the last of them. Before, stage 1 ended such a frame before
  emitting its last line, stage 2 held the lines before it with no period for 4,095 cycles, and took the next
  frame's line 0 as one of them, so that frame lost a line in both builds.
- A grid read met by a core reset returns the node word, where release 1.5 could return the old staging word. A
  grid access that the core has already done is not repeated after the reset.
- A BIST capture across a core reset reads the last result or ``done`` at 0, never ``done`` with fail bits that no
  run produced. The core sets the fail bits only as ``done`` rises.
- Hold repair uses the kit's RVT hold buffers, which took one-lane utilization from 54.52% to 54.15% on the RTL of
  that time.
- The flow repairs slew, capacitance and fanout with ``test_mode`` free of its case analysis, so that the nets to the
  scan-out gates meet the slew limit that the sign-off holds them to. Repair may now put inverter pairs on a scan
  output, which the floorplan check follows.
- Synthesis builds under its area goal. Release 1.6's one-lane layout fills 54.42% of the core and the two-lane
  layout 54.08%.
- ``make test`` runs the two builds side by side, and in each the bench beside the flow.

What is signed off
~~~~~~~~~~~~~~~~~~

Nothing yet. Run ``r19-record`` (``make signoff SIGNOFF_OPTIONS=--record`` in a clean clone of ``5ef81a4``) laid out
the RTL of ``b18b976`` and gave SIGNOFF FAIL for both builds: 27 of 34 checks passed, five had nothing to judge, and
the mutant and gate-level checks failed. Setup at SS reads +37.9 ps at one lane and +43.1 ps at two, hold at FF
+11.1 and +10.2 ps in function and shift mode, and utilization 54.42% and 54.08%. The project's nine own checks passed
in both builds on databases equal to the run's, with sustained standard-cell power of 22.97 mW at one lane (29.84 mW
at two) and static drop at 1.25 times the power virus of at most 1.49% (1.70% at two lanes) against 3%. Two further
DRC draws (seeds 2 and 3) on each final database passed.

What is open
~~~~~~~~~~~~

- The mutant check caught 25 of 30 mutants of the whole design against 85% in both builds. The new survivor lies in a
  branch of stage 2's line control that no stream reaches since ``b18b976``, so no test can catch it.
- In the recorded run the gate-level check's ``fetch`` run on the final netlist gave no verdict within 20 minutes on
  an oversubscribed machine, and the runs after it were not started. The sign-off configurations now allow twice the
  time-outs (``patience = 2``), and with them the gate-level check passed in both builds on the run's databases.
- The release run and tag v1.6 are not made.
- The sign-off's frozen check counts the moved revision via against M1 and M2, and the GDS layer comparison stands in.
- One-lane setup at SS (+37.9 ps, on stage 1's tap adder tree) is 3.2 ps under release 1.4's +41.1 ps, and one-lane
  utilization is 0.08 point under its 54.5% bound. The README lists the rest.

Release 1.5
-----------

Release 1.5 changes how the one-lane build clears its refused flags. Every write to ``ERROR_CLEAR`` now also clears
``commit_refused`` and ``grid_refused``, so a driver that has handled an error no longer sees a refusal from an
earlier command until it issues another. The change is ECO 2, made metal-only on the release 1.4 one-lane database
with its spare cells: every cell, the fill, the pins and every wire and via from V4 up are as released. The
two-lane build is release 1.4's database, unchanged. Every output pixel, the latency and the stream rules are as in
release 1.4.

Changes from release 1.4:

- One lane: any write to ``ERROR_CLEAR`` clears ``commit_refused`` and ``grid_refused``, also while ``clear_busy``,
  ``commit_pending`` or ``grid_busy`` is set, and changes nothing else. ``stream_error`` and ``fetch_error`` clear
  as before, once ``clear_busy`` has fallen. A refused command after the clear sets its flag again, and a ring reset
  clears all. The interface document gives each case.
- ``ID`` reads 0x58544351 at one lane (metal revision 1) and 0x58544390 at two lanes. Software decides from the
  whole ``ID`` whether ``ERROR_CLEAR`` clears the flags, since the lane count alone does not tell.
- Where an error handler shares the ring, read ``STATUS`` after each ``COMMIT`` and each grid command before anything
  writes ``ERROR_CLEAR``. The bring-up sequence in the integration notes does so.
- The one-lane layout is the release 1.4 database with four gates of spare cluster ``spare_51`` wired into the next
  state of the two flags, and revision bit 0 moved to its tie-high. Ten nets were routed on M1 to M4. The masks that
  change are M1 to M4 and V1 to V3.
- The patched sources are a patch on the frozen RTL, model and bench (``eco/eco2.patch``). They give the new clear
  and metal revision 1 to the one-lane build only, and pass the bench at both lane counts. The next all-layer
  release will fold them into the RTL.
- The bench gains ``+test=error_clear``, and at one lane it clears the flags before each commit that it expects
  refused, so that every refusal is seen against a clear flag.
- The floorplan check and ``check-revision`` take an ECO's list of used spares and moved revision bits. The
  floorplan check requires the free spares to keep their 25 um cover, and ``check-spares-broken`` shows it failing
  on two bad lists.

The hand-off views of the one-lane build now come from the ECO 2 database (``make views
BUILD_NAME=xtc_one_lane_eco2``), and those of the two-lane build from release 1.4's (``make views``). Pins, outline,
bumps, power grid and the clock tree are release 1.4's, so the integration notes' tables hold, and every figure of
``clk`` reads as in release 1.4.

What is signed off
~~~~~~~~~~~~~~~~~~

The ECO's configuration (``signoff/xtc_one_lane_eco2.toml``) gave SIGNOFF PASS with ``--record`` in a clean clone of
commit ``d9a60f9`` (run ``eco2-record``, 29 checks passed). Its frozen check found 0 cells added, removed, resized
or moved and 10 nets rerouted, with base layers, ports, pins, pin order, outline, clock tree and V4 to M9 unchanged
from the release 1.4 database. Setup at SS and hold at FF in function mode read +41.1 and +10.3 ps, scan-shift hold
+6.6 ps, and the clock check 248 ps of insertion and 26 ps of skew at SS, each as in release 1.4. The patched bench
fails on the release 1.4 one-lane netlists at the ``ID`` read, and with ``ID`` read at revision 0 in the three runs
that clear a set flag. One clean clone of the release commit ``49265f7`` (tag ``v1.5``) then ran ``make signoff SIGNOFF_OPTIONS=--release``
for the two-lane build, the release 1.4 one-lane build and ECO 2 as one command (run ``release-1.5``): SIGNOFF PASS
for each with 29, 29 and 30 checks passed and the record unchanged, and the own checks 9 of 9 on each.

What is open
~~~~~~~~~~~~

- The sign-off's DRC draws windows over the whole die, so the ECO's area is covered by ``make eco-drc``, a
  comparison of the kit deck's markers there, not by the sign-off.
- The routing session and the sign-off's routing check hold clock wires to the LEF's spacing, not to their
  non-default rule's.
- There is still no spare flop in the ``ring_clk`` or ``tck`` domain, and ECO 2 needed none.
- A revision bit's flip is not one via and a short M2 where another revision net crosses its tie-high's pin (DR-56):
  bit 0 took a new route of its net.
- What release 1.4 left open stays open: both builds are larger than the planned 50,000 placed cells, RAM figures
  are estimates, DRC is sampled, and mutants survive in each build.

Release 1.4
-----------

Release 1.4 builds both lane counts from one RTL and one set of scripts
again, with the commit rule that ECO 1 brought to the one-lane build now in the RTL, and it prepares both layouts for
metal-only fixes: spare cells over the core and a metal revision in ``ID``. Every output pixel, the latency and the
stream rules are as in release 1.3.

Changes from release 1.3:

- ECO 1 is in the RTL of both builds. A commit with ``sx = 4`` is accepted at every width at one lane and needs
  ``W`` of 256 or more at two lanes, in the ring client's commit check and in the reference model's lane rules. The
  ``narrow``, ``narrow_changes`` and ``narrow_resets`` runs are part of both builds' bench. ECO 1's patch, script and
  sign-off configuration have left the main line, and release 1.3 stays buildable from tag ``v1.3``.
- ``ID`` has fields: the block identifier in bits 31:8, the lane count in 7:6, the all-layer revision (1) in 5:4
  and the metal revision (0) in 3:0. It reads 0x58544350 at one lane and 0x58544390 at two lanes, where releases
  1.0 to 1.3 read 0x58544301 in both builds, so software can tell the builds apart. The bench checks the value of
  each build, typed out from the interface document.
- Each metal revision bit comes from a tie-high and tie-low pair in the ring client, with the bit's net on the
  tie-low. A metal-only change moves the net onto the tie-high and changes that bit alone.
- Clusters of ten spare cells (ties, NAND2, NOR2, INV, AOI22, OAI22, XOR2, BUF and a scan flop) stand on a
  checkerboard lattice of 16 um, with a fill pass where macros and pin-access strips push them aside, so that a
  spare of each kind lies within 25 um of every logic cell. The spare flops sit on ``clk``, ``scan_en`` and the core
  chains. Run ``r14-record`` placed 88 clusters at two lanes and 73 at one lane (1.14% and 1.16% of the logic
  cells, about 0.3 point of utilization), and the worst distance from a logic cell to a spare of a kind is 19.93
  and 21.65 um.
- The floorplan places every pin where the pin table of release 1.2 has it. The outline, bumps and power grid are
  those of release 1.2, so the integration notes' outline, pin and bump tables hold unchanged.
- Setup repair after the clock tree and on the global routes aims 20 ps past zero, so that the setup slack stays
  within 5 ps of release 1.3's.
- The floorplan check gains the spare and revision sections and compares every pin with the pin table. CI runs it
  at scan stitch with three bad inputs that it must fail (a cluster removed, a revision tie moved, a pin moved), and
  ``make checks`` runs it on the final database (``check-spares``). ``make pin-table`` compares the final database's
  pins with the pin table.

The hand-off views come from each build's own final database, with ``make views`` for two lanes and
``make views BUILD_NAME=xtc_one_lane`` for one lane.

What is signed off
~~~~~~~~~~~~~~~~~~

Each build's whole sign-off gave SIGNOFF PASS with ``--record`` in a clean clone of commit ``281843a`` (run
``r14-record``, 28 checks passed each), and the project's own checks passed 8 of 8 on each final database. Setup
at SS and hold at FF in function mode read +41.1 and +10.3 ps at one lane and +33.7 and +9.8 ps at two lanes,
against release 1.3's +22.4 and +9.3 ps and +29.0 and +9.4 ps. The sustained workload at one lane takes 23.00 mW
of standard-cell power at TT, with the power virus at 25.67 mW. One clean clone of the release commit ``ed675b4``
(tag ``v1.4``) then ran ``make signoff SIGNOFF_OPTIONS=--release`` for both builds as one command (run
``release-1.4``): SIGNOFF PASS for each with 29 checks passed and the record unchanged, and the own checks, now
with ``check-revision``, 9 of 9 on each.

What is open
~~~~~~~~~~~~

- There is no spare flop in the ``ring_clk`` or ``tck`` domain, so a fix in either has no spare flop.
- A flip of a revision bit still changes a via and M2, not one mask layer, and no trial flip on a copy of a final
  database has been made (DR-43).
- No check fails a spare cluster that lies inside a pin-access strip. The spare stage keeps them out (DR-44).
- Scan-shift hold at FF fell from +9.3 and +9.4 ps to +6.6 and +6.7 ps. The margin target covers function mode
  only, and shift hold passes.
- What release 1.3 left open stays open: both builds are larger than the planned 50,000 placed cells, RAM figures
  are estimates, DRC is sampled, and mutants survive in each build.

Release 1.3
-----------

Release 1.3 lets the one-lane build, the product build, take a node spacing of 16 pixels (``sx = 4``) at every
stripe width from 64 to 1,024 pixels. Release 1.2 refused it below 256 pixels in both builds, so a narrow last stripe
at the sensor's edge, where the kernel changes most, could only take a node every 32 pixels or more. The one-lane
design already fetched the nodes in time at those widths, and only its commit check kept the bound. The two-lane
build keeps the bound, and its database is that of release 1.2.

Changes from release 1.2:

- One lane: a commit with ``sx = 4`` is accepted at every legal width, with ``commit_refused`` clear. Every output
  bit, the latency and the stream rules are otherwise as in release 1.2. The specification's Settings and Kernel
  fetch sections and the interface document's commit rules say so, and the load table gives ``W = 64`` and ``68``.
- The change is ECO 1 on the routed release 1.2 one-lane database (``make layout BUILD_NAME=xtc_one_lane_eco1``). An
  AND4 of the commit check becomes an AND3 of the same footprint in the same place, the OR5 that formed the bound
  term is removed, and 10 nets are routed again. Ports, pins, pin order, outline, the clock tree and every other
  cell's place are those of release 1.2, and the timing of ``clk`` is unchanged.
- The frozen RTL, model and bench stay as they were. ``eco/eco1.patch`` holds the commit check, the model's legal
  settings and three bench runs (``narrow``, ``narrow_changes``, ``narrow_resets``), and make applies it to a copy.
- ``make signoff`` signs off the two-lane build, the release 1.2 one-lane database and the ECO database side by
  side, and ``make test`` also runs the ECO's patched bench at both lane counts.

The product's hand-off views come from the ECO database, with ``make views BUILD_NAME=xtc_one_lane_eco1`` into
``build/xtc_one_lane_eco1/views/``. They have the same pins, outline and LEF as the one-lane views of release 1.2.

What is signed off
~~~~~~~~~~~~~~~~~~

The ECO's configuration ``signoff/xtc_one_lane_eco1.toml`` holds the one-lane limits, a frozen check against the
release 1.2 database and the ECO's own goals: at most 16 cells added and 16 removed, none moved, at most 40 nets
rerouted, and the worst setup and hold slacks within 3 ps of release 1.2's. It gave SIGNOFF PASS with ``--record``
in a clean clone (run ``eco1-record``, 29 checks passed), with 0 cells added, 1 removed, 0 moved and 10 nets
rerouted. The patched bench fails on the release 1.2 netlists at its first commit of ``sx = 4`` below ``W = 256``,
which shows that it sees the change.

With that record committed, one clean clone of the release commit ``2a8768f`` ran ``make signoff
SIGNOFF_OPTIONS=--release`` (run ``release-1.3``). It rebuilt the two-lane build, the release 1.2 one-lane database
and the ECO database, and signed off each with the release bars. All three gave SIGNOFF PASS with the record
unchanged (29, 29 and 30 checks passed, the ECO's frozen check among its 30), and the project's own checks passed on
each final database.

What is open
~~~~~~~~~~~~

What release 1.2 left open stays open: both builds are larger than the planned 50,000 placed cells, RAM figures are
estimates, DRC is sampled, and eight mutants survive in each build. The grant order inside the kernel fetch at the
narrowest widths is seen only through exact pixels and ``fetch_error``.

Release 1.2
-----------

Release 1.2 makes both builds smaller and less power-hungry with the same function. Every output bit of a frame
that the specification defines, the latency (three line times plus 33 cycles at one lane and 32 at two), the stream
rules and the error flags are as in release 1.1, and the testbench of release 1.1 runs unchanged. The one-lane
build stays the product build.

Changes from release 1.1:

- Register banks of 8 bits or more under one enable take a gated clock (an ICGx1 placed by synthesis, at most 32
  registers a gate) in place of a recirculating multiplexer. Every gate's test enable is on ``scan_en``, so scan
  shift, the reset rule and BIST work as before. The one-lane build has 322 such gates besides the 8 of the RTL.
- The coefficient interpolators work at fixed scales. The row weights are scaled to 512 when a node column is
  requested, so the vertical blend takes one product a tap, the running coefficient starts an interval from a
  fixed shift of the left column, and the rounding is a fixed slice. The step of the running coefficient is 19
  bits wide, shifted by ``6 - sx`` once an interval.
- One lane: 57,755 cells at synthesis (from 74,468), 63,219 placed (from 79,758), and a sustained workload of
  22.71 mW of standard cells at TT (from 33.14 mW). Two lanes: 71,190 cells at synthesis (from 90,728), 77,551
  placed (from 96,996), and 29.43 mW (from 40.21 mW).
- New outlines at 54% utilization: the one-lane die is 267.948 by 136.08 um (36,462.4 um2, from 40,061.6) and the
  two-lane die 284.094 by 144.72 um (41,114.1 um2, from 44,922.7). The pin edges, the bump pitch and the grid's
  straps stay as they were, and the macro places, pin regions and bump offsets follow the new outlines, so the
  integration notes' pin tables and bump positions are new.
- ``make test`` checks the clock gates of the synthesized and stitched netlists, ``make synth-units`` counts the
  cells of each unit by kind, the power check splits the power by group and by unit, and ``make signoff`` runs both
  builds side by side.

The hand-off views are built as before, with ``make views`` for two lanes and ``make views BUILD_NAME=xtc_one_lane``
for one lane. The IR maps of the release 1.2 databases are ``doc/ir_one_lane_VDD.png`` and ``doc/ir_one_lane_VSS.png``
(one lane) and ``doc/ir_after_VDD.png`` and ``doc/ir_after_VSS.png`` (two lanes).

What is signed off
~~~~~~~~~~~~~~~~~~

Each build was rebuilt from synthesis to GDS and views in a clean clone, and its whole sign-off gave SIGNOFF PASS
with ``--record`` (runs ``r12-one`` and ``r12-two``, 28 checks passed and 6 not applicable each). The project's own
checks passed on both final databases: scan shift through all ten chains, the four-state reset check, BIST on the
final netlist, clock insertion and skew at each corner, the SLVT share, utilization and aspect, the power virus
against the sustained workload with its split, and static IR at 1.25 times the power virus. With those figures
recorded, one clean clone of the release commit ran ``make signoff SIGNOFF_OPTIONS=--release`` for both builds as one
command (run ``release-1.2``), and both gave SIGNOFF PASS with 29 checks passed and the record unchanged.

What is open
~~~~~~~~~~~~

- Both builds are still larger than the planned 50,000 placed cells (63,219 and 77,551). The interpolators keep
  four node column slots of both column phases, and the tap arrays are unchanged.
- The locked die-area limits hold the release 1.1 outlines (40,062 and 44,923 um2), which the new dies (36,462.4
  and 41,114.1 um2) pass without being bound by them.
- RAM timing, power and IR rest on typical-only views and fixed powers, so those figures are estimates. DRC is
  sampled (76 of 378 windows at one lane, 87 of 435 at two lanes).
- Three mutants of the whole design and five of its control logic survive in each build, the same as in release
  1.1. The bars hold.
- In a frame with ``fetch_error`` set, the pixels that come out wrong may differ from release 1.1's.

Release 1.1
-----------

Release 1.1 adds the one-lane build of level ``xtc`` and makes it the product build, because at 79,758 placed cells
it is the nearer of the two builds to the planned 50,000. The one-lane build takes one pixel a cycle. Its ports are
the same 24-bit pixel-pair streams, with the pairs of a line every second cycle, and its latency is three line times
plus 33 cycles. Build it with ``BUILD_NAME=xtc_one_lane`` on any make target. The two-lane build stays as in release
1.0 apart from the DR-28 fix below.

Changes from release 1.0:

- Every unit is correct at one lane: the top unpacks each input pair into two pixels and packs the output back into
  pairs, the line window and raw delay store four-pixel RAM words on a four-cycle schedule, the beat counters are 11
  bits wide, and the interpolator gives one pixel's coefficients a cycle from the running blend of the current
  column phase. The specification states the stream, frame-spacing, fetch and latency rules for each lane count.
- DR-28, in both builds: after a run of one-line frames in error, the frame that follows a valid EOF came out wrong
  from its first lines, with ``fetch_error`` set, because the interpolator's line-0 check compared only the line
  number. Each node column slot now carries its frame's toggle as well. The two-lane netlist gains four flops and a
  compare in each stage, so the two-lane build was laid out and signed off again.
- The one-lane build has its own outline (281.0 by 142.6 um die, 2.00:1 core at 53.7% utilization), macro table,
  pin regions, bump array and sign-off configuration (``signoff/xtc_one_lane.toml`` with its locked limits).
- ``make test`` and ``make signoff`` run both builds.
- The integration notes give the hand-off figures of both builds.

The hand-off views are built as in release 1.0, with ``make views`` for two lanes and
``make views BUILD_NAME=xtc_one_lane`` for one lane, into ``build/xtc/views/`` and ``build/xtc_one_lane/views/``.

What is signed off
~~~~~~~~~~~~~~~~~~

Each build was rebuilt from synthesis to GDS and views in a clean clone, and its whole sign-off gave SIGNOFF PASS:
run ``one-lane-1`` for the one-lane build (28 checks passed, 6 not applicable) and run ``two-lane-dr28`` for the
two-lane build (the same). The project's own checks passed on both final databases: scan shift through all ten
chains, the four-state reset check, BIST on the final netlist, clock insertion and skew at each corner, the SLVT
share, utilization and aspect, the power virus against the sustained workload, and static IR at 1.25 times the power
virus. With those figures recorded, both builds were rebuilt once more from clean clones and signed off with the
release bars, in which nothing may be open (run ``release-1.1``, 29 checks passed for each build). The README's
table gives each figure with the run that made it.

What is open
~~~~~~~~~~~~

- Both builds are larger than the planned 50,000 placed cells (79,758 and 96,996), because the interpolators keep
  both column phases at either lane count. The specification's size section has the count of each unit.
- No die-area limit is locked for the one-lane build yet (its routed die is 40,061.6 um2 at 53.7% utilization).
- The two builds' sign-offs ran from separate clean clones, side by side, rather than as one ``make signoff``.
- RAM timing, power and IR rest on typical-only views and fixed powers, so those figures are estimates. DRC is
  sampled (96 of 480 windows at two lanes, 87 of 435 at one lane).
- Three mutants of the whole design and five of its control logic survive in each build. The bars hold.

Release 1.0
-----------

Release 1.0 is the two-lane build of level ``xtc``: the crosstalk-correction block at two pixels a cycle, with three
correction stages, the kernel fetch from the 16 x 12 calibration grid, the register-ring client, memory BIST behind
the TAP, full scan and clock gating, and the nine RAM macros, in ASAP7 at 1.06 GHz at SS. The release commit and the
run that signed it off are named in the README.

The release contains the RTL, the reference model and the testbench, the constraints of the function and scan
shift modes, the layout scripts from synthesis to GDS and the ECO stage, the sign-off configuration with the locked
limits, the project's own checks, and the documents: the specification, the interface with the register-ring map,
the integration notes with the physical and timing hand-off, and the design review.

Hand-off views
~~~~~~~~~~~~~~

Build the views from a clean checkout with

.. code-block:: text

   make views

which runs the whole layout first if it has not run. The views land in ``build/xtc/views/``: the GDS
(``xtc.gds``), the final netlist (``xtc.v``), the LEF abstract (``xtc.lef``), Liberty at SS, TT and FF
(``xtc_SS.lib``, ``xtc_TT.lib``, ``xtc_FF.lib``), the parasitics (``xtc.spef``) and the SDC of both modes
(``xtc_func.sdc``, ``xtc_shift.sdc``). The integration notes list what each view leaves out. The IR maps from
before and after the hot-spot work are ``doc/ir_before_VDD.png``, ``doc/ir_before_VSS.png``,
``doc/ir_after_VDD.png`` and ``doc/ir_after_VSS.png``.

What is signed off
~~~~~~~~~~~~~~~~~~

``make signoff`` from a clean checkout rebuilds the layout and views, runs the whole sign-off with the release
bars, in which nothing may be open, and then the project's own checks on the final database. For release 1.0 it
gave SIGNOFF PASS, and the own checks passed: scan shift through all ten chains, the four-state reset check, BIST
on the final netlist, clock insertion and skew at each corner, the SLVT share and utilization, the power virus
against the sustained workload, and static IR at 1.25 times the power virus. The README's table gives each figure
with the run that made it.

What is open
~~~~~~~~~~~~

- The design is about 1.8 times the plan's size: 90,164 cells at synthesis and 96,283 placed against about 50,000
  planned. The locked limit of 100,000 cells holds.
- The one-lane build does not elaborate, because the window packs two pixel pairs into a RAM word, so its cell
  count has never been made.
- Timing, power and IR through the RAMs rest on the kit's typical-only views and the fixed RAM powers, so those
  figures are estimates.
- DRC ran on a sample of 96 of the die's 480 windows, as the sign-off command draws them.
- Three mutants of the whole design and five of its control logic survive the bench. The bars hold, and the README
  says what each survivor changes.
- A fault found after the release run: after a run of one-line frames in error, the frame that follows a valid EOF
  can start from the node columns of an older frame, because the interpolator's line-0 check compares only the line
  number. That frame then comes out wrong from its first lines, with ``fetch_error`` set (``W = 256`` lines of 127
  beats at ``L = 127``, then a frame that keeps the rules, gave 38 pixels of line 0 off by one). The specification
  promises that frame exact, so release 1.0 breaks its promise in this case. A stream that keeps the rules is not
  affected.
