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
   with the word address and bit 8 set, and wait for ``grid_busy`` to clear. The 192 node words must all be
   written after a BIST run, since BIST leaves the grid undefined.
4. Write ``STRIPE`` and ``GAIN`` and then ``COMMIT``. Check that ``commit_refused`` is clear.
5. Start the stream. After a core reset or a BIST run the input opens at an EOF or after 4,096 cycles without a
   beat, so the first frame is taken if it starts at least that long after the reset or run ended (steps 3 and 4
   take far longer). The first frame that is taken takes the committed settings at its first SOL, and
   ``commit_pending`` clears.

Settings for the next frame can be written and committed at any time during a frame. They take effect at the next
frame start. Wait for ``commit_pending`` to clear before the following commit, or it is refused.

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
only an inverted output. Scan outputs are low outside test mode.
