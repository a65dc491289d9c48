# Repair and detailed placement of xtc

source flow/common.tcl
open_stage 3_2_scan_stitch
set_dont_use $kit_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Put a buffer on every port that switches, so that no port meets logic or a register directly
step "buffering the ports"
buffer_ports

# buffer_ports leaves out the ports that this mode holds constant, such as the scan outputs, which switch in
# shift mode: give each port that still meets other cells a buffer of its own. Clock ports keep their trees.
set port_buffer BUFx2_ASAP7_75t_R
set clock_ports {}
foreach clock [all_clocks] { foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] } }
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} continue
    set bare [lmap iterm [$net getITerms] {
        expr {[regexp {^(BUF|INV)x} [[[$iterm getInst] getMaster] getName]] ? [continue] : $iterm}
    }]
    if {[llength $bare]} {
        insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name port_buffer -net_name port_net
    }
}

# Mend slew, capacitance and fanout, then setup at the slow corner
step "repairing the design"
with_test_mode_free { repair_design }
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
