# Layout settings of xtc, by stage

# Floorplan: the core size, pin regions and bump offsets of the build's outline, and its macro table
set core_margin 2.16
source $::env(FLOW_OUTLINE)
set macro_table $::env(FLOW_MACRO_TABLE)
set macro_halo 2.0
set tap_distance 25
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Routing: signals on M2 to M7. Clock nets above the leaves, among them the trunk from the clk pin, take M6 and
# M7, and the leaf nets take the signal layers.
set signal_layers M2-M7
set clock_layers M6-M7
set routing_adjustment 0.25

# Fill: plain fillers in every flavour, because a gap takes the threshold implant of the cells beside it, and
# no decaps, since they put M1 beside routed wires. Fill and taps have no function and stay out of the netlist.
set filler_cells {}
foreach suffix [dict values $kit_vt_suffix] { lappend filler_cells FILLER_ASAP7_75t_$suffix FILLERxp5_ASAP7_75t_$suffix }
set physical_cells [concat $filler_cells TAPCELL_ASAP7_75t_R]

# Scan
set scan_chains_core 8
set scan_chain_ring 8
set scan_chain_tap 9
set scan_enable_fanout 32
# Hold that each scan input keeps at FF in shift after the clock tree. Its port budget counts from the mean clock
# arrival, and the placement's estimate of the long wire from the port overstates the delay that routing leaves.
set scan_input_hold_margin 20
set scan_input_hold_buffer BUFx2_ASAP7_75t_R

# Spare cells for metal-only fixes: one cluster at each point of a checkerboard lattice of spare_pitch over the
# core, so that no point of the core lies more than spare_pitch (along x plus y) from a lattice point. A point in a
# macro, its halo, an edge strip or a pin-access strip moves to the nearest free stretch of a row; one that lands
# within half a pitch of a cluster already placed is dropped. The pin-access strips run beside each RAM's pin
# edge and along the core's edge in each pin region. Where that leaves a stretch of rows farther than spare_fill_distance from
# every cluster centre, a cluster fills it. Each cluster lies in one row, in this order, 4.48 um long; its gates'
# inputs go to the cluster's tie cells, their outputs stay open, and the scan flop sits on clk and on a core chain.
# The specification's Floorplan section derives the pitch and the count.
set spare_pitch 16.0
set spare_fill_distance 20.0
set spare_edge_keepout 3.0
set spare_pin_keepout 6.0
set spare_ram_pin_keepout 5.0
set spare_distance_limit 25.0
# Spare flops of the register ring and test clocks, placed by the scan stitch among each domain's registers: zones
# of at most twice spare_flop_zone in x plus y and in x minus y, split further until each zone's farthest register
# lies within spare_flop_zone of its pair, with two flops in each zone, clear of the revision pairs. The floorplan
# check holds every register of these clocks within spare_flop_distance of a free spare flop of its own clock,
# which leaves room for legalization. The specification derives both numbers.
set spare_flop_domains {ring_clk ring tck tap}
set spare_flop_zone 30.0
set spare_flop_distance 35.0
set spare_flop_revision_clearance 3.0
set spare_flop_master SDFHx1_ASAP7_75t_R
set spare_flop_tie_master TIELOx1_ASAP7_75t_R
set spare_kinds {
    tie_low  TIELOx1_ASAP7_75t_R
    nand2    NAND2x1_ASAP7_75t_R
    nor2     NOR2x1_ASAP7_75t_R
    inv      INVx1_ASAP7_75t_R
    aoi22    AOI22x1_ASAP7_75t_R
    flop     SDFHx1_ASAP7_75t_R
    oai22    OAI22x1_ASAP7_75t_R
    xor2     XOR2x1_ASAP7_75t_R
    buf      BUFx2_ASAP7_75t_R
    tie_high TIEHIx1_ASAP7_75t_R
}
# Inputs of each kind and the tie that holds them
set spare_inputs {
    nand2 {A tie_low B tie_low}
    nor2  {A tie_low B tie_low}
    inv   {A tie_low}
    aoi22 {A1 tie_high A2 tie_high B1 tie_high B2 tie_high}
    flop  {D tie_low}
    oai22 {A1 tie_high A2 tie_high B1 tie_high B2 tie_high}
    xor2  {A tie_low B tie_low}
    buf   {A tie_low}
}
# The metal revision's tie pairs sit this far below the core's north edge, under the middle of the ring pins'
# region, each pair centred this far past the end of the one before (about 2 um of row between pairs), so that a
# metal change of one bit has room to route past the others
set revision_offset_y 8.0
set revision_spacing 2.16

# Each pair is followed in its row by the bit's buffer, with revision_keepout um of row left empty on either side.
# The bit's net is drawn on M2 along the track revision_track um above the foot of the cells (in their own frame,
# so the same pins are met in either row orientation), over the L, H and A pins, with a V1 on A and one on the pin
# of the bit's value. Both tie pins span 0.070 to 0.200 um there, and a V1 needs 0.011 um of M1 beyond its centre.
set revision_track 0.117
set revision_keepout 0.216

# Global placement: the target density sits this far over the share of free rows that the cells fill, so
# each stage spreads under its own RAMs instead of packing in the middle
set place_density_margin 0.15

# Power grid: bumps at 50 um pitch from the outline's offsets, VDD and VSS alternating in both directions. M8
# and M9 carry a VDD and VSS pair every sixth of the bump pitch, so that two straps of each net cross under every
# bump's pad in both directions.
set bump_pitch 50.0
set top_strap_width 1.6
set top_strap_spacing 1.0
set top_strap_pitch [expr {$bump_pitch / 6.0}]
set m7_strap_pitch 16.2
set ram_strap_pitch 2.7

# Targets held by the floorplan check: utilization of the final database, the share by which the core chains
# may differ in length, and the top routing layers
set utilization_target 0.54
set utilization_limit 0.545
set chain_balance 0.05
set top_signal_layer M7
set top_supply_layer M9

# Clock tree: SLVT buffers, the skew the tree builder aims at, and the hold margin that repair keeps
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_max_skew 60
set hold_margin 10
# Hold repair alone may use the kit's hold buffers, which give more delay for their area than a plain buffer and
# are otherwise barred with the other weak cells
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Setup repair after the tree and on the global routes aims this far past zero. The sign-off's own extraction
# read about 6 ps more slack than the routed estimate, and release 1.4 must stay within 5 ps of release 1.3's
# setup slack at two lanes (+29.0 ps), so paths under 20 ps on the estimate are worked on.
set setup_margin 20

# Limits of the clock report: insertion at each corner and skew over the core clock's registers
set clock_insertion_limit 350
set clock_skew_limit 80
