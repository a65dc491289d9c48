release-1.1
===========

Release 1.1 was signed off with the release bars, in which nothing may be open, once runs ``one-lane-1`` and
``two-lane-dr28`` had recorded both builds' figures. Two clean clones of commit ``50d461d`` beside the lock each ran
one build's part of ``make signoff``, side by side on the same machine:

::

    make signoff-build BUILD_NAME=xtc SIGNOFF_OPTIONS=--release
    make signoff-build BUILD_NAME=xtc_one_lane SIGNOFF_OPTIONS=--release

Each rebuilt its build from synthesis to GDS and views, with final DEFs equal byte for byte to those of the two
earlier runs, ran the whole sign-off with the release bars, and then the project's own checks. Both builds passed
every check or had nothing to judge, and record found no figure moved:

::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS xtc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS xtc_one_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks:

::

    two lanes
    PASS scan_shift: 10 chains, 15298 flops (1848/1849 on clk, 451 on ring_clk, 59 on tck)
    PASS clock_tree: insertion/skew of clk over 14788 registers: SS 225/16 ps, TT 172/12 ps, FF 145/12 ps (limits 350/80 ps)
    PASS cell_share: SLVT 5.4% of 96996 cells, utilization 54.1%, aspect 1.99:1
    PASS power_workloads: standard cells at TT: power virus 50.60 mW, sustained 40.20 mW (ratio 1.26)
    PASS ir_drop: worst static drop at 1.25 times the power virus (50.6 mW of cells, 19.0 mW of RAMs): VDD 1.75%, VSS 1.68%, limit 3.0%
    checks: 7 passed, 0 failed

    one lane
    PASS scan_shift: 10 chains, 12893 flops (1547/1548 on clk, 451 on ring_clk, 59 on tck)
    PASS clock_tree: insertion/skew of clk over 12383 registers: SS 224/13 ps, TT 170/12 ps, FF 142/13 ps (limits 350/80 ps)
    PASS cell_share: SLVT 7.4% of 79758 cells, utilization 53.7%, aspect 2.00:1
    PASS power_workloads: standard cells at TT: power virus 36.90 mW, sustained 33.20 mW (ratio 1.11)
    PASS ir_drop: worst static drop at 1.25 times the power virus (36.9 mW of cells, 19.0 mW of RAMs): VDD 1.64%, VSS 1.44%, limit 3.0%
    checks: 7 passed, 0 failed

The reset and BIST checks passed in both as well. Each whole build part took 70 minutes (two lanes) and 76 minutes
(one lane).

The sign-off parts took 39 minutes (two lanes) and 35 minutes (one lane), running together. The figures
are those of runs ``two-lane-dr28`` and ``one-lane-1``, and the README's table names those runs. The one-lane build
has no die-area goal in its locked limits yet, so its goals check held two figures, the bench's throughput and
latency.
