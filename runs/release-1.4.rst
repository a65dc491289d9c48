release-1.4
===========

Release 1.4 was signed off with the release bars, in which nothing may be open, once run ``r14-record`` had
recorded the figures of both builds. One clean clone of commit ``ed675b4`` (tag ``v1.4``) beside the lock, with an
empty home folder, ran both builds as one command:

::

    make signoff SIGNOFF_OPTIONS=--release

Each build was rebuilt from synthesis to GDS, views and pictures, and the two then ran side by side through the
whole sign-off with three checks at a time and through the project's own checks. The final DEFs of both builds equal
those of run ``r14-record`` byte for byte. Both builds passed every check or had nothing to judge, and record found
no figure moved:

::

    PASS  goals        3 of 3 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS xtc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  goals        3 of 3 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS xtc_one_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks, now nine with ``check-revision``, ran on both final databases:

::

    two lanes
    PASS scan_shift: 10 chains, 15305 flops (1849/1850 on clk, 451 on ring_clk, 59 on tck)
    PASS reset_check: unknown control samples after reset: rtl_own 0, rtl_together 0, rtl_tck_stopped 0, ...
    PASS bist: March C- through the TAP: clean passes all nine RAMs; stuck_ram6 fails RAM 6
    PASS revision: ring run on copies at metal revision 0x5 and 0xA: netlist_5_id_5 reads 58544395; netlist_A_id_A reads 5854439a; netlist_5_id_A fails 3 ID reads against 5854439a
    PASS clock_tree: insertion/skew of clk over 14795 registers: SS 251/25 ps, TT 188/16 ps, FF 156/16 ps (limits 350/80 ps)
    PASS cell_share: SLVT 8.1% of 78194 cells, utilization 54.0%, aspect 1.99:1
    PASS power_workloads: standard cells at TT: power virus 38.10 mW, sustained 29.76 mW (ratio 1.28)
    PASS ir_drop: worst static drop at 1.25 times the power virus (38.1 mW of cells, 19.0 mW of RAMs): VDD 1.46%, VSS 1.40%, limit 3.0%
    check: 88 spare clusters, 880 cells, 106.49 um2, for 77271 logic cells (1.14%)
    checks: 9 passed, 0 failed

    one lane
    PASS scan_shift: 10 chains, 12912 flops (1550/1551 on clk, 451 on ring_clk, 59 on tck)
    PASS revision: ring run on copies at metal revision 0x5 and 0xA: netlist_5_id_5 reads 58544355; netlist_A_id_A reads 5854435a; netlist_5_id_A fails 3 ID reads against 5854435a
    PASS clock_tree: insertion/skew of clk over 12402 registers: SS 248/26 ps, TT 188/23 ps, FF 157/24 ps (limits 350/80 ps)
    PASS cell_share: SLVT 10.1% of 63511 cells, utilization 54.2%, aspect 2.00:1
    PASS power_workloads: standard cells at TT: power virus 25.67 mW, sustained 23.00 mW (ratio 1.12)
    PASS ir_drop: worst static drop at 1.25 times the power virus (25.6 mW of cells, 19.0 mW of RAMs): VDD 1.40%, VSS 1.35%, limit 3.0%
    check: 73 spare clusters, 730 cells, 88.34 um2, for 62769 logic cells (1.16%)
    checks: 9 passed, 0 failed

The one-lane reset and BIST lines are the same as the two-lane ones. Both revision runs used the final netlists, so
a metal move of revision nets on the released layouts reads the moved bits in ``ID`` and nothing else fails in the
ring run.

Setup at SS and hold at FF in function mode read +33.7 and +9.8 ps at two lanes and +41.1 and +10.3 ps at one
lane, against release 1.3's +29.0 and +9.4 ps and +22.4 and +9.3 ps, so both builds hold the 5 ps margin target.
``runs/r14-record.rst`` holds the cause and fix of the setup margin, the before-and-after table against release
1.3, and the own checks' power, drop and clock lines, which this run repeats.

The whole command took 105 minutes: about 3 for the layouts, views and pictures of both builds, 60 for the two
sign-offs side by side, and about 40 for the own checks, most of it the power runs on the netlists. No part was run
again.
