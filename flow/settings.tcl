# Layout settings of xtc, by stage

# Floorplan: the outline is fixed from the routed database of the first full layout, which held 14,635 um2 of
# cells with the clock tree, repair and hold buffers, 176 um2 of taps and 8,411 um2 of RAMs, 23,222 um2 in all.
# At 54% that needs 43,000 um2. A core of 146.88 um (544 rows, on the 2.16 um grid that the rows and the RAMs'
# M4 pin tracks share) by 292.788 um (5,422 sites) gives 43,005 um2 and an aspect of 1.99:1. The taps shrink with
# the rows to about 160 um2, which leaves utilization at 54.0%.
set core_margin 2.16
set core_width 292.788
set core_height 146.88
set macro_halo 2.0
set tap_distance 25
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Pin sides, in um along the core edge from its west or south end
set pin_regions {
    {pix_in_*                 left    4  60}
    {pix_out_*                right  47  95}
    {{ring_* ring_node_id*}   top    36 123}
    {{clk rst_n}              top   140 152}
    {{scan_* test_mode tck trst_n tms tdi tdo} bottom 100 125}
}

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

# Global placement: the target density sits this far over the share of free rows that the cells fill, so
# each stage spreads under its own RAMs instead of packing in the middle
set place_density_margin 0.15

# Power grid: bumps at 50 um pitch from 25 um in from the core corner, VDD and VSS alternating in both
# directions. M8 and M9 carry a VDD and VSS pair every sixth of the bump pitch, so that two straps of each net
# cross under every bump's pad in both directions.
set bump_pitch 50.0
set bump_offset 25.0
set top_strap_width 1.6
set top_strap_spacing 1.0
set top_strap_pitch [expr {$bump_pitch / 6.0}]
set m7_strap_pitch 16.2
set ram_strap_pitch 2.7

# Targets held by the floorplan check: utilization of the final database, the share by which the core chains
# may differ in length, and the top routing layers
set utilization_target 0.54
set chain_balance 0.05
set top_signal_layer M7
set top_supply_layer M9

# Clock tree: SLVT buffers, the skew the tree builder aims at, and the hold margin that repair keeps
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_max_skew 60
set hold_margin 10

# Limits of the clock report: insertion at each corner and skew over the core clock's registers
set clock_insertion_limit 350
set clock_skew_limit 80
