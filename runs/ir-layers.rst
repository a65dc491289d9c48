ir-layers
=========

check-ir failed on the final database of the layout before the outline change, with the worst VDD point at the raw
RAM of stage 3 in the north-east corner and the worst VSS points among clock leaf buffers near (122, 17) um:

::

    ir: VDD: 25.30 mV worst at 70.0 mW (3.61%), 4.52% at 1.25 times, limit 3.0%
    ir: VSS: 20.60 mV worst at 70.0 mW (2.94%), 3.68% at 1.25 times, limit 3.0%

To find where the drop builds up, the grid of that database was solved again with the power-virus activity, the RAMs
at the specification's powers and the same nine feed points a rail, once as it stands and then with one layer at a
time (or every via layer together) given a negligible resistance. The fall in the worst drop is the share of that
layer. These runs estimated the parasitics from the placement, which is why the first line reads 25.5 mV where
check-ir read 25.3 mV. Drops are at the power-virus power, before the factor of 1.25.

=========================  ============  ============  ============  ============
Layer made ideal           VDD worst     VDD average   VSS worst     VSS average
=========================  ============  ============  ============  ============
none                       25.5 mV       15.0 mV       20.9 mV       12.9 mV
M1 or M2 (followpins)      21.0 mV       14.0 mV       18.6 mV       12.3 mV
M5                         20.4 mV       13.5 mV       19.0 mV       11.1 mV
M6                         16.9 mV       11.6 mV       16.8 mV       9.95 mV
M7                         17.9 mV       10.5 mV       16.0 mV       7.86 mV
M8                         11.0 mV       5.16 mV       11.5 mV       3.34 mV
M9                         11.0 mV       4.52 mV       13.0 mV       4.57 mV
every via layer            24.3 mV       13.8 mV       19.6 mV       12.1 mV
=========================  ============  ============  ============  ============

M8 and M9 each held about half of the worst drop and two thirds of the average. Each rail had one 1.6 um strap every
25 um on M8 and on M9, 6.4% of each layer, and each bump fed it at a single 1.6 um square, so the current of a whole
bump crowded into one strap at one point. The corners were also far from the bumps: the last bump column lay 36 um
from the east edge and the last row 30 um from the north edge, and the north-east corner was 65 um from its nearest
VDD bump. The vias added little (1.2 mV for every via layer together), and M5, which also joins the RAMs' M4 pins, 5
mV. M6 and M7 came next, but both carry signals, and M7 must stay sparse over the multiply arrays.

The fix therefore went to the top of the grid. M8 and M9 now carry a VDD and VSS pair of 1.6 um straps every 8.33 um
(a sixth of the bump pitch), one pair centred under each bump row and column, which triples the straps and their V8
arrays. A bump now feeds its net at every crossing of that net's M8 and M9 straps under a 16 um pad, four points a
bump, in check-ir and in the sign-off sources alike. The smaller outline of outline-54 also brings the last bump
column to 20 um from the east edge and the last row to 24 um from the north edge. M5, M6 and M7 were left as they
were.

On the first database of outline-54 with the new grid, both rails passed, and the worst point of each rail lay on a
clock buffer: VSS at clkbuf_leaf_29 on the east edge (291.2, 77.2) um, among four leaf buffers within 10 um, and VDD
at clkbuf_3_6 in the channel of the stage 1 RAM pair (65.6, 37.0) um. Their peaks stood 1.5 to 2 mV above the mean
of the cells around them. As a bound on what spreading the buffers could gain, the same run with the power of every
leaf buffer set to zero lowered the worst drops only a little:

=====================================  ============  ============
Run (at 1.25 times, final database)    VDD           VSS
=====================================  ============  ============
as routed                              1.61%         1.70%
leaf buffers drawing no power          1.51%         1.46%
=====================================  ============  ============

Spreading the leaf buffers can take back only part of those 0.1 to 0.24 points while it moves registers off
their leaves, so the tree was left as the tree builder placed it. These two runs used the power-virus activity of
the clock-tree netlist of outline-54 (99.8% of the pins annotated). The final netlist's own activity, in
outline-54, gave the same worst drops.
