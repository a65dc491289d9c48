ram-clock-buffers
=================

This layout carries the two fixes of signoff-timing-1: the scan enable branch nets are named apart from their
buffers, and each RAM has a clock buffer of its own at its clock pin, fed from the net that feeds the leaf of its
nearest register. It was built from synthesis up, on an RTL update of the line window (89,290 cells and 15,261
flops at synthesis).

The RAM clock pins now arrive 5 to 16 ps after the registers' mean, against 15 to 48 ps when they hung on the leaf
nets, so the 50 ps hold of the RAM inputs is nearly met by the tree alone. Hold repair after the tree needed 688
buffers (563 BUFx2 and 125 BUFx4, 54 um2) in place of 1,573, and 46 of them (3.4 um2) sit on RAM input nets to keep
the 10 ps routing margin.

Global routing left more gcell edges over the derated capacity than before, each by one track with the real
tracks still free, in the tightest place over the stage 2 raw RAM:

===========================================  =========================
Global route                                 ram-clock-buffers
===========================================  =========================
edges over the derated capacity              13, each by one track, all with free tracks
after repair (incremental)                   8, all with free tracks
tightest area                                (206.3, 120.8) um, 100%
===========================================  =========================

The router's own lines are kept with the tool notes, in ``tools/log_excerpts.rst``.

Detailed routing closed these with no violation in five rounds (8,092 in the first), so the derating of 25% held
as a margin and was not changed.

=======================================  =================  =================
Figure                                   port-buffers       ram-clock-buffers
=======================================  =================  =================
RAM inputs missing hold before repair    359 (-31.0 ps)     3 (-2.2 ps)
hold buffers after the tree              1,573              688
clk insertion at SS, final wires         205.1 to 235.7 ps  207.5 to 226.8 ps
clk insertion at FF, final wires         124.9 to 145.1 ps  128.0 to 146.1 ps
clk skew at SS / FF, final wires         30.6 / 20.2 ps    19.4 / 18.1 ps
RAM clock pins from the mean, SS         +16.0 to +34.8 ps  +7.8 to +15.9 ps
global route, edges over derated cap.    1 (free tracks)    8 (free tracks)
detailed route violations                0                  0
setup WNS, func SS, extracted            +22.7 ps           +14.4 ps
hold WNS, FF, extracted                  +5.2 ps            +10.4 ps
cells (no fill or taps), utilization     96,032, 49%        96,010, 49%
=======================================  =================  =================

The insertion and skew figures are those of ``make clock-skew`` on the final database with its own extraction. The
ECO stage found nothing failing and passed the routed database on as the final one.
