signoff-timing-2
================

The timing checks ran again on the layout ram-clock-buffers, which carries the two fixes of signoff-timing-1, from a
copy of its final DEF. All five checks passed:

::

    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        36 of 36 items passed
          note: paths that touch fakeram7_256x256, fakeram_256x64 are estimates: the timing views are typical only
    PASS  corners      11 of 11 items passed
    PASS  clocks       22 of 22 items passed
    figures: period_ns=0.943 setup_slack_ns=0.017708 hold_slack_ns=0.010244

Every loaded net now carries parasitics, and the clock pins' slew at TT fell from 72.6 ps to 27.8 ps, because no
register leaf carries a RAM any more. The tightest data slew is 304 ps at SS against the library's 320 ps
(rebuffer4482/A). Sign-off read setup 3 ps better than the flow's own extraction and hold at FF equal to it within
a fraction of a picosecond.

======================================  ================  ================
Figure                                  signoff-timing-1  signoff-timing-2
======================================  ================  ================
setup slack, func SS                    +27.7 ps          +17.7 ps
hold slack, func SS / TT / FF           +21.9 / +12.6 /   +27.6 / +18.4 /
                                        +6.0 ps           +10.2 ps
setup, hold slack, shift SS / FF        +518 ps, +6.0 ps  +479 ps, +10.2 ps
clock latency, mean at SS               212 ps            218 ps
clock skew, registers, worst corner     29.6 ps           19.5 ps
port skew                               4.1 ps            11.3 ps (limit 47)
clock slew at TT                        72.6 ps (fail)    27.8 ps
nets without parasitics                 493 (fail)        0
======================================  ================  ================

All timing through the RAMs rests on their typical-only views with a 10% derate, so those paths are estimates. Not
checked in this run: sdc, constrained and exceptions, which were not part of it.
