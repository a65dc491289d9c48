first-tree
==========

The first clock tree was built on the placement of sized-outline-4 (88,863 cells, 15,258 flops). The tree
builder starts from the three clock pins, so branches behind the eight clock gates are balanced against the
free registers. Its root buffer for clk lands near the centre of the core, and the wire from the clk pin on
the north edge to that buffer is held to M6 and M7 as the trunk. The RAM clock pins are taken off before the
tree is built and then joined to the leaf net of the nearest register on the same clock, so the RAMs ride on
the register tree.

=====================================  ==========================
Figure                                 first-tree
=====================================  ==========================
clk insertion at SS                    228 to 243 ps (limit 350)
clk skew at SS, registers              15 ps (limit 80)
ring_clk insertion, skew               115 to 117 ps, 1.6 ps
tck insertion, skew                    79 to 80 ps, 0.7 ps
setup WNS after repair, SS             +16.3 ps
hold WNS after repair, SS and FF       +10.1 ps (margin 10 ps)
hold buffers                           1,989 (+0.7% of cell area)
utilization                            49.0%
=====================================  ==========================

Hold repair found 710 endpoints, the worst at a pixel input register (in_raw[14], -50.8 ps before repair),
whose input has no minimum delay. Only 17 of the repaired nets reach a RAM pin, so the 50 ps RAM hold is met
by buffers at small cost, and the early RAM clock tap of the plan was not needed.

Not checked in this run: routing, parasitic extraction and the shift mode's timing.
