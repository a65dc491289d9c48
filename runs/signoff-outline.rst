signoff-outline
===============

The timing and layout checks ran on the final database of outline-54, with the configuration's layout folder,
and every one passed:

::

    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  lvs          7 of 7 items passed
    PASS  macros       11 of 11 items passed
    PASS  drc          3 of 3 items passed
          note: the deck ran on 96 of the die's 480 windows; --seed draws others
          note: 63735 markers lie in 12 rules that stock blocks break too, and are not judged
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
          note: paths that touch fakeram7_256x256, fakeram_256x64 are estimates: the timing views are typical only
    PASS  routing      6 of 6 items passed
    PASS  clocks       22 of 22 items passed
    figures: die_area_um2=44923 core_area_um2=43005 cell_area_um2=14616 wire_length_um=6.135e+05 period_ns=0.943
             setup_slack_ns=0.028048 hold_slack_ns=0.009571

The worst setup path at SS runs from the window's operand registers into a partial product of stage 1's taps
(u_stage1.u_window.operand[1][3][1] to u_stage1.u_taps.partial_low[1][5][15]), the same kind of path as before the
outline change. Sign-off read setup 8 ps better than the flow's own extraction, and hold at FF within half a
picosecond of it.

===================================  ========================  =======================
Figure                               signoff-timing-2          signoff-outline
===================================  ========================  =======================
core                                 309.3 x 153.4 um          292.8 x 146.9 um
utilization                          49.0%                     53.9%
setup slack, func SS                 +17.7 ps                  +28.0 ps
setup slack, func TT / FF            not recorded              +283.6 / +391.1 ps
hold slack, func SS / TT / FF        +27.6 / +18.4 / +10.2 ps  +30.5 / +18.7 / +9.6 ps
setup, hold slack, shift SS / FF     +479 ps, +10.2 ps         +463 ps, +9.6 ps
clock latency, mean at SS            218 ps                    214 ps
clock skew, registers, worst corner  19.5 ps                   18.2 ps
port skew                            11.3 ps                   6.4 ps
clock slew at TT                     27.8 ps                   34.4 ps
router violations, DRC violations    0, 0                      0, 0
===================================  ========================  =======================

All timing through the RAMs rests on their typical-only views with a 10% derate, so those paths are estimates. Not
checked in this run: power and ir (the project's own check-ir covers the drop), antenna, and the checks of the
sources and netlists, which were not part of it. The DRC deck drew 96 of the 480 windows.

The project's own checks then ran on the same database, its extracted parasitics and its netlist, and all seven
passed:

::

    PASS scan_shift: 10 chains, 15271 flops (1845/1846 on clk, 451 on ring_clk, 59 on tck)
    PASS reset_check: unknown control samples after reset: rtl_own 0, rtl_together 0, netlist_own 0, netlist_together 0
    PASS bist: March C- through the TAP: clean passes all nine RAMs; stuck_ram6 fails RAM 6
    PASS clock_tree: insertion/skew of clk over 14761 registers: SS 222/18 ps, TT 170/17 ps, FF 144/19 ps (limits 350/80 ps)
    PASS cell_share: SLVT 6.6% of 96025 cells, utilization 53.9%, aspect 1.99:1
    PASS power_workloads: standard cells at TT: power virus 50.00 mW, sustained 39.60 mW (ratio 1.26)
    PASS ir_drop: worst static drop at 1.25 times the power virus (50.0 mW of cells, 19.0 mW of RAMs): VDD 1.61%, VSS 1.70%, limit 3.0%

The floorplan check passes on the stitched placement, where CI runs it. On the repaired placement (``make
check-floorplan``) it reports every chain as not ending in its test_mode gate, because the port buffers of the
placement stage sit between that gate and the scan_out pin. Those buffers came in with the run port-buffers, before
this outline, and the scan shift simulation passed every chain, so the fault lies in the check's pattern. The check
was left as it is.
