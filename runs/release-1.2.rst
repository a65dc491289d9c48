release-1.2
===========

Release 1.2 was signed off with the release bars, in which nothing may be open, once runs ``r12-one`` and
``r12-two`` had recorded both builds' figures. One clean clone of commit ``aefb9b7`` beside the lock ran both
builds as one command, their parts side by side:

::

    make signoff SIGNOFF_OPTIONS=--release

Each part rebuilt its build from synthesis to GDS and views, with the synthesized netlist and the final DEF equal
byte for byte to those of the two record runs, ran the whole sign-off with the release bars, and then the project's
own checks. Both builds passed every check or had nothing to judge, and record found no figure moved:

::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS xtc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS xtc_one_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks:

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

    one lane
    PASS scan_shift: 10 chains, 12839 flops (1541/1542 on clk, 451 on ring_clk, 59 on tck)
    PASS reset_check: unknown control samples after reset: rtl_own 0, rtl_together 0, rtl_tck_stopped 0, ...
    PASS bist: March C- through the TAP: clean passes all nine RAMs; stuck_ram6 fails RAM 6
    PASS clock_tree: insertion/skew of clk over 12329 registers: SS 271/27 ps, TT 205/22 ps, FF 169/21 ps
    PASS cell_share: SLVT 9.5% of 63219 cells, utilization 54.1%, aspect 2.00:1
    PASS power_workloads: standard cells at TT: power virus 25.40 mW, sustained 22.71 mW (ratio 1.12)
    PASS ir_drop: worst static drop at 1.25 times the power virus (25.4 mW of cells, 19.0 mW of RAMs): VDD 1.53%, VSS 1.66%
    checks: 7 passed, 0 failed

The whole command took 75 minutes: 3 for synthesis, layout and views, then the two sign-offs side by side in 35 (one
lane) and 37 minutes (two lanes), and the own checks, mostly the power runs on the netlists, in about 35 minutes
more. The figures are those of runs ``r12-one`` and ``r12-two``, and the README's table names those runs. The goals
check held the locked die-area goals (at most 40,062 um2 at one lane and 44,923 um2 at two lanes) against dies of
36,462.4 and 41,114.1 um2, and the bench's throughput and latency.
