Run r18-record
==============

Run ``r18-record`` is ``make signoff SIGNOFF_OPTIONS=--record`` in a clean clone of commit ``e8e0aa5`` beside the
lock, with an empty home: both builds from synthesis to GDS side by side, the whole sign-off with ``--record`` and
the project's own checks on each final database. It is the first layout of the RTL of ``dcd4ad1``, in which every
stage ends its frame on a line whose beats stop before its last.

What led to this run
--------------------

In both builds of run ``r17-record``, a frame C that keeps the rules lost its line 0 when it followed back to back
after a frame B in error of two or three lines, where B itself came back to back after a wider frame A with a shorter
line period (at two lanes: A ``W = 128`` at ``L = 104``, B ``W = 64`` of two lines at ``L = 35``, C with B's settings
at ``L = 35``). The chain, read from the stage control:

- Stage 1 emits A's last line from B's first SOL for 64 beats. B's line 1 arrives while that emit runs, so its
  trigger is skipped, and B's line 0 is never emitted. C's first SOL closes B and emits B's line 1 alone, with EOF.
- Stage 2 receives B as a frame of one line with EOF. With no period known it closes that frame ``N`` beats after its
  SOL and starts its last emit, which C's line 0 cuts short 3 beats later.
- Stage 3 took the 3-beat line as the start of a frame with no period known, took C's line 0 38 cycles later as that
  frame's line 1, and dropped it at C's line 1, which came early against the period of 38 that it had learned.

The mend (``dcd4ad1``): every stage ends its frame on a line whose beats stop before its ``N``-th, so that the next
SOL starts a frame. Only a stream error gives such a line: at stage 1 from the input, and at stages 2 and 3 from an
emit cut short by a new frame. A frame that an earlier stage has reduced to one line reaches the next stage with
its EOF, so the next line is never taken into it, and where its last emit is cut short the rule above ends the
following stage's frame.

Tests
-----

Part ``short_broken`` of the ``errors`` run (also ``+test=short_broken`` alone) runs the fault's two cases at both
lane counts: A ``W = 128`` at ``L = N + 40`` then B ``W = 64`` of two lines at ``L = 35`` (70 at one lane), and A
``W = 1024`` at no blanking then B ``W = 512`` of two lines at ``L = 300`` (600), each with C back to back, and checks
every line of C at its cycle. On the RTL before ``dcd4ad1`` the part failed in both builds (22 failures at two lanes,
42 at one lane: C's line 0 missing and its other lines wrong); with it, ``+test=short_broken`` and ``+test=errors``
passed in both builds. The sign-off's own bench then found that its simulator gave 0 for the second element of an
array initializer that called a function, so the part's second case failed on the bench's spacing check; ``e8e0aa5``
scales the periods in the loop, and ``signoff run --only lock,design,bench`` passed 17 of 17 runs in both builds.

A throwaway randomized probe, not kept in the repository, ran wider cases in the simulator: A of 256 to 1,024
pixels with or without blanking, B of one to four lines of at most half A's width at a period of ``N`` to ``N + 7``
slots back to back after A, and C with B's settings back to back (three cases in four) or at ``G_min``. On the RTL
before ``dcd4ad1`` it failed 2 of 10 two-lane cases (C's line 0 missing, among them a B of four lines after
``W = 276``) and 0 of 10 one-lane cases. With the mend, 44 two-lane and 34 one-lane cases came out with C exact.
An earlier, unfocused form of the probe (any widths) passed on both RTLs, apart from two output lines that its own
windows did not cover, a limit of the probe's windows, not of the design. The probe covers only these shapes; no
proof covers every stream.

Verdicts
--------

::

    xtc           PASS, 29 checks passed
    xtc_one_lane  PASS, 29 checks passed

Both builds pass every check of the whole sign-off, with no row of ``signoff/pending`` but the two ``tool:`` rows of
the revision flip, which this run does not judge. A first start from a clean clone of ``adc63ca`` was stopped in its
sign-off when the CI of ``9bbdd81`` showed the bench fault that ``e8e0aa5`` mends; its flow figures equal this
run's. The layouts took from 15:30 to 15:36 and the sign-off ended at 18:28, on 15 cores, with the DRC
draws of seeds 2 and 3, ``make revision-flip`` and the own checks on equal databases beside it.

Before and after
----------------

=====================================  ==============  ==============  ==============  ==============
Figure                                 one lane,       one lane,       two lanes,      two lanes,
                                       r17-record      this run        r17-record      this run
=====================================  ==============  ==============  ==============  ==============
setup slack, func SS                   +41.0 ps        +34.6 ps        +35.8 ps        +40.2 ps
hold slack, func FF                    +9.7 ps         +9.8 ps         +8.3 ps         +10.5 ps
hold slack, shift FF                   +4.7 ps         +9.8 ps         +8.3 ps         +10.5 ps
cells at synthesis                     58,125          57,432          71,785          71,479
placed cells                           63,753          63,073          78,354          78,096
cell area (sign-off)                   10,326 um2      10,285 um2      12,674 um2      12,661 um2
utilization                            54.30%          54.19%          54.02%          53.99%
clk insertion/skew at SS, own check    240/22 ps       248/31 ps       252/28 ps       246/30 ps
static IR drop at power-virus power    1.47%           1.43%           1.46%           1.45%
slew, worst pin at SS                  0.2845 ns       0.2175 ns       0.2179 ns       0.1938 ns
=====================================  ==============  ==============  ==============  ==============

The mend adds no register and a few gates to each stage control, and the synthesizer's draw moved more than that:
at one lane 693 fewer cells at synthesis and 41 um2 less cell area. One-lane setup at SS falls from +41.0 to
+34.6 ps on a path of stage 1's tap adder tree (below), which the change does not touch; the flow's own timing gave
+25.0 ps on it before the sign-off's extraction. The slack holds, but it is 6.5 ps under the +41.1 ps of release 1.4
that the release's targets took as their mark. Shift hold at FF at one lane is +9.8 ps, back over the +9 ps of
release 1.3 (DR-70): the worst scan-input path of ``r17-record`` is no longer the worst.

Worst paths
-----------

Setup at SS in function mode, clock group (one lane, then two lanes)::

    Startpoint: u_stage1.u_taps.partial_high[0][2][0]$_DFF_P_
    Endpoint: u_stage1.u_taps.sum_left[0][22]$_DFF_P_
                                            0.0346   slack (MET)

    Startpoint: u_stage2.u_taps.partial_high[1][5][0]$_DFF_P_
    Endpoint: u_stage2.u_taps.sum_right[1][20]$_DFF_P_
                                            0.0402   slack (MET)

Hold at FF, the same path in function and shift mode (one lane, then two lanes)::

    Startpoint: u_stage2.u_window.g_one_lane.hold[2][0]$_DFF_P_
    Endpoint: u_stage2.u_window.g_one_lane.hold[1][2]$_DFF_P_
                                            0.0098   slack (MET)

    Startpoint: u_stage1.u_window.hold_even[27]$_DFF_P_
    Endpoint: u_stage1.u_window.hold_even[11]$_DFF_P_
                                            0.0105   slack (MET)

Mutants
-------

The same nine mutants survive in both builds as in ``r17-record`` (26 of 30, and 15 of 20 in control logic, against
bars of 85% and 70%). None lies in the stage control.

Extra DRC draws
---------------

``signoff run --only drc --seed 2`` and ``--seed 3`` on each final database of a clone of ``e8e0aa5`` whose final DEF
equals this run's byte for byte, each with its own ``--out``: PASS in all four, 76 of 378 windows at one lane and
87 of 435 at two lanes each time.

Revision flip
-------------

``make revision-flip`` on both builds of that clone: V1 changed alone in the GDS (one cut removed, one added), the
floorplan check passed on the flipped copies, and the bench read 0x58544361 and 0x585443A1 and failed 3 ``ID`` reads
against metal revision 0. The sign-off's frozen check passed 21 of 23 items and failed ``layer/M1`` and ``layer/M2`` on
the moved ``VIA12`` as in every earlier try, so the two ``tool:`` rows stay.

Spare flops
-----------

The stitch now splits the domains differently: at two lanes ``ring_clk`` into 2 by 2 zones, all four with registers
(8 spare flops), and ``tck`` into 2 by 1 (4); at one lane ``ring_clk`` into 1 by 2 (4) and ``tck`` into 3 by 2, four
of them with registers (8). The worst distance from a register to a free spare flop of its clock on the final
database is 19.22 and 20.79 um at two lanes and 27.76 and 12.64 um at one lane, against the 35 um that the floorplan
check holds.

Own checks
----------

The run's own ``make checks`` used the reset check's stimulus of ``e8e0aa5``, which sent a beat every cycle at one
lane; that breaks the stream rules, and under the stage rule of this layout each one-lane run of the check saw 0
output beats, so the check failed at one lane (two lanes passed). ``67d7a8a`` sends a beat every second cycle at one
lane. On a clone whose final DEF equals this run's byte for byte, ``make checks`` (then ``make check-reset`` at
``67d7a8a`` and ``make check-spares``) gave, one lane then two lanes::

    PASS scan_shift: 10 chains, 12934 flops (1551/1552 on clk, 455 on ring_clk, 67 on tck)
    PASS reset_check: unknown control samples after reset: rtl_own 0, rtl_together 0, rtl_tck_stopped 0, netlist_own 0, netlist_together 0, netlist_tck_stopped 0
    PASS bist: March C- through the TAP: clean passes all nine RAMs; stuck_ram6 fails RAM 6
    PASS revision: ring run on copies at metal revision 0x5 and 0xA: netlist_5_id_5 reads 58544365; netlist_A_id_A reads 5854436a; netlist_5_id_A fails 3 ID reads against 5854436a
    PASS clock_tree: insertion/skew of clk over 12412 registers: SS 248/31 ps, TT 190/29 ps, FF 160/28 ps; ring_clk over 455 registers with 4 spare flops: SS 145/5 ps, TT 109/5 ps, FF 90/6 ps; tck over 67 registers with 8 spare flops: SS 123/4 ps, TT 92/3 ps, FF 75/2 ps (limits 350/80 ps)
    PASS cell_share: SLVT 11.1% of 63073 cells, utilization 54.2%, aspect 2.00:1
    check: utilization 54.19% of 34736 um2, spares included; target 54% on the final database, below 54.5%
    check: floorplan and scan of 6_final passed

    PASS scan_shift: 10 chains, 15327 flops (1850/1851 on clk, 459 on ring_clk, 63 on tck)
    PASS reset_check: unknown control samples after reset: rtl_own 0, rtl_together 0, rtl_tck_stopped 0, netlist_own 0, netlist_together 0, netlist_tck_stopped 0
    PASS bist: March C- through the TAP: clean passes all nine RAMs; stuck_ram6 fails RAM 6
    PASS revision: ring run on copies at metal revision 0x5 and 0xA: netlist_5_id_5 reads 585443a5; netlist_A_id_A reads 585443aa; netlist_5_id_A fails 3 ID reads against 585443aa
    PASS clock_tree: insertion/skew of clk over 14805 registers: SS 246/30 ps, TT 186/23 ps, FF 156/22 ps; ring_clk over 459 registers with 8 spare flops: SS 144/5 ps, TT 108/4 ps, FF 88/4 ps; tck over 63 registers with 4 spare flops: SS 91/3 ps, TT 68/4 ps, FF 57/4 ps (limits 350/80 ps)
    PASS cell_share: SLVT 10.1% of 78096 cells, utilization 54.0%, aspect 1.99:1
    check: utilization 53.99% of 39280 um2, spares included; target 54% on the final database, below 54.5%
    check: floorplan and scan of 6_final passed

Not run or not finished
-----------------------

- The own power and IR checks (``make check-power``, ``make check-ir``) had not finished on either layout when the
  record landed: the gate-level run of the one-lane sustained workload alone took over 75 minutes. The sign-off's own
  power and drop checks of this run passed (drop 1.43% and 1.45% against 2.4%).
- The release run and tag v1.6 are not made.
