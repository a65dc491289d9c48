release-1.5
===========

Release 1.5 was signed off with the release bars, in which nothing may be open, once run ``eco2-record`` had
recorded the ECO's figures. One clean clone of commit ``49265f7`` (tag ``v1.5``) beside the lock, with an empty home
folder, ran the three builds of the release as one command:

::

    make signoff SIGNOFF_OPTIONS=--release

Make first built the release 1.4 one-lane database from synthesis, then ran the two-lane build, the release 1.4
one-lane build and ECO 2 side by side, each through its layout, views and pictures, the whole sign-off with two
checks at a time and the project's own checks. The final DEFs of the two release 1.4 builds equal those of run
``release-1.4`` byte for byte, and the ECO's equals run ``eco2-record``'s. Every build passed every check or had
nothing to judge, and record found no figure moved:

::

    PASS  goals        3 of 3 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS xtc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  goals        3 of 3 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS xtc_one_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  frozen       16 of 16 items passed
    PASS  goals        22 of 22 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS xtc_one_lane_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

The frozen check found 0 cells added, removed, resized and moved and 10 nets rerouted, with base layers, ports,
pins, pin order, outline, clock tree and V4 to M9 unchanged from the release 1.4 one-lane database. DRC ran on 87 of
435 windows at two lanes and 76 of 378 at one lane, and mutants killed 27 of 30 and 15 of 20 in each build.

The own checks ran on all three final databases, the ECO's with its list of used spares and release 1.4's chain
list:

::

    two lanes
    PASS scan_shift: 10 chains, 15305 flops (1849/1850 on clk, 451 on ring_clk, 59 on tck)
    PASS revision: ring run on copies at metal revision 0x5 and 0xA: netlist_5_id_5 reads 58544395; netlist_A_id_A reads 5854439a; netlist_5_id_A fails 3 ID reads against 5854439a
    PASS clock_tree: insertion/skew of clk over 14795 registers: SS 251/25 ps, TT 188/16 ps, FF 156/16 ps (limits 350/80 ps)
    PASS cell_share: SLVT 8.1% of 78194 cells, utilization 54.0%, aspect 1.99:1
    PASS power_workloads: standard cells at TT: power virus 38.10 mW, sustained 29.76 mW (ratio 1.28)
    PASS ir_drop: worst static drop at 1.25 times the power virus (38.1 mW of cells, 19.0 mW of RAMs): VDD 1.46%, VSS 1.40%, limit 3.0%
    check: 88 spare clusters, 880 cells, 106.49 um2, for 77271 logic cells (1.14%)
    checks: 9 passed, 0 failed

    one lane, release 1.4
    PASS revision: ring run on copies at metal revision 0x5 and 0xA: netlist_5_id_5 reads 58544355; netlist_A_id_A reads 5854435a; netlist_5_id_A fails 3 ID reads against 5854435a
    PASS clock_tree: insertion/skew of clk over 12402 registers: SS 248/26 ps, TT 188/23 ps, FF 157/24 ps (limits 350/80 ps)
    PASS power_workloads: standard cells at TT: power virus 25.67 mW, sustained 23.00 mW (ratio 1.12)
    PASS ir_drop: worst static drop at 1.25 times the power virus (25.6 mW of cells, 19.0 mW of RAMs): VDD 1.40%, VSS 1.35%, limit 3.0%
    check: 73 spare clusters, 730 cells, 88.34 um2, for 62769 logic cells (1.16%)
    checks: 9 passed, 0 failed

    one lane, ECO 2
    PASS revision: ring run on copies at metal revision 0x4 and 0xB: netlist_4_id_4 reads 58544354; netlist_B_id_B reads 5854435b; netlist_4_id_B fails 3 ID reads against 5854435b
    PASS clock_tree: insertion/skew of clk over 12402 registers: SS 248/26 ps, TT 188/23 ps, FF 157/24 ps (limits 350/80 ps)
    PASS power_workloads: standard cells at TT: power virus 25.67 mW, sustained 23.00 mW (ratio 1.12)
    PASS ir_drop: worst static drop at 1.25 times the power virus (25.6 mW of cells, 19.0 mW of RAMs): VDD 1.40%, VSS 1.35%, limit 3.0%
    check: spares used by the ECO: spare_51_inv spare_51_aoi22 spare_51_nand2 spare_51_nor2
    check: 73 spare clusters, 726 cells free and 4 used by the ECO, 87.98 um2, for 62773 logic cells (1.16%)
    checks: 9 passed, 0 failed

The scan, reset, BIST and cell lines of the one-lane databases are the same for both, and the reset and BIST lines
are the same in all three builds.

Setup at SS and hold at FF in function mode read +33.7 and +9.8 ps at two lanes, and +41.1 and +10.3 ps on both
one-lane databases, with scan-shift hold at FF +6.7 and +6.6 ps. ``runs/eco2-record.rst`` holds the ECO's edit, its
before-and-after tables and the worst-path excerpts of the one-lane and two-lane databases, which this run repeats.

The whole command took 154 minutes: about 5 for the start's and the three builds' layouts, views and pictures, about
100 for the three sign-offs side by side, most of it the mutants and the gate-level runs, and about 60 for the own
checks, most of it the power runs on the netlists, which began as the first sign-off ended. No part was run again.
