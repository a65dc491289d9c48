eco1-record
===========

ECO 1 makes ``sx = 4`` legal at every width in the one-lane build. It edits the routed release 1.2 one-lane
database, and the frozen RTL, scripts and bench stay as they were. The run rebuilt that database from synthesis in a
clean clone of commit ``cec9bad`` beside the lock, applied the ECO and signed it off with ``--record``:

::

    make signoff-build BUILD_NAME=xtc_one_lane_eco1 SIGNOFF_OPTIONS=--record

The rebuilt release 1.2 DEF equals the working build's byte for byte, and so do the ECO's DEF and the synthesized
patched copy. Synthesis and layout of the start, the patch, the synthesis of the copy, the ECO and the views took 4
minutes, and the ECO script itself 13 seconds. The sign-off took 41 minutes, beside a CI run and other work.

The edit
--------

``make`` copies the frozen ``rtl/``, ``model/`` and ``tb/`` into ``build/xtc_one_lane_eco1/src`` and applies
``eco/eco1.patch``. In the RTL the bound term of the commit check becomes ``LANES == 1 || sx != 4 || W >= 256``, so the
two-lane build keeps it. The copy is synthesized with the frozen synthesis script and serves as the reference netlist
of the equivalence check.

``eco/eco1.tcl`` finds the edit by query. It takes the ``commit_req`` and ``commit_refused`` registers and the
shadow's ``sx`` and ``width[10:8]`` registers by name, walks the next-state cone of ``commit_req``, and looks for the
largest net whose registers are only ``sx`` and ``width[10:8]`` and that reads all three width bits. That net is the
bound term. Since ``sx`` is at least 4 in any legal set, synthesis had reduced it to ``sx[1] | sx[0] | W[10] | W[9]
| W[8]``. The term enters an AND gate, so the edit gives that gate one input fewer, with the same footprint so that
nothing moves, and removes the term's gate. Cells left driving nothing would be removed too, and here there were
none. The touched nets lose their wires and are routed again incrementally. The gaps are then filled.

::

    flow: bound term _032276_ from _080320_ (OR5x1_ASAP7_75t_R), support {u_ring.shadow\[28\]$_DFFE_PP_}
          {u_ring.shadow\[29\]$_DFFE_PP_} {u_ring.shadow\[39\]$_DFFE_PP_} {u_ring.shadow\[40\]$_DFFE_PP_} ...
    flow: it enters _097905_ (AND4x1_ASAP7_75t_R) on D
    flow: replaced _097905_ by AND3x2_ASAP7_75t_R on A _041685_ B _041363_ C _033742_ Y _051702_
    flow: removed 1 cells: _080320_
    flow: routing 9 nets again: _016027_ _016028_ _017255_ _017256_ _017263_ _033742_ _041363_ _041685_ _051702_
    flow: logic cells: 0 added, 1 removed, 1 replaced ({_097905_ AND4x1_ASAP7_75t_R -> AND3x2_ASAP7_75t_R});
          fill cells added: 4

``_097905_`` drives ``commit_accept`` (``_051702_``). The other AND inputs are the commit write decode, the
settings' other checks with no commit pending, and the ``width <= 1024`` check. The five nets that lose a load are the
inverted ``sx[0]``, ``sx[1]``, ``W[8]``, ``W[9]`` and ``W[10]``, each of which still feeds other checks. The
router reported no violation. The incremental global route gives no overflow figure, so the ECO's rows in
``runs/runs.csv`` leave that column empty.

The frozen check
----------------

The configuration ``signoff/xtc_one_lane_eco1.toml`` compares the final DEF with the rebuilt release 1.2 DEF and
keeps ports, pins, pin order, outline, the clock tree and placement. ``_080320_`` is listed under ``except``.

::

    PASS  frozen       7 of 7 items passed
            pass ports: 0 changes
            pass pins: 0 changes
            pass pin_order: 0 changes
            pass outline: 0 changes
            pass clock_tree: 0 changes
            pass placement: 0 changes
            note: placement: frozen.except allows 1 changes
    figures: cells_added=0 cells_removed=1 cells_resized=1 cells_moved=0 nets_rerouted=10

The check does not count the four fill cells. ``cells_resized`` is the replaced AND gate, which keeps its name and
place. ``nets_rerouted`` counts the nine nets above and the removed term's net.

The sign-off
------------

::

    PASS  lock, size, structure, placement, design, frozen, grid, lvs, equiv, crossings, corners, parasitics
    PASS  electrical, slack, clocks, exceptions, constrained, sdc, bench, coverage, routing, rtl, macros, power
    PASS  ir, gatesim, drc, mutants, goals
          note: not a full proof: 3550 of 39677 compare points rest on 20000 random cycles (rtl)
          note: the deck ran on 76 of the die's 378 windows; --seed draws others (drc)
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS xtc_one_lane_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The goals held: 0 cells added (at most 16), 1 removed (at most 16), 0 moved, 10 nets rerouted (at most 40), setup
slack 22.44 ps and hold slack 9.34 ps (release 1.2's 22.4 and 9.3, within 3 ps), and the die area of release 1.2.
The equivalence check proved all 12,842 registers' next states and all 62 outputs against the synthesized patched
copy. All eleven bench runs passed on the patched RTL and, from three random starts and from all ones, on both
netlists. Eight mutants survive (27 of 30, 15 of 20). None lies in the commit check.

The project's own checks then ran on the ECO database, with the chain list of the release 1.2 build:

::

    PASS scan_shift: 10 chains, 12839 flops (1541/1542 on clk, 451 on ring_clk, 59 on tck)
    PASS reset_check: unknown control samples after reset: rtl_own 0, rtl_together 0, rtl_tck_stopped 0, ...
    PASS bist: March C- through the TAP: clean passes all nine RAMs; stuck_ram6 fails RAM 6
    PASS clock_tree: insertion/skew of clk over 12329 registers: SS 271/27 ps, TT 205/22 ps, FF 169/21 ps
    PASS cell_share: SLVT 9.5% of 63218 cells, utilization 54.1%, aspect 2.00:1

The power and IR checks did not finish in this run. The disk filled up with build folders of earlier runs while
their netlist simulations ran, and the runs of the machine were stopped. All seven checks ran on the ECO database in
run ``release-1.3``.

Before and after
----------------

Before is the release 1.2 one-lane database and after the ECO database, both from run ``release-1.3``, which signed
off the two side by side (this run's figures are the same). Every figure of ``clk`` is the same to the reported
digit, but for the shift-mode port skew of ``clk``, which moved by 0.015 ps, and shift-mode setup at TT by 0.01 ps.
The insertion and skew of ``clk`` from the project's clock check are the same at every corner.

================================================  ======================  ======================
Figure                                            release 1.2             ECO 1
================================================  ======================  ======================
setup, function mode, SS                          +22.44 ps               +22.44 ps
hold, function mode, FF                           +9.34 ps                +9.34 ps
setup, shift mode, SS                             +585.5 ps               +585.5 ps
hold, shift mode, FF                              +9.34 ps                +9.34 ps
output setup at SS, output hold at FF (func)      +345.2 ps, +56.0 ps     +345.2 ps, +56.0 ps
port skew of clk at SS, function and shift        8.27 ps, 18.25 ps       8.27 ps, 18.26 ps
port skew of ring_clk at SS                       2.72 ps                 2.71 ps
clock slew at TT                                  32.1 ps                 32.1 ps
clock pins of the tree                            12,848                  12,848
placed cells, cell area                           63,219, 10,250.9 um2    63,218, 10,250.8 um2
wire length                                       413,103 um              413,102 um
ring path through the commit check (flow, SS)     +9,423.9 ps             +9,440.0 ps
================================================  ======================  ======================

The worst setup path at SS is the same before and after, in stage 1's tap array:

::

    Startpoint: u_stage1.u_window.operand[2][2][1]$_DFF_P_
    Endpoint: u_stage1.u_taps.partial_low[0][8][15]$_DFF_P_
                                            1.1085   data arrival time
                                            1.1310   data required time
                                            0.0224   slack (MET)

So is the worst hold path at FF, a scan path in stage 2's window:

::

    Startpoint: u_stage2.u_window.u_line0.bist_q[14]$_DFF_P_
    Endpoint: u_stage2.u_window.g_one_lane.hold[3][0]$_DFF_P_
                                            0.1782   data arrival time
                                            0.1688   data required time

The ring-domain path through the commit check comes from the ECO script's own timing on the extracted wires at SS
(``eco1_before.rpt`` and ``eco1_after.rpt`` in the build folder), which reads about 6 ps more pessimistic than the
sign-off on ``clk``. The AND gate is one size larger than before, so the path is 16 ps faster:

::

    before:  4    3.2   57.9   71.6  595.5 ^ _097905_/Y (AND4x1_ASAP7_75t_R)
                                    674.9 v u_ring.commit_refused$_DFFE_PP_/D      slack 9423.9
    after:   4    3.0   34.1   60.5  585.2 ^ _097905_/Y (AND3x2_ASAP7_75t_R)
                                    658.7 v u_ring.commit_refused$_DFFE_PP_/D      slack 9440.0

Hold into the two registers at FF went from +59.3 and +59.8 ps to +59.3 and +59.2 ps.

The new test on the release 1.2 netlist
---------------------------------------

The patched bench was run once on the release 1.2 one-lane netlists, synthesized and final, by the sign-off's
gate-level check with the layout folder pointed at the release 1.2 build (out folder ``eco1-on-r12``):

::

    signoff run signoff/xtc_one_lane_eco1.toml --only gatesim -j 4 -D layout=build/xtc_one_lane --out build/signoff/eco1-on-r12

    FAIL  gatesim      16 of 22 items passed, 878 s
            fail synth/test=narrow: fails from seed1, seed2, seed3, ones: BENCH FAIL: cycle 40003: commit of W=64
                 sx=4 sy=4 gains=(64,64,64): commit_pending not set (STATUS 00000102)
            fail synth/test=narrow_changes: ... commit of W=64 sx=4 sy=4 gains=(68,85,58): commit_pending not set
            fail synth/test=narrow_resets: ... commit of W=64 sx=4 sy=4 gains=(80,64,48): commit_pending not set
            fail final/test=narrow, final/test=narrow_changes, final/test=narrow_resets: the same

The eight runs of release 1.2 passed on both netlists. Each new run fails at its first commit of ``sx = 4`` below
``W = 256``, which release 1.2 refuses (``commit_refused``, bit 1 of ``STATUS``, set).

What was not checked
--------------------

DRC ran on 76 of the die's 378 windows, as the sign-off draws them. The RTL comparison rests 3,550 compare points
on random runs. The grant order inside the kernel fetch at ``W = 64`` and 68 is not seen at the ports, so the bench
covers it only through exact pixels and a clear ``fetch_error``. The bench does not run frames past the last node row
at ``sx = 4``.
