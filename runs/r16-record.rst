Run r16-record
==============

Run ``r16-record`` is ``make signoff SIGNOFF_OPTIONS=--record`` in a clean clone of commit ``759cf04`` beside the
lock, with an empty home: both builds from synthesis to GDS side by side, the whole sign-off with ``--record`` and
the project's own checks on each final database. Its final DEFs equal the working build's byte for byte.

Verdicts::

    SIGNOFF PASS xtc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS xtc_one_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Own checks: 9 of 9 at two lanes, 7 of 9 at one lane. At one lane ``check-cells`` and ``check-spares`` fail on
utilization, 54.52% against the bound of 54.5%::

    FAIL cell_share: 1 faults, SLVT 9.6% of 64567 cells, utilization 54.5%, aspect 2.00:1
    check: FAIL utilization 54.52% is not below 54.5%

The one-lane netlist of release 1.6 synthesizes 696 cells and 53 um2 larger than release 1.4's (58,566 cells,
17,087.7 um2, against 57,870 and 17,034.8 um2 for the v1.4 one-lane build rebuilt on this machine), and hold repair
adds 49 more buffers, 192 more of them BUFx4. Two trial runs with the setup margin at 17 and 14 ps and one with the
larger hold buffers held back did not bring the design area below 18,937 um2, so the miss stays open.

Before and after
----------------

=====================================  ==============  ==============  ==============  ==============
Figure                                 one lane, 1.4   one lane, 1.6   two lanes, 1.4  two lanes, 1.6
=====================================  ==============  ==============  ==============  ==============
setup slack, func SS                   +41.1 ps        +42.0 ps        +33.7 ps        +39.6 ps
hold slack, func FF                    +10.3 ps        +10.1 ps        +9.8 ps         +10.6 ps
hold slack, shift FF                   +6.6 ps         +10.1 ps        +6.7 ps         +10.6 ps
placed cells                           63,511          64,567          78,194          78,190
utilization                            54.25%          54.52%          54.01%          54.04%
clk insertion/skew SS, TT, FF          248/26 ps       271/29, 203/23, 168/21 ps       245/25, 183/21, 152/21 ps
=====================================  ==============  ==============  ==============  ==============

Release 1.5's one-lane product (ECO 2) had the figures of the release 1.4 one-lane column. The worst paths in shift
at FF are now the function paths, since the scan inputs carry hold buffers (4 at two lanes, 5 at one).

Spare flops by domain (own clock check and floorplan check of this run):

===========  =========================================  =========================================
Clock        one lane                                   two lanes
===========  =========================================  =========================================
ring_clk     451 registers, 4 spare flops, 135/5 ps SS  451 registers, 4 spare flops, 137/5 ps SS
tck          59 registers, 6 spare flops, 124/5 ps SS   59 registers, 4 spare flops, 87/3 ps SS
===========  =========================================  =========================================

The worst register distance to a free spare flop of its clock on the placed databases was 28.35 um (ring) and
28.84 um (tck) at one lane, 28.78 and 15.77 um at two lanes, against 35 um. ``doc/spare_flops.png`` and
``doc/spare_flops_one_lane.png`` mark the ring flops red and the TAP flops blue with their 35 um cover.

Revision flip
-------------

``make revision-flip`` on the working databases (equal to this run's): bit 0's V1 moved from x 81.513 to 81.675 um
at two lanes. The layer comparison shows ``V1 changed alone`` (one cut removed, one added) in both builds. The
frozen check with the trial configuration passes 21 of 23 items and fails M1 and M2 on the moved ``VIA12``, which
it counts against both metal layers; those two items are ``tool:`` rows in ``signoff/pending``. The bench on the
copies reads 0x585443A1 and 0x58544361 and fails 3 ``ID`` reads when metal revision 0 is expected. At one lane the
copy's floorplan check fails on utilization as above.

Extra DRC draws
---------------

``signoff run --only drc --seed 2`` and ``--seed 3`` on each final database, each with its own ``--out``: PASS in all
four, 87 of 435 windows at two lanes and 76 of 378 at one lane each time.

Not run
-------

The release run (``make signoff SIGNOFF_OPTIONS=--release`` from a clean clone) and tag v1.6 were not made in this
session. The DRC of the flip's area and ``signoff run --only lvs,routing`` on the flip copies were not run.
