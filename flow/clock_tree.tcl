# Clock tree of xtc

source flow/common.tcl
open_stage 3_3_detail_place both
set_dont_use $kit_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Take the RAM clock pins off their nets, so that the tree builder does not give them a macro tree of their own;
# they join the register tree once it stands
step "RAM clock pins"
set ram_clocks {}
foreach inst [ram_instances] {
    set iterm [$inst findITerm clk]
    dict set ram_clocks [$inst getName] [$iterm getNet]
    $iterm disconnect
}

# Trees of the three clocks, gated branches balanced against the rest. The core clock's root buffer lands
# near the centre of its registers, so the port wire from the north edge is the trunk.
step "building the trees"
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew

# Route the trunk from the clk pin to the root of its tree on M6 and M7
set trunk_net [[$block findBTerm clk] getNet]
set_net_routing -layers $clock_trunk_layers [get_nets [$trunk_net getName]]
foreach iterm [$trunk_net getITerms] {
    step "trunk: clk pin to [[$iterm getInst] getName] ([[[$iterm getInst] getMaster] getName])"
}

# Hang each RAM on the leaf net of the nearest register that shared its clock net
step "RAMs onto the register tree"
dict for {name old_net} $ram_clocks {
    set ram [$block findInst $name]
    lassign [inst_center $ram] ram_x ram_y
    set best ""
    set best_distance 0
    set pending [list $old_net]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                lassign [inst_center $inst] x y
                set distance [expr {abs($x - $ram_x) + abs($y - $ram_y)}]
                if {$best eq "" || $distance < $best_distance} { set best $net; set best_distance $distance }
            } elseif {[regexp {^(BUF|INV)x} $master]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    if {$best eq ""} { error "clock tree: no register shares the clock of $name" }
    [$ram findITerm clk] connect $best
    puts [format "  %-40s on %s, %.1f um from its register" $name [$best getName] [ord::dbu_to_microns $best_distance]]
}

# Time against the built tree: the constraints again, with port budgets from the mean register arrival
step "constraints after the tree"
set ::clock_tree_built 1
read_sdc $sdc_func
estimate_parasitics -placement

# Insertion and skew of the core clock at SS
step "insertion and skew"
report_clock_skew -setup
report_clock_min_period

# Repair setup at the slow corner and hold at both, with the margin kept for routing
step "repairing setup"
repair_timing -setup
step "repairing hold"
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage 4_1_clock_tree
save_stage 4_1_clock_tree
