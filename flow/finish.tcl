# Fill and routed database of xtc

source flow/common.tcl
set ::clock_tree_built 1
open_stage 5_2_detail_route both

# Fill every gap in the rows, keeping the taps, and join the fill to the supplies
step "fill"
filler_placement $filler_cells
global_connect
check_placement -verbose
foreach net {VDD VSS} { check_power_grid -net $net }

# Write the database, DEF and netlist before extraction, which drops the router's patches
save_stage 6_1_finish
write_verilog -remove_cells $physical_cells $build_dir/6_1_finish.v

# Extract the routed wires and time both modes at both corners on them
step "extraction"
extract_parasitics -ext_model_file $kit_rcx_rules
write_spef $build_dir/6_1_finish.spef
read_spef $build_dir/6_1_finish.spef
report_stage 6_1_finish
