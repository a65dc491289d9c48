release-1.3
===========

Release 1.3 was signed off with the release bars, in which nothing may be open, once run ``eco1-record`` had
recorded the ECO's figures beside those of the two builds from release 1.2. One clean clone of commit ``2a8768f``
(tag ``v1.3``) beside the lock ran the three parts as one command:

::

    make signoff SIGNOFF_OPTIONS=--release

It built the one-lane database from synthesis first, since the ECO starts from it, and then ran the two-lane build,
the one-lane build and ECO 1 side by side, each to GDS and views, through the whole sign-off with two checks at a
time, and through the project's own checks. The final DEFs of all three equal the working builds' byte for byte, and
the two-lane and one-lane DEFs are those of release 1.2. Every part passed every check or had nothing to judge, and
record found no figure moved:

::

    PASS  goals        3 of 3 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS xtc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  goals        3 of 3 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS xtc_one_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  frozen       7 of 7 items passed
    PASS  goals        11 of 11 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS xtc_one_lane_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ECO's goals held 0 cells added, 1 removed, 0 moved and 10 nets rerouted, setup slack of 22.44 ps and hold slack
of 9.34 ps against release 1.2's 22.4 and 9.3 ps within 3 ps, the die area of release 1.2, and the bench's throughput
and latency. The locked die-area goals, now the release 1.2 outlines, held both builds.

The own checks passed on all three final databases. The ECO's used the release 1.2 chain list:

::

    two lanes
    PASS scan_shift: 10 chains, 15217 flops (1838/1839 on clk, 451 on ring_clk, 59 on tck)
    PASS reset_check: unknown control samples after reset: rtl_own 0, rtl_together 0, rtl_tck_stopped 0, ...
    PASS bist: March C- through the TAP: clean passes all nine RAMs; stuck_ram6 fails RAM 6
    PASS clock_tree: insertion/skew of clk over 14707 registers: SS 258/24 ps, TT 194/18 ps, FF 161/18 ps
    PASS cell_share: SLVT 8.5% of 77551 cells, utilization 53.8%, aspect 1.99:1
    PASS power_workloads: standard cells at TT: power virus 37.82 mW, sustained 29.43 mW (ratio 1.29)
    PASS ir_drop: worst static drop at 1.25 times the power virus (37.9 mW of cells, 19.0 mW of RAMs): VDD 1.56%, VSS 1.60%
    checks: 7 passed, 0 failed

    one lane, release 1.2 database
    PASS scan_shift: 10 chains, 12839 flops (1541/1542 on clk, 451 on ring_clk, 59 on tck)
    PASS clock_tree: insertion/skew of clk over 12329 registers: SS 271/27 ps, TT 205/22 ps, FF 169/21 ps
    PASS cell_share: SLVT 9.5% of 63219 cells, utilization 54.1%, aspect 2.00:1
    PASS power_workloads: standard cells at TT: power virus 25.40 mW, sustained 22.71 mW (ratio 1.12)
    PASS ir_drop: worst static drop at 1.25 times the power virus (25.4 mW of cells, 19.0 mW of RAMs): VDD 1.53%, VSS 1.66%
    checks: 7 passed, 0 failed

    one lane, ECO 1
    PASS scan_shift: 10 chains, 12839 flops (1541/1542 on clk, 451 on ring_clk, 59 on tck)
    PASS reset_check: unknown control samples after reset: rtl_own 0, rtl_together 0, rtl_tck_stopped 0, ...
    PASS bist: March C- through the TAP: clean passes all nine RAMs; stuck_ram6 fails RAM 6
    PASS clock_tree: insertion/skew of clk over 12329 registers: SS 271/27 ps, TT 205/22 ps, FF 169/21 ps
    PASS cell_share: SLVT 9.5% of 63218 cells, utilization 54.1%, aspect 2.00:1
    PASS power_workloads: standard cells at TT: power virus 25.40 mW, sustained 22.71 mW (ratio 1.12)
    PASS ir_drop: worst static drop at 1.25 times the power virus (25.4 mW of cells, 19.0 mW of RAMs): VDD 1.53%, VSS 1.66%
    checks: 7 passed, 0 failed

The one-lane reset and BIST lines are those of the ECO. The ECO moves no power or drop figure at the reported digits,
and the insertion and skew of ``clk`` are those of release 1.2 at every corner. The figures of the two builds are
those of runs ``r12-one`` and ``r12-two``.

The whole command took 117 minutes. The layouts, views and pictures took 5, the three sign-offs then 67 (one lane),
73 (two lanes) and 79 minutes (ECO) side by side, against 35 to 41 minutes each with four checks at a time, and the
own checks, mostly the power runs on the netlists, about 35 more. Memory reached 42 GB of 47 GB.

A first try of the same command, from a clean clone of the same commit, stopped after 11 minutes. The disk had
filled up with the build folders of earlier runs, the two-lane sign-off's exceptions check failed, and the one-lane
build stopped with "No space left on device". The folders of the earlier runs were deleted, which left 92 GB free, and the command was run again
from a new clone.
