r12-structure
=============

Release 1.2 takes cells and power out of the product build with two changes: register banks under one enable take
a gated clock in place of a recirculating multiplexer, and the coefficient interpolators work at fixed scales. The
runs below decided the structure. Their counts come from synthesis and from layouts in the working checkout, and
the final figures from runs ``r12-one`` and ``r12-two``.

Before
------

The release 1.1 RTL (commit ``67b00fc``) was synthesized with the nine units kept as modules (``make synth-units``,
about 25 seconds a build). That commit has no such target, so its checkout got this release's target, the
synthesis script's option to keep units and ``scripts/cell_kinds.py`` copied in, and nothing else changed. The interpolators held 44,324 of the one-lane build's 73,297 cells (60%), and within
them the enable multiplexers of the slot store and the running coefficients (6,829), the inverters that the
library's QN-only flops put on every register read (4,953), the slot reads (4,439), the vertical blend's two
products a tap (9,284) and the two barrel shifters (1,696 and 1,730). The specification's size section has the
tables by unit and by kind.

The sustained workload's standard-cell power on the release 1.1 databases, read at TT with their own SPEF and
activity (``scripts/power_split.tcl`` in the power check, on the saved activity files), was the following. The
registers column is exact by instance name. The other cells go to the unit of the registers that they drive.

=========================  ============  ============  ============  ============
Unit (mW)                  one lane      one lane      two lanes     two lanes
                           registers     total         registers     total
=========================  ============  ============  ============  ============
three interpolators        9.14          10.95         9.27          10.88
tap arrays                 3.38          7.72          6.05          12.13
line windows               3.03          4.37          3.51          5.01
rest of the units          2.43          2.98          2.56          3.20
clock network              0             7.12          0             8.99
standard cells             17.98         33.14         21.39         40.21
=========================  ============  ============  ============  ============

By group, the one-lane build's 33.14 mW were 7.12 mW of clock network (buffers and the eight RTL gates), 17.98 mW
of registers and 8.05 mW of combinational logic, and the two-lane build's 40.21 mW were 8.99, 21.39 and 9.83 mW.
Most register power is the flops' own clock pins, and most interpolator flops load once a node column or a pixel
interval while their clock runs every cycle.

Trials
------

=====================  ==========================================================  ==========================
Trial                  Change                                                      Result, one lane
=====================  ==========================================================  ==========================
gate-trial-8           clock gates inferred by synthesis, no bound a gate          1,133 gates over 8,874 bits,
                                                                                   61,764 cells at synthesis,
                                                                                   67,656 after the tree
gate-trial-32          at most 32 registers behind a gate                          322 gates, 61,717 at
                                                                                   synthesis, 66,687 after the
                                                                                   tree
banked-reads           left and right slots read as one even and one odd slot      11,383 cells an interpolator
                                                                                   against 11,311, not taken
one-product            the scaled weights add up to 512, so one product a tap      57,755 at synthesis (3,962
                                                                                   fewer)
r12-one-1, r12-two-1   layouts at outlines from the release 1.1 growth (1.132)     54.8% and 54.6% utilization
r12-one, r12-two       outlines from the gated layouts' growth (1.164)             54.1% and 53.8%, final
=====================  ==========================================================  ==========================

In ``gate-trial-8`` synthesis split every bank into gates of at most 8 flops (119 of them with 4 to 7 flops, every
enable still 8 bits or more), and the tree builder put a clock buffer right behind 1,116 of the gates, so 1,116 of
the tree's 1,757 buffers served single gates of about 8 flops. Clock skew at SS was 30 ps after the tree. With at
most 32 registers a gate, the tree had 919 buffers, 330 of them right behind a gate, and skew stayed at 28 ps, so
the bound was taken (DR-29).

The fixed scales alone, with the two products of the vertical blend, left the one-lane build at 61,717 cells at
synthesis, about 66,000 placed at the gated layouts' growth, at the target with no margin (DR-31). Once the weights
are scaled to 512, ``a0 * (512 - w) + a1 * w`` equals ``a0 * 512 + (a1 - a0) * w``, and the second form took another
3,962 cells out. Both reviews of the plan checked the arithmetic by brute force over every legal ``sx``, ``sy`` and
code pair, and the bench ran exact at both lane counts on every change.

The parity split of the slot reads made no difference, because synthesis builds the two 4:1 reads from one decode
of the select, so it was dropped before the RTL commit.

After
-----

The one-lane build lost 12,790 of its interpolator cells (44,324 to 31,534) and 8,632 of its enable multiplexers
(9,258 to 626), and gained 321 clock gates. At two lanes the interpolators fell from 47,193 to 31,106 cells.

=========================  ============  ============  ============  ============
Figure                     one lane 1.1  one lane 1.2  two lanes     two lanes
                                                       1.1           1.2
=========================  ============  ============  ============  ============
cells at synthesis         74,468        57,755        90,728        71,190
flops                      12,893        12,839        15,298        15,217
clock gates                8             330           8             326
placed cells, final        79,758        63,219        96,996        77,551
die (um2)                  40,061.6      36,462.4      44,922.7      41,114.1
=========================  ============  ============  ============  ============

The placer puts each gate beside its registers. On the final databases of runs ``r12-one`` and ``r12-two``
(``make gate-spread CHECK_LAYOUT_STAGE=6_final``, run after the release commit), a gate's registers lie 11.0 um (one
lane) and 13.2 um (two lanes) from it on average, measured along x plus y, with a median of 10.0 and 11.6 um. The
worst gate's registers lie 48 um from it on average, and the farthest register is 72 um (one lane) and 80 um (two
lanes) from its gate.

The flops of the interpolators stay (the slots, running coefficients and steps of both column phases), and the
steps grew from 17 to 19 bits to hold the shift of ``6 - sx``. The slot reads and the step shifter (1,983 cells at
one lane) are what is left to take out, and the tap arrays, unchanged, are now the largest unit after the
interpolators.

Each trial was judged by its cell count, utilization, clock tree and worst paths after the tree. The layout from
synthesis to the final database takes about two minutes a build, so the later trials went on through routing, where
global routing's overflow and tightest area (tool notes) stood in for a congestion map. No congestion picture was
drawn. Nothing failed in these runs, but the layouts in the working checkout are no sign-off: runs ``r12-one`` and
``r12-two`` rebuilt both builds from clean clones and signed them off.
