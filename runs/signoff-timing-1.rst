signoff-timing-1
================

The first timing sign-off ran on the layout port-buffers: the route of first-route with a buffer on every switching
port, filled, and passed unchanged by the ECO stage, which found nothing failing on its own extraction. It ran the
checks slack, electrical, clocks, parasitics and corners, with the database and GDS of that layout named in a
run-time copy of the configuration.

Slack, electrical (the port buffers among them) and corners passed. Setup was +27.7 ps at SS and hold +6.0 ps at
FF, within 2 ps of the flow's own extraction (+22.7 ps and +5.2 ps). Two checks failed:

::

    FAIL  parasitics   0 of 3 items passed
          fail SS: 493 of 105167 loaded nets have no or partial parasitics (unrouted or open?):
                   scan_en_tree_1_0, scan_en_tree_1_1, scan_en_tree_1_10, ... and 488 more
    FAIL  clocks       20 of 22 items passed
          fail slew/func/TT: 72.612 ps (at most 60), u_fetch.grid_word[94]$_DFFE_PP_/CLK; 137 of 15258 pins over

The 493 nets are exactly the branches of the scan enable tree, and each had the name of the buffer that drives it.
The nets are routed, but SPEF reads ``scan_en_tree_1_0:Y`` as a node inside the net of that name rather than as the
buffer's pin, so the driver is left out. The scan stitch now names each branch net apart from its buffer.

The 137 slow clock pins lie on four leaf nets, and each of them carries a RAM clock pin: the grid RAM's and three
of stage 3's. The RAM's pin load and up to 20 um of wire from the leaf buffer slowed those registers' edges past
the 60 ps that ASAP7 allows at TT. Each RAM now gets a clock buffer of its own, of the leaf buffer's size, placed at
its clock pin and fed from the net that feeds the leaf, so that the RAM sits at the registers' depth and the leaf
keeps its load.

======================================  =====================
Figure                                  signoff-timing-1
======================================  =====================
setup slack, func SS                    +27.7 ps
hold slack, func SS / TT / FF           +21.9 / +12.6 / +6.0 ps
setup, hold slack, shift SS             +518.2 ps, +21.9 ps
clock latency (mean, SS)                212 ps
clock skew (registers, worst corner)    29.6 ps
port skew                               4.1 ps (limit 47 ps)
clock slew at TT                        72.6 ps (limit 60)
======================================  =====================

Not checked in this run: sdc, constrained and exceptions, which were not part of it, and the layout
checks, which ran separately.
