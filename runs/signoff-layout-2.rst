signoff-layout-2
================

The layout checks ran again on the layout ram-clock-buffers, from the same copy of its final DEF and GDS that
signoff-timing-2 judged, so that one layout has passed both halves. Every check passed, as on port-buffers:

::

    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  macros       11 of 11 items passed
    PASS  lvs          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
          note: the deck ran on 103 of the die's 512 windows; --seed draws others
          note: 53311 markers lie in 12 rules that stock blocks break too, and are not judged
    N/A   antenna      the kit has no antenna rules

The RAM clock buffers sit at the RAMs' pin edges and were legalized into the rows beside them, and the taps and
fill of those rows stayed intact.

=====================================  =================  =================
Figure                                 signoff-layout-1   signoff-layout-2
=====================================  =================  =================
placed cells (no fill or taps)         96,032             96,010
cell area                              14,657 um2         14,635 um2
utilization                            49.0%              49.0%
wire length                            639,265 um         646,138 um
router violations, DRC violations      0, 0               0, 0
DRC markers in stock rules             53,912             53,311
=====================================  =================  =================

Not checked here: power and IR drop, which were not part of this run, and the 409 windows that the deck did not
draw.
