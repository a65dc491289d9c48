# Repair and detailed placement of xtc

source flow/common.tcl
open_stage 3_2_scan_stitch
set_dont_use $kit_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Mend slew, capacitance and fanout, then setup at the slow corner
step "repairing the design"
repair_design
step "repairing setup"
repair_timing -setup

# Legalize
step "detailed placement"
detailed_placement
optimize_mirroring
check_placement -verbose

# Join the supply pins of the new cells
global_connect

estimate_parasitics -placement
report_stage 3_3_detail_place
save_stage 3_3_detail_place
