r12-two
=======

The two-lane build of release 1.2, rebuilt from synthesis in a clean clone of commit ``c1b0cb9`` beside the lock and
signed off with ``--record``, side by side with run ``r12-one``:

::

    make signoff-build BUILD_NAME=xtc SIGNOFF_OPTIONS=--record

Synthesis, the layout to GDS and the views took 3 minutes, and the final DEF equals the working checkout's byte for
byte. The outline came from ``make outline-estimate`` on the new netlist (a 279.774 by 140.40 um core for 54%), and
the final database holds 12,573 um2 of cells, 53.8% of the core with the RAMs and taps. Global routing left 11
tracks of overflow on 11 edges, which detailed routing cleared with no violation. Its tightest area came to 100% of
what detailed routing can fill, against 81% in release 1.1. Setup at the flow's own estimate
was +16.5 ps after placement, +17.8 ps after the tree, +18.8 ps at global routing and +20.1 ps on the final database.

The sign-off passed every check or had nothing to judge, in 40 minutes:

::

    PASS  lock, size, structure, design, crossings, placement, grid, lvs, equiv, coverage, electrical, parasitics
    PASS  slack, corners, macros, power, routing, ir, rtl, constrained, clocks, exceptions, sdc, bench, gatesim
    PASS  drc, mutants, goals
          note: paths that touch fakeram7_256x256, fakeram_256x64 are estimates: the timing views are typical only
          note: not a full proof: 4451 of 46888 compare points rest on 20000 random cycles (rtl)
          note: the deck ran on 87 of the die's 435 windows; --seed draws others (drc)
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS xtc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals check held the die-area goal of the lock (at most 44,923 um2) with 41,114.1 um2. The same eight mutants as
in release 1.1 survive (27 of 30, 15 of 20).

The project's own checks then passed on the final database:

::

    PASS scan_shift: 10 chains, 15217 flops (1838/1839 on clk, 451 on ring_clk, 59 on tck)
    PASS reset_check: unknown control samples after reset: rtl_own 0, rtl_together 0, rtl_tck_stopped 0, ...
    PASS bist: March C- through the TAP: clean passes all nine RAMs; stuck_ram6 fails RAM 6
    PASS clock_tree: insertion/skew of clk over 14707 registers: SS 258/24 ps, TT 194/18 ps, FF 161/18 ps
    PASS cell_share: SLVT 8.5% of 77551 cells, utilization 53.8%, aspect 1.99:1
    PASS power_workloads: standard cells at TT: power virus 37.82 mW, sustained 29.43 mW (ratio 1.29)
    PASS ir_drop: worst static drop at 1.25 times the power virus (37.9 mW of cells, 19.0 mW of RAMs): VDD 1.56%, VSS 1.60%
    checks: 7 passed, 0 failed

=====================================  ==========================  ==========================
Figure                                 two-lane-dr28 (release      r12-two
                                       1.1)
=====================================  ==========================  ==========================
cells at synthesis, placed             90,728, 96,996              71,190, 77,551
flops                                  15,298                      15,217
die, core                              297.1 x 151.2 um, 44,922.7  284.1 x 144.7 um, 41,114.1
                                       um2                         um2
cell area, utilization                 14,707 um2, 54.1%           12,573 um2, 53.8%
setup slack, func SS / TT / FF         +30.0 / +265.4 / +331.1 ps  +29.0 / +283.1 / +342.4 ps
hold slack, func SS / TT / FF          +35.3 / +20.0 / +6.9 ps     +30.9 / +17.6 / +9.4 ps
setup slack shift SS, hold shift FF    +520 ps, +6.6 ps            +555 ps, +9.4 ps
port skew, clk at SS                   7.3 ps                      7.6 ps
sign-off IR at power-virus power       1.23%                       1.45% (VDD), 0.96% (VSS)
sustained, power virus at TT           40.2 mW, 50.6 mW            29.4 mW, 37.8 mW
wire length                            604,267 um                  507,131 um
=====================================  ==========================  ==========================
