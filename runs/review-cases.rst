review-cases
============

The second review of the plan and the work on its cases changed the RTL in three places, and every layout stage
ran again from synthesis:

- The core takes the BIST run level only while its own two-flop synchronizer of ``trst_n`` shows the pin high, so
  that with ``trst_n`` low no run starts and a run in progress stops, whether ``tck`` runs or not (DR-16).
- After a core reset or a BIST run the pixel input opens at an EOF or after 4,096 idle cycles (DR-20).
- A SOL that is not the frame's next line starts a new frame, and a new frame cuts a line still in flight (DR-22).
  Before this, a frame that came too soon after a wide one left every later stage emitting the wide frame's last
  lines, and the frame after its EOF was lost in stages 2 and 3.

The shift constraints gained a bound from ``trst_n`` into the new synchronizer, the 4 ns test budget plus one core
period. Without it the tck-to-clk bound of one core period also took the port's 4 ns input delay, and shift setup
read -3,168 ps on that one wire. The floorplan check now follows each scan output through the port buffers of
detailed placement, so it passes on the final placement as well as on the stitched one, and a copy with one
chain's output gate moved from ``test_mode`` to ``scan_en`` fails on that chain alone.

The previous final netlist fails the four-state reset check's new run with ``tck`` stopped and ``trst_n`` low, and
the new one passes all six runs. ``check-reset-tap`` releases ``trst_n`` before ``tck`` has run and must fail, which
it does.

The three changes add 377 cells at synthesis. Global routing cleared its first overflow in six extra rounds and
left one track short on one edge, which detailed routing resolved with no violation:

=====================================  =========================
Global route                           review-cases
=====================================  =========================
overflow of the first routes           4,485 tracks on 2,340 edges
overflow after six extra rounds        1 track on 1 edge
usage of all layers                    18.8%
tightest area                          (71.8, 93.5) um, 92%
=====================================  =========================

The router's own lines are kept with the tool notes, in ``tools/log_excerpts.rst``. The flow's own report of the
final database:

::

    flow: 14:02:02 router violations: 0
    flow: 14:02:39 6_final: setup WNS 20.3 ps, TNS 0.0 ps, hold WNS 10.7 ps

======================================  ==========================  ==========================
Figure                                  outline-54                  review-cases
======================================  ==========================  ==========================
cells at synthesis                      89,787                      90,164
placed cells                            96,025                      96,283
utilization                             53.9%                       53.8%
hold buffers after the tree             767 (58 on RAM inputs)      600 (30 on RAM inputs)
global route, first overflow            4,362 tracks, 2,612 edges   4,485 tracks, 2,340 edges
global route, left at the end           36 tracks                   1 track
wire length                             613,499 um                  603,602 um
router violations                       0                           0
setup WNS, func SS, flow's extraction   +19.7 ps                    +20.3 ps
hold WNS, FF, flow's extraction         +10.1 ps                    +10.7 ps
shift setup WNS, SS                     +463 ps (sign-off)          +434 ps (flow)
clock insertion / skew at SS            222 / 18 ps                 225 / 21 ps
SLVT share                              6.6%                        6.3%
static IR at 1.25 times, VDD / VSS      1.61% / 1.70%               1.55% / 1.78%
power virus / sustained, cells at TT    50.0 / 39.6 mW              49.9 / 39.6 mW
======================================  ==========================  ==========================

The project's own checks all passed on the final database, its extracted parasitics and its netlist:

::

    PASS scan_shift: 10 chains, 15286 flops (1847 on clk, 451 on ring_clk, 59 on tck)
    PASS reset_check: unknown control samples after reset: rtl_own 0, rtl_together 0, rtl_tck_stopped 0, netlist_own 0, netlist_together 0, netlist_tck_stopped 0
    PASS bist: March C- through the TAP: clean passes all nine RAMs; stuck_ram6 fails RAM 6
    PASS clock_tree: insertion/skew of clk over 14776 registers: SS 225/21 ps, TT 169/16 ps, FF 139/17 ps (limits 350/80 ps)
    PASS cell_share: SLVT 6.3% of 96283 cells, utilization 53.8%, aspect 1.99:1
    PASS power_workloads: standard cells at TT: power virus 49.90 mW, sustained 39.60 mW (ratio 1.26)
    PASS ir_drop: worst static drop at 1.25 times the power virus (49.9 mW of cells, 19.0 mW of RAMs): VDD 1.55%, VSS 1.78%, limit 3.0%

The IR check's maps of this database are kept as ``doc/ir_after_VDD.png`` and ``doc/ir_after_VSS.png``. That run
wrote them over the maps from before the hot-spot work, which were restored from the repository, and the checks now
write their maps into the build folder unless ``IR_MAP_PREFIX`` names a document.

The layout was built twice from the same commit, in the working checkout and in a clean clone, and the two gave
the same synthesized netlist, final DEF and picture.
