plan-outline
============

The first full netlist was placed on the planned core of 252.0 x 127.4 um (the plan's 252 x 126 um, with the
height rounded up to the 2.16 um grid that the rows and the RAMs' M4 pin tracks share).

Synthesis gave 95,994 cells and 16,336 flops, against the plan's 50,000 cells and 9,000 flops. The cells take
13,624 um2 against the plan's 7,500 um2. Most of the difference is in the coefficient interpolators (2,478
flops in each stage, of which 1,152 hold the four node slots) and in the tap arrays (about 1,500 flops each).

================  ==========  ==========
Figure            Plan        This run
================  ==========  ==========
cells             50,000      95,994
flops             9,000       16,336
cell area         7,500 um2   13,624 um2
utilization       54%         74.2% (placed)
setup WNS, SS     ..          +25.5 ps
================  ==========  ==========

Placement met timing at SS, but the placed utilization of 74.2% leaves no room for the 8 to 24% that the clock
tree, hold repair and routing add. The core was therefore sized again from the synthesized area (run
sized-outline).
