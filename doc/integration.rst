Ophiuroid-XTC integration notes
===============================

Ophiuroid-XTC sits between defect correction and demosaic in each camera pipe of the ISP. The ISP carries two
copies, one per concurrent camera, built from one netlist. The ``ring_node_id`` strap gives each copy its own node
number on the register ring. This document says what you need to place the block, connect it and bring it up.
Port and register details are in the interface document, and numbers and rounding in the specification.

Bring-up sequence
-----------------

1. Run ``clk`` and ``ring_clk``, and hold ``rst_n`` and ``ring_rst_n`` low for at least four cycles of their own
   clocks. Release ``rst_n`` after ``ring_rst_n`` has been low for four ``ring_clk`` cycles. Hold ``trst_n`` low
   from power up, whether ``tck`` runs or not, and keep ``scan_en`` and ``test_mode`` low.
2. Optionally run BIST through the TAP: run ``tck`` for four cycles with ``trst_n`` low, release ``trst_n``, load
   the instruction ``MBIST`` and write ``run`` with the mask ``0x1FF``, wait for ``done``, check that every fail
   bit is 0, and write ``run`` back to 0. Then drive ``trst_n`` low again before you stop ``tck``.
3. Load the calibration grid, one node word at a time: write ``GRID_DATA0`` to ``GRID_DATA7`` and then ``GRID_CMD``
   with the word address and bit 8 set. Read ``STATUS`` after each command, check that ``grid_refused`` is clear,
   and wait for ``grid_busy`` to clear before the next word. The 192 node words must all be written after a BIST
   run, since BIST leaves the grid undefined.
4. Write ``STRIPE`` and ``GAIN`` and then ``COMMIT``, and read ``STATUS`` right after it to check that
   ``commit_refused`` is clear. If your software serves both builds, read ``ID`` first: its bits 7:6 give the lane
   count, which decides whether ``sx = 4`` is legal below ``W = 256``.
5. Start the stream. After a core reset or a BIST run the input opens at an EOF or after 4,096 cycles without a
   beat, so the first frame is taken if it starts at least that long after the reset or run ended (steps 3 and 4
   take far longer). The first frame that is taken takes the committed settings at its first SOL, and
   ``commit_pending`` clears.

Settings for the next frame can be written and committed at any time during a frame. They take effect at the next
frame start. Wait for ``commit_pending`` to clear before the following commit, or it is refused.

To clear ``stream_error`` and ``fetch_error``, write ``ERROR_CLEAR`` and read them once ``clear_busy`` has fallen.
In release 1.6 the write also clears ``commit_refused`` and ``grid_refused`` in both builds, as it did in the
one-lane build of release 1.5. In earlier releases those flags stay set until the next accepted command. If an error
handler shares the ring with the driver, the driver's ``STATUS`` read after each ``COMMIT`` and each grid command must
therefore come before any write to ``ERROR_CLEAR``. After a ring reset, wait for ``grid_busy`` to read 0 before you
write staging words. The interface document's Identification and Error clear sections give the rule by the fields
of ``ID``.

Stream timing at the ports
--------------------------

Output line ``r`` starts exactly ``3L + D`` cycles after input line ``r``. ``D`` is a constant of the design, and
the metadata sideband that bypasses the block must be delayed to match. The stream rules that the input must keep,
including the spacing between frames when the line period changes, are in the specification's Stream timing
section.

Clocks and resets
-----------------

The three clocks are asynchronous to each other. Each reset is synchronized inside the block, so it can be asserted
and released at any time, but it must last four cycles of its clock with the clock running. ``trst_n`` is the
exception in normal operation: it must stay low while ``tck`` is stopped, and the core then holds BIST off without
``tck``. A reset of one domain alone is safe at any time, and the interface document says what each one does to
traffic in flight.

Test
----

Scan shift runs at 100 MHz on all three clocks with ``scan_en`` and ``test_mode`` high. There are ten chains:
chains 0 to 7 on ``clk``, chain 8 on ``ring_clk`` and chain 9 on ``tck``. Chains invert, because the scan flop has
only an inverted output. Scan outputs are low outside test mode. Each chain also carries the spare flops of its clock
(see Metal-only changes), and the specification's Test section gives the chain lengths.

Physical and timing hand-off
----------------------------

The block comes in two builds: the one-lane build (one pixel a cycle, built with the define ``XTC_ONE_LANE``, the
specification's product build) and the two-lane build (two pixels a cycle). Their ports, clocks, modes and pin edges
are the same, and they differ in outline and timing. Release 1.6 is all-layer revision 2 of both builds, from one
RTL and one set of scripts. It folds ECO 2 into the RTL, so that every write to ``ERROR_CLEAR`` also clears
``commit_refused`` and ``grid_refused`` in both builds, and it adds spare flops on ``ring_clk`` and ``tck`` and
draws each metal revision bit so that one via sets it (see Metal-only changes). ``ID`` reads 0x58544360 at one lane
and 0x585443A0 at two. Release 1.5's one-lane product was ECO 2 on the release 1.4 database, and release 1.3's was
ECO 1 on the release 1.2 database. They stay buildable from tags ``v1.5`` and ``v1.3``.

The outline, pin places, bumps and supply grid of both builds are those of release 1.2, so the tables of outline,
pins, metal use and bumps below hold unchanged.

Outline and pins
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Build
     - Die (um)
     - Die area (um2)
     - Core, lower-left to upper-right (um)
   * - one lane
     - 267.948 by 136.08
     - 36,462.4
     - (2.160, 2.160) to (265.788, 133.920)
   * - two lanes
     - 284.094 by 144.72
     - 41,114.1
     - (2.160, 2.160) to (281.934, 142.560)

The origin is the die's lower-left corner, (0, 0). Pixels flow from west to east. Place the block unrotated (R0),
with the pixel input facing defect correction on the west, the output facing demosaic on the east, the register ring
on the north edge and the test ports on the south edge.

Signal pins are on M4 (west and east edges) and M5 (north and south edges), at the positions in the pin tables
below. These are the pins of release 1.2 (runs ``r12-one`` and ``r12-two``), and releases 1.4 to 1.6 keep them. The
floorplan places each pin from its table, the floorplan check compares every pin with it, and ``make pin-table``
compares the final database with it (``BUILD_NAME=xtc_one_lane`` for one lane).

One-lane build:

.. include:: pin_table_one_lane.rst

Two-lane build:

.. include:: pin_table.rst

Metal use
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layers
     - Use in the block
   * - M1 to M7
     - signal and clock routing; M1 and M2 followpins, M5 and M6 straps of the supply grid, M7 supply straps kept
       sparse over the multiply arrays
   * - M8, M9
     - supply straps only: a VDD and VSS pair of 1.6 um straps every 8.33 um on each layer, M8 horizontal and M9
       vertical
   * - above M9
     - the bumps

The LEF view blocks M1 to M9 over the whole die, so the chip must route no wire over the block. The supply pins
``VDD`` and ``VSS`` are the M9 straps, and the chip reaches them only through the bumps.

Bumps and static drop
~~~~~~~~~~~~~~~~~~~~~

The IR figures assume bumps at 50 um pitch, with VDD where i + j is even and VSS where it is odd, centred at the
positions below in die coordinates. Each bump is taken as a 16 um square pad that feeds its net at the four
crossings of that net's M8 and M9 straps under it (the specification's Power grid section). A chip bump array that
is shifted against these positions, or pads that cover fewer crossings, must be analysed again.

.. list-table::
   :header-rows: 1

   * - Build
     - Bump centres (um)
     - Bumps
   * - one lane
     - x = 8.97 + 50i (i = 0 to 5), y = 18.04 + 50j (j = 0 to 2)
     - 18
   * - two lanes
     - x = 17.05 + 50i (i = 0 to 5), y = 22.36 + 50j (j = 0 to 2)
     - 18

The static drop limit of 3% of the supply at 1.25 times the power-virus power is shared between the block and the
chip, because their drops add. The block's own share, from the bumps down to the cells, is the following.

.. list-table::
   :header-rows: 1

   * - Build
     - Rail
     - Worst drop in the block, 1.25 times the power virus
     - Left for the chip above M9 and in the bumps
   * - one lane
     - VDD
     - 1.39%
     - 1.61%
   * - one lane
     - VSS
     - 1.49%
     - 1.51%
   * - two lanes
     - VDD
     - 1.70%
     - 1.30%
   * - two lanes
     - VSS
     - 1.52%
     - 1.48%

.. figure-source: build/xtc*/checks/ir.log

The rows are those of ``make check-ir`` on final databases whose DEF equals that of run ``r19-record`` byte for
byte. At the power-virus power itself the sign-off analysis of run ``r19-record`` reads 1.43% (one lane) and
1.46% (two lanes) of drop against its 2.4%. RAM power in these figures is the specification's fixed 2.0 and 3.0 mW, so they are
estimates.

Clock insertion
~~~~~~~~~~~~~~~

Insertion is measured from each clock port to the clock pins of that clock's rising-edge registers, with the final
wires' parasitics and without the derates. Balance the chip's tree so that the neighbours' port flops are clocked
at about the mean.

.. figure-source: build/xtc*/checks/clock.log

The table gives the figures of the release 1.6 final databases, as ``make check-clock`` reports them on databases
whose DEF equals that of run ``r19-record`` byte for byte. The ``ring_clk`` and ``tck`` trees carry the spare flops of
those clocks, which the counts include.

.. list-table::
   :header-rows: 1

   * - Build
     - Clock
     - SS, 0.63 V, 100 C (ps)
     - TT, 0.70 V, 25 C (ps)
     - FF, 0.77 V, 0 C (ps)
   * - one lane
     - ``clk``, 12,436 registers
     - 222.4 to 251.0, mean 238.2
     - 164.1 to 189.9, mean 178.9
     - 132.4 to 158.8, mean 147.9
   * - one lane
     - ``ring_clk``, 455 registers, 4 of them spare flops
     - 128.9 to 133.9, mean 131.9
     - 95.5 to 100.1, mean 98.4
     - 77.8 to 82.6, mean 80.8
   * - one lane
     - ``tck``, 65 registers, 6 of them spare flops
     - 129.0 to 132.3, mean 130.4
     - 95.6 to 99.3, mean 97.4
     - 78.3 to 82.0, mean 80.2
   * - two lanes
     - ``clk``, 14,829 registers
     - 218.7 to 244.2, mean 233.0
     - 163.7 to 184.1, mean 174.8
     - 132.2 to 153.9, mean 144.1
   * - two lanes
     - ``ring_clk``, 455 registers, 4 of them spare flops
     - 130.3 to 136.3, mean 134.1
     - 96.8 to 102.6, mean 100.0
     - 79.4 to 84.8, mean 82.1
   * - two lanes
     - ``tck``, 67 registers, 8 of them spare flops
     - 107.8 to 111.3, mean 108.7
     - 79.8 to 83.6, mean 81.1
     - 65.1 to 69.2, mean 66.5

Most core registers sit behind a clock gate, and the insertion counts through it. The nine RAMs hang on the ``clk``
register tree. At SS the line and raw RAMs are clocked 13 to 26 ps after the registers' mean at one lane and 4 to
23 ps at two lanes, and the grid RAM 35 ps after it at one lane and 18 ps at two lanes. The ``clk`` registers include
the spare flops of the clusters.

Hand-off views
~~~~~~~~~~~~~~

``make views`` builds the two-lane views from the final database into ``build/xtc/views/``, and ``make views
BUILD_NAME=xtc_one_lane`` the one-lane views into ``build/xtc_one_lane/views/``. The file names are the same in both.
The netlist view holds the spare cells, the spare flops of each clock and the revision bits' cells (see Metal-only
changes).

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - View
     - File
     - Contents and what it leaves out
   * - GDS
     - ``xtc.gds``
     - The routed block with the kit's cells merged in. The RAMs have no layout in the kit and stay empty cells
       that the chip's GDS must fill.
   * - Netlist
     - ``xtc.v``
     - The final netlist, scan chains and clock tree included, without supply pins and without tap, fill or
       decap cells.
   * - LEF
     - ``xtc.lef``
     - The abstract: signal pins, the M9 supply straps as ``VDD`` and ``VSS`` pins, and M1 to M9 blocked over the
       whole die.
   * - Liberty
     - ``xtc_SS.lib``, ``xtc_TT.lib``, ``xtc_FF.lib``
     - One cell ``xtc_top`` for each corner, SS at 0.63 V and 100 C, TT at 0.70 V and 25 C, FF at 0.77 V and
       0 C, each written in a session with only that corner loaded. Arcs through the RAMs rest on the kit's
       typical-only RAM views with a 10% derate at every corner, so they are estimates. The model is written
       without the input ports' driving cell, so your clock driver's delay is not in its arcs and must be counted
       by the chip's timing.
   * - SPEF
     - ``xtc.spef``
     - The block's extracted wires, from the kit's one set of extraction rules, used at every corner.
   * - SDC
     - ``xtc_func.sdc``, ``xtc_shift.sdc``
     - Both modes as the layout timed them, with the port budgets counted from the mean clock arrival at the
       registers.

The register-ring map, with every register's index, fields and reset value, is part of the hand-off and stands in
the interface document's Register map section.

Metal-only changes
------------------

A fix made after the base layers are frozen can change only metal and vias. Each build carries spare cells for it
and a metal revision in ``ID`` that one via sets. The specification's Floorplan section (Spare cells and revision
ties) gives where they stand, how their pins are connected, and the distances that the floorplan check holds.

Make the change as a script on the released database, which make rebuilds unchanged, with any RTL or bench change
as a patch in ``eco/``. Give it a sign-off configuration of its own with the limits of its build and a frozen check
against the released database. The frozen check keeps the base layers, ports, pins, pin order, outline and clock
tree, lists the layers that the fix leaves alone, and allows no cell to be added, removed, resized or moved. Have
the script write a list of the spares that it used (a line ``spare NAME`` each) and of the revision bits that it set
to 1 (``revision N``), and give that list to the floorplan check, which otherwise fails a used spare as a broken
cluster and a flipped bit as a wrong value.

Spares by clock
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Clock
     - Spares
     - Cover that the floorplan check holds
   * - ``clk``
     - clusters ``spare_N`` of ten cells (gates, both ties and one flop) on the core chains 0 to 7
     - a spare of each kind within 25 um (x plus y) of every logic cell
   * - ``ring_clk``
     - flops ``spare_ring_N_flop``, two a zone, each with its tie ``spare_ring_N_tie_low``, on chain 8
     - a free spare flop within 35 um (x plus y) of every ``ring_clk`` register
   * - ``tck``
     - flops ``spare_tap_N_flop``, two a zone, each with its tie ``spare_tap_N_tie_low``, on chain 9
     - a free spare flop within 35 um (x plus y) of every ``tck`` register

The layout writes ``spare_clusters.txt`` into each build's folder, with the name and centre of every cluster. Cluster
``spare_N`` holds the cells ``spare_N_tie_low``, ``_nand2``, ``_nor2``, ``_inv``, ``_aoi22``, ``_flop``, ``_oai22``,
``_xor2``, ``_buf`` and ``_tie_high``, and its tie nets are ``spare_N_zero`` and ``spare_N_one``. The scan stitch
log lists each spare flop of ``ring_clk`` and ``tck`` with its zone and place. After a metal-only change the
floorplan check measures each cover from the spares that remain free, and a used spare flop counts as a register of
its clock.

To use a spare gate, move the inputs that your fix needs from the cluster's tie net onto the fix's nets, and connect
the gate's output. Inputs that the fix does not need stay on their tie. The spares and their tie nets are dont_touch,
and the database refuses to disconnect a pin from a dont_touch net, so clear the flag on the net and the cell before
you rewire them and set it again afterwards.

A spare flop of any clock needs no new clock or chain. Its ``CLK`` is already on its clock's tree, its ``SE`` on
``scan_en``, and its ``SI`` and ``QN`` in a chain of its clock. To use it, move ``D`` from its tie-low to your logic
and take the value from ``QN``, which is inverted and still drives the next flop's ``SI``. The flop has no reset. No
chain begins or ends on a spare flop, so a spare that becomes the first stage of a new synchronizer leaves the
chain's ends as they are. The two flops of a ``ring_clk`` or ``tck`` zone abut, so a two-flop synchronizer can take
both. The cover holds while one flop of each zone is free. Where a fix takes both flops of a zone, the zone's
registers fall to the flops of other zones, and the floorplan check fails any of them that lie over 35 um away.

A ``tck`` spare flop holds its power-up value while ``tck`` is stopped, because its ``D`` is on a tie and it has no
reset. If your fix uses one as a TAP register, take both reset terms of the TAP (the synchronized ``trst_n`` and
Test-Logic-Reset) into its ``D``. Whatever it sends into the core must be held off by the core's synchronizer of
``trst_n``, as the BIST run level is.

Revision bits
~~~~~~~~~~~~~

Each metal-only release should set a new metal revision in ``ID`` bits 3:0, so that software can tell it from the
database before it. Release 1.6 reads metal revision 0 in both builds. Bit ``n`` is the group
``u_ring.g_metal_revision[n].u_bit``, whose net ``selected`` is one M2 wire over the ``L`` pin of ``u_low``, the
``H`` pin of ``u_high`` and the ``A`` pin of ``u_buffer``, with one V1 on ``A`` and one on the pin of the bit's value.

To change the revision, do the following for each bit whose value changes:

1. Move the bit's V1 from the ``L`` pin to the ``H`` pin (or back) on the same M2. No M2 and no other via changes.
2. Move ``selected`` onto the tie of the new value, and put the old tie on the net that the new tie drove before,
   which nothing reads, so that the netlist matches the layout. Lift the dont_touch flag of the three cells and the
   nets for the swap alone.
3. Add ``revision n`` to the fix's list for the floorplan check.

The flip script (``scripts/revision_flip.tcl``, with the bit in ``FLIP_BIT``) does the first two steps on a copy of
the final database. Set the new value in the RTL's metal revision and in the bench's ``ID`` value of the changed
build only, so that the equivalence check and the bench agree with the changed database and the other build keeps
its own ``ID``. Then rerun these checks on the changed database:

- the layer comparison of its GDS with the released GDS, in which V1 changes by one cut removed and one added for each
  flipped bit, besides the layers of the fix
- the floorplan check, with the fix's list
- the fix's sign-off configuration, its frozen check included
- the bench on the changed netlist, which must read the new ``ID`` and must fail on the ``ID`` reads alone when the
  old metal revision is expected

``make revision-flip`` runs these steps as a trial for bit 0 on a copy of a build's final database
(``BUILD_NAME=xtc_one_lane`` for one lane). It writes the copy's DEF, netlist and GDS, and its frozen check starts from
the final database, keeps the base layers, ports, pins, pin order, outline and clock tree and the layers M1 to M9 and V2
to V9, and allows at most 2 rerouted nets (the bit's net and the tie net that the flip empties) and no cell added,
removed, resized or moved. The bench must read ``ID`` at metal revision 1 and fail on the ``ID`` reads alone when metal
revision 0 is expected.

.. figure-source: build/xtc/flip/flip.log

At two lanes the flip log reports bit 0's V1 moved from x 81.513 to 81.675 um, on y 134.577 um, and at one lane from
x 78.003 to 78.165 um, on y 125.937 um.

.. figure-source: build/xtc*/flip/layers.log, build/xtc*/flip/check_floorplan.log, build/signoff/flip_xtc*/report.json, build/xtc*/flip/flip_id_*.log

``make revision-flip`` ran for both builds on final databases whose DEF equals that of run ``r19-record`` byte for
byte. In both, the GDS comparison found V1 alone changed (one cut removed, one added), the floorplan check of the
flipped copy passed, and the bench read ``ID`` 0x58544361 at one lane and 0x585443A1 at two, and failed 3 ``ID``
reads when metal revision 0 was expected. The sign-off's frozen check passed 21 of its 23 items and failed
``layer/M1`` and ``layer/M2`` on the moved ``VIA12``, whose M1 pad lies inside the tie's pin and whose M2 pad lies inside
the drawn wire; these two items stand as tool rows in ``signoff/pending``, and the GDS comparison stands in for them.

ECO 2
~~~~~

ECO 2 was the one metal-only change of release 1.5, on the release 1.4 one-lane database. It made every write to
``ERROR_CLEAR`` also clear ``commit_refused`` and ``grid_refused``, with four gates of cluster ``spare_51``, and set
metal revision 1 (``ID`` 0x58544351). It changed M1 to M4 and V1 to V3, and bit 0's net had to be routed again,
because another net's wire crossed the tie-high's pin in that release's layout. Release 1.6 has the clear in the RTL
of both builds, and ECO 2's database is built from tag ``v1.5``.
