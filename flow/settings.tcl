# Layout settings of xtc, by stage

# Floorplan: the synthesized netlist holds 13,624 um2 of cells and 16,336 flops. The scan swap adds 0.073 um2 a
# flop, layout adds about 15% and the taps 160 um2, which with 8,411 um2 of RAMs gives 25,600 um2 on the final
# database, so 54% needs 47,400 um2: 5727 sites by 568 rows, with both RAM heights on the 2.16 um grid that the
# rows and the RAMs' M4 pin tracks share
set core_margin 2.16
set core_width 309.258
set core_height 153.36
set macro_halo 2.0
set tap_distance 25
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Pin sides, in um along the core edge from its west or south end
set pin_regions {
    {pix_in_*                 left    4  64}
    {pix_out_*                right  50 100}
    {{ring_* ring_node_id*}   top    38 130}
    {{clk rst_n}              top   148 160}
    {{scan_* test_mode tck trst_n tms tdi tdo} bottom 105 132}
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
# directions, each row and column carried by a VDD and VSS pair of M8 and M9 straps
set bump_pitch 50.0
set bump_offset 25.0
set top_strap_width 1.6
set top_strap_spacing 1.0
set top_strap_pitch [expr {$bump_pitch / 2.0}]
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
