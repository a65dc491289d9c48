# Global route of xtc

source flow/common.tcl
set ::clock_tree_built 1
open_stage 4_1_clock_tree both
set_dont_use $kit_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

# Route, with the crowded places written out. The router writes its reports only to a real path, not through
# the build link.
step "global route"
set congestion_report [file normalize $build_dir/5_1_global_route.congestion.rpt]
global_route -congestion_report_file $congestion_report -verbose

# Time the routes before repair
estimate_parasitics -global_routing
step [format "on the routes: setup WNS %.1f ps, hold WNS %.1f ps" [worst_slack -max] [worst_slack -min]]

# Repair limits, setup and hold on the routed wires, then route the repaired nets again
global_route -start_incremental
step "repairing the design"
with_test_mode_free { repair_design }
step "repairing setup"
repair_timing -setup -setup_margin $setup_margin
step "repairing hold"
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $congestion_report

estimate_parasitics -global_routing
report_stage 5_1_global_route
save_stage 5_1_global_route
