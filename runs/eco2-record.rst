eco2-record
===========

ECO 2 makes every write to ``ERROR_CLEAR`` in the one-lane build also clear ``commit_refused`` and ``grid_refused``,
and sets metal revision 1, so that ``ID`` reads 0x58544351. It is a metal-only edit of the release 1.4 one-lane
database with spare gates. Run ``eco2-record`` built it in a clean clone of commit ``d9a60f9`` beside the lock, with
an empty home folder, and signed it off with ``--record``:

::

    make signoff-build BUILD_NAME=xtc_one_lane_eco2 BUILD=build/xtc_one_lane_eco2 SIGNOFF_OPTIONS=--record SIGNOFF_CHECK_JOBS=4

Make rebuilt the release 1.4 one-lane database from synthesis, and its final DEF equals the release-1.4 run's byte
for byte. It then applied the patch to a copy of the frozen sources, synthesized the copy with the frozen synthesis
script as the equivalence reference, and ran the edit. The edit's three sessions and the splice took 30 seconds, and
the ECO's final DEF equals the one built in the working checkout. The sign-off took 54 minutes beside a CI run.

The edit
--------

``eco/eco2_edit.tcl`` finds its objects by query. The flags and ``clear_req`` are registers by name. The
``ERROR_CLEAR`` decode is the net of ``clear_req``'s next-state cone whose truth table, over the eleven registers
that the decode reads (``flit_valid``, ``flit_sop``, ``hit_write`` and ``hit_index``), equals ``write_strobe`` with
index 0x05, from each cell's Liberty function. Revision bit 0 is its tie pair by name.

::

    flow: register u_ring.commit_refused$_DFFE_PP_ (SDFHx1_ASAP7_75t_R), next state _055750_
    flow: register u_ring.grid_refused$_DFFE_PP_ (SDFHx1_ASAP7_75t_R), next state _059712_
    flow: register u_ring.clear_req$_DFFE_PP_ (SDFHx1_ASAP7_75t_R), next state _048201_
    flow: ERROR_CLEAR decode _048200_ from _094936_ (AND4x1_ASAP7_75t_R), 2 pins, layers M2 2 M3 2 M4 2 M5 1 VIA12 2 VIA23 2 VIA34 2 VIA45 2

Each flag's next state becomes its released next state AND NOT the decode, an inverter into a NOR2. The script takes,
for each role, the nearest free gate that can serve: an INVx1, or a NAND2x1 with both inputs joined, as the
inverter, and a NOR2x1, or an AOI22x1 with ``A2`` and ``B2`` left on the tie-high, as the NOR2. It passes over a gate
whose use would leave a logic cell more than 25 um from a free spare of its kind, and stops on a register. All four
gates come from cluster ``spare_51``:

.. list-table::
   :header-rows: 1

   * - Flag
     - Role
     - Spare
     - From the flag
     - From the decode's driver
     - From the released next state's driver
   * - ``commit_refused``
     - inverter
     - ``spare_51_inv`` (INVx1)
     - 4.75 um
     - 5.62 um
     - 5.26 um
   * - ``commit_refused``
     - NOR2
     - ``spare_51_aoi22`` (AOI22x1)
     - 4.40 um
     - 5.26 um
     - 4.91 um
   * - ``grid_refused``
     - inverter
     - ``spare_51_nand2`` (NAND2x1)
     - 4.67 um
     - 6.18 um
     - 5.29 um
   * - ``grid_refused``
     - NOR2
     - ``spare_51_nor2`` (NOR2x1)
     - 4.35 um
     - 5.86 um
     - 4.97 um

Distances are x plus y between cell centres. A first version took the INVx1 and NOR2x1 of ``spare_50``, 17.6 um
away, for ``grid_refused``, and the floorplan check then found 32 and 38 logic cells more than 25 um from a free
inverter and NOR2. Taking gates by role with the cover kept replaced it.

::

    flow: commit_refused: _055750_ -> spare_51_inv -> eco2_commit_refused_released_n -> spare_51_aoi22 (with _048200_) -> eco2_commit_refused_next -> u_ring.commit_refused$_DFFE_PP_/D
    flow: grid_refused: _059712_ -> spare_51_nand2 -> eco2_grid_refused_released_n -> spare_51_nor2 (with _048200_) -> eco2_grid_refused_next -> u_ring.grid_refused$_DFFE_PP_/D
    flow: revision bit 0: u_ring.g_metal_revision\[0\].u_bit.tie_low from u_ring.g_metal_revision\[0\].u_bit.u_high/H, u_ring.g_metal_revision\[0\].u_bit.u_low/L on _014833_

Revision bit 0's net moves from the tie-low's ``L`` to the tie-high's ``H``, and the tie-low takes the tie-high's
released net ``_014833_``, which nothing reads, so that each tie still drives a net. The script then checks that no
cell changed master, place or orientation.

Ten nets are touched. The wires come off five of them and they are routed again, the decode keeps its wires and
gains branches, and four nets are new:

.. list-table::
   :header-rows: 1

   * - Net
     - Kind
     - Wires before
     - Wires after
   * - ``_055750_``, ``commit_refused``'s released next state
     - routed again
     - M2 1, M3 1
     - M1 1, M2 2, M3 3, M4 2
   * - ``_059712_``, ``grid_refused``'s released next state
     - routed again
     - M2 1, M3 1
     - M1 1, M2 3, M3 2, M4 1
   * - ``spare_51_zero``, the cluster's tie-low net
     - routed again
     - M2 11, M3 4
     - M1 2, M2 3, M3 8, M4 3
   * - ``spare_51_one``, the cluster's tie-high net
     - routed again
     - M2 11, M3 3, M4 1
     - M1 2, M2 7, M3 3, M4 2
   * - ``u_ring.g_metal_revision[0].u_bit.tie_low``, revision bit 0
     - routed again
     - M2 3, M3 1
     - M1 1, M2 3, M3 2, M4 1
   * - ``_048200_``, the ``ERROR_CLEAR`` decode
     - keeps its wires, new branches
     - M2 2, M3 2, M4 2, M5 1
     - M1 1, M2 4, M3 5, M4 4, M5 1
   * - ``eco2_commit_refused_released_n``, ``eco2_grid_refused_released_n``
     - new
     -
     - M2 1 each
   * - ``eco2_commit_refused_next``
     - new
     -
     - M2 2, M3 2, M4 1
   * - ``eco2_grid_refused_next``
     - new
     -
     - M1 1, M2 1, M3 2, M4 1

Counts are wire segments by layer. ``_014833_`` changes its driver and has no wire.

Routing with the upper masks held
---------------------------------

The router would move neighbours and clock trunks on a routed database, so ``eco/eco2_route.tcl`` routes in a
session of its own on the edited DEF. Every net but the ten becomes special wiring of the same shapes, which the
router keeps out of. The decode's M5 jumper would be taken up by a top routing layer of M4, so the top layer is M5
and M5 is blocked over the touched nets' cells and 10 um around them, except 0.2 um around the decode's own M5
shapes. The session stops on a router violation of a touched net and on any change of a touched net's shapes from
V4 up. The router reported 1,605 markers between held wires and the M5 blockage, which it cannot change, and none
on a touched net. ``eco/eco2_splice.py`` puts the ten nets' routed entries into the edited DEF, after it checks
that no other net has wires in the routed DEF, and ``eco/eco2_final.tcl`` writes the final database, netlist and
parasitics.

``make eco-layers`` compares the ECO's DEF with the release 1.4 DEF. Cells, pins and supply wiring are equal, and
only the ten touched nets differ, with bits 1 to 3 of the revision unchanged:

::

    layers: COMPONENTS the same
    layers: PINS the same
    layers: SPECIALNETS the same
    layers: M1: 18 shapes removed, 30 added, on 10 nets
    layers: V1: 18 shapes removed, 21 added, on 10 nets
    layers: M2: 57 shapes removed, 48 added, on 10 nets
    layers: V2: 15 shapes removed, 17 added, on 8 nets
    layers: M3: 27 shapes removed, 63 added, on 8 nets
    layers: V3: 2 shapes removed, 23 added, on 8 nets
    layers: M4: 3 shapes removed, 36 added, on 8 nets

The masks that change are M1, V1, M2, V2, M3, V3 and M4. V0 and the layers below it, V4 and every layer above it,
and the fill are as released. A removed shape may come back split at a new branch, so the counts are of DEF
segments, not of area.

.. image:: ../doc/eco2_edit.png

``doc/eco2_edit.png`` shows the logic cells of the edit's area with only the ten touched nets' wires drawn. The
cluster ``spare_51`` and the two flags sit at the lower left, the decode's driver beside them, and revision bit 0's
net runs up to its tie pair at the upper right.

The frozen check
----------------

``signoff/xtc_one_lane_eco2.toml`` compares the final DEF with the rebuilt release 1.4 DEF:

::

    PASS  frozen       16 of 16 items passed, 206 s
            pass base_layers: 0 changes
            pass ports: 0 changes
            pass pins: 0 changes
            pass pin_order: 0 changes
            pass outline: 0 changes
            pass clock_tree: 0 changes
            pass layer/V4 ... layer/M9 and layer/V5 ... layer/V8: 0 changes each
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=10

Nothing is listed under ``except``.

The sign-off
------------

::

    PASS  lock, size, structure, design, frozen, equiv, placement, crossings, lvs, parasitics, electrical, slack
    PASS  corners, clocks, constrained, exceptions, sdc, grid, coverage, bench, power, ir, macros, rtl, routing
    PASS  gatesim, drc, mutants, goals
          note: not a full proof: 3538 of 39691 compare points rest on 20000 random cycles (rtl)
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's (routing)
          note: the deck ran on 76 of the die's 378 windows; --seed draws others (drc)
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS xtc_one_lane_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The equivalence check proved the final netlist against the synthesized patched copy, both flags included. The bench
(all twelve runs with ``+test=error_clear``) passed on the RTL and, from three random starts and from all ones, on
both netlists. The goals held: 0 cells added, removed, resized and moved, 10 nets rerouted (at most 20), and every
figure of ``clk`` within 3 ps of release 1.4's. Mutants: 27 of 30 and 15 of 20 killed, the survivors of release 1.4.

The project's own checks on the ECO database, with release 1.4's chain list:

::

    PASS scan_shift: 10 chains, 12912 flops (1550/1551 on clk, 451 on ring_clk, 59 on tck)
    PASS reset_check: unknown control samples after reset: rtl_own 0, rtl_together 0, rtl_tck_stopped 0, netlist_own 0, netlist_together 0, netlist_tck_stopped 0
    PASS bist: March C- through the TAP: clean passes all nine RAMs; stuck_ram6 fails RAM 6
    PASS revision: ring run on copies at metal revision 0x4 and 0xB: netlist_4_id_4 reads 58544354; netlist_B_id_B reads 5854435b; netlist_4_id_B fails 3 ID reads against 5854435b
    PASS clock_tree: insertion/skew of clk over 12402 registers: SS 248/26 ps, TT 188/23 ps, FF 157/24 ps (limits 350/80 ps)
    PASS cell_share: SLVT 10.1% of 63511 cells, utilization 54.2%, aspect 2.00:1
    PASS power_workloads: standard cells at TT: power virus 25.67 mW, sustained 23.00 mW (ratio 1.12)
    PASS ir_drop: worst static drop at 1.25 times the power virus (25.6 mW of cells, 19.0 mW of RAMs): VDD 1.40%, VSS 1.35%, limit 3.0%
    check: spares used by the ECO: spare_51_inv spare_51_aoi22 spare_51_nand2 spare_51_nor2
    check: spare nor2       73 cells,   6.39 um2, worst distance 22.6 um (u_ring.commit_settings\[14\]$_DFFE_PP_), 1 used by the ECO
    check: spare inv        73 cells,   3.19 um2, worst distance 22.84 um (u_ring.commit_settings\[20\]$_DFFE_PP_), 1 used by the ECO
    check: 73 spare clusters, 726 cells free and 4 used by the ECO, 87.98 um2, for 62773 logic cells (1.16%)
    checks: 9 passed, 0 failed

The floorplan check found every spare that the ECO did not use whole, tied and open, and each used gate with its
output loaded and no input on a tie that holds its output (the AOI22 keeps ``A2`` and ``B2`` on the tie-high). The
worst distance from a logic cell to a free spare is 22.84 um (inverters), against 21.65 um before the ECO and the
limit of 25 um. The ECO's four gates count as logic cells, hence 62,773 against 62,769.

``check-revision`` moves the nets of the bits that differ from the netlist's own revision 1, so copy 0x4 moves bit
0 back to its tie-low and bit 2 up, and copy 0xB moves bits 1 and 3 up. ``make check-spares-broken`` fails the
floorplan check on a free spare listed as used and on an ECO spare whose ties hold its output at 1.

The sign-off samples DRC windows over the whole die, so ``make eco-drc`` runs the kit's deck on the edit's area,
2 um around every wire of the ten nets, cut from both the release 1.4 GDS and the ECO's, and compares the markers.
It ran in the working checkout, on GDS files streamed from the same DEFs as this run's:

::

    drc: edit area (54.06 103.95) to (80.24 127.90) um
    drc: start clip: 3303 markers in 43 rules
    drc: final clip: 3303 markers in 43 rules
    drc: 0 markers of the start are gone in the ECO
    drc: PASS no marker in the edit area that the start does not have

Both clips carry the same markers, and the comparison judges only those that the ECO's clip adds. With an M2 sliver
of 8 nm added to the ECO's clip (``ECO_DRC_BREAK=sliver``), it fails:

::

    drc: new in the ECO: M2.W.1: 1 markers
    drc: FAIL 1 markers in the edit area that the start does not have

The new tests on the release 1.4 netlists
-----------------------------------------

The patched bench was run on the release 1.4 one-lane netlists, synthesized and final, by the sign-off's gate-level
check with the layout folder pointed at the release 1.4 build (out folder ``eco2-on-r14``):

::

    signoff run signoff/xtc_one_lane_eco2.toml --only gatesim -j 4 -D layout=build/xtc_one_lane --out build/signoff/eco2-on-r14

    FAIL  gatesim      0 of 24 items passed, 1011 s
            fail synth/test=error_clear: fails from seed1, seed2, seed3, ones: BENCH FAIL: ring at edge 23: ID after
                 reset: register 0x00 reads 58544350, expected 58544351 under mask ffffffff
            (and the same first failure in every other run, on both netlists)

Every run reads ``ID`` first, so every run fails there. ``make eco-negative`` then runs all twelve on the release
1.4 final netlist with ``+metal_revision=0``, so that ``ID`` reads pass. The three runs that write ``ERROR_CLEAR``
with a refused flag set fail on the flags alone, and the other nine pass:

::

    eco-negative: +test=ring failed as it should, 8 failures, first: BENCH FAIL: cycle 7206: before the commit of W=1028 sx=6 sy=4 gains=(64,64,64): refused flags not cleared by ERROR_CLEAR (STATUS 00000012)
    eco-negative: +test=narrow failed as it should, 16 failures, first: BENCH FAIL: cycle 35045: before the commit of W=62 sx=5 sy=4 gains=(64,64,64): refused flags not cleared by ERROR_CLEAR (STATUS 00000112)
    eco-negative: +test=error_clear failed as it should, 13 failures, first: BENCH FAIL: cycle 18933: STATUS in the packet after ERROR_CLEAR: STATUS is 0000051b, commit_refused should be 0 and grid_refused 0

``make eco-two-lane`` runs ``+test=error_clear`` of the patched bench at two lanes on the release 1.4 two-lane final
netlist, which stays the two-lane product, and it passes with the flags kept over ``ERROR_CLEAR``. Four mutants of
the patched RTL, each in a scratch copy, failed ``+test=error_clear`` at one lane in the simulator: the clear term
taken as ``clear_write && !clear_busy``, the flags cleared from ``clear_req``, and the new term taken out of either
flag. Those copies are not part of the repository.

Before and after
----------------

Before is release 1.4's one-lane database in run ``release-1.4``, after the ECO database in this run, both from the
sign-off's own figures and the project's clock check.

================================================  ======================  ======================
Figure                                            release 1.4             ECO 2
================================================  ======================  ======================
setup, function mode, SS                          +41.07 ps               +41.07 ps
hold, function mode, FF                           +10.35 ps               +10.35 ps
setup, shift mode, SS                             +595.94 ps              +595.94 ps
hold, shift mode, FF                              +6.61 ps                +6.61 ps
clk arrival at the registers, function, SS        235.31 ps               235.31 ps
clock skew, port skew (sign-off)                  25.5 ps, 10.5 ps        25.5 ps, 10.5 ps
insertion and skew of clk at SS (clock check)     248 ps, 26 ps           248 ps, 26 ps
placed cells, cell area                           63,511, 10,306.7 um2    63,511, 10,306.7 um2
wire length, vias                                 418,501 um, 648,477     418,523 um, 648,503
static IR at the power virus (sign-off)           1.43%                   1.43%
power of the sign-off workload                    54.47 mW                54.47 mW
mutants                                           27 of 30, 15 of 20      27 of 30, 15 of 20
================================================  ======================  ======================

The ring paths through the flags come from the ECO script's own timing on the extracted wires, the slow corner for
setup and the fast one for hold, before the edit (``eco2_before.rpt``) and on the final database
(``eco2_after.rpt``). The two modes read alike, because the flow leaves ``scan_en`` free in both:

=======================================================  ============  ============
Worst path, both modes                                   before        after
=======================================================  ============  ============
setup into ``commit_refused`` at SS                      +9,415.5 ps   +9,370.8 ps
setup into ``grid_refused`` at SS                        +9,480.4 ps   +9,412.9 ps
setup out of the flags at SS                             +9,668.0 ps   +9,667.4 ps
hold into ``grid_refused`` (its scan input) at FF        +26.4 ps      +26.5 ps
hold into ``commit_refused`` (its scan input) at FF      +29.3 ps      +29.3 ps
hold out of the flags at FF                              +29.3 ps      +29.3 ps
=======================================================  ============  ============

::

    after:  63.8  673.6 v _101551_/Y (OA211x2_ASAP7_75t_R)
            20.0  693.6 ^ spare_51_inv/Y (INVx1_ASAP7_75t_R)
            18.2  711.9 v spare_51_aoi22/Y (AOI22x1_ASAP7_75t_R)
                  712.0 v u_ring.commit_refused$_DFFE_PP_/D      slack 9370.8

The worst setup path at SS and the worst hold path at FF of the whole one-lane design, function mode, are the same
before and after (sign-off reports ``timing/func/SS/setup.rpt`` and ``timing/func/FF/hold.rpt``):

::

    Startpoint: u_stage1.u_window.operand[1][0][8]$_DFF_P_
    Endpoint: u_stage1.u_taps.partial_high[0][3][15]$_DFF_P_
                                            1.0799   data arrival time
                                            1.1210   data required time
                                            0.0411   slack (MET)

    Startpoint: u_stage1.u_taps.partial_high[0][2][0]$_DFF_P_
    Endpoint: u_stage1.u_taps.partial_low[0][2][7]$_DFF_P_
                                            0.1703   data arrival time
                                            0.1600   data required time
                                            0.0103   slack (MET)

Scan shift's worst hold at FF runs from ``scan_in[9]`` to ``u_tap.bist_mask[4]``, +6.6 ps, before and after.

Release 1.4's record gave no such excerpts. Those of its two-lane database, from run ``release-1.4``, which release
1.5 keeps as the two-lane product:

::

    Startpoint: u_stage2.u_taps.partial_low[0][2][0]$_DFF_P_
    Endpoint: u_stage2.u_taps.sum_left[0][24]$_DFF_P_
                                            1.0988   data arrival time
                                            1.1325   data required time
                                            0.0337   slack (MET)

    Startpoint: u_stage3.u_taps.partial_high[1][6][0]$_DFF_P_
    Endpoint: u_stage3.u_interp.coeff[43]$_DFF_P_
                                            0.1701   data arrival time
                                            0.1602   data required time
                                            0.0098   slack (MET)

Its worst scan-shift hold at FF runs from ``scan_in[9]`` to ``u_tap.bist_run``, +6.7 ps.

What was not checked
--------------------

The sign-off's DRC ran on 76 of the die's 378 windows, and ``make eco-drc`` covers the edit's area apart from
them. The routing session holds the clock nets' wires to the LEF's spacing, not to their non-default rule's, and
so does the sign-off's routing check. The RTL comparison rests 3,538 compare points on random runs. The ring-path
figures above are the flow's, from one session with both corners, and not the sign-off's. The four mutant copies
were run once and are not kept.
