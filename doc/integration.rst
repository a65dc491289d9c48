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
only an inverted output. Scan outputs are low outside test mode. Chains 0 to 7 also carry the spare flops (see
Metal-only changes).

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
     - 1.40%
     - 1.60%
   * - one lane
     - VSS
     - 1.35%
     - 1.65%
   * - two lanes
     - VDD
     - 1.46%
     - 1.54%
   * - two lanes
     - VSS
     - 1.40%
     - 1.60%

At the power-virus power itself the sign-off analysis reads 1.43% (one lane) and 1.46% (two lanes)
of drop against its 2.4%. RAM power in these figures is the specification's fixed 2.0 and 3.0 mW, so they are
estimates.

Clock insertion
~~~~~~~~~~~~~~~

Insertion is measured from each clock port to the clock pins of that clock's rising-edge registers, with the final
wires' parasitics and without the derates. Balance the chip's tree so that the neighbours' port flops are clocked
at about the mean.

.. list-table::
   :header-rows: 1

   * - Build
     - Clock
     - SS, 0.63 V, 100 C (ps)
     - TT, 0.70 V, 25 C (ps)
     - FF, 0.77 V, 0 C (ps)
   * - one lane
     - ``clk``, 12,402 registers
     - 221.7 to 247.7, mean 234.1
     - 165.3 to 188.4, mean 174.9
     - 133.7 to 157.4, mean 143.9
   * - one lane
     - ``ring_clk``, 451 registers
     - 129.8 to 134.5, mean 132.8
     - 96.2 to 101.6, mean 99.2
     - 78.2 to 84.3, mean 81.5
   * - one lane
     - ``tck``, 59 registers
     - 83.6 to 87.0, mean 85.8
     - 61.7 to 63.8, mean 63.0
     - 50.5 to 51.9, mean 51.3
   * - two lanes
     - ``clk``, 14,795 registers
     - 226.9 to 251.5, mean 239.4
     - 171.8 to 187.9, mean 179.6
     - 139.8 to 156.1, mean 148.3
   * - two lanes
     - ``ring_clk``, 451 registers
     - 138.3 to 144.2, mean 141.9
     - 102.3 to 108.8, mean 106.2
     - 83.2 to 90.1, mean 87.3
   * - two lanes
     - ``tck``, 59 registers
     - 90.5 to 94.6, mean 93.8
     - 67.7 to 70.0, mean 69.4
     - 55.6 to 57.3, mean 56.8

Most core registers sit behind a clock gate, and the insertion counts through it. The nine RAMs hang on the ``clk``
register tree. At SS the line and raw RAMs are clocked 1 to 20 ps after the registers' mean, and the grid RAM 17 ps
after it at one lane and 26 ps at two lanes. The ``clk`` registers include the spare flops.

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

A fix made after the base layers are frozen can change only metal and vias, so each build carries spare cells and
a metal revision in ``ID`` for it. The specification's Floorplan section (Spare cells and revision ties) gives where
they stand and how every pin is connected.

The layout writes ``spare_clusters.txt`` into each build's folder, with the name and centre of every cluster. Cluster
``spare_N`` holds the cells ``spare_N_tie_low``, ``_nand2``, ``_nor2``, ``_inv``, ``_aoi22``, ``_flop``, ``_oai22``,
``_xor2``, ``_buf`` and ``_tie_high``, and its tie nets are ``spare_N_zero`` and ``spare_N_one``. The layout places
them so that a spare of each kind lies within 25 um (x plus y) of every logic cell. After a metal-only change the
floorplan check measures that distance from the spares that remain.

To use a spare gate, move the inputs that your fix needs from the cluster's tie net onto the fix's nets, and connect
the gate's output. Inputs that the fix does not need stay on their tie. The spares and their tie nets are dont_touch,
and the database refuses to disconnect a pin from a dont_touch net, so clear the flag on the net and the cell before
you rewire them and set it again afterwards.

A spare flop needs no new clock or chain. Its ``CLK`` is already on the ``clk`` tree, its ``SE`` on ``scan_en``, and
its ``SI`` and ``QN`` in a core chain. To use it, move ``D`` from the tie-low to your logic and take the value from
``QN``, which is inverted and still drives the next flop's ``SI``. The flop has no reset. Spare flops exist only in
the ``clk`` domain, so a fix in the ``ring_clk`` or ``tck`` domain has no spare flop.

Each metal-only release should set a new metal revision in ``ID`` bits 3:0, so that software can tell it from the
database before it. To flip bit ``n``, move the net ``u_ring.g_metal_revision[n].u_bit.tie_low`` from the ``L`` pin
of ``u_ring.g_metal_revision[n].u_bit.u_low`` to the ``H`` pin of ``u_high`` beside it. No cell changes. Where the
bit's own wire can reach the ``H`` pin along its track, the flip changes the via to the tie output and a short M2
wire near the pair, which is still a via and M2, not one mask layer. Where another net's wire crosses the ``H`` pin,
the bit's net must be routed again, as bit 0 of the one-lane build was in ECO 2. Set the new value in the RTL's metal
revision and in the bench's ``ID`` value of the changed build only, so that the equivalence check and the bench
agree with the changed database and the other build keeps its own ``ID``.

Make the change as a script on the released database, which make rebuilds unchanged. Give it a sign-off
configuration of its own with the limits of its build and a frozen check against the released database that keeps
the base layers, so that no cell is added, removed or moved. Have the script write a list of the spares that it used
and the revision bits that it moved, and give that list to the floorplan check, which otherwise fails a used spare
as a broken cluster.

ECO 2
~~~~~

ECO 2 makes every write to ``ERROR_CLEAR`` in the one-lane build also clear ``commit_refused`` and ``grid_refused``,
and it sets metal revision 1. Each flag's next state becomes its released next state AND NOT the write decode of
``ERROR_CLEAR``, which takes an inverter and a NOR2 a flag. The edit script finds its objects by query: the two
flags and ``clear_req`` by name, the decode as the net in ``clear_req``'s next-state cone whose truth table over the
decode's eleven registers equals ``write_strobe`` with index 0x05, and revision bit 0 by its pair's name. It then
checks that no cell was added, removed, replaced or moved.

The spares are taken by distance. An INVx1, or a NAND2x1 with both inputs joined, can serve as the inverter, and a
NOR2x1, or an AOI22x1 with ``A2`` and ``B2`` left on the tie-high, as the NOR2. For each flag in turn the script takes
the free gate nearest it (x plus y between cell centres) for each role, where a free gate has every input on its
cluster's tie and its output open. It passes over a gate whose use would leave a logic cell more than 25 um from a
free spare of its kind, and it stops on a flop. All four gates come from ``spare_51``, 4.4 to 4.8 um from the flags:
the INVx1 and AOI22x1 for ``commit_refused``, the NAND2x1 and NOR2x1 for ``grid_refused``. The cluster's tie-low and
tie-high nets lose their wires and are routed again to the pins that stay on them, because their old wires drop a
via on every pin that they fed. The script lists each pin of the cluster with its net before and after the edit.

The masks from V4 up stay as released. The ECO's sign-off configuration keeps the base layers, the ports, pins and
their order, the outline, the clock tree and the layers V4 to M9 against the release 1.4 database, with no cell
added, removed, resized or moved. Fill is not touched. Before it removes any wire, the script stops if a net that
it would route again has a wire or via on M5 or above.

The routing runs in a session of its own on the edited DEF. Every net other than the ten touched ones becomes
special wiring of the same shapes, which the router avoids and cannot change. The ten nets are the two flags'
released next states, the two new nets of each flag, the cluster's two tie nets, revision bit 0's net and the decode,
which keeps its released wires (with its M5 jumper) and gains the new branches. M5 is blocked over the touched
nets' cells and 10 um around them, except around the decode's own M5 shapes, so the router draws nothing new on M5.
It routes on M1 to M4 with vias V1 to V3, and the session stops on any violation of a touched net and on any change
of a touched net's shapes from V4 up. A splice then replaces the entries of the ten nets in the edited DEF with the
routed ones, after a check that no other net has wires in the routed DEF, and a last session reads the spliced DEF,
restores the dont_touch marks, and writes the final database, netlist and parasitics.

Revision bit 0 needs a new route of its net in this database. Bit 1's net runs on M2 along bit 0's track, straight
across tie-high 0's ``H`` pin, so bit 0's wire cannot reach ``H`` with one via and a short M2. The script moves bit
0's net from the tie-low to the tie-high, puts the tie-low on the tie-high's former net, which nothing reads, so
that each tie still drives a net, and routes bit 0's net again with bit 1's wire held. Bits 1 to 3 keep their
wires.
