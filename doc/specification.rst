Ophiuroid-XTC specification
===========================

Ophiuroid-XTC removes optical and electrical crosstalk from raw Bayer stripes before demosaic. Small pixels leak
light and charge into their neighbours through a 3x3 kernel ``K`` that varies slowly across the frame, so the
observed raw ``y`` is ``K x`` for the true image ``x``. The block solves for ``x`` with three cascaded Jacobi
residual-correction stages, each one line behind the last. It is one flat level, ``xtc``, with top module
``xtc_top``, in ASAP7 at 1.06 GHz at the SS corner (0.63 V, 100 C). The ISP instantiates two copies, one per
concurrent camera.

Every division is a shift, which follows the numeric practice of the streaming fixed-point Jacobi solvers in
*Real-time Optical-flow Computation for Motion Estimation under Varying Illumination Conditions*, section 4.
This document fixes every result bit-exactly. The ports, the register ring and the TAP are specified in the
interface document (``doc/interface.rst``), and the reference model follows both.

Data formats
------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Definition
   * - Raw sample ``y``
     - 12 bits unsigned
   * - Estimate ``x``
     - 14 bits unsigned, in quarter counts (U12.2); stage 1 starts from ``x = 4*y``
   * - Clamp
     - 0 to 16383 quarter counts after every stage
   * - Output
     - ``min((x3 + 2) >> 2, 4095)``: rounded half up to whole counts, then saturated, 12 bits
   * - Stripe width ``W``
     - 64 to 1,024 pixels, a multiple of 4
   * - Frame height ``H``
     - 2 lines or more, ended by EOF
   * - Lanes
     - ``LANES`` in ``xtc_pkg``, pixels the core takes a cycle: 2, or 1 in a build that defines ``XTC_ONE_LANE``.
       The ports carry a pixel pair at both lane counts, and lane 0 carries the even column
   * - Gain ``g``
     - 8 bits unsigned per stage, 64 is 1.0
   * - Node code
     - 7 bits unsigned, units of 1/512
   * - Interpolated coefficient ``k``
     - 9 bits unsigned, units of 1/2048

Note that the output saturation matters. A clipped highlight keeps the estimate at 16383 through every stage, and
``(16383 + 2) >> 2`` is 4096, which would wrap to 0 in 12 bits.

Calibration grid
----------------

The grid has 16 columns by 12 rows of nodes. Node ``(i, j)`` (row ``i``, column ``j``) is stored in grid RAM word
``16*i + j`` and sits at pixel column ``j << sx`` and line ``i << sy``. The spacings are ``sx`` (4 to 6) and ``sy``
(4 to 9). Words 192 to 255 are spare, and can be written and read.

A node word holds nine taps for each of the four Bayer phases. Tap ``t`` of phase ``p`` is bits
``63*p + 7*t + 6`` down to ``63*p + 7*t``. Bits 255 to 252 are zero. The phase of the pixel at line ``r`` and column
``c`` is ``p = 2*(r & 1) + (c & 1)``. Taps are numbered in raster order over the neighbourhood,
``t = 3*(dy + 1) + (dx + 1)`` for ``dy, dx`` in -1, 0, 1, so the centre is ``t = 4``.

Coefficient interpolation
-------------------------

Each pixel gets its own nine coefficients, blended bilinearly from the four surrounding nodes of its phase. For the
pixel at line ``r`` and column ``c``:

.. code-block:: text

   i0 = min(r >> sy, 11)     i1 = min(i0 + 1, 11)     dy = (r >> sy) >= 11 ? 0 : r & (2^sy - 1)
   j0 = min(c >> sx, 15)     j1 = min(j0 + 1, 15)     dx = (c >> sx) >= 15 ? 0 : c & (2^sx - 1)

   vL = a(i0, j0) * (2^sy - dy) + a(i1, j0) * dy          (vertical blend, exact, 16 bits)
   vR = a(i0, j1) * (2^sy - dy) + a(i1, j1) * dy
   h  = vL * (2^sx - dx) + vR * dx                        (horizontal blend, exact, 22 bits)
   k  = (h + 2^(sx + sy - 3)) >> (sx + sy - 2)             (round half up, 9 bits, at most 508)

where ``a(i, j)`` is the 7-bit code of tap ``t``, phase ``p`` in node ``(i, j)``. Pixels past the last node column
or row take that node alone. The coefficient is exactly four times the bilinear code value, rounded once.

Correction stage
----------------

Stage ``s`` (1 to 3) turns estimate ``x`` into ``x'`` with the kernel of every pixel:

.. code-block:: text

   acc  = sum over t != 4 of k_t * x(r + dy_t, c + dx_t)  +  (2048 - k_4) * x(r, c)      (27 bits)
   conv = (acc + 1024) >> 11                                                               (17 bits)
   res  = 4 * y(r, c) - conv                                                               (signed, 17 bits)
   corr = (g_s * res) >>> 6                                 (arithmetic shift, so rounded toward minus infinity)
   x'   = clamp(x(r, c) + corr, 0, 16383)

A neighbour tap weighs ``k_t / 2048`` and the centre weighs ``1 - k_4 / 2048``. A gain of 0 passes the estimate
through unchanged, with the same latency. Every stage uses the raw ``y`` of the frame, not the previous stage's
output.

Image edges are reflected about the edge pixel (reflect-101), in both directions: column -1 reads column 1,
column ``W`` reads column ``W - 2``, line -1 reads line 1 and line ``H`` reads line ``H - 2``. The reflection keeps
the Bayer phase of every neighbour.

Stream timing
-------------

Pixels stream in raster order, a pixel pair a beat at the ports, so a line of ``W`` pixels is ``W / 2`` beats, the
first flagged SOL. EOF flags the last beat of the frame's last line. The core takes ``LANES`` pixels a cycle, so a
line is ``N = W / LANES`` core beats on consecutive clock cycles. At two lanes a port beat is a core beat, and the
beats of a line come on consecutive cycles. At one lane the beats of a line must come exactly every second cycle,
so that the core takes one pixel every cycle. The line period ``L`` is the time from one SOL to the next, measured
between lines 0 and 1 of every frame, and it must stay constant within the frame. ``L`` lies between ``N`` and 4,095
cycles, so horizontal blanking can be zero.

.. list-table:: Stream figures by lane count
   :header-rows: 1

   * - Figure
     - ``LANES = 2``
     - ``LANES = 1``
   * - Port beats within a line
     - every cycle
     - exactly every second cycle
   * - Core beats a line, ``N``
     - ``W / 2``, 32 to 512
     - ``W``, 64 to 1,024
   * - Line period ``L``
     - ``N`` to 4,095 cycles
     - ``W`` to 4,095 cycles
   * - Port cycles from a line's SOL beat to its last beat
     - ``W / 2 - 1``
     - ``W - 2``

At one lane the input register takes the pair, and stage 1 gets the even pixel from it in the next cycle, with the
pair's SOL. An unpack register holds the odd pixel and gives it to stage 1 one cycle later, with the pair's EOF. The
output is packed back the same way. The rounded count of stage 3's even pixel is held for a cycle, and the pair
leaves with the odd pixel, carrying the SOL of the even pixel and the EOF of the odd one, so output beats also come
every second cycle within a line. An even pixel is one that carries SOL or follows an odd one.

Between two frames the first SOL of the next frame comes either exactly ``L`` after the last SOL of the previous
frame (no vertical blanking, and then the new frame must keep the same ``L``), or at least
``G_min = max(2L, 3L - L', 4L - 2L') + 16`` cycles after it, where ``L'`` is the new frame's line period.
The three terms keep each stage's last line of the old frame clear of its first line of the new one. Stage ``s``
(1 to 3) sees the old frame's last SOL ``(s - 1)(L + P)`` cycles after the input does, where ``P`` is a stage's
pipeline of 10 cycles, and holds its virtual line until one line period after its start, ``(s - 1)(L + P) + 2L``.
The new frame's line 0 reaches the stage ``G + (s - 1)(L' + P)`` after the last SOL. Keeping it 16 cycles after the
virtual line gives ``G >= 2L + (s - 1)(L - L') + 16``, the term of stage ``s``. ``P`` cancels and the unpack
register delays both frames alike, so the rule holds in cycles at both lane counts, and only the range of ``L``
differs. At one lane ``W = 1,024`` (``L = 1,024``) followed by ``W = 64`` (``L' = 64``) needs
``G_min = 4 * 1,024 - 2 * 64 + 16 = 3,984`` cycles. Any other spacing is a stream error.

The output carries the same frames, lines and beats. Output line ``r`` of a frame starts exactly ``3L + D`` cycles
after input line ``r`` started, where ``D`` is a constant of the design of at most 34 cycles. ``D`` is 32 at two
lanes and 33 at one lane. Beats of an output line follow on consecutive cycles at two lanes and every second cycle
at one lane, the first with SOL, and the last beat of the last line with EOF. The output never stalls, since the
sensor cannot be stalled.

Each stage emits line ``r - 1`` while line ``r`` arrives, because the window needs line ``r`` and the pair to the
right (at one lane the pixel to the right). After a frame's last line, a stage emits that line (with the bottom
reflected) during the next frame's first line when frames follow back to back, and otherwise during a virtual line
of its own that starts ``L`` after the last SOL it received. The virtual line has the timing of a real line of the
frame. At one lane each stage counts pixels as its beats, and its line period, virtual line and frame start are the
same in cycles as at two lanes.

Errors and recovery
-------------------

A stream that breaks one of the rules above sets the sticky ``stream_error`` bit. The rules are a line whose beat
count is not ``N`` or whose beats are not consecutive, a SOL within a frame at other than ``L``, an EOF on a beat that
does not end a line, a frame of one line, ``L`` beyond 4,095, and a frame spacing other than ``L`` or ``G_min`` and
more. The output never stalls and never gains lines, but frames in error may carry wrong values.

At one lane the stage counts the unpacked pixels, so a line is in error when its pixel count is not ``W`` or its
pixels are not consecutive, which a gap of more than one cycle between two beats of a line makes. A beat on the
cycle after a beat is an error of its own, found at the unpack register. The later pair's even pixel then takes the
cycle of the earlier pair's odd pixel, which is lost.

A frame in error must not hold a stage once the next frame arrives, because each stage still carries up to three
line times of the frames before it. Two rules of every stage see to that, and neither acts on a stream that keeps the
rules. A SOL that comes before the current frame's next line is due starts a new frame, and the rest of the current
frame is dropped. A stage that is still emitting a line of an earlier frame when a new frame starts cuts that line
short. A frame that starts too soon after a wide one (``W = 64`` 600 cycles after the last SOL of ``W = 1024`` at
two lanes, or 1,200 cycles after it at one lane) therefore takes every stage from its first line, and the frame after
its EOF comes out exact. Both rules count cycles and core beats, and act the same at one lane.

After a core reset or a BIST run the input is closed, and beats are dropped, until it has seen an EOF beat or 4,096
cycles in a row without a beat. Within a frame that keeps the rules the input is never idle for more than
``4,095 - 32`` cycles at two lanes and ``4,095 - 63`` at one lane, so a frame that was cut by the reset or the run
is never taken up in its middle. The first SOL after the input has opened starts a frame. The 4,096 cycles count
from the end of the synchronized reset (the interface document gives the edge) or of the run, so a frame that
follows a reset by less than that is dropped whole, and the next one is taken.

Exact results are promised from the first frame that the input takes after a reset or a BIST run, and from the
first frame that starts after an EOF, as long as the frame keeps the rules. Note the two cases that the ports
cannot show:

- A lost EOF before a frame that follows with no vertical blanking merges the two frames into one taller frame, with
  no error, because the merged stream keeps every rule.
- With vertical blanking, a lost EOF shows as a missing SOL at ``L``. That closes the frame as if its last line had
  carried EOF, so its last output line carries EOF, and ``stream_error`` is set. The next frame then starts
  normally.

Settings
--------

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Setting
     - Bits
     - Legal values
   * - ``width``
     - 11
     - ``W``: a multiple of 4 from 64 to 1,024
   * - ``sx``
     - 3
     - 4 to 6
   * - ``sy``
     - 4
     - 4 to 9
   * - ``gain1`` to ``gain3``
     - 8 each
     - 0 to 255, 64 is 1.0

A commit with ``sx = 4`` needs ``W`` of 256 or more, at both lane counts. At two lanes that bound keeps the three
stages' node reads within 75% of the grid RAM's cycles over every line and every node interval (see the kernel fetch
below), and a commit that breaks any of these rules is refused. At one lane a line has twice the cycles, and the load
would stay within 53% even without the bound (``W = 68`` with ``sx = 4``). The bound is kept there as well, so that
the commit check and the legal settings are the same in both builds.

Settings are written to a shadow in the ring domain. A commit copies the shadow into a committed set that is held
until the core takes it, and is shown as ``commit_pending`` meanwhile. The core takes the committed set at the next
frame start. The set then travels with the frame, so each stage and the output port load their own copy from the
stage before at their own frame start, and no stage ever mixes two frames' settings. The interface document defines
a second commit while one is pending. The core keeps the taken set through a core reset. It is undefined from power
up until the first commit has been taken.

Kernel fetch
------------

The grid RAM has one port, shared by the node reads of the three stages, the ring's grid accesses and BIST. Each
stage's coefficient interpolator holds four node columns. At the start of node interval ``k`` it takes columns
``k`` and ``k + 1`` into its running coefficients and their step, so column ``k`` is freed then, and both columns of
a line's last interval are freed at that interval's start. During interval ``k`` the slots therefore hold column
``k + 1`` and up to three columns ahead, and the next line's columns 0 and 1 are fetched during the line's last two
intervals, however short the last one is. A column is two words (node rows ``i0`` and ``i1``). At zero blanking a
stage reads ``2 * min(((W - 1) >> sx) + 2, 16)`` words in a line of ``W / LANES`` cycles, and at most one column in
each node interval of ``2^sx / LANES`` cycles.

At one lane the interpolator gives the nine coefficients of one pixel a cycle, and the column phase changes with
every pixel. A slot still holds the vertical blends of both column phases of its node column, because every node
interval holds pixels of both phases, and the one vertical blend unit serves the two phases in turn as at two lanes.
The running coefficients and their step are kept for each column phase, and at one lane both step by one column
every cycle, so that each holds ``h`` at the current pixel's ``dx``. The rounding to 9 bits and the coefficient
register belong to the output pixel, one set a lane, and at one lane they take the running value of the current
pixel's phase.

.. list-table:: Grid RAM load of three stages at zero blanking, two lanes
   :header-rows: 1

   * - Case
     - Words a line
     - Cycles a line
     - Load over the line
     - Load over an interval
   * - ``sx = 4``, ``W = 256``
     - 96
     - 128
     - 75%
     - 6 in 8 cycles, 75%
   * - ``sx = 4``, ``W = 240`` (refused)
     - 96
     - 120
     - 80%
     - 75%
   * - ``sx = 5``, ``W = 480``
     - 96
     - 240
     - 40%
     - 6 in 16 cycles, 38%
   * - ``sx = 6``, ``W = 960``
     - 96
     - 480
     - 20%
     - 6 in 32 cycles, 19%
   * - ``sx = 5``, ``W = 64``
     - 18
     - 32
     - 56%
     - 38%

.. list-table:: Grid RAM load of three stages at zero blanking, one lane
   :header-rows: 1

   * - Case
     - Words a line
     - Cycles a line
     - Load over the line
     - Load over an interval
   * - ``sx = 4``, ``W = 256``
     - 96
     - 256
     - 38%
     - 6 in 16 cycles, 38%
   * - ``sx = 4``, ``W = 68`` (refused)
     - 36
     - 68
     - 53%
     - 38%
   * - ``sx = 5``, ``W = 480``
     - 96
     - 480
     - 20%
     - 6 in 32 cycles, 19%
   * - ``sx = 6``, ``W = 960``
     - 96
     - 960
     - 10%
     - 6 in 64 cycles, 9%
   * - ``sx = 5``, ``W = 64``
     - 18
     - 64
     - 28%
     - 19%

The fetch grants the requests of stage 1, stage 2, stage 3 and the ring in turn (round robin), one word a cycle. A
node read that is not back when the interpolator needs it sets the sticky ``fetch_error`` bit and is never hidden.

The bound above counts whole node intervals. A line whose width is not a multiple of ``2^sx`` ends on a short
interval, and the next line's first columns are then fetched during the short interval and the columns freed at the
line end. That holds within a frame and into a following frame with ``sx`` of 5 or 6. At two lanes a frame with
``sx = 4`` that follows back to back needs two columns within its first eight beats, so the frame before it must end
its lines on a whole node interval (its ``W`` a multiple of its own ``2^sx``), or leave at least 16 cycles of
horizontal blanking on its last line's period. Otherwise ``fetch_error`` is set and the first pixels of the new frame
may be wrong.

At one lane this rule does not apply. A column takes at most 15 cycles from the cycle its slot is freed until the
slot is marked filled, with all four requesters contending: one cycle to issue the first word, up to four cycles to
the grant of each word, three to the read data and three to blend both phases and mark the slot. A short last
interval is at least 4 pixels long (``W`` is a multiple of 4), so it lasts at least 4 cycles, and an ``sx = 4``
frame needs its column 2 at the start of its second node interval, 16 cycles into its first line. The slot that
column 2 takes is freed at the start of the old line's last interval, which leaves at least 20 cycles. ``W = 324``
with ``sx = 5`` (last interval of 4 cycles) followed back to back at zero blanking (``L = 324``) by ``W = 320`` with
``sx = 4`` is therefore exact at one lane, with ``fetch_error`` clear.

A grid write from the ring during a frame reaches the stages at an unspecified pixel.

Pipeline and latency
--------------------

Each stage adds exactly one line time plus its own pipeline. At two lanes the block adds one input register and one
output register.

.. list-table:: Latency budget, two lanes
   :header-rows: 1

   * - Part
     - Cycles beyond the line times
   * - Input port register
     - 1
   * - Each stage (three), the right-hand pair included
     - at most 10
   * - Output port register
     - 1
   * - Total ``D``
     - at most 32, against the limit of 34

At one lane the stages keep the same ten cycles, because the pixel to the right of the output pixel arrives one
cycle after it, as the pair to the right does at two lanes. The even pixel of a pair goes to stage 1 straight from
the input register, and only the odd one waits in the unpack register, so the unpack adds no cycle to the line's
start. The pack adds one, because the pair leaves with its odd pixel.

.. list-table:: Latency budget, one lane
   :header-rows: 1

   * - Part
     - Cycles beyond the line times
   * - Input port register, the even pixel to stage 1
     - 1
   * - Each stage (three), the pixel to the right included
     - 10
   * - Output pack, the even count held and then the pair register
     - 2
   * - Total ``D``
     - 33, against the limit of 34

The cycle budget comes from the SS Liberty. At 943 ps, after 28 ps of uncertainty, 5% OCV, the SDFHx1 clock-to-output
of 103 to 125 ps and its setup of 25 to 44 ps, a cycle holds about 715 ps of logic. After a line RAM read (218 ps
clock-to-output with its 10% derate) it holds about 595 ps. A stage's ten cycles are allocated as follows, counted
from the cycle in which the pair to the right of the output pair enters the stage.

.. list-table:: Stage cycle allocation
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Work
   * - 0
     - The right-hand pair of line ``r`` is in the stage's input register. Lines ``r - 1`` and ``r - 2`` of the same
       columns were read from the line RAMs one word (two pairs) ahead and are registered.
   * - 1
     - Window select with reflect-101, operands registered for the nine multipliers of each lane
   * - 2, 3
     - Nine products ``k_t * x_t`` per lane, each multiply split over the two cycles
   * - 4, 5
     - Tap sum, rounding shift and residual ``4*y - conv``
   * - 6, 7
     - Gain product ``g * res``, split over the two cycles
   * - 8
     - Shift, add to the centre estimate and clamp, into the stage's output register

At one lane the cycles are the same with a pixel for a pair. In cycle 0 the pixel to the right of the output pixel
is in the input register, and lines ``r - 1`` and ``r - 2`` were read one word (four pixels) ahead. Cycles 1 to 8
hold one set of nine multipliers and one residual and gain path instead of two.

The coefficients depend only on position, so the interpolator runs ahead of the data and its depth does not count.
A gain of 0 closes only the interpolator's and the tap array's product, sum and gain registers, while the window,
line RAMs, raw delay, centre-estimate delay and output register keep running, which keeps the pass-through latency.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Use
   * - ``u_stage{1,2,3}.u_window.u_line{0,1}``
     - fakeram_256x64
     - estimate lines ``r - 1`` and ``r - 2``, four 14-bit estimates a word
   * - ``u_stage{2,3}.u_raw.u_line``
     - fakeram_256x64
     - raw delayed one line, four 12-bit samples a word
   * - ``u_fetch.u_grid``
     - fakeram7_256x256
     - calibration grid

A 64-bit word holds two pixel pairs, so each single-port line RAM needs at most one read and one write every two
cycles at two lanes, and every four cycles at one lane. The word holds pixels ``4w`` to ``4w + 3`` of a line in
ascending order from bit 0, at both lane counts. The oldest line's RAM is read and then written with the new line.

The beats of a line are counted from 1 at the cycle after its first beat enters the stage, and word ``w`` of a line
is written, or read for the line being emitted, at the beats below. Write and read beats run together within a
frame, so the write and read cycles of a RAM never meet on a stream that keeps the rules, and a write wins where they
do.

.. list-table:: Line RAM schedule
   :header-rows: 1

   * - Access
     - ``LANES = 2``
     - ``LANES = 1``
   * - Beats a word
     - 2
     - 4
   * - Beat counters
     - 10 bits, to 512
     - 11 bits, to 1,024
   * - Estimate word 0
     - held in registers from write beat 2, never written
     - held in registers from write beat 4, never written
   * - Estimate write of word ``w`` from 1 up, at address ``w``
     - write beat ``2w + 2``
     - write beat ``4w + 4``
   * - Estimate read of word ``w`` from 1 up, both RAMs, at address ``w``
     - read beat ``2w - 1``
     - read beat ``4w - 1``
   * - Raw write of word ``w``, at address ``w + 1``
     - write beat ``2w + 2``
     - write beat ``4w + 4``
   * - Raw read of word ``w``, at address ``w + 1``
     - read beat ``2w + 1``
     - read beat ``4w + 1``

Word 0 of both stored lines stays in registers, because the next line needs it in the cycle of its SOL, before any
read for it can be issued. The estimate reads run one cycle ahead of the word's first pixel, so the data arrives in
the cycle that the pixel to the right of the last pixel of the word before is needed. The window takes that pixel
straight from the RAM's output and the rest of the word from a register, pixel ``b mod 4`` at read beat ``b`` at one
lane and pair ``b mod 2`` at two lanes. The window is then a shift of three columns a row at one lane (four at two
lanes), with reflect-101 at the first and last column of a line and at the first and last line of a frame, as in the
correction stage. The raw delay gives pixel ``p`` (pair ``p`` at two lanes) of the delayed line at read beat
``p + 6``, in step with the window centre. A stage's raw delay lines the
raw samples up with its window centre, because stage 1 passes the raw along with its estimates and each later stage
works one line behind the one before.

The kit's RAM views are typical-only, so timing through them carries a 10% derate, and power and IR figures that
rest on them are estimates. The RAMs' inputs need 50 ps of hold at every corner.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Function mode
     - Scan shift mode
     - Domain
   * - core
     - ``clk``
     - 943 ps (1.06 GHz)
     - 10 ns
     - stages, kernel fetch, BIST engine, all RAMs
   * - register ring
     - ``ring_clk``
     - 10 ns, asynchronous
     - 10 ns
     - ring client
   * - test access
     - ``tck``
     - 10 ns, asynchronous
     - 10 ns
     - TAP

Uncertainty is 28 ps for setup and 8 ps for hold on every clock in both modes. Each domain has an active-low reset
pin (``rst_n``, ``ring_rst_n``, ``trst_n``) that goes through its own two-flop synchronizer and then resets its
domain synchronously, because ASAP7's scan flops have no asynchronous reset. A reset must be held for 4 cycles of its
clock, with the clock running. Datapath registers have no reset.

In normal operation ``tck`` is stopped, and ``trst_n`` must then be held low. The TAP resets only on ``tck``, so
its flops keep their power-up values until ``tck`` runs, but the core takes the BIST run level only while its own
synchronizer of ``trst_n`` shows it high. With ``trst_n`` low, BIST therefore never starts, and a run in progress
stops within three ``clk`` cycles, whether ``tck`` runs or not. Before ``trst_n`` is released, ``tck`` must run for
four cycles with it low.

At power up ``rst_n`` must be released after ``ring_rst_n`` has been held for four ``ring_clk`` cycles, because the
core samples the ring's request levels, which are unknown until the ring domain has been reset. Once both domains
have been reset, each reset can be applied alone at any time.

A reset of one domain alone does the following.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Reset
     - Effect
   * - ``rst_n``
     - Pixels that arrive during the reset are dropped and the output is idle. A frame in flight ends on the output
       without EOF. After the reset the input stays closed until an EOF or 4,096 idle cycles (see Errors and
       recovery), and the first SOL after that starts a frame. Sticky core errors,
       ``grid_valid`` and a BIST result are cleared. The taken settings are kept. A commit or grid access pending
       from the ring repeats with the same held data, which does no harm.
   * - ``ring_rst_n``
     - Flits that arrive during the reset are dropped, ``ring_out`` is idle, and the shadow settings and the grid
       staging address return to their reset values. The core's settings and the grid are untouched. A grid access
       that the core has already seen completes. The ring side waits for the core's acknowledge to fall before it
       makes a new request.
   * - ``trst_n``
     - The core stops a BIST run within three ``clk`` cycles and gives the RAMs back, with ``tck`` running or not.
       The TAP returns to Test-Logic-Reset with IDCODE selected once ``tck`` has run two cycles.

Crossings
---------

Every request between domains is a four-phase (return-to-zero) req and ack handshake with held data. A toggle is
never used, because a toggle reset on one side alone reads as a new request on the other. Both sides reset to idle,
the receiving side acts only on a rising synchronized req while its own ack is low, and after its own reset the
requesting side waits for ack low before a new request.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
   * - ring_clk
     - clk
     - commit request with the committed set, grid request with address, write flag and data, error-clear request
   * - clk
     - ring_clk
     - their acknowledges, a grid-busy level, grid read data (held while the acknowledge is high), status levels
   * - tck
     - clk
     - BIST run level with its mask held
   * - ``trst_n`` pin
     - clk
     - the TAP reset level, through a synchronizer of its own, which holds the run level off
   * - clk
     - tck
     - BIST done level with the fail bits held

The grid access acknowledges only once the RAM access is complete, which can take a whole BIST run. The core
therefore also sends a busy level that is high from the moment it takes a grid request until the access is done, and
the ring side counts it into ``grid_busy``. Without it, a ring reset during a held access would let a new command
start, and the old acknowledge would then complete a command that never ran.

Test
----

Every flip-flop is a mux-D scan flop (SDFHx1, whose chains invert). Chains 0 to 7 hold the ``clk`` domain (1,848
or 1,849 flops each in the two-lane build, 1,547 or 1,548 in the one-lane build), chain 8 the ``ring_clk`` domain
and chain 9 the ``tck`` domain, and no chain mixes clocks. The modes are ``func`` (``scan_en = 0``, ``test_mode = 0``) and ``shift`` (``scan_en = 1``, ``test_mode = 1``). Scan
outputs are held low outside test mode.

Clock gates are ICGx1 cells behind ``xtc_clock_gate``, with their test enable on ``scan_en``. Every gate's enable is
forced on while its domain's synchronized reset is asserted, so that the reset reaches every flop. A stage's frame
gate is open from that stage's own first SOL until its own virtual line and pipeline have drained, and whenever BIST
runs, because the line RAMs' clocks hang below it. Other gates cover the BIST engine outside BIST, the gain-0 case
above and the ring client's register banks.

BIST runs March C- (``{w0; up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); r0}``, all-zero and all-one words) on
the selected RAMs in parallel at the core clock, with a comparator in each RAM wrapper. It reports done and one fail
bit a RAM through the TAP. It destroys the grid, so ``grid_valid`` clears and the grid must be reloaded. While BIST
runs, the pixel input is dropped and the output is idle, and grid accesses from the ring wait until it ends. After
the run the input opens as after a core reset.

Floorplan
---------

The estimate at planning was about 50,000 cells, 9,000 of them scan flops, for about 7,500 um2 of cells at synthesis,
and 8,410 um2 of macros. Both builds came out larger. The table gives their counts with the same synthesis settings,
at synthesis and on the final placed database.

.. list-table:: Cell counts of the two builds
   :header-rows: 1

   * - Build
     - Cells at synthesis
     - Flops
     - Placed cells
   * - one lane
     - 74,468
     - 12,893
     - 79,758
   * - two lanes, release 1.0
     - 90,164
     - 15,286
     - 96,283
   * - two lanes, with the DR-28 fix
     - 90,728
     - 15,298
     - 96,996

The one-lane build is the nearest to the planned 50,000 placed cells, so it is this specification's product build.
It is still about 1.6 times the plan, because the lane count halves only the tap arrays. The interpolators, which
are most of the design at either lane count, keep the vertical blends of both column phases in each of their four
node column slots, and their running coefficients and steps for both phases, because every node interval holds
pixels of both phases. The rest of the excess is in the enable multiplexers of a library without enable flops. The
counts below come from a synthesis run that kept the units' hierarchy, so they add up to about 1.5% less than the
flat counts above.

.. list-table:: Cells and flops by unit, all instances, synthesis with the hierarchy kept
   :header-rows: 1

   * - Unit
     - One lane, cells
     - One lane, flops
     - Two lanes, cells
     - Two lanes, flops
   * - Coefficient interpolators (3)
     - 44,324
     - 7,263
     - 47,592
     - 7,491
   * - Tap arrays (3)
     - 13,857
     - 1,716
     - 25,855
     - 3,402
   * - Line windows with their RAMs (3)
     - 6,279
     - 1,713
     - 6,811
     - 2,091
   * - Stage controls (3)
     - 2,476
     - 490
     - 2,432
     - 484
   * - Raw delays with their RAMs (2)
     - 1,077
     - 302
     - 1,165
     - 372
   * - Kernel fetch with the grid RAM
     - 2,390
     - 567
     - 2,236
     - 567
   * - Ring client, BIST engine, TAP
     - 2,046
     - 545
     - 2,054
     - 545
   * - Top, stage glue, synchronizers
     - 848
     - 297
     - 935
     - 334

Two-lane build
~~~~~~~~~~~~~~

The two-lane outline was fixed from the routed figures of its first full layout: 14,635 um2 of cells with the clock
tree, repair and hold buffers, 176 um2 of taps and 8,411 um2 of macros, 23,222 um2 in all. At 54% utilization that
needs 43,000 um2, so the core is 292.8 by 146.9 um (5,422 sites by 544 rows, 1.99:1) with the pixels flowing west to
east. Its height is a multiple of the 2.16 um grid that the rows and the RAMs' M4 pin tracks share.

.. list-table::
   :header-rows: 1

   * - Object
     - Place
     - Orientation
   * - grid RAM
     - north-west corner, flush with the north and west core edges
     - pins face east
   * - estimate RAM pairs
     - south edge, one pair per stage under that stage's window, the two facing each other across a 20 um channel,
       at about x = 44 to 98, 130 to 184 and 221 to 274 um
     - pins face the channel
   * - raw RAMs of stages 2 and 3
     - north edge, above their stage, stage 3's flush with the east edge
     - pins face the stage's residual logic
   * - kernel fetch and ring client
     - east of the grid RAM, under the ring pins
     -
   * - stages
     - three slices from west to east, each multiply array in the middle band away from the RAM pin channels
     -
   * - BIST and TAP
     - south, between the RAM pairs, near the test pins
     -

Macros sit on the core edges, because rows under 14 um beside a macro get no taps. No south macro may share the grid
RAM's x-span, since 84 + 42 um of RAM would leave only 21 um of rows between them, and the stage boundaries follow
the RAM pairs. Stage 3's raw RAM sits flush with the east edge, because the strip of rows left beside it otherwise
would be under 14 um wide.

One-lane build
~~~~~~~~~~~~~~

The two-lane macro table does not fit a smaller outline, so the one-lane build has its own, derived the same way.
Its synthesis gave 74,468 cells. Scaled by the two-lane build's routed cell area for its count, that is 12,087 um2
of cells with the clock tree, repair and hold buffers, and with 8,411 um2 of macros and the taps, 54% utilization
needs 38,250 um2. The core is therefore 276.7 by 138.2 um (5,124 sites by 512 rows, 2.00:1), and the die 281.0 by
142.6 um (40,062 um2). The height stays on the 2.16 um grid. The first routed layout at this outline held 12,139 um2
of cells and taps with the 8,411 um2 of macros, 53.7% of the core, so the outline was kept.

The objects keep their two-lane places relative to the data flow, and the rules above decide the positions. The
south row after the grid RAM's x-span (33.25 um) holds three RAM pairs of 53.44 um each (two 16.72 um RAMs and the
20 um channel), and the 83.13 um left over is split into three equal gaps of 27.71 um, one west of each pair, so that
the last RAM is flush with the east edge and every gap holds more than 14 um of rows beside the 2 um halos.

.. list-table::
   :header-rows: 1

   * - Object
     - Place, x from the core's west edge
     - Orientation
   * - grid RAM
     - north-west corner, flush with the north and west core edges
     - pins face east
   * - estimate RAM pairs
     - south edge, at x = 60.96 to 114.40, 142.11 to 195.55 and 223.26 to 276.70 um
     - pins face the channel
   * - raw RAM of stage 2
     - north edge, at x = 191.91 um, 13.08 um east of its stage's second estimate RAM as at two lanes
     - pins face west
   * - raw RAM of stage 3
     - north edge, flush with the east edge
     - pins face west

The pins stay on the same edges as at two lanes, in shorter regions: the pixel input on the west edge at 4 to 50 um
under the grid RAM, the output on the east edge at 46 to 90 um between the two east RAMs, the ring pins on the north
edge at 36 to 116 um and ``clk`` and ``rst_n`` at 124 to 136 um, and the test pins on the south edge at 116 to 140 um
between the RAM pairs of stages 1 and 2. The bumps keep the 50 um pitch, six columns by three rows centred on the die.

Power grid
----------

The grid uses M1 and M2 followpins, M5 and M6 straps as in the kit's stock grid, and M7, M8 and M9 up to the bumps.
Bumps are 50 um apart with VDD and VSS alternating in both directions. The RAMs' M4 supply pins join M5 straps over
them. Signals use M1 to M7, so M7 straps are kept sparse over the multiply arrays.

M8 and M9 each carry a VDD and VSS pair of 1.6 um straps every 8.33 um, a sixth of the bump pitch, with one pair
centred under each bump row and column, so that two straps of each net run under every bump in both directions.
For IR analysis each bump is taken as a 16 um square pad on its bump position, feeding its net at every crossing of
that net's M8 and M9 straps under the pad, four points a bump. 16 um is a third of the pitch and smaller than the
pads usually made at a 50 um pitch, and the current is taken only at those crossings rather than over the whole
pad, so the figures hold for any larger pad. You must keep the bumps on these positions: a pad that does not cover
four such crossings, or a bump array shifted against the block, must be analysed again.

The static drop limit is 3% of the supply at 1.25 times the power-virus power. Static drop is linear in current, so
this is 2.4% at the power-virus power. For IR analysis each 256x64 RAM counts 2.0 mW and the 256x256 RAM 3.0 mW at
full rate. Hot spots are cleared with added straps and vias and by spreading clock buffers, without giving up timing.

Clock tree
----------

The clock enters near the middle of the north edge and runs as a trunk on M6 and M7 to the block centre, with LVT or
SLVT clock buffers, so that insertion stays within 350 ps at SS. Skew is measured over the core clock's registers and
must stay within 80 ps at each corner, which matches the neighbours' port flops without retiming. The RAMs' clock
pins hang on the register tree, not on a separate macro tree.
