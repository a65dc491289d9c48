Ophiuroid-XTC interface
=======================

This document gives everything that is seen at the ports and registers of ``xtc_top``, in enough detail to verify
the block from outside. Numbers, rounding and the legal settings are in the specification.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 8 10 58

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     -
     - core clock, 943 ps
   * - ``rst_n``
     - in
     - clk
     - core reset, active low, held 4 cycles or more
   * - ``pix_in_valid``
     - in
     - clk
     - beat valid
   * - ``pix_in_sol``
     - in
     - clk
     - first beat of a line
   * - ``pix_in_eof``
     - in
     - clk
     - last beat of a frame
   * - ``pix_in_data[23:0]``
     - in
     - clk
     - lane 0 (even column) in bits 11:0, lane 1 in bits 23:12
   * - ``pix_out_valid``, ``pix_out_sol``, ``pix_out_eof``, ``pix_out_data[23:0]``
     - out
     - clk
     - corrected stream, same format
   * - ``ring_clk``
     - in
     -
     - register ring clock, 10 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - ring_clk
     - ring reset, active low
   * - ``ring_in_valid``, ``ring_in_sop``, ``ring_in_data[31:0]``
     - in
     - ring_clk
     - flits from the previous ring node
   * - ``ring_out_valid``, ``ring_out_sop``, ``ring_out_data[31:0]``
     - out
     - ring_clk
     - flits to the next ring node
   * - ``ring_node_id[3:0]``
     - in
     - static
     - this engine's node number, a strap
   * - ``scan_en``, ``test_mode``
     - in
     -
     - both 0 in function mode, both 1 in scan shift
   * - ``scan_in[9:0]``, ``scan_out[9:0]``
     - in, out
     -
     - scan chains 0 to 9; outputs low outside test mode
   * - ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``
     - in, out
     - tck
     - IEEE 1149.1 test access port

The pixel data carry a pair at both lane counts, the even column in bits 11:0 and the odd column in bits 23:12.

Pixel stream
------------

A beat is taken on a rising ``clk`` edge with ``pix_in_valid`` high. ``pix_in_sol`` and ``pix_in_eof`` are read only
on valid beats. The stream rules (beats per line, line period, spacing between frames) and the error that a broken
rule sets are in the specification. The output follows the same rules, with every output line starting exactly
``3L + D`` cycles after the input line of the same number.

.. list-table:: Pixel stream by lane count
   :header-rows: 1

   * - Rule
     - ``LANES = 2``
     - ``LANES = 1``
   * - Beats of a line
     - ``W / 2``, on consecutive cycles
     - ``W / 2``, exactly every second cycle
   * - Line period ``L``
     - ``W / 2`` to 4,095 cycles
     - ``W`` to 4,095 cycles
   * - A beat on the cycle after another beat
     - normal within a line
     - a stream error
   * - ``D``
     - 32 cycles
     - 33 cycles

The one-lane build is the one that defines ``XTC_ONE_LANE``. Its input takes a pair at most every second cycle, and
the first beat of a line may follow the last beat of the line before by two cycles or more. Its output beats also
come every second cycle within a line, each with a whole pair, and SOL and EOF mark the same beats as on the input.

The input is not taken while the core is in reset or BIST runs. After either, the input stays closed until it has
seen an EOF beat or 4,096 cycles in a row without a beat, and the first SOL after that starts a frame. A frame cut by
the reset or the run is therefore dropped up to its EOF. The beat that follows a run of exactly 4,096 idle cycles is
taken, and one that follows 4,095 is not.

Every reset pin goes through a two-flop synchronizer, so a reset acts two rising edges of its clock after the pin
falls and ends two rising edges after the pin rises. A flit or TMS bit in those two edges after the release is still
dropped, and the first one after them is taken normally. A pixel beat in those two edges is dropped as well and
does not open the input, even an EOF, and the idle count of the pixel input starts with the first edge after
them.

Register ring
-------------

The ring is a chain of nodes on ``ring_clk`` with no back-pressure. Every flit that enters a node leaves it exactly
two cycles later, changed only as below. A flit that is not valid leaves with ``sop`` and data at zero.

A packet is two flits on consecutive cycles, a header with ``sop`` high and a data flit with ``sop`` low.

.. list-table:: Header flit
   :header-rows: 1

   * - Bits
     - Field
   * - 31:28
     - destination node
   * - 27:24
     - operation: 1 write, 2 read request, 3 read response (others are forwarded unchanged)
   * - 23:8
     - zero
   * - 7:0
     - register index

A node whose ``ring_node_id`` equals the destination acts on the packet:

- A write is consumed. The register is written with the data flit, and both flits leave as idle flits.
- A read request leaves as a read response. The header's operation field becomes 3, and the data flit carries the
  register's value at the cycle the data flit arrives.

Read responses, packets for other nodes and stray data flits leave unchanged. A write takes effect when its data flit
arrives, so a read in the next packet returns the written value. While ``ring_rst_n`` is asserted, arriving flits
are dropped and ``ring_out`` is idle. The first flit after the reset ends is taken normally.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 8 16 8 14 54

   * - Index
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - R
     - 0x58544360 (one lane), 0x585443A0 (two lanes), in release 1.6
     - block identifier, lane count and revisions, see Identification
   * - 0x01
     - ``STRIPE``
     - RW
     - 0x00096400
     - ``width`` in 10:0, ``sx`` in 14:12, ``sy`` in 19:16 (shadow)
   * - 0x02
     - ``GAIN``
     - RW
     - 0x00404040
     - ``gain1`` in 7:0, ``gain2`` in 15:8, ``gain3`` in 23:16 (shadow)
   * - 0x03
     - ``COMMIT``
     - W
     - 
     - any write commits the shadow; reads return ``STATUS``
   * - 0x04
     - ``STATUS``
     - R
     - 0
     - see below
   * - 0x05
     - ``ERROR_CLEAR``
     - W
     -
     - any write starts a clear of ``stream_error`` and ``fetch_error`` and, where ``ID`` shows the clear, also
       clears ``commit_refused`` and ``grid_refused`` (see Error clear); reads return 0
   * - 0x08 to 0x0F
     - ``GRID_DATA0`` to ``GRID_DATA7``
     - RW
     - undefined
     - grid staging, word ``n`` holds node bits ``32n + 31`` to ``32n``
   * - 0x10
     - ``GRID_CMD``
     - RW
     - 0
     - address in 7:0, 1 in bit 8 for a write and 0 for a read; reads give bit 31 ``grid_busy``
       and the last command in 8:0

Other indices read as 0. They and the R registers ignore writes. Unused bits read as 0.

.. list-table:: STATUS
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - ``commit_pending``
     - a committed set waits for the core, or its handshake has not yet returned to idle
   * - 1
     - ``commit_refused``
     - the last commit was refused (illegal settings, or a commit already pending). The next accepted commit clears
       it, and where ``ID`` shows the clear (release 1.6) so does any write to ``ERROR_CLEAR``
   * - 2
     - ``grid_busy``
     - a grid command is in progress
   * - 3
     - ``grid_refused``
     - a write to ``GRID_CMD`` or ``GRID_DATA`` came while ``grid_busy`` and was ignored. The next accepted write to
       ``GRID_CMD`` clears it (an accepted write to ``GRID_DATA`` does not), and where ``ID`` shows the clear so does
       any write to ``ERROR_CLEAR``
   * - 4
     - ``clear_busy``
     - an error clear is in progress
   * - 8
     - ``grid_valid``
     - a grid write has completed since the last core reset or BIST run
   * - 9
     - ``bist_active``
     - a BIST run holds the RAMs
   * - 10
     - ``stream_error``
     - sticky: the pixel stream broke a rule
   * - 11
     - ``fetch_error``
     - sticky: a node read was late

Bits 8 to 11 come from the core through synchronizers, so they lag the core by two or three ``ring_clk`` cycles.
A ring reset clears bits 1 and 3 in every build.

Identification
~~~~~~~~~~~~~~

.. list-table:: ID
   :header-rows: 1

   * - Bits
     - Field
     - Value in release 1.6
   * - 31:8
     - block identifier
     - 0x585443
   * - 7:6
     - lane count
     - 1 in the one-lane build, 2 in the two-lane build
   * - 5:4
     - all-layer revision
     - 2, set by the RTL
   * - 3:0
     - metal revision
     - 0. Each bit comes from a tie pair and a buffer, and one via on V1 decides which tie drives the buffer, so a
       metal-only change can flip the bit.

.. list-table:: ID by build and release
   :header-rows: 1

   * - Build
     - Release 1.6
     - Release 1.5
     - Release 1.4
     - Releases 1.0 to 1.3
   * - one lane
     - 0x58544360
     - 0x58544351
     - 0x58544350
     - 0x58544301
   * - two lanes
     - 0x585443A0
     - 0x58544390
     - 0x58544390
     - 0x58544301

Software tells the builds apart by bits 7:6, which decide the commit rule for ``sx = 4`` below. An ``ID`` of
0x58544301 has 0 in those bits and comes from release 1.3 or earlier, where both builds read alike. Release 1.5 was
a metal-only change of the one-lane build (ECO 2), which set metal revision 1. Release 1.6 is all-layer revision 2 of
both builds, and a later metal-only change of it reads 0x58544361 or 0x585443A1 with bit 0 flipped.

``ID`` also tells how ``commit_refused`` and ``grid_refused`` clear. ``ID`` shows the clear where its all-layer
revision (bits 5:4) is 2 or more, or where its lane count is 1, its all-layer revision 1 and its metal revision 1 or
more. There each flag clears on any write to ``ERROR_CLEAR`` as well as on its own next accepted command. This holds
for both builds of release 1.6 and for the one-lane build of release 1.5. Elsewhere, 0x58544350, 0x58544390 and
0x58544301 among them, only that command clears a flag, and ``ERROR_CLEAR`` leaves both as they are. Decode the
fields rather than compare whole values, so that a later metal revision keeps the rule.

Settings and commit
~~~~~~~~~~~~~~~~~~~

``STRIPE`` and ``GAIN`` write the shadow, which the core never reads. A write to ``COMMIT`` checks the shadow and,
if it is legal and no commit is pending, copies it into the committed set and sets ``commit_pending``. The shadow is
legal when ``W`` is a multiple of 4 from 64 to 1,024, ``sx`` is 4 to 6 and ``sy`` is 4 to 9. At two lanes an ``sx``
of 4 also needs ``W`` of 256 or more, and at one lane it is legal at every width. Both builds check their own rule in
the RTL. Read the lane count in ``ID`` to choose the settings, and read ``commit_refused`` in ``STATUS`` after a
commit to see whether it was taken. The core takes the committed set at its next frame start (the first SOL of a
frame), and ``commit_pending`` clears within 10 ``ring_clk`` cycles. The frame that starts on that SOL is the first to use it.

These cases can meet on the committed set:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Shadow writes while a commit is pending
     - They change the shadow only. The committed set keeps what was committed.
   * - A second commit while one is pending
     - Refused: the committed set is unchanged and ``commit_refused`` is set.
   * - A commit of illegal settings (see above, ``sx = 4`` below ``W = 256`` at two lanes among them)
     - Refused: nothing else changes and ``commit_refused`` is set.
   * - A frame start less than two ``ring_clk`` cycles after the edge that takes the ``COMMIT`` data flit
     - The order is free. The set is taken at that frame start or at the next one. A later frame start takes it.
   * - A ring reset while a commit is pending
     - The request is withdrawn if the core has not taken it. If it has, the frame uses it. Either way the shadow
       returns to its reset value and ``commit_pending`` shows the handshake until it is idle.
   * - A core reset while a commit is pending
     - The commit stays pending and is taken by the first frame that the input takes after the reset.
   * - A refused commit, then a write to ``ERROR_CLEAR`` in a later packet
     - Where ``ID`` shows the clear, ``commit_refused`` reads 0 from the next packet on. Elsewhere it stays 1.
   * - A write to ``ERROR_CLEAR``, then a refused commit in a later packet
     - ``commit_refused`` is set again, in every build.
   * - A write to ``ERROR_CLEAR`` while a commit is pending
     - The commit stays pending and is taken at the next frame start, and ``commit_pending`` is unchanged. Where
       ``ID`` shows the clear, ``commit_refused`` clears.

The ring client acts on one write a packet, when its data flit arrives, so a write to ``ERROR_CLEAR`` never takes
effect in the same ring cycle as a commit or a grid write, and the later of the two packets decides the flag.

Where ``ID`` shows the clear, a refusal must be read before anything writes ``ERROR_CLEAR``. If a second commit is
refused while the first is pending and another handler then clears the errors, ``STATUS`` shows ``commit_pending``
set and ``commit_refused`` clear, and the next frame takes the first set, not the second. A driver that shares the
ring with an error handler therefore reads ``STATUS`` after each ``COMMIT``, and no write to ``ERROR_CLEAR`` may come
between the two.

Grid access
~~~~~~~~~~~

The staging registers ``GRID_DATA0`` to ``GRID_DATA7`` hold one node word. A write to ``GRID_CMD`` with bit 8 set
writes the staging word to the grid address, and one with bit 8 clear reads the grid word into the staging registers.
``grid_busy`` is set from the command until the handshake with the core is idle again, at most 12 ``ring_clk`` cycles outside BIST.
While it is set, writes to ``GRID_CMD`` and ``GRID_DATA`` are ignored and set ``grid_refused``, and reads of
``GRID_DATA`` return the staging word as it was.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Grid access against node reads of the stages
     - The RAM port is shared in turn. The access completes within a few core cycles and no node read is late at
       any legal settings.
   * - Grid write during a frame
     - The new word reaches the stages at an unspecified pixel.
   * - Grid access during BIST
     - It waits and completes once the run gives the RAMs back (``bist_active`` falls, when ``done`` rises or the run
       is stopped). BIST leaves the grid undefined and clears ``grid_valid``.
   * - Ring reset during a grid access
     - The core completes the access with the address and data that it took at the request. A read's data is lost.
       ``grid_busy`` stays set until the core's side is idle, which during BIST is after the run, and the staging
       registers keep their words over the reset. After a ring reset, wait for ``grid_busy`` to read 0 before
       writing staging words, or the next command can write the held word. A command whose data flit came two
       ``ring_clk`` cycles or more before the ring reset acts has been seen, and completes unless a core reset comes
       before it is done. A later one may be withdrawn, so write the word again.
   * - Core reset during a grid access
     - The access repeats after the reset with the same held address and data. An access that the core has already
       done is not repeated, so after such a write ``grid_valid`` stays clear until the next grid write. A read
       returns the node word in every case.
   * - A refused write to ``GRID_CMD`` or ``GRID_DATA``, then a write to ``ERROR_CLEAR`` in a later packet
     - Where ``ID`` shows the clear, ``grid_refused`` reads 0 from the next packet on. Elsewhere it stays 1.
   * - A write to ``ERROR_CLEAR``, then a refused write to ``GRID_CMD`` or ``GRID_DATA`` in a later packet
     - ``grid_refused`` is set again, in every build.
   * - A write to ``ERROR_CLEAR`` during ``grid_busy``
     - The grid command goes on with the address and data that it took and completes as without the clear.
       ``grid_busy`` is unchanged, and writes to ``GRID_CMD`` and ``GRID_DATA`` are still refused until it clears.
       Where ``ID`` shows the clear, ``grid_refused`` clears.

A clear hides a refused grid write in the same way. Where ``ID`` shows the clear and an error handler shares the
ring, read ``STATUS`` after each grid command with no write to ``ERROR_CLEAR`` in between, and write the staging
words of the next command only once ``grid_busy`` is clear. Otherwise a staging write refused during ``grid_busy``
can go unseen, and the next command writes the old staging word to the node.

Error clear
~~~~~~~~~~~

A write to ``ERROR_CLEAR`` starts a handshake with the core that clears ``stream_error`` and ``fetch_error``.
``clear_busy`` is set until the handshake is idle again, at most 12 ``ring_clk`` cycles. The two error bits come back through synchronizers, so a
read in the packet right after the write can still show them set, and they read clear once ``clear_busy`` has
fallen. An error that occurs during the clear may or may not remain set.

Where ``ID`` shows the clear, the write also clears ``commit_refused`` and ``grid_refused`` at once, so a read in
the next packet shows both clear, with ``clear_busy`` set. This holds for every write, during a clear or not and
whatever ``commit_pending`` and ``grid_busy`` show, in both builds of release 1.6. Apart from the flags, the write
does what it does in every release.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A write to ``ERROR_CLEAR`` while ``clear_busy`` is set
     - No second clear starts, and the clear in progress goes on. Where ``ID`` shows the clear, both refused flags
       clear. Elsewhere the write is ignored.
   * - A ring reset, also one that acts right after the data flit of a write to ``ERROR_CLEAR``
     - Both refused flags read 0 after the reset, in every build. A refused command after it sets its flag again.

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Data shift LSB first, from ``tdi`` toward ``tdo``.
``tdo`` comes from a register that changes on the rising edge of ``tck``, so it is sampled on the next rising edge.
It is low outside Shift-IR and Shift-DR. This differs from a chip-level TAP, which retimes ``tdo`` to the falling edge
in its own controller.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - ``IDCODE``
     - 0001
     - 32 bits, 0x1A7C0001; selected in Test-Logic-Reset
   * - ``MBIST``
     - 1000
     - 10 bits, below
   * - ``BYPASS``
     - 1111, and every other code
     - 1 bit

The instruction register captures 0001.

.. list-table:: MBIST data register
   :header-rows: 1

   * - Bits
     - Update-DR writes
     - Capture-DR reads
   * - 0
     - ``run``
     - ``done``
   * - 9:1
     - ``mask``, one bit a RAM, 1 to test it
     - ``fail``, one bit a RAM

RAM numbers: 0 and 1 are stage 1's estimate lines 0 and 1, 2 and 3 stage 2's, 4 and 5 stage 3's, 6 and 7 the raw
lines of stages 2 and 3, and 8 the grid RAM.

A run starts when ``run`` rises, with the mask held. The core drops the pixel pipeline, takes every RAM, runs March
C- on the masked ones and then raises ``done`` with the fail bits. A RAM that is not masked reads ``fail`` as 0, and
every fail bit reads 0 while ``done`` is 0, because the bits are taken across the clock crossing only once the
synchronized ``done`` shows them settled. The core sets the fail bits only as ``done`` rises and keeps them until the
next run ends, so a core reset that drops ``done`` never changes the bits that a capture can still take: a capture
across it reads the last result or ``done`` at 0 with every fail bit 0.
Writing ``run`` as 0 ends the handshake, and ``done`` falls. ``run`` falling during a run, from an update or a TAP
reset, stops the run and gives the RAMs back without ``done``. ``trst_n`` low stops the run in the same way without
``tck``, because the core holds the run level off while its own synchronizer of ``trst_n`` shows the pin low.
``grid_valid`` stays clear after a stopped run, since the grid may already be overwritten.

Contention on the pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - BIST starts during a frame
     - The frame in flight ends on the output without EOF. Pixels are dropped until the run ends and the input
       opens again.
   * - Ring access during BIST
     - Register accesses proceed. Grid accesses wait for the end of the run.
   * - Core reset during BIST
     - The run stops. ``run`` is still high, so a new run starts after the reset, unless ``trst_n`` is low.
   * - ``trst_n`` low with ``tck`` stopped
     - No run starts and a run in progress stops, whatever the TAP's flops hold. A core reset then starts no run.
