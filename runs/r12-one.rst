r12-one
=======

The one-lane build of release 1.2, rebuilt from synthesis in a clean clone of commit ``c1b0cb9`` beside the lock and
signed off with ``--record``, since the change moves every main figure:

::

    make signoff-build BUILD_NAME=xtc_one_lane SIGNOFF_OPTIONS=--record

Synthesis, the layout to GDS and the views took 3 minutes, and the final DEF equals the working checkout's byte for
byte. The outline came from ``make outline-estimate`` on the new netlist (a 263.628 by 131.76 um core for 54%), and
the final database holds 10,251 um2 of cells, 54.1% of the core with the RAMs and taps. Global routing left 3 tracks
of overflow on 3 edges, which detailed routing cleared with no violation. Its tightest area came to 99% of what
detailed routing can fill, against 96% in release 1.1, because the core shrank with the cells. Setup at the flow's own estimate was
+18.0 ps after placement, +21.2 ps after the tree, +11.3 ps at global routing and +16.4 ps on the final database.

The sign-off passed every check or had nothing to judge, in 38 minutes beside the two-lane build's:

::

    PASS  lock, size, structure, design, placement, equiv, lvs, crossings, grid, bench, parasitics, electrical
    PASS  slack, corners, coverage, constrained, clocks, exceptions, sdc, routing, macros, rtl, power, ir, gatesim
    PASS  drc, mutants, goals
          note: paths that touch fakeram7_256x256, fakeram_256x64 are estimates: the timing views are typical only
          note: not a full proof: 3546 of 39677 compare points rest on 20000 random cycles (rtl)
          note: the deck ran on 76 of the die's 378 windows; --seed draws others (drc)
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS xtc_one_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals check held the new die-area goal of the lock (at most 40,062 um2) with 36,462.4 um2. The same three
whole-design and five control mutants as in release 1.1 survive (27 of 30, 15 of 20).

The project's own checks then passed on the final database:

::

    PASS scan_shift: 10 chains, 12839 flops (1541/1542 on clk, 451 on ring_clk, 59 on tck)
    PASS reset_check: unknown control samples after reset: rtl_own 0, rtl_together 0, rtl_tck_stopped 0, ...
    PASS bist: March C- through the TAP: clean passes all nine RAMs; stuck_ram6 fails RAM 6
    PASS clock_tree: insertion/skew of clk over 12329 registers: SS 271/27 ps, TT 205/22 ps, FF 169/21 ps
    PASS cell_share: SLVT 9.5% of 63219 cells, utilization 54.1%, aspect 2.00:1
    PASS power_workloads: standard cells at TT: power virus 25.40 mW, sustained 22.71 mW (ratio 1.12)
    PASS ir_drop: worst static drop at 1.25 times the power virus (25.4 mW of cells, 19.0 mW of RAMs): VDD 1.53%, VSS 1.66%
    checks: 7 passed, 0 failed

=====================================  ==========================  ==========================
Figure                                 one-lane-1 (release 1.1)    r12-one
=====================================  ==========================  ==========================
cells at synthesis, placed             74,468, 79,758              57,755, 63,219
die, core                              281.0 x 142.6 um, 40,061.6  267.9 x 136.1 um, 36,462.4
                                       um2                         um2
cell area, utilization                 12,004 um2, 53.7%           10,251 um2, 54.1%
setup slack, func SS / TT / FF         +25.4 / +273.7 / +333.6 ps  +22.4 / +290.0 / +361.3 ps
hold slack, func SS / TT / FF          +34.6 / +20.5 / +11.1 ps    +33.1 / +18.4 / +9.3 ps
setup slack shift SS, hold shift FF    +496 ps, +11.1 ps           +586 ps, +9.3 ps
port skew, clk at SS                   7.3 ps                      8.3 ps
sign-off IR at power-virus power       1.68%                       1.43% (VDD), 1.17% (VSS)
sustained, power virus at TT           33.1 mW, 36.9 mW            22.7 mW, 25.4 mW
wire length                            513,129 um                  413,103 um
=====================================  ==========================  ==========================
