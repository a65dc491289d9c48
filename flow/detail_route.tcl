# Detailed route of xtc

source flow/common.tcl
set ::clock_tree_built 1
open_stage 5_1_global_route both
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route on the tracks. The router writes its report only to a real path, not through the build link.
step "detailed route"
set drc_report [file normalize $build_dir/5_2_detail_route.drc.rpt]
detailed_route -output_drc $drc_report -verbose 1

# Count the violations left
set violations 0
if {[file exists $drc_report]} {
    set report [open $drc_report]
    foreach line [split [read $report] "\n"] { if {[string match "violation type*" $line]} { incr violations } }
    close $report
}
step "router violations: $violations"

# Check the antennas, which the router cures itself, and bridge any that are left
set antennas [check_antennas -report_file [file normalize $build_dir/5_2_detail_route.antenna.rpt]]
if {$antennas} {
    step "repairing $antennas antenna violations"
    repair_antennas -jumper_only
    detailed_route -output_drc $drc_report -verbose 1
    set antennas [check_antennas]
}
step "antenna violations: $antennas"

# Turn the revision bits' special wiring into routed wires
source flow/revision_wires.tcl
route_revision_wires

# Report on the guides' estimates, and keep the violation counts with the figures
estimate_parasitics -global_routing
report_stage 5_2_detail_route
set record [open $build_dir/5_2_detail_route.figures a]
puts $record "router_violations $violations\nantenna_violations $antennas"
close $record
save_stage 5_2_detail_route
