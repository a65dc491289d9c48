# ECO on the routed database of xtc

source flow/common.tcl
set ::clock_tree_built 1
open_stage 6_1_finish both
set_dont_use $kit_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
read_spef $build_dir/6_1_finish.spef
set block [ord::get_db_block]

# Count what fails on the extracted wires: setup and hold in every scene, slew, capacitance and fanout
proc failing {} {
    list setup [expr {[worst_slack -max] < 0}] hold [expr {[worst_slack -min] < 0}] \
        slew [with_test_mode_free { sta::max_slew_violation_count }] capacitance [sta::max_capacitance_violation_count] \
        fanout [sta::max_fanout_violation_count]
}
set found [failing]
step "failing on the routed database: $found"

# Pass the routed database on as the final one when nothing fails. The copies get the current time, since a copy
# keeps its source's date and make would take it as older than its stamp.
if {![tcl::mathop::+ {*}[dict values $found]]} {
    step "nothing to mend"
    foreach suffix {odb def v spef} {
        file copy -force $build_dir/6_1_finish.$suffix $build_dir/6_final.$suffix
        file mtime $build_dir/6_final.$suffix [clock seconds]
    }
    report_stage 6_final
    exit
}

# Take the fill out, note each placed cell's master, and open an incremental route
step "ECO round"
remove_fillers
set before {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { dict set before [$inst getName] [[$inst getMaster] getName] }
}
global_route -start_incremental

# Mend limits first, then setup and hold, keeping the routing margin
with_test_mode_free { repair_design }
repair_timing -setup
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells

# Legalize only the new and resized cells, with the others locked around the placement
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement -verbose

# Route the touched nets again, then fill and join the supplies
global_route -end_incremental
set drc_report [file normalize $build_dir/6_final.drc.rpt]
detailed_route -output_drc $drc_report -verbose 1
filler_placement $filler_cells
global_connect
check_placement -verbose
foreach net {VDD VSS} { check_power_grid -net $net }

# Write before extraction, then time the result
save_stage 6_final
write_verilog -remove_cells $physical_cells $build_dir/6_final.v
extract_parasitics -ext_model_file $kit_rcx_rules
write_spef $build_dir/6_final.spef
read_spef $build_dir/6_final.spef
step "failing after the ECO: [failing]"
report_stage 6_final
