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
interface document, and the reference model follows both.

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
``63*p + 7*t + 6`` down to ``63*p + 7*t``. Bits 255 to 252 are used by no tap, and the grid RAM stores and returns them as written. The phase of the pixel at line ``r`` and column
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
more. The output never stalls and never gains lines, but frames in error may carry wrong values and may also set
``fetch_error``.

At one lane the stage counts the unpacked pixels, so a line is in error when its pixel count is not ``W`` or its
pixels are not consecutive, which a gap of more than one cycle between two beats of a line makes. A beat on the
cycle after a beat is an error of its own, found at the unpack register. The later pair's even pixel then takes the
cycle of the earlier pair's odd pixel, which is lost.

A frame in error must not hold a stage once the next frame arrives, because each stage still carries up to three
line times of the frames before it. Five rules of every stage see to that, and none of them changes the output of a
stream that keeps the rules:

- A SOL that comes before the current frame's next line is due starts a new frame, and the rest of the current frame
  is dropped.
- A stage that is still emitting a line of an earlier frame when a new frame starts cuts that line short.
- A line whose beats stop before its last ends its frame, so the rest of that frame is dropped and the next SOL starts
  a frame. A line cut short reaches the next stage as such a line.
- Every emitted line carries the line period of its frame to the next stage: ``L`` as the stage has measured it, or
  ``N`` for a frame of one line. Stages 2 and 3 take it with a frame's first line, so they know the period from the
  start. Stage 1 measures ``L`` between lines 0 and 1, and holds a frame of one line until 4,095 cycles after its SOL,
  or ``N`` cycles after it where that line carried EOF.
- A stage that knows the period takes a line as its frame's next only at exactly the period after the line before,
  and closes the frame at that period when none comes. It then emits the last line it holds with EOF, in a virtual
  line as at the end of any frame, unless a line of the frame is still being emitted, which only an error causes.

So however an earlier stage ends, drops or cuts a frame, the next stage never waits for a line that does not come and
never takes the first line of a later frame as a line of the broken one: a line cut short ends the frame there, and
a frame whose lines stop closes one period after the last of them. A frame that keeps the rules after an EOF reaches
each stage no earlier than one period after the last line of the frame before, when the stage has closed that frame
or takes the new SOL as a frame that follows back to back, so it always starts a frame of its own.

A frame start that does not also start the emit of the last line of the frame before drops the interpolator's four
node column slots and any node words in flight, and the fetch starts on the new frame's line 0 with its settings.
After legal blanking the slots are empty already. Every emitted line takes its frame's settings at its own emit, so a
line of a frame whose first emit was skipped never uses an older frame's width or scale. The frame after the EOF of a
frame in error therefore comes out exact in these cases among others, which the bench runs at both lane counts:

- A frame that starts too soon after a wide one (``W = 64`` 600 cycles after the last SOL of ``W = 1024`` at two
  lanes, or 1,200 cycles after it at one lane), which takes every stage from its first line.
- A frame in error of two or three lines that came back to back after a wider one (``W = 64`` of two lines at
  ``L = 35`` after ``W = 128`` at two lanes, or at ``L = 70`` at one lane), whose lines reach the later stages as a
  frame of one line, with the next frame back to back.
- A frame in error of two or three lines whose last line stops early, by a missing beat, by an EOF in mid-line with
  the rest of the line absent, or at one lane by a pair on the cycle after a pair. Stage 1 ends the frame before it
  emits that line, and stage 2 closes the frame one period after the lines it has. The next frame follows back to
  back or at ``G_min``.

The rules count cycles and core beats, and act the same at one lane.

After a core reset or a BIST run the input is closed, and beats are dropped, until it has seen an EOF beat or 4,096
cycles in a row without a beat. Within a frame that keeps the rules the input is never idle for more than
``4,095 - 32`` cycles at two lanes and ``4,095 - 63`` at one lane, so a frame that was cut by the reset or the run
is never taken up in its middle. The first SOL after the input has opened starts a frame. The 4,096 cycles count
from the end of the synchronized reset (the interface document gives the edge) or of the run, so a frame that
follows a reset by less than that is dropped whole, and the next one is taken.

Exact results are promised from the first frame that the input takes after a reset, from the first frame that starts
after the grid has been loaded again following a BIST run (which destroys it), and from the first frame that starts
after an EOF, as long as the frame keeps the rules. Note the two cases that the ports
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
     - 4 to 6, and 4 only with ``W`` of 256 or more at two lanes
   * - ``sy``
     - 4
     - 4 to 9
   * - ``gain1`` to ``gain3``
     - 8 each
     - 0 to 255, 64 is 1.0

A commit that breaks any of these rules is refused. At two lanes a commit with ``sx = 4`` needs ``W`` of 256 or more,
which keeps the three stages' node reads within 75% of the grid RAM's cycles over every line and every node interval
(see the kernel fetch below). At one lane a line has twice the cycles, so ``sx = 4`` is legal at every width. The
load then stays within 53% of the cycles (``W = 68``), and each column is still filled in time (see the kernel
fetch). The RTL of both builds holds its own rule, in the ring client's commit check and in the reference model's
lane rules, and software reads the lane count from ``ID`` (see the interface document). Releases 1.0 to 1.2 kept
the two-lane bound at one lane too.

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
a line's last interval are freed at that interval's start. The fetch walks the node columns of each line that has
reached the stage's input in order, with the settings of that line's own frame, and requests each column as soon as a
slot is free. During interval ``k`` the slots therefore hold column ``k + 1`` and up to three columns ahead, and the
next line's first columns follow the line's last ones, however short the last interval is. A column is two words
(node rows ``i0`` and ``i1``). At zero blanking a stage reads ``2 * min(((W - 1) >> sx) + 2, 16)`` words in a line of
``W / LANES`` cycles. That is at most one column in each node interval of ``2^sx / LANES`` cycles, except in a line's
last interval, whose two frees bring two column requests at once when its right column lies inside the grid.

At one lane the interpolator gives the nine coefficients of one pixel a cycle, and the column phase changes with
every pixel. A slot still holds the vertical blends of both column phases of its node column, because every node
interval holds pixels of both phases, and the one vertical blend unit serves the two phases in turn as at two lanes.
The running coefficients and their step are kept for each column phase, and at one lane both step by one column
every cycle, so that each holds ``h`` at the current pixel's ``dx``. The rounding to 9 bits and the coefficient
register belong to the output pixel, one set a lane, and at one lane they take the running value of the current
pixel's phase.

The interpolator works at scales that do not depend on ``sy``, so that only its step depends on ``sx``. The two
weights of a column's vertical blend are scaled to 512 when the column is requested. They then add up to 512, so
one product per tap is enough, and each slot holds

.. code-block:: text

   w  = dy << (9 - sy)                                                          (at most 511, 9 bits)
   v' = a(i0, j) * 512 + (a(i1, j) - a(i0, j)) * w  =  v << (9 - sy)            (at most 65,024, 16 bits)

The running coefficient holds ``h'' = h << (15 - sx - sy)`` in 22 bits. At the start of an interval it takes
``vL' << 6``, and its step, kept already shifted, is ``(vR' - vL') << (6 - sx)`` (19 bits, signed), or 0 past the
last node column. The coefficient is then ``(h'' + 2^12) >> 13``, a fixed slice of the running value plus a half.
Every step is exact, so ``k`` equals the formula of the coefficient interpolation section bit for bit, for every
legal ``sx`` and ``sy``. The only variable shifts left are the weights' shift by ``9 - sy``, made once a request,
and the step's shift by ``6 - sx``, made once an interval.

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
   * - ``sx = 4``, ``W = 64``
     - 30
     - 64
     - 47%
     - 38%
   * - ``sx = 4``, ``W = 68``
     - 36
     - 68
     - 53%
     - 38%, and 4 words a stage at the start of the last interval of 4 cycles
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

At one lane this rule does not apply, whatever the ``sx`` of either frame. A column takes at most 15 cycles from the cycle its slot is freed until the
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
       recovery), and the first SOL after that starts a frame. Sticky core errors and ``grid_valid`` are cleared,
       and ``done`` falls, so the TAP reads the BIST result as 0. The taken settings are kept. A commit pending from
       the ring repeats with the same held data, and so does a grid access that the core has not yet done, which
       does no harm.
   * - ``ring_rst_n``
     - Flits that arrive during the reset are dropped, ``ring_out`` is idle, and the shadow settings and the grid
       staging address return to their reset values. The core's settings and the grid are untouched. A grid access
       that the core has already seen completes. The ring side waits for the core's acknowledge to fall before it
       makes a new request.
   * - ``trst_n``
     - The core stops a BIST run within three ``clk`` cycles and gives the RAMs back, with ``tck`` running or not.
       The TAP returns to Test-Logic-Reset with IDCODE selected once ``tck`` has run two cycles.

Clock gating
~~~~~~~~~~~~

Registers of 8 bits or more that load under one enable take their clock from a clock gate, and have no multiplexer
that feeds their own value back. Synthesis places these gates from the enables of the RTL, so the RTL writes a
bank's load as an ordinary enable. Fewer bits under an enable keep their multiplexers. An ICGx1 has the area of two
multiplexers, but each gated net is one more branch for the clock tree to buffer and balance, which a few
multiplexers do not pay for. A bank that loads every cycle needs neither, and neither does a counter whose bits
each load on their own carry.

A gate may serve several banks that share an enable. A bank of more than 32 bits is split over several gates of the
same enable, each driving at most 32 flops, so that the clock tree needs only one or two buffers behind a gate. A
gate of a split may drive fewer than 8 flops, but its enable still gates 8 bits or more. In release 1.2 this gives
322 gates over 8,814 bits under 99 enables at one lane, each gate driving 8 to 32 flops, beside the 8 gates of the
RTL.

Every gate's test enable is ``scan_en``. Synthesis ties the test enable of the gates that it places, and the layout
joins them to ``scan_en`` where it swaps in the scan flops, before the chains are stitched. A bank with a reset
keeps the reset in its enable, so that the rule on resets above holds for it as well.

The gates sit in the clock domain of their banks, and the clock tree balances the gated nets against the free ones.
Its limits of 350 ps of insertion and 80 ps of skew over the core registers hold at SS, TT and FF with the gates in
place.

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

Every flip-flop is a mux-D scan flop (SDFHx1, whose chains invert). Chains 0 to 7 hold the ``clk`` domain, chain 8
the ``ring_clk`` domain and chain 9 the ``tck`` domain, and no chain mixes clocks. The modes are ``func``
(``scan_en = 0``, ``test_mode = 0``) and ``shift`` (``scan_en = 1``, ``test_mode = 1``). Scan outputs are held low
outside test mode. Each chain also carries the spare flops of its clock (see Spare cells and revision ties), which
the stitch takes like any other scan flop. A chain never begins or ends on a spare flop, and it does not end on the
first stage of a synchronizer. A fix that makes a spare flop the first stage of a new synchronizer therefore leaves
the chain's ends alone.

.. figure-source: build/xtc*/3_2_scan_stitch.log

.. list-table:: Scan chain lengths as the scan stitch of release 1.6 reports them, spare flops included
   :header-rows: 1

   * - Chains
     - Two lanes
     - One lane
   * - 0 to 7, ``clk``
     - 1,853 or 1,854 flops each
     - 1,554 or 1,555 flops each
   * - Spare flops among them, in all
     - 88
     - 73
   * - 8, ``ring_clk``
     - 455
     - 455
   * - 9, ``tck``
     - 67
     - 65

Without the spares the core chains hold 14,741 and 12,363 flops, 34 more than the ``clk`` registers of release 1.3:
33 from the mends of release 1.6 (the thirteenth bit of the line numbers, and the 12-bit line period that stages 1
and 2 pass on with every emitted line, among them) and one that keeps a grid read waiting for the ring. Chains 8 and
9 hold the registers of their clocks and the spare flops that the stitch adds to them: 4 and 8 spare flops at two
lanes, and 4 and 6 at one lane, on registers of 451 and 59 flops.

Hold repair, after the tree, on the global routes and on the routed database, inserts the kit's RVT hold buffers
(HB1xp67 to HB4xp67), which give more delay for their area than plain buffers. No other step may use them. On the
one-lane build this took the hold buffers from 122 um2 to 69 um2 and the utilization from 54.52% to 54.37%.

After hold repair the clock tree stage also delays each scan input whose hold in shift at FF is under 20 ps on the
placement estimate (``scan_input_hold_margin``), one BUFx2 at a time in front of its first flop, and it reports the
hold of each scan input. The estimate overstates the delay of the long
wire from the port, so the margin lies well above the release target of +9 ps at sign-off.

Clock gates are ICGx1 cells with their test enable on ``scan_en``, so that every gate passes the clock in scan
shift. Every gate in front of registers with a reset is open while its domain's synchronized reset is asserted, so
that the reset reaches every such flop. Registers without a reset, such as the taken settings, load only under their
own enable. The gates that the RTL places (``xtc_clock_gate``) cover whole units: a stage's frame gate is open from
that stage's own first SOL until its own virtual line and pipeline have drained, and whenever BIST runs, because the
line RAMs' clocks hang below it. Other RTL gates cover the BIST engine outside BIST, the gain-0 case above and the
ring client's register banks. The register banks inside the units are gated by synthesis under the rule of the
clocks section.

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
   * - one lane, release 1.1
     - 74,468
     - 12,893
     - 79,758
   * - one lane, release 1.2
     - 57,755
     - 12,839
     - 63,219
   * - two lanes, release 1.0
     - 90,164
     - 15,286
     - 96,283
   * - two lanes, release 1.1 (DR-28 fix)
     - 90,728
     - 15,298
     - 96,996
   * - two lanes, release 1.2
     - 71,190
     - 15,217
     - 77,551

The one-lane build is the nearest to the planned size, so it is this specification's product build. Release 1.2
took 21% of its cells out in two ways. Register banks of 8 bits or more load through clock gates (see Clock gating)
instead of a multiplexer a bit, because the library has no enable flop, and the interpolators work at fixed scales
(see Kernel fetch), so one product a tap forms the vertical blend and the blend load and rounding shifters are
gone. It is still about 1.26 times the plan. The interpolators keep four node column slots of both column phases,
so their flops and slot reads stay, and the tap arrays are unchanged.

The tables below come from ``make synth-units``, a synthesis that keeps the nine units as modules of their own.
Its totals differ from the flat counts by about 1 to 2%. Release 1.1 is commit ``67b00fc`` and release 1.2 is tag
``v1.2``.

.. list-table:: Cells by unit, all instances, synthesis with the units kept as modules
   :header-rows: 1

   * - Unit
     - Instances
     - One lane, 1.1
     - One lane, 1.2
     - Two lanes, 1.1
     - Two lanes, 1.2
   * - Coefficient interpolators
     - 3
     - 44,324
     - 31,534
     - 47,193
     - 31,106
   * - Tap arrays
     - 3
     - 13,857
     - 13,563
     - 25,724
     - 25,687
   * - Line windows with their RAMs
     - 3
     - 6,279
     - 5,491
     - 6,818
     - 6,298
   * - Stage controls
     - 3
     - 2,476
     - 2,194
     - 2,446
     - 2,109
   * - Kernel fetch with the grid RAM
     - 1
     - 2,390
     - 1,909
     - 2,388
     - 1,870
   * - Ring client
     - 1
     - 1,601
     - 1,537
     - 1,609
     - 1,538
   * - Raw delays with their RAMs
     - 2
     - 1,077
     - 899
     - 1,175
     - 969
   * - TAP
     - 1
     - 237
     - 213
     - 235
     - 205
   * - BIST engine
     - 1
     - 208
     - 212
     - 205
     - 201
   * - Top, stage glue, synchronizers
     - 1
     - 848
     - 769
     - 944
     - 871
   * - Whole design
     -
     - 73,297
     - 58,321
     - 88,737
     - 70,854

.. list-table:: Whole design by kind
   :header-rows: 1

   * - Kind
     - One lane, 1.1
     - One lane, 1.2
     - Two lanes, 1.1
     - Two lanes, 1.2
   * - Flops
     - 12,893
     - 12,839
     - 15,298
     - 15,217
   * - Clock gates
     - 8
     - 329
     - 8
     - 325
   * - Enable multiplexers
     - 9,258
     - 626
     - 9,180
     - 662
   * - RAMs
     - 9
     - 9
     - 9
     - 9
   * - Other cells
     - 51,129
     - 44,518
     - 64,242
     - 54,641

.. list-table:: Cells of the three coefficient interpolators by kind
   :header-rows: 1

   * - Kind
     - One lane, 1.1
     - One lane, 1.2
     - Two lanes, 1.1
     - Two lanes, 1.2
   * - Flops
     - 7,263
     - 7,209
     - 7,503
     - 7,422
   * - Enable multiplexers
     - 6,829
     - 339
     - 6,828
     - 370
   * - Flop output inverters
     - 4,953
     - 1,836
     - 5,058
     - 2,016
   * - Slot read multiplexer
     - 4,439
     - 4,468
     - 4,430
     - 4,571
   * - Vertical multiply and sum
     - 9,284
     - 5,915
     - 9,343
     - 5,732
   * - Blend load shifter
     - 1,696
     - 0
     - 1,692
     - 0
   * - Slope subtractor
     - 2,162
     - 2,956
     - 2,080
     - 2,423
   * - Step shifter
     - 0
     - 1,983
     - 0
     - 1,964
   * - Load or step select
     - 1,288
     - 1,242
     - 1,231
     - 1,141
   * - Blend adder
     - 2,673
     - 2,831
     - 2,498
     - 2,168
   * - Rounding adder
     - 0
     - 0
     - 1,672
     - 1,092
   * - Rounding phase select
     - 333
     - 851
     - 0
     - 0
   * - Rounding shifter
     - 1,730
     - 0
     - 3,232
     - 0
   * - Node word select
     - 378
     - 378
     - 378
     - 378
   * - Row weights
     - 386
     - 235
     - 373
     - 209
   * - Other
     - 910
     - 1,063
     - 875
     - 1,395
   * - All
     - 44,324
     - 31,534
     - 47,193
     - 31,106
   * - Clock gates
     - 0
     - 228
     - 0
     - 225

An enable multiplexer is a cell on a flop's D path, at most two cells deep, that reads the same flop's output, and
a flop output inverter is an inverter or buffer on a flop's output. In release 1.1 most of the interpolators'
enable multiplexers were the write multiplexers of the slot store (1,152 an instance) and the hold multiplexers of
the running coefficients, their steps and the node codes. The other interpolator cells are sorted by the registers
and inputs in their fan-in and the registers that they feed, and the first rule that fits takes the cell
(``scripts/cell_kinds.py`` prints the rules). The sorting is approximate where synthesis merges two functions into
one cell. The +1 of the rounding is counted with the rounding shifter in release 1.1, and cells that also choose
between the load and the step of a running coefficient go to the load or step select.

The slot reads and the flops stay, because the four slots and their free rule set the fetch timing and every error
case. Three other structures were weighed. A queue whose left and right entries sit in fixed registers would drop
the two 4:1 reads of 288 bits, but each entry would then need a 2:1 or 3:1 multiplexer to shift by one or two
columns and to take a new column anywhere, about as many inputs as the reads. Reads of one even and one odd slot,
which neighbours always are, through 2:1 multiplexers and a swap, gave no fewer cells in a trial synthesis. Since
the running coefficient lands exactly on ``vR' << 6`` at the next interval start, three slots would hold as much
look-ahead as four do now, but the free rule and the fetch timing would change and ``fetch_error`` would then
behave otherwise than this specification states.

Outlines
~~~~~~~~

Each build's outline is derived from its synthesized netlist (``make outline-estimate``). The cell area at
synthesis grows by the clock tree, repair and hold buffers to the routed database, by 1.164 times in the first
release 1.2 layouts (more than the 1.13 of release 1.1, because every clock gate brings its own clock buffers).
With 8,411 um2 of RAMs and the taps, 54% utilization sets the core area. The core is about 2:1 with the pixels
flowing west to east, and its height is a multiple of the 2.16 um grid that the rows and the RAMs' M4 pin tracks
share.

.. list-table::
   :header-rows: 1

   * - Build
     - Cells at synthesis
     - Routed cells, estimate
     - Core
     - Die
     - Utilization, final database of run ``r14-record`` (``release-1.3``)
   * - one lane
     - 8,766 um2
     - 10,204 um2
     - 263.628 x 131.76 um (4,882 sites, 488 rows), 2.00:1
     - 267.948 x 136.08 um, 36,462 um2
     - 54.25% (54.1%)
   * - two lanes
     - 10,858 um2
     - 12,638 um2
     - 279.774 x 140.40 um (5,181 sites, 520 rows), 1.99:1
     - 284.094 x 144.72 um, 41,114 um2
     - 54.01% (53.8%)

Release 1.4 keeps both outlines, and so do releases 1.5 and 1.6. The spare cells add about 0.3 point of utilization
(see Spare cells and revision ties), and the floorplan check fails a final database at 54.5% or more.

The macro table follows the data flow, and the same places serve both builds at their own sizes.

.. list-table::
   :header-rows: 1

   * - Object
     - Place
     - Orientation
   * - grid RAM
     - north-west corner, flush with the north and west core edges, beside the pixel input and the kernel fetch
     - pins face east
   * - estimate RAM pairs
     - south edge, one pair per stage under that stage's window, the two facing each other across a 20 um channel
     - pins face the channel
   * - raw RAMs of stages 2 and 3
     - north edge, above their stage, stage 2's 13.08 um east of its stage's second estimate RAM and stage 3's
       flush with the east edge beside the output pins
     - pins face west, toward the stage's residual logic
   * - kernel fetch and ring client
     - east of the grid RAM, under the ring pins
     -
   * - stages
     - three slices from west to east, each multiply array in the middle band away from the RAM pin channels
     -
   * - BIST and TAP
     - south, between the RAM pairs of stages 1 and 2, near the test pins
     -

Macros sit on the core edges, because rows under 14 um beside a macro get no taps. No south macro may share the grid
RAM's x-span, since 84 + 42 um of RAM would leave too few rows between them, and the stage boundaries follow the RAM
pairs. Stage 3's raw RAM sits flush with the east edge, because the strip of rows left beside it otherwise would be
under 14 um wide. The south row after the grid RAM's x-span (33.25 um) holds three RAM pairs of 53.44 um each (two
16.72 um RAMs and the channel). What is left is split into three equal gaps, one west of each pair, so that the
last RAM is flush with the east edge. Every gap must hold 18 um (14 um of rows and the 2 um halos), and
``make outline-estimate`` fails on an outline where it does not.

.. list-table:: Macro places, x from the core's west edge in um
   :header-rows: 1

   * - Object
     - One lane
     - Two lanes
   * - estimate RAM pairs
     - 56.60 to 110.04, 133.40 to 186.84 and 210.19 to 263.63 (gaps of 23.35)
     - 61.98 to 115.42, 144.16 to 197.60 and 226.33 to 279.77 (gaps of 28.73)
   * - raw RAM of stage 2
     - 183.20
     - 193.96

The pins stay on the same edges in both builds. The pixel input lies on the west edge under the grid RAM, whose south
edge is at 47.76 um (one lane) and 56.40 um (two lanes), the output on the east edge between the two east RAMs, the
ring pins and ``clk`` with ``rst_n`` on the north edge east of the grid RAM, and the test pins on the south edge
between the RAM pairs of stages 1 and 2.

.. list-table:: Pin regions, um along the edge from its west or south end
   :header-rows: 1

   * - Pins
     - Edge
     - One lane
     - Two lanes
   * - ``pix_in_*``
     - west
     - 4 to 44
     - 4 to 52
   * - ``pix_out_*``
     - east
     - 46 to 86
     - 47 to 94
   * - ``ring_*``, ``ring_node_id*``
     - north
     - 36 to 116
     - 36 to 123
   * - ``clk``, ``rst_n``
     - north
     - 124 to 136
     - 140 to 152
   * - scan, ``test_mode`` and TAP pins
     - south
     - 112 to 130
     - 118 to 141

Within its region every pin stands where the hand-off's pin table of release 1.2 puts it (the integration notes,
Outline and pins). The floorplan places each pin from that table, and the floorplan check compares every pin with
it, so the neighbours' floorplans do not move. The outline, the bumps and the power grid are those of release 1.2
as well.

The bumps keep the 50 um pitch, six columns by three rows centred on each die. The first column and row lie at
6.81 and 15.88 um from the core's lower-left corner at one lane, and at 14.89 and 20.20 um at two lanes.

Spare cells and revision ties
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A fix made after the base layers are frozen can change only metal and vias, so the layout leaves spare cells for it
and draws the metal revision of ``ID`` so that one via sets each bit. Spare clusters of gates and a ``clk`` flop
cover the whole core. They are placed with the revision groups after the power grid and before global placement.
Spare flops of ``ring_clk`` and ``tck`` stand among the registers of their clock and are placed by the scan stitch.

A spare cluster is ten RVT cells side by side in one row, 4.482 um long, in the order of the table below.

.. list-table:: Cells of a spare cluster, in row order
   :header-rows: 1

   * - Position
     - Cell
     - Width (um)
     - Area (um2)
   * - 1
     - TIELOx1
     - 0.162
     - 0.0437
   * - 2
     - NAND2x1
     - 0.324
     - 0.0875
   * - 3
     - NOR2x1
     - 0.324
     - 0.0875
   * - 4
     - INVx1
     - 0.162
     - 0.0437
   * - 5
     - AOI22x1
     - 0.540
     - 0.1458
   * - 6
     - SDFHx1 (scan flop)
     - 1.350
     - 0.3645
   * - 7
     - OAI22x1
     - 0.540
     - 0.1458
   * - 8
     - XOR2x1
     - 0.648
     - 0.1750
   * - 9
     - BUFx2
     - 0.270
     - 0.0729
   * - 10
     - TIEHIx1
     - 0.162
     - 0.0437
   * - Cluster
     -
     - 4.482
     - 1.2101

.. list-table:: Pins of a spare cluster
   :header-rows: 1
   :widths: 22 14 24 40

   * - Cell
     - Pin
     - Connected to
     - Reason
   * - TIELOx1
     - L
     - the cluster's tie-low net (``spare_N_zero``)
     - holds the inputs below low
   * - NAND2x1, NOR2x1, INVx1, XOR2x1, BUFx2
     - every input
     - the cluster's tie-low
     - no input floats, so the gate draws no crossover current and its output is known
   * - AOI22x1, OAI22x1
     - every input
     - the cluster's tie-high
     - the same, and with these inputs on it the tie-high net also runs along the cluster, so a fix can take
       either constant beside the spare it uses
   * - every gate
     - output
     - open
     - a spare drives nothing, so it adds no load and no function
   * - SDFHx1
     - D
     - the cluster's tie-low
     - the flop holds a known value in function mode
   * - SDFHx1
     - CLK
     - ``clk``
     - it hangs on the core clock tree after clock tree synthesis, so a fix that uses it needs no new clock net
   * - SDFHx1
     - SE
     - ``scan_en``, through its buffer tree
     - it shifts with every other scan flop
   * - SDFHx1
     - SI, QN
     - its neighbours in a core chain
     - the scan stitch takes it like any other scan flop, so the flop is tested and a fix needs no new chain
   * - TIEHIx1
     - H
     - the cluster's tie-high net (``spare_N_one``)
     - holds the AOI22x1 and OAI22x1 inputs high
   * - every cell
     - VDD, VSS
     - the rails
     - as for any cell

The clusters stand on a checkerboard lattice of pitch ``p = 16`` um: rows of points ``p`` apart, points in a row
``2p = 32`` um apart, and alternate rows offset by ``p``. These are the points of a square grid of pitch ``p`` whose
two indices add up to an even number, so the diamonds of radius ``p`` (x plus y) around them tile the plane, and no
point of an open row lies more than 16 um (x plus y) from a lattice point. One point covers ``2p^2 = 512`` um2, about
77 points over the two-lane core and 68 over the one-lane core. The lattice starts half a pitch inside the core's
lower-left corner, and its points past an edge move onto the edge, which makes 100 and 81 points.

A point inside a macro, its 2 um halo, the 3 um strip along the core edge or a pin-access strip moves to the nearest
free stretch of a row, and it is dropped if it lands within 8 um (half a pitch) of a cluster already placed. The
pin-access strips keep clusters out of the wiring that reaches pins. One runs 5 um past the halo beside the pin edge
of each RAM, and one runs 6 um deep along the core edge over each pin region, 2 um past its ends. Where macros and
strips have pushed clusters aside, a fill pass samples every fourth row at every micron. It places a cluster at the
free place nearest the sample that lies farthest from all clusters, until no sample lies more than 20 um from a
cluster centre.

A spare of each kind must lie within 25 um (x plus y) of every logic cell. A logic cell lies within 0.5 um in x and
two rows (0.54 um) in y of a sample, so within ``20 + 0.5 + 0.54 = 21.04`` um of a cluster centre, and no cell of a
cluster lies more than half its length (2.24 um) from that centre. Every logic cell therefore lies within about
23.3 um of a spare of each kind. The bound is not exact at the ends of row stretches and in the top rows, which lie a
little farther from their nearest sample, so the floorplan check measures the distance from every logic cell to the
nearest spare of each kind and fails beyond 25 um.

A cluster takes 1.2101 um2. The 88 clusters of the two-lane build add ``106.49 / 39,280``, or 0.27 point of
utilization, and the 73 of the one-lane build ``88.34 / 34,736``, or 0.25 point, about 0.3 point in either build. At
one lane, release 1.3's 54.1% and these 0.25 point leave about 0.15 point under the limit of 54.5%.

.. list-table:: Spare cells on the final databases of run r14-record
   :header-rows: 1

   * - Figure
     - Two lanes
     - One lane
   * - Clusters (on the lattice, to fill)
     - 88 (84, 4)
     - 73 (72, 1)
   * - Cells, and their share of the logic cells
     - 880, 1.14% of 77,271
     - 730, 1.16% of 62,769
   * - Area
     - 106.49 um2
     - 88.34 um2
   * - Worst distance from a logic cell to a spare of one kind
     - 19.93 um (TIELOx1)
     - 21.65 um (TIELOx1)
   * - Utilization, spares included
     - 54.01%
     - 54.25%

Every spare is fixed. The gates and ties are dont_touch from the floorplan on, and the flops from the clock tree
stage on, because the tree builder must reconnect their clock pins. Until then no step can size the flops, since
every other scan flop is dont_use, and none can move them, since they are fixed. Their chain nets stay open to
repair, so that hold in scan shift can be mended on the wire between two chain flops. The sign-off configuration
has no entry for the spares. Every check of the whole sign-off passed without one in run ``r14-record``, and again
in runs ``r17-record`` and ``r18-record`` with the spare flops of ``ring_clk`` and ``tck`` in place. In run
``r19-record`` the structure, equivalence, RTL, crossing and power checks passed with them in place as well.

Spare flops of the ring and test clocks
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The cluster flops hang on ``clk``, so a fix in the ring client or the TAP needs spare flops on ``ring_clk`` or
``tck``. The scan stitch places them after global placement and before it stitches the chains, because no register
of either clock has a place before global placement. It takes each domain's registers by clock query
(``all_registers -clock ring_clk`` and ``-clock tck``), not by name.

Each domain is split into zones, and each zone gets two abutting SDFHx1 spare flops in one row, in the order tie,
flop, flop, tie, with a TIELOx1 on the ``D`` of each flop. Two flops a zone let a fix build a two-flop synchronizer,
and the cover still holds after a fix has used one of them. The cells are ``spare_ring_N_flop`` and
``spare_ring_N_tie_low`` on ``ring_clk``, and ``spare_tap_N_flop`` and ``spare_tap_N_tie_low`` on ``tck``. ``CLK`` is
on the domain's clock port net, ``SE`` on ``scan_en``, and ``SI`` and ``QN`` on the domain's chain (8 for
``ring_clk``, 9 for ``tck``), so no chain mixes clocks. The four cells of a zone stand at the free place nearest its
farthest register. That place keeps clear of the 3 um strip along the core edge, the pin-access strips of the pin
regions and the RAMs, the fixed cells, and 3 um around the revision groups. The flops are fixed (FIRM) and dont_touch
from the clock tree stage on, like the cluster flops, and the ties and their nets are dont_touch from the stitch on.

Distances are measured along x plus y, as for the clusters. In ``u = x + y`` and ``v = x - y`` that distance is the
larger of the differences in ``u`` and in ``v``. The point nearest the farthest of a group of registers is therefore
the centre of their bounding box in ``u`` and ``v``, and a flop there lies within ``max(du, dv) / 2`` of each of them,
where ``du`` and ``dv`` are the group's spreads.

The release bounds the distance from any ``ring_clk`` or ``tck`` register to a free spare flop of its clock at
40 um, and the floorplan check holds 35 um (``spare_flop_distance``), 5 um inside that bound. Of the 35 um, 5 um are
kept for the registers that detailed placement, clock-tree repair and hold repair move after the stitch, and the
stitch covers the other 30 um (``spare_flop_zone``). A pair at the centre of a zone covers half the zone's larger
spread, so the stitch splits each domain into zones of at most 60 um in ``u`` and in ``v``. Where the free place of
a zone's pair still leaves one of its registers more than 30 um from the pair's centre (for example where a RAM
stands at the zone's centre), the domain is split once more along the wider spread of its zones, up to 8 zones. The
centre of each flop lies 0.68 um from the pair's centre, so a register can lie up to 30.7 um from the farther flop
of its pair.

.. figure-source: build/xtc*/3_2_scan_stitch.log

With the spreads in the table below, a single pair for the ring would leave registers up to about 34 um from it at
two lanes and 40 um at one lane, over the 30 um that the stitch covers. Zones of 60 um give the ring 1 by 2 zones in
both builds. They give ``tck`` 2 by 1 zones in both builds, whose farthest registers (30.6 um at two lanes and 32.9 um
at one lane) lie over the 30 um, so the stitch splits the domain once more, into 2 by 2 zones at two lanes and 3 by
1 at one lane. Every zone holds registers and gets a pair; a zone without registers would get none.

.. figure-source: build/xtc*/3_2_scan_stitch.log, build/xtc*/checks/floorplan.log

.. list-table:: Spare flops of the ring and test clocks, as the scan stitch and the floorplan check of the final
   database report them (run ``r19-record``)
   :header-rows: 1

   * - Figure
     - ``ring_clk``, two lanes
     - ``tck``, two lanes
     - ``ring_clk``, one lane
     - ``tck``, one lane
   * - Registers
     - 451
     - 59
     - 451
     - 59
   * - Spread in ``u`` and ``v`` (um)
     - 53.7 and 68.5
     - 86.6 and 54.1
     - 57.4 and 80.0
     - 110.2 and 36.7
   * - Zones in ``u`` by ``v``
     - 1 by 2
     - 2 by 2
     - 1 by 2
     - 3 by 1
   * - Spare flops
     - 4
     - 8
     - 4
     - 6
   * - Farthest register from the flops of its zone, at the stitch (um)
     - 27.5
     - 11.1
     - 29.4
     - 14.3
   * - Worst distance to a free spare flop, final database (um)
     - 26.24
     - 9.72
     - 28.30
     - 13.72

A flop and its tie take 0.4082 um2, so the 12 flops at two lanes add 4.90 um2 and the 10 at one lane 4.08 um2,
about 0.01 point of utilization.

The ``tck`` spare flops have ``D`` on a tie and no reset. In normal use ``tck`` is stopped with ``trst_n`` low, so
they hold their power-up value until ``tck`` runs. A fix that uses one as a TAP register must take both reset terms
of the TAP (the synchronized ``trst_n`` and Test-Logic-Reset) into its ``D``. Whatever such a register sends into the
core must be held off by the core's synchronizer of ``trst_n``, as the BIST run level is (see Clocks and resets).

Metal revision
^^^^^^^^^^^^^^

Bits 3:0 of ``ID``, the metal revision, come from four groups of cells in the ring client (``xtc_revision_bit``).
Each group is a TIELOx1 (``u_low``), a TIEHIx1 (``u_high``) and the BUFx2 (``u_buffer``) through which the ring
client reads the bit. The three cells abut in that order in one row, 8 um below the core's north edge under the
middle of the ring pins' region, with a placement keep-out of 0.216 um on each side of the group and about 2 um of
row between groups. Synthesis and every layout stage keep them (dont_touch, fixed). Each bit reads 0 on the database
of an all-layer release, so release 1.6 reads metal revision 0 in both builds.

The bit's net (``selected``, the buffer's input) is drawn by the flow, not by the router. It is one M2 wire over the
``L``, ``H`` and ``A`` pins that runs past the first and the last by the M2 pad of a V1. One V1 joins it to ``A``
and one to the pin of the bit's value (``L`` for 0, ``H`` for 1). The wire lies on the track 0.117 um above the foot
of the cells, counted in the cell's frame, so that the same pin spans are met in either row orientation. The ``L``
pin spans 0.027 to 0.200 um and the ``H`` pin 0.070 to 0.243 um, so both span 0.070 to 0.200 um there, and a V1
needs 0.011 um of M1 beyond its centre. The track must therefore lie between 0.081 and 0.189 um.

The spare-cell stage draws the M2 and both vias as special wiring before placement. A V1 obstruction covers the free
site and M2 obstructions cover the tracks on either side of it, so that neither router takes them. After detailed
routing the flow turns the net into an ordinary routed wire of the same shapes, so that extraction, the netlist and
the views see it as any other net. The obstructions stay in the final database, so that the routing of an ECO keeps
off the free site too.

A flip moves the V1 from the ``L`` pin to the ``H`` pin, or back, on the same M2, and only the V1 mask changes. The
via is on V1 because cell pins are on M1 and signals route from M2. A metal fix that joins a spare or moves a pin
changes V1 anyway, so the revision costs no extra mask. A flip on V2 or V3 would add a mask to a fix on M1 and M2
only, and one on V4 or above would add one even to a fix as large as ECO 2 of release 1.5, which changed M1 to M4 and
V1 to V3.

Floorplan check
^^^^^^^^^^^^^^^

The floorplan check holds these rules. Every cluster must be whole with its own masters, fixed and dont_touch, its
ties must drive exactly the inputs of its unused spares, its unused gates' outputs must be open, and its flop must
sit on the ``clk`` tree, on ``scan_en`` and on a core chain. Each ``ring_clk`` and ``tck`` register must lie within
35 um (x plus y) of a free spare flop of its clock. Each of these spare flops must be fixed and dont_touch, on its
clock's tree, on ``scan_en`` and on its domain's chain, with its tie alone on ``D``, and no chain may end on a spare
flop. Each chain's last flop must reach an AND2 gate whose other input comes from ``test_mode``, and the gate must
reach the chain's ``scan_out`` port, both through buffers and inverter pairs alone. Each revision group must have its three cells in order, abutting, fixed and dont_touch. The bit's net may join
only the driving tie and the buffer, the other tie's output must be open, and the buffer's output must reach read
logic. One M2 shape of the net must cover both tie sites on one track, with one V1 on the ties, on the pin of the
value, and one on ``A``. No other net may lie within spacing of the free site on M1, V1 or M2.

On an ECO database the check reads the edit's list of the spares that it used and of the revision bits that it set
to 1. A used spare must have its output on a net with loads, and it may keep an input on a tie only where the tie
does not hold the output constant. A used gate counts as a logic cell in the distance measure, not as a spare, and
a used spare flop counts as a register of its clock.

.. figure-source: build/xtc*/check_floorplan_domain_spare.log, build/xtc*/check_floorplan_revision_via.log

The check runs in CI at scan stitch, where it must also fail on six bad inputs, and in ``make checks`` on the final
database. The bad inputs remove a cluster, remove every ring spare flop within 35 um of one ring register, move a
revision tie, put a second V1 on the free site of bit 0, move a pin, and put an inverter between chain 0's scan-out
gate and its port. On the stitched databases of commit ``5ef81a4`` (``make check-floorplan-broken``), without the ring
flops near the ring reset's synchronizer the check reports "105 ring_clk registers lie over 35.0 um from a free
ring_clk spare flop" at two lanes (182 at one lane), with the second V1 it reports "2 V1 cuts join" the bit's net "to the ties (low, high)", and with
the inverter "chain 0 does not end in scan_out[0] gated by test_mode".

In release 1.5 the one-lane product was ECO 2, a metal-only change on the release 1.4 one-lane database. It made
every write to ``ERROR_CLEAR`` also clear the refused flags, with four gates of one spare cluster, and set metal
revision 1, for which bit 0's net had to be routed again on the tie pair of that release. Release 1.6 has the clear
in its RTL, and ECO 2's database is built from tag ``v1.5``.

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

Timing repair
-------------

Setup repair after the clock tree and on the global routes aims 20 ps past zero. Release 1.4 must keep the setup
slack of function mode at SS within 5 ps of release 1.3's (run ``release-1.3``: +29.0 ps at two lanes and +22.4 ps
at one lane), so the sign-off must read at least +24.0 and +17.4 ps. On a trial run of release 1.4 the sign-off's
extraction read about 6 ps more slack than the flow's routed estimate. An estimate of 18 ps at two lanes is therefore
the least that passes, and the margin of 20 ps leaves about 2 ps in case that offset is smaller on the release run.
Run ``r14-record`` read +33.7 ps at two lanes and +41.1 ps at one lane.
