outline-54
==========

The routed database of the previous outline (309.3 x 153.4 um) reached only 49.0% utilization, because the core
had been sized on 15% of growth from synthesis and the layout grew less. This run fixes the outline from the routed
figures of that database: 14,635 um2 of cells with the clock tree, repair and hold buffers, 176 um2 of taps and
8,411 um2 of RAMs, 23,222 um2 in all. At 54% that needs 43,000 um2. The height stays on the 2.16 um grid that
the rows and the RAMs' M4 pin tracks share, and 146.88 um (544 rows) by 292.788 um (5,422 sites) gives 43,005 um2
at 1.99:1.

The macro table and the pin regions were scaled by the width (0.9467). The RAM pairs keep their 20 um channels,
from x = 44.12, 130.08 and 220.78 um, so the grid RAM's x-span (0 to 33.25 um) still holds no south macro. The raw
RAM of stage 2 sits at x = 179.88 um. The raw RAM of stage 3 is now flush with the east edge instead of 5.3 um from
it, because rows under 14 um beside a macro get no taps. Pins stay on their sides:

=====================================  ================  ================
Pins                                   previous outline  outline-54
=====================================  ================  ================
pix_in (west, along y)                 4 to 64 um        4 to 60 um
pix_out (east, along y)                50 to 100 um      47 to 95 um
ring ports (north, along x)            38 to 130 um      36 to 123 um
clk, rst_n (north, along x)            148 to 160 um     140 to 152 um
scan and test ports (south, along x)   105 to 132 um     100 to 125 um
=====================================  ================  ================

The same run carries the top-grid fix of ir-layers: M8 and M9 pairs every 8.33 um and four feed points a bump.

Placement met setup with 22.6 ps at SS. After the tree, 767 hold buffers (58 of them on RAM inputs) met hold, and
global routing cleared its first overflow in five extra rounds with every layer under 26% of its derated capacity:

===========================================  =========================
Global route                                 outline-54
===========================================  =========================
overflow of the first routes                 4,362 tracks on 2,612 edges
overflow after five extra rounds             36 tracks on 36 edges, none short of tracks
usage of all layers                          19.1%
tightest area                                (84.4, 110.6) um, 95%
===========================================  =========================

The router's own lines are kept with the tool notes, in ``tools/log_excerpts.rst``.

Detailed routing ended with no violation and no antenna fault on 613,499 um of wire, and the ECO stage found nothing failing on the
extracted wires, so it passed the routed database on as the final one.

===================================  ======================  ======================
Figure                               rtl-update              outline-54
===================================  ======================  ======================
core                                 309.3 x 153.4 um        292.8 x 146.9 um
cell area with taps                  14,779 um2              14,774 um2
utilization                          49.0%                   53.9%
global route overflow                0                       0
detailed route violations            0                       0
setup WNS, func SS, extracted        +22.0 ps                +19.7 ps
hold WNS, FF, extracted              +11.1 ps                +10.1 ps
static IR at 1.25 times, VDD / VSS   4.52% / 3.68%           1.61% / 1.70%
utilization check, IR check          FAIL, FAIL              PASS, PASS
===================================  ======================  ======================

check-ir and check-cells then ran on the final database with the power-virus activity of its own netlist (100% of
the pins annotated), and the maps went into the documents as the pictures after the hot-spot work:

::

    ir: VDD: 8.99 mV worst at 69.0 mW (1.28%), 1.61% at 1.25 times, limit 3.0%
    ir: VSS: 9.51 mV worst at 69.0 mW (1.36%), 1.70% at 1.25 times, limit 3.0%
    PASS cell_share: SLVT 6.6% of 96025 cells, utilization 53.9%, aspect 1.99:1

The sign-off sources in the configuration were written again from this database, four points a bump. Sign-off's own
ir check, at the power-virus power with the kit's resistances, was not part of this run.
