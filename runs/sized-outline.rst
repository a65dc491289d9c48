sized-outline
=============

The core was sized from the synthesized netlist rather than the plan. The cells take 13,624 um2 at synthesis,
the scan swap adds 0.073 um2 for each of 16,336 flops, and layout adds about 15% with 160 um2 of taps. With
8,411 um2 of RAMs that gives 25,600 um2 on the final database, so 54% needs 47,400 um2. The core is 309.3 x
153.4 um (5,727 sites by 568 rows), still 2:1 along the pixel flow. The RAM pairs keep their places relative to
the width (stage pairs from x = 46.6, 137.4 and 233.2 um), and the raw RAMs of stages 2 and 3 sit at x = 190
and 286 um on the north edge, pins facing west into their stage.

================  =================  =================
Figure            plan-outline       sized-outline
================  =================  =================
core              252.0 x 127.4 um   309.3 x 153.4 um
cells             95,994             98,634
utilization       74.2%              51.0%
setup WNS, SS     +25.5 ps           +16.7 ps
setup TNS, SS     0                  0
hold WNS, SS      -8.4 ps            -8.9 ps
================  =================  =================

The worst setup path at placement runs from the window's operand registers into the first half of a tap
multiply (u_stage3.u_window.operand[0][1][8] to u_stage3.u_taps.partial_high[1][0][15]), 858 ps of logic
through eleven full adders. The next ones load the interpolators' node slots (u_stage2.u_interp.slot_value).
Hold is not repaired before the clock tree, so its figure is only a reading. Later RTL updates were placed on
the same outline (sized-outline-2 to sized-outline-4, 88,863 cells in the last) with setup met by 13 to 17 ps.

Not checked in this run: the clock tree, routing and sign-off timing with parasitics.
