one-lane-1
==========

The first layout and sign-off of the one-lane build. Its synthesis, with the same settings as the two-lane build,
gave 74,468 cells and 12,893 flops, against 90,164 and 15,286 for release 1.0 and 90,728 and 15,298 for the
two-lane build with the DR-28 fix. The tap arrays halve at one lane, while the interpolators, which hold both
column phases at either lane count, shrink by 7%. The specification's size section has the counts by unit.

=====================================  ===================  ===================  ===================
Count                                  one lane             two lanes, 1.0       two lanes, DR-28
=====================================  ===================  ===================  ===================
cells at synthesis                     74,468               90,164               90,728
flops                                  12,893               15,286               15,298
placed cells, final database           79,758               96,283               96,996
=====================================  ===================  ===================  ===================

The outline came from the synthesized count scaled by the two-lane build's routed cell area (``make
outline-estimate BUILD_NAME=xtc_one_lane``): a 276.7 by 138.2 um core for 54%. The first layout at that outline, in
the working checkout, routed with no violation and held 12,139 um2 of cells and taps with 8,411 um2 of RAMs, 53.7%
of the core, so the outline was kept. Global routing ended with 6 tracks of overflow on 6 edges after its extra
rounds, which detailed routing cleared. Setup at the flow's own estimate was +34.6 ps after placement, +20.8 ps after
the tree, +13.8 ps at global routing, +13.2 ps after detailed routing and +21.6 ps on the final database.

A clean clone of commit ``c174196`` then rebuilt the layout and views (``make layout views
BUILD_NAME=xtc_one_lane``, 5 minutes), giving the same final DEF byte for byte, ran the project's own checks, and the
whole sign-off with ``--record``, since no one-lane figure had been recorded. Every check passed or had nothing to
judge:

::

    PASS  lock, size, design, structure, crossings, placement, equiv, lvs, grid, parasitics, electrical, slack
    PASS  corners, coverage, bench, power, rtl, constrained, clocks, exceptions, sdc, ir, macros, routing, gatesim
    PASS  drc, mutants, goals
          note: paths that touch fakeram7_256x256, fakeram_256x64 are estimates: the timing views are typical only
          note: not a full proof: 3882 of 39839 compare points rest on 20000 random cycles (rtl)
          note: the deck ran on 87 of the die's 435 windows; --seed draws others (drc)
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS xtc_one_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

::

    PASS scan_shift: 10 chains, 12893 flops (1547/1548 on clk, 451 on ring_clk, 59 on tck)
    PASS reset_check: unknown control samples after reset: rtl_own 0, rtl_together 0, rtl_tck_stopped 0, ...
    PASS bist: March C- through the TAP: clean passes all nine RAMs; stuck_ram6 fails RAM 6
    PASS clock_tree: insertion/skew of clk over 12383 registers: SS 224/13 ps, TT 170/12 ps, FF 142/13 ps
    PASS cell_share: SLVT 7.4% of 79758 cells, utilization 53.7%, aspect 2.00:1
    PASS power_workloads: standard cells at TT: power virus 36.90 mW, sustained 33.20 mW (ratio 1.11)
    PASS ir_drop: worst static drop at 1.25 times the power virus (36.9 mW of cells, 19.0 mW of RAMs): VDD 1.64%, VSS 1.44%
    checks: 7 passed, 0 failed

The sign-off took 37 minutes, beside the two-lane build's sign-off for most of that time.

=====================================  ==========================
Figure                                 one-lane-1
=====================================  ==========================
die, core                              281.0 x 142.6 um (40,061.6 um2), 276.7 x 138.2 um
cell area, utilization                 12,004 um2, 53.7%
setup slack, func SS / TT / FF         +25.4 / +273.7 / +333.6 ps
hold slack, func SS / TT / FF          +34.6 / +20.5 / +11.1 ps
setup slack shift SS, hold shift FF    +496 ps, +11.1 ps
clock insertion / skew at SS           224 / 13 ps
port skew                              7.3 ps
static IR at power-virus power         1.68%
own IR at 1.25 times, VDD / VSS        1.64% / 1.44%
power virus against sustained (TT)     36.9 / 33.2 mW of cells
wire length                            513,129 um
DRC violations (87 windows)            0
bench                                  1.00 pixels a cycle, D = 33
mutants                                27 of 30, 15 of 20
=====================================  ==========================

The one-lane grid is the two-lane grid with its hot-spot work already in it, over a smaller die, so no hot-spot
work was done on this build and there is one pair of maps, ``doc/ir_one_lane_VDD.png`` and
``doc/ir_one_lane_VSS.png``. The power virus leads the sustained workload by only 11% at one lane, against 26% at two
lanes, because the sustained run streams at full rate too and the one-lane design has half the multipliers. All
timing through the RAMs rests on their typical-only views with a 10% derate, and RAM power is the specification's
fixed figure, so those paths, the power and the IR figures are estimates.
