signoff-layout-1
================

The layout checks (placement, macros, grid, routing, antenna, DRC and LVS) ran on the layout port-buffers, from a
copy of its final DEF and GDS so that later builds could not change them during the run. Every check passed, and
antenna had nothing to judge, since the kit has no antenna rules.

::

    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  macros       11 of 11 items passed
    PASS  lvs          7 of 7 items passed
          note: black boxes with no layout, taken as their LEF pins: fakeram7_256x256, fakeram_256x64
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
          note: the deck ran on 103 of the die's 512 windows; --seed draws others
          note: 53912 markers lie in 13 rules that stock blocks break too, and are not judged

The deck's own reports also hold markers of rules outside the stock list (GCUT.AUX.1, M2.A.1, M3.A.1 and a few
more), none of which the check counted. The one traced lay just outside its window, where the cut keeps a gate cut
but drops its gate, and the check counts only markers that touch the window.

The GDS was streamed by KLayout with the platform's layer map: pins on datatype 251 and their labels on datatype 2
of each metal, which the trace of ports reads, and the kit's cells as instances. The RAMs have no layout in the
kit and stay black boxes, checked at their LEF pins.

=====================================  =================
Figure                                 signoff-layout-1
=====================================  =================
placed cells (no fill or taps)         96,032
cell area, macro area                  14,657 um2, 8,411 um2
utilization                            49.0%
wire length                            639,265 um
router violations, DRC violations      0, 0
=====================================  =================

Not checked here: power and IR drop, which were not part of this run, and the 409 windows that the deck did not
draw.
