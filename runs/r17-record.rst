Run r17-record
==============

Run ``r17-record`` is ``make signoff SIGNOFF_OPTIONS=--record`` in a clean clone of commit ``8c52682`` beside the
lock, with an empty home: both builds from synthesis to GDS side by side, the whole sign-off with ``--record`` and
the project's own checks on each final database. It is the first layout of the RTL of ``73f7aa9``, which keeps a
grid read that waits for the ring over a core reset, and of the flow that repairs the slew of the ``test_mode`` nets,
and the first synthesis under the area goal.

Verdicts::

    xtc           PASS, 29 checks passed
    xtc_one_lane  PASS, 29 checks passed

Both builds pass every check of the whole sign-off, the one-lane slew limit among them, with no row of
``signoff/pending`` but the two ``tool:`` rows of the revision flip, which this run does not judge. The layouts
and the sign-off took from 06:50 to 09:04 on 15 cores, with the DRC draws of seeds 2 and 3 and ``make revision-flip``
on equal databases beside them.

What led to this run
--------------------

Run ``r16-fix-record`` failed the one-lane build on the sign-off's slew limit at SS, on seven pins of the nets that
carry ``test_mode`` to the scan-out gates (worst 0.3295 ns against 0.32 ns). Both of the flow's constraint files
hold ``test_mode`` by case analysis, and under it the timer gave those pins slews of 1 to 40 ps, so neither repair
nor the flow's own count saw them. With the case lifted the timer read 0.329 ns at ``rebuffer4109/A`` on the
sign-off's own parasitics of that run, the sign-off's figure, and 0.355 ns on the flow's. Commit ``53b2242`` runs
every ``repair_design`` of the flow, and the slew count of the ECO stage, with ``test_mode`` free of its case
analysis in each mode, and puts the case back afterwards. On the one-lane final database of ``r16-fix-record`` one
such repair resized one driver and brought every scan-out gate's ``B`` pin under 0.16 ns. The slew row left
``signoff/pending`` in ``2b2fbbc``.

Laid out with that change (run ``r17-slew``, the flow of ``2b2fbbc``), the one-lane build read no slew over the limit,
but its final database filled 54.58% of the core, over the floorplan check's bound of 54.5%, and the floorplan check
also failed chain 3: repair had now put a buffer and an inverter pair between that chain's scan-out gate and its port,
and the check followed buffers alone. Commit ``134bc25`` lets the check follow inverter pairs too, with a new bad input
(one inverter before ``scan_out[0]``) that it fails.

The utilization came from synthesis: the one-lane RTL of ``73f7aa9``, one flop more than the RTL of
``r16-fix-record``, synthesized to 17,171 um2 of cells in place of 17,063 um2, and the layout added what it added
before (hold buffers 74 um2 in place of 56 um2, repair buffers 189 um2 in place of 191 um2). Trials from the same
placement, each judged at global routing or on the final database:

==============================================  ==========  ==============  ==========
Trial (one lane)                                area (um2)  setup (ps)      core share
==============================================  ==========  ==============  ==========
flow of ``2b2fbbc`` (``r17-slew``)              18,959      +31.2 final     54.58%
setup margin 10 ps in place of 20 ps            18,953      +27.4 routes    54.56%
hold margin 6 ps in place of 10 ps              18,958      +29.9 routes    54.58%
synthesis, best of two draws                    18,875      +32.9 final     54.34%
synthesis under the area goal                   18,863      +36.4 final     54.30%
==============================================  ==========  ==============  ==========

The margins hardly move the area, since the cells come from synthesis. Under the area goal the synthesizer keeps the
balanced build when that is smaller or faster, and with two draws under the area goal it kept the first draw, so
``8c52682`` builds under the area goal alone. Two lanes under the area goal: 21,221 um2, 54.02%, setup +30.0 ps on
the flow's timing.

Before and after
----------------

=====================================  ==============  ==============  ==============  ==============
Figure                                 one lane,       one lane,       two lanes,      two lanes,
                                       r16-fix-record  this run        r16-fix-record  this run
=====================================  ==============  ==============  ==============  ==============
setup slack, func SS                   +40.0 ps        +41.0 ps        +40.6 ps        +35.8 ps
hold slack, func FF                    +9.2 ps         +9.7 ps         +10.4 ps        +8.3 ps
hold slack, shift FF                   +9.1 ps         +4.7 ps         +10.4 ps        +8.3 ps
cells at synthesis                     58,058          58,125          71,707          71,785
placed cells                           63,249          63,753          78,248          78,354
cell area (sign-off)                   10,273 um2      10,326 um2      12,658 um2      12,674 um2
utilization                            54.15%          54.30%          53.98%          54.02%
clk insertion/skew at SS, own check    248/20 ps       240/22 ps       242/22 ps       252/28 ps
static IR drop at power-virus power    1.44%           1.47%           1.45%           1.46%
slew, worst pin at SS                  0.3295 ns       under 0.32 ns   under 0.32 ns   under 0.32 ns
=====================================  ==============  ==============  ==============  ==============

Each slack of ``clk`` holds at least +35 ps for setup and +8 ps for hold in function mode. Shift hold at FF at one
lane falls from +9.1 to +4.7 ps: the worst path is ``scan_in[7]`` into ``u_stage3.u_window.u_line0.bist_q[0]``, a
scan input, whose hold the clock tree stage pads to 20 ps on the placement estimate only. It is above zero and the
limit holds, but under the +9 ps of release 1.3 that the design review (DR-70) took as its mark.

Worst paths
-----------

Setup at SS in function mode, clock group (one lane, then two lanes)::

    Startpoint: u_stage3.u_window.operand[1][0][1]$_DFF_P_
    Endpoint: u_stage3.u_taps.partial_low[0][3][15]$_DFF_P_
                                            0.0410   slack (MET)

    Startpoint: u_stage1.u_taps.partial_low[0][3][1]$_DFF_P_
    Endpoint: u_stage1.u_taps.sum_left[0][24]$_DFF_P_
                                            0.0358   slack (MET)

Hold at FF (one lane in function mode, one lane in shift mode, two lanes in both modes)::

    Startpoint: u_stage2.u_interp.coeff[6]$_DFF_P_
    Endpoint: u_stage2.u_interp.coeff[9]$_DFF_P_
                                            0.0097   slack (MET)

    Startpoint: scan_in[7] (input port clocked by clk)
    Endpoint: u_stage3.u_window.u_line0.bist_q[0]$_DFF_P_
                                            0.0047   slack (MET)

    Startpoint: u_stage1.u_window.operand[1][0][1]$_DFF_P_
    Endpoint: u_stage1.u_window.shift[0][1][12]$_DFF_P_
                                            0.0083   slack (MET)

Extra DRC draws
---------------

``signoff run --only drc --seed 2`` and ``--seed 3`` on each final database of this run, each with its own
``--out``: PASS in all four, 76 of 378 windows at one lane and 87 of 435 at two lanes each time.

Revision flip
-------------

``make revision-flip`` on both builds, on final databases whose DEF equals this run's byte for byte: V1 changed alone
in the GDS, the floorplan check passed on the flipped copies, and the bench read 0x58544361 and 0x585443A1 and failed
3 ``ID`` reads against metal revision 0. The sign-off's frozen check passed 21 of 23 items and failed ``layer/M1`` and
``layer/M2`` on the moved ``VIA12`` as in every earlier try, so the two ``tool:`` rows stay.

Own checks
----------

``make checks`` on each final database ended with 9 of 9 passed in both builds (one lane, then two lanes)::

    PASS scan_shift: 10 chains, 12938 flops (1551/1552 on clk, 455 on ring_clk, 71 on tck)
    PASS reset_check: unknown control samples after reset: rtl_own 0, rtl_together 0, rtl_tck_stopped 0, netlist_own 0, netlist_together 0, netlist_tck_stopped 0
    PASS bist: March C- through the TAP: clean passes all nine RAMs; stuck_ram6 fails RAM 6
    PASS revision: ring run on copies at metal revision 0x5 and 0xA: netlist_5_id_5 reads 58544365; netlist_A_id_A reads 5854436a; netlist_5_id_A fails 3 ID reads against 5854436a
    PASS clock_tree: insertion/skew of clk over 12412 registers: SS 240/22 ps, TT 181/19 ps, FF 151/20 ps; ring_clk over 455 registers with 4 spare flops: SS 144/4 ps, TT 109/4 ps, FF 90/4 ps; tck over 71 registers with 12 spare flops: SS 111/4 ps, TT 83/4 ps, FF 69/4 ps (limits 350/80 ps)
    PASS cell_share: SLVT 10.1% of 63753 cells, utilization 54.3%, aspect 2.00:1
    PASS power_workloads: standard cells at TT: power virus 25.40 mW, sustained 22.81 mW (ratio 1.11)
    PASS ir_drop: worst static drop at 1.25 times the power virus (25.4 mW of cells, 19.0 mW of RAMs): VDD 1.42%, VSS 1.45%, limit 3.0%
    check: utilization 54.30% of 34736 um2, spares included; target 54% on the final database, below 54.5%
    check: floorplan and scan of 6_final passed
    checks: 9 passed, 0 failed

    PASS scan_shift: 10 chains, 15327 flops (1850/1851 on clk, 457 on ring_clk, 65 on tck)
    PASS reset_check: unknown control samples after reset: rtl_own 0, rtl_together 0, rtl_tck_stopped 0, netlist_own 0, netlist_together 0, netlist_tck_stopped 0
    PASS bist: March C- through the TAP: clean passes all nine RAMs; stuck_ram6 fails RAM 6
    PASS revision: ring run on copies at metal revision 0x5 and 0xA: netlist_5_id_5 reads 585443a5; netlist_A_id_A reads 585443aa; netlist_5_id_A fails 3 ID reads against 585443aa
    PASS clock_tree: insertion/skew of clk over 14805 registers: SS 252/28 ps, TT 190/25 ps, FF 158/24 ps; ring_clk over 457 registers with 6 spare flops: SS 134/6 ps, TT 101/6 ps, FF 85/7 ps; tck over 65 registers with 6 spare flops: SS 128/4 ps, TT 96/5 ps, FF 80/6 ps (limits 350/80 ps)
    PASS cell_share: SLVT 10.6% of 78354 cells, utilization 54.0%, aspect 1.99:1
    PASS power_workloads: standard cells at TT: power virus 38.17 mW, sustained 29.73 mW (ratio 1.28)
    PASS ir_drop: worst static drop at 1.25 times the power virus (38.2 mW of cells, 19.0 mW of RAMs): VDD 1.57%, VSS 1.51%, limit 3.0%
    check: utilization 54.02% of 39280 um2, spares included; target 54% on the final database, below 54.5%
    check: floorplan and scan of 6_final passed
    checks: 9 passed, 0 failed

The IR maps are ``doc/ir_r17_VDD.png``, ``doc/ir_r17_VSS.png`` and their ``_one_lane`` twins, as ``make check-ir``
wrote them. The whole run, with the own checks, ended at 10:44.

Not run
-------

The release run and tag v1.6 are not made.

