Run r16-fix-record
==================

Run ``r16-fix-record`` is ``make signoff SIGNOFF_OPTIONS=--record`` in a clean clone of commit ``2f866af`` beside the
lock, with an empty home: both builds from synthesis to GDS side by side, the whole sign-off with ``--record`` and
the project's own checks on each final database. It is the first layout of the RTL that mends the four faults of
frames over 4,096 lines, the frame after a broken back-to-back frame, a grid read and a BIST capture across a core
reset, and the first with the kit's hold buffers in hold repair.

Verdicts::

    xtc           PASS, 29 checks passed
    xtc_one_lane  FAIL, 28 checks passed, electrical failed

The one-lane build fails the sign-off's slew limit at SS in both modes, on seven pins of two nets::

    rebuffer4109/A                          0.320000    0.329544   -0.009544 (VIOLATED)
    scan_out_gate_2/B                       0.320000    0.329457   -0.009457 (VIOLATED)
    scan_out_gate_5/B                       0.320000    0.328403   -0.008403 (VIOLATED)
    port_buffer4074/A                       0.320000    0.328402   -0.008402 (VIOLATED)

Both nets carry ``test_mode`` to the scan-out gates along the die's edge, driven by an INVx1 and a BUFx2 that
repair added. The miss stands in ``signoff/pending``. Both of the flow's constraint files hold ``test_mode`` by case
analysis (0 in function mode, 1 in shift), so the flow's repair never sees the slew of these nets, and its own count
on the routed database read no slew over the limit. A trial with a 10% slew margin in the repair on the global routes
(not committed) gave the same seven pins at 0.3612 ns, which bears that out: the ``test_mode`` nets need a buffer
tree of their own, built where the scan stitch adds the gates.

Hold repair now inserts the kit's RVT hold buffers (HB1xp67 to HB4xp67). On the release 1.6 one-lane build of
``ddae313`` that took the hold buffers from 1,399 cells and 122.1 um2 to 1,039 cells and 69.3 um2, and this run's
one-lane design area is 18,810 um2, 54.15% of the core, against 54.52% in run ``r16-record``.

Before and after
----------------

=====================================  ==============  ==============  ==============  ==============  ==============
Figure                                 one lane, 1.4   r16-record      this run        two lanes, 1.4  this run
=====================================  ==============  ==============  ==============  ==============  ==============
setup slack, func SS                   +41.1 ps        +42.0 ps        +40.0 ps        +33.7 ps        +40.6 ps
hold slack, func FF                    +10.3 ps        +10.1 ps        +9.2 ps         +9.8 ps         +10.4 ps
hold slack, shift FF                   +6.6 ps         +10.1 ps        +9.1 ps         +6.7 ps         +10.4 ps
cells at synthesis                     57,861          58,566          58,058          71,092          71,707
placed cells                           63,511          64,567          63,249          78,194          78,248
utilization                            54.25%          54.52%          54.15%          54.01%          53.98%
clk insertion at SS, own clock check   248 ps          271 ps          248 ps          251 ps          242 ps
clk skew at SS, own clock check        26 ps           29 ps           20 ps           25 ps           22 ps
static IR drop at power-virus power    1.43%                           1.44%           1.46%           1.45%
=====================================  ==============  ==============  ==============  ==============  ==============

Release 1.5's one-lane product (ECO 2) had the figures of the release 1.4 one-lane column. Each slack is within
5 ps of release 1.4's, and shift hold is above +9 ps in both builds. The clock figures are the own clock check's,
and the drop is the sign-off's.

Worst paths
-----------

Setup at SS in function mode, clock group (one lane, then two lanes)::

    Startpoint: u_stage2.u_window.operand[1][1][1]$_DFF_P_
    Endpoint: u_stage2.u_taps.partial_low[0][4][15]$_DFF_P_
                                            0.0400   slack (MET)

    Startpoint: u_stage1.u_control.since_sol[0]$_DFFE_PP_
    Endpoint: u_stage1.u_control.stream_error$_DFF_P_
                                            0.0406   slack (MET)

In shift mode the worst setup path is the ring-to-core crossing of the grid command into the grid word, which the
constraints bound by a maximum delay: +305.0 ps at one lane and +313.6 ps at two (it held more in run
``r16-record``, before the grid word loaded the write data only for a write). The clock group has 5.6 ns left.

Hold at FF, function mode (one lane, then two lanes)::

    Startpoint: u_stage2.u_window.operand[0][0][10]$_DFF_P_
    Endpoint: u_stage2.u_window.operand[0][2][4]$_DFF_P_
                                            0.0108   slack (MET)

    Startpoint: u_stage2.u_taps.partial_high[1][5][0]$_DFF_P_
    Endpoint: u_stage2.u_taps.partial_low[1][5][8]$_DFF_P_
                                            0.0104   slack (MET)

Hold at FF, shift mode: at one lane ``scan_in[1]`` into ``u_stage1.u_window.u_line0.bist_q[0]`` at +9.1 ps; at two
lanes the function path above at +10.4 ps. The one-lane figure of +9.2 ps in function mode is the sign-off's worst
hold over every path group; the clock group's worst path above holds +10.8 ps.

Extra DRC draws
---------------

``signoff run --only drc --seed 2`` and ``--seed 3`` on each final database of this run, each with its own
``--out``: PASS in all four, 76 of 378 windows at one lane and 87 of 435 at two lanes each time.

Own checks
----------

Scan shift through all ten chains, the four-state reset checks, BIST on the final netlist (clean, and RAM 6 failing
alone with a stuck bit), the clock check and the cell share passed in both builds::

    PASS cell_share: SLVT 9.8% of 63249 cells, utilization 54.2%, aspect 2.00:1
    PASS clock_tree: insertion/skew of clk over 12411 registers: SS 248/20 ps, TT 187/17 ps, FF 156/17 ps
    PASS cell_share: SLVT 9.8% of 78248 cells, utilization 54.0%, aspect 1.99:1
    PASS clock_tree: insertion/skew of clk over 14804 registers: SS 242/22 ps, TT 181/18 ps, FF 151/19 ps

By the clock check, ``ring_clk`` reads 139/4 ps at SS over 455 registers with 4 spare flops at one lane and 143/4 ps
over 453 registers with 2 at two lanes, and ``tck`` 113/5 ps over 67 registers with 8 spare flops and 107/3 ps over
63 with 4. At two lanes the ring registers fit one zone, whose farthest register lies 30.4 um from the pair.

The revision check failed in both builds: its ring run now ends with the BIST part, which needs the stuck bit in
RAM 6 that the netlist copies leave out. Commit ``94db524`` leaves that part out of the revision run, and
``make check-revision`` at that commit then passed on both databases of this run::

    PASS revision: ring run on copies at metal revision 0x5 and 0xA: netlist_5_id_5 reads 58544365; netlist_A_id_A reads 5854436a; netlist_5_id_A fails 3 ID reads against 5854436a

The power, IR and floorplan checks of this run had not finished when this record was written.

After the run
-------------

The gate check of CI failed on ``2f866af`` in both builds (``bank u_fetch.grid_word keeps 256 recirculating
multiplexers``), since the grid word's write-only load put a ring register into its enable. Commit ``73f7aa9`` takes
the write data again at every idle request, except while a read word waits for the ring, which one flop notes over
a core reset. Synthesis then gates the bank (316 gates over 8,783 registers at two lanes), and the design and bench
checks pass at both lane counts. Its layout and sign-off are not run.

The sign-off's frozen check was tried again on a flip copy of a one-lane trial build with the hold buffers (the RTL
of ``ddae313``): V1 changed alone in the GDS, the floorplan check passed, the bench read 0x58544361 and failed 3
``ID`` reads against metal revision 0, and frozen failed ``layer/M1`` and ``layer/M2`` on the moved ``VIA12`` as
before, so the two ``tool:`` rows stay.

Not run
-------

The release run and tag v1.6 are not made. ``make revision-flip`` was not run on this run's databases. The
layout and sign-off of ``73f7aa9`` are not run.
