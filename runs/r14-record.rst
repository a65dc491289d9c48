r14-record
==========

Run ``r14-record`` recorded the sign-off figures of release 1.4. Each build ran in a clean clone of commit
``281843a`` of its own beside the lock, with an empty home folder, so that the two never wrote ``runs/signoff.csv``
at the same time:

::

    make signoff-build BUILD_NAME=xtc SIGNOFF_OPTIONS=--record SIGNOFF_CHECK_JOBS=3
    make signoff-build BUILD_NAME=xtc_one_lane SIGNOFF_OPTIONS=--record SIGNOFF_CHECK_JOBS=3

Each rebuilt its layout from synthesis, with the spare cells, the revision ties and the pins of the release 1.2 pin
table, then ran the whole sign-off and the project's own checks on the final database. Both gave SIGNOFF PASS, and
the rows of both builds went into ``runs/signoff.csv`` in place of release 1.3's, with ECO 1's rows left out:

::

    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS xtc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS xtc_one_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks passed 8 of 8 on each final database (two lanes first):

::

    PASS scan_shift: 10 chains, 15305 flops (1849/1850 on clk, 451 on ring_clk, 59 on tck)
    PASS clock_tree: insertion/skew of clk over 14795 registers: SS 251/25 ps, TT 188/16 ps, FF 156/16 ps (limits 350/80 ps)
    PASS cell_share: SLVT 8.1% of 78194 cells, utilization 54.0%, aspect 1.99:1
    PASS power_workloads: standard cells at TT: power virus 38.10 mW, sustained 29.76 mW (ratio 1.28)
    PASS ir_drop: worst static drop at 1.25 times the power virus (38.1 mW of cells, 19.0 mW of RAMs): VDD 1.46%, VSS 1.40%, limit 3.0%
    check: 88 spare clusters, 880 cells, 106.49 um2, for 77271 logic cells (1.14%)
    checks: 8 passed, 0 failed

    PASS scan_shift: 10 chains, 12912 flops (1550/1551 on clk, 451 on ring_clk, 59 on tck)
    PASS clock_tree: insertion/skew of clk over 12402 registers: SS 248/26 ps, TT 188/23 ps, FF 157/24 ps (limits 350/80 ps)
    PASS cell_share: SLVT 10.1% of 63511 cells, utilization 54.2%, aspect 2.00:1
    PASS power_workloads: standard cells at TT: power virus 25.67 mW, sustained 23.00 mW (ratio 1.12)
    PASS ir_drop: worst static drop at 1.25 times the power virus (25.6 mW of cells, 19.0 mW of RAMs): VDD 1.40%, VSS 1.35%, limit 3.0%
    check: 73 spare clusters, 730 cells, 88.34 um2, for 62769 logic cells (1.16%)
    checks: 8 passed, 0 failed

The reset and BIST lines are as in release 1.3. This commit predates ``check-revision``, so these eight checks do
not include it. It first ran in the release run.

Cause and fix
-------------

The first full layout with spares, at commit ``602f395``, came out at setup +22.4 ps at two lanes in the sign-off's
own timing (``signoff run --only slack`` on the trial database), 6.6 ps under release 1.3's +29.0 ps and so outside
the 5 ps allowance. Its worst path ran from ``u_stage1.u_control.since_sol[0]`` to ``u_stage1.u_control.stream_error``
through about 25 cells, a logic path that placement had drawn out, and setup repair had stopped at zero. Setup
repair after the tree and on the global routes now aims 20 ps past zero (see the specification's Timing repair
section), which took the flow's estimate at the final database from +16.5 to +27.9 ps at two lanes and the sign-off
to +33.7 ps.

The review of the changes found that the floorplan had placed the pins afresh, so 141 of 157 pins at two lanes and
147 of 157 at one lane had moved from the release 1.2 pin table. The floorplan now places every pin from that table,
and the floorplan check compares them. It also found clusters against the RAMs' pin edges and in the core's pin
regions, which now lie outside pin-access strips, and a floorplan check whose bad inputs stopped on database errors
before they reached the checks (DR-39 to DR-48).

Before and after
----------------

=====================================  =================  =================  =================  =================
Figure                                 one lane, 1.3      one lane, 1.4      two lanes, 1.3     two lanes, 1.4
=====================================  =================  =================  =================  =================
setup slack, func SS                   +22.4 ps           +41.1 ps           +29.0 ps           +33.7 ps
hold slack, func FF                    +9.3 ps            +10.3 ps           +9.4 ps            +9.8 ps
hold slack, shift FF                   +9.3 ps            +6.6 ps            +9.4 ps            +6.7 ps
placed cells                           63,218             63,511             77,551             78,194
utilization                            54.1%              54.25%             53.8%              54.01%
clk insertion and skew at SS           271 / 27 ps        248 / 26 ps        258 / 24 ps        251 / 25 ps
sustained, power virus at TT           22.71, 25.40 mW    23.00, 25.67 mW    29.43, 37.82 mW    29.76, 38.10 mW
sign-off IR at power-virus power       1.43%              1.43%              1.45%              1.46%
spare clusters, cells, area            none               73, 730, 88.3 um2  none               88, 880, 106.5 um2
worst distance to a spare of a kind    none               21.65 um           none               19.93 um
wire length                            413,103 um         418,501 um         507,131 um         518,423 um
=====================================  =================  =================  =================  =================

The one-lane release 1.3 figures are those of the ECO 1 database, the two-lane ones those of the release 1.2
database rebuilt in run ``release-1.3``.

Not checked here
----------------

Scan-shift hold at FF fell to +6.6 and +6.7 ps. The release's margin target names function mode only, and shift
hold passes. The two record runs took 91 minutes (two lanes) and 102 minutes (one lane) side by side, most of it in
the sign-off's gate-level simulation and mutants and in the own power runs.
