release-1.0
===========

``make signoff SIGNOFF_OPTIONS=--release`` ran from a clean clone of commit ``2cf0450``, beside the lock, which
now holds the outline's die-area goal. It rebuilt synthesis, every layout stage, the GDS and the views, then ran the
whole sign-off with the release bars, in which nothing may be open, and the project's own checks on the final
database. The synthesized netlist and the final DEF are the same files, byte for byte, as those of the layout
``review-cases`` in the working checkout.

Every check passed or had nothing to judge:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design, size, structure, placement, crossings, equiv, lvs, grid, parasitics, electrical, slack
    PASS  corners, bench, macros, coverage, power, rtl, clocks, constrained, exceptions, sdc, ir, gatesim
    PASS  routing, drc, mutants
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
          note: paths that touch fakeram7_256x256, fakeram_256x64 are estimates: the timing views are typical only
          note: not a full proof: 4747 of 47122 compare points rest on 20000 random cycles (rtl)
          note: the deck ran on 96 of the die's 480 windows; --seed draws others (drc)
    N/A   rebuilt, frozen, antenna, levels, faults
    SIGNOFF PASS xtc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The goals check now holds the die area, 44,922.7 um2, against the locked 44,923 um2. Record passed, so no figure
of ``runs/signoff.csv`` moved and it was not rewritten. The sign-off part took 58 minutes with four jobs.

The project's own checks on the same database:

::

    PASS scan_shift: 10 chains, 15286 flops (1847 on clk, 451 on ring_clk, 59 on tck)
    PASS reset_check: unknown control samples after reset: rtl_own 0, rtl_together 0, rtl_tck_stopped 0, ...
    PASS bist: March C- through the TAP: clean passes all nine RAMs; stuck_ram6 fails RAM 6
    PASS clock_tree: insertion/skew of clk over 14776 registers: SS 225/21 ps, TT 169/16 ps, FF 139/17 ps
    PASS cell_share: SLVT 6.3% of 96283 cells, utilization 53.8%, aspect 1.99:1
    PASS power_workloads: standard cells at TT: power virus 49.90 mW, sustained 39.60 mW (ratio 1.26)
    PASS ir_drop: worst static drop at 1.25 times the power virus (49.9 mW of cells, 19.0 mW of RAMs): VDD 1.55%, VSS 1.78%, limit 3.0%
    checks: 7 passed, 0 failed

The clock check now also measures ``ring_clk`` (111.6 ps mean insertion, 5.3 ps skew at SS) and ``tck``
(68.8 ps, 2.9 ps). Those figures and the pin table in the integration notes come from this database. The whole run,
layout, sign-off and own checks, took 102 minutes on 15 cores.

=====================================  ========================  ========================
Figure                                 signoff-review            release-1.0
=====================================  ========================  ========================
cells at synthesis, placed             90,164, 96,283            90,164, 96,283
die area                               44,922.7 um2              44,922.7 um2
setup slack, func SS / TT / FF         +26.6 / +283.1 / +343.2   +26.6 / +283.1 / +343.2 ps
hold slack, func SS / TT / FF          +30.9 / +18.2 / +10.1     +30.9 / +18.2 / +10.1 ps
setup slack shift SS                   +439 ps                   +439 ps
static IR at power-virus power         1.22%                     1.22%
power at the power virus (TT)          58.7 mW                   58.7 mW
wire length                            603,603 um                603,603 um
DRC violations (96 windows)            0                         0
=====================================  ========================  ========================

All timing through the RAMs rests on their typical-only views with a 10% derate, and RAM power is the
specification's fixed figure, so those paths, the power and the IR figures are estimates. DRC ran on 96 of the
die's 480 windows.
