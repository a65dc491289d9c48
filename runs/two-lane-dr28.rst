two-lane-dr28
=============

The DR-28 fix adds a frame toggle to each of the interpolator's four node column slots and to its alignment check,
in both builds, so the two-lane netlist changed from release 1.0 and its whole sign-off was run again. Before the
fix, the two-lane synthesis of the one-lane RTL (commit ``fb00e56``) gave a netlist equal byte for byte to release
1.0's, which shows that the one-lane generate branches leave the two-lane build alone.

A clean clone of commit ``aab6cf1`` rebuilt the two-lane layout from synthesis to GDS and views (``make signoff-build
BUILD_NAME=xtc``), and then ran the whole sign-off with ``--record`` and the project's own checks. The first attempt
passed ``--release`` and ``--record`` together, which the sign-off command refuses, so the sign-off was started
again in the same clone with ``--record`` alone:

::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The second start passed every check:

::

    PASS  lock, size, design, structure, crossings, placement, equiv, lvs, grid, parasitics, electrical, slack
    PASS  corners, coverage, bench, power, rtl, constrained, clocks, exceptions, sdc, ir, macros, routing, gatesim
    PASS  drc, mutants, goals
          note: paths that touch fakeram7_256x256, fakeram_256x64 are estimates: the timing views are typical only
          note: not a full proof: 4756 of 47158 compare points rest on 20000 random cycles (rtl)
          note: the deck ran on 96 of the die's 480 windows; --seed draws others (drc)
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS xtc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks on the same database:

::

    PASS scan_shift: 10 chains, 15298 flops (1848/1849 on clk, 451 on ring_clk, 59 on tck)
    PASS reset_check: unknown control samples after reset: rtl_own 0, rtl_together 0, rtl_tck_stopped 0, ...
    PASS bist: March C- through the TAP: clean passes all nine RAMs; stuck_ram6 fails RAM 6
    PASS clock_tree: insertion/skew of clk over 14788 registers: SS 225/16 ps, TT 172/12 ps, FF 145/12 ps
    PASS cell_share: SLVT 5.4% of 96996 cells, utilization 54.1%, aspect 1.99:1
    PASS power_workloads: standard cells at TT: power virus 50.60 mW, sustained 40.20 mW (ratio 1.26)
    PASS ir_drop: worst static drop at 1.25 times the power virus (50.6 mW of cells, 19.0 mW of RAMs): VDD 1.75%, VSS 1.68%
    checks: 7 passed, 0 failed

Global routing ended with 4 tracks of overflow on 4 edges after its extra rounds, which detailed routing cleared
with no violation. The layout stages reproduce exactly: the final DEF of this clone equals that of a scratch build of the same sources
in the working checkout. The layout, views and own checks took 37 minutes together and the sign-off 44, with the
one-lane build's layout and sign-off running beside them on the same machine.

=====================================  ========================  ========================
Figure                                 release-1.0               two-lane-dr28
=====================================  ========================  ========================
cells at synthesis, placed             90,164, 96,283            90,728, 96,996
flops                                  15,286                    15,298
cell area, utilization                 14,586 um2, 53.8%         14,707 um2, 54.1%
setup slack, func SS / TT / FF         +26.6 / +283.1 / +343.2   +30.0 / +265.4 / +331.1 ps
hold slack, func SS / TT / FF          +30.9 / +18.2 / +10.1     +35.3 / +20.0 / +6.9 ps
setup slack shift SS, hold shift FF    +439 ps, +10.1 ps         +520 ps, +6.6 ps
clock insertion / skew at SS           225 / 21 ps               225 / 16 ps
port skew                              8.5 ps                    7.3 ps
static IR at power-virus power         1.22%                     1.23%
own IR at 1.25 times, VDD / VSS        1.55% / 1.78%             1.75% / 1.68%
power virus against sustained (TT)     49.9 / 39.6 mW            50.6 / 40.2 mW
wire length                            603,603 um                604,267 um
DRC violations (96 windows)            0                         0
=====================================  ========================  ========================

All timing through the RAMs rests on their typical-only views with a 10% derate, and RAM power is the
specification's fixed figure, so those paths, the power and the IR figures are estimates. DRC ran on 96 of the
die's 480 windows. The IR maps ``doc/ir_after_VDD.png`` and ``doc/ir_after_VSS.png`` now come from this database.
