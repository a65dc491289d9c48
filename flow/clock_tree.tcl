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

# Build the trees of the three clocks, gated branches balanced against the rest. The core clock's root buffer
# lands near the centre of its registers, so the wire from the clk pin on the north edge is the trunk, and it
# routes on M6 and M7 with the other nets above the leaves.
step "building the trees"
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew
set trunk_net [[$block findBTerm clk] getNet]
foreach iterm [$trunk_net getITerms] {
    step "trunk: clk pin to [[$iterm getInst] getName] ([[[$iterm getInst] getMaster] getName])"
}

# Hang each RAM on the register tree. The leaf net of the nearest register that shared its clock net is found,
# and the RAM gets a buffer of its own, of the leaf buffer's size, from the net that feeds that leaf: on the leaf
# itself the RAM's pin load and wire would slow the registers' edges, and its clock would come late. A leaf that
# a clock gate drives is not climbed, so that the RAM stays behind its gate.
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
    set leaf_buffer ""
    foreach iterm [$best getITerms] { if {[$iterm isOutputSignal]} { set leaf_buffer [$iterm getInst] } }
    if {$leaf_buffer eq ""} { error "clock tree: leaf net [$best getName] has no driver" }
    set feed $best
    if {[string match BUF* [[$leaf_buffer getMaster] getName]]} { set feed [[$leaf_buffer findITerm A] getNet] }
    set clock_pin [$ram findITerm clk]
    $clock_pin connect $feed
    set box [$clock_pin getBBox]
    set pin_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set pin_y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set buffer [insert_buffer -buffer_cell [[$leaf_buffer getMaster] getName] -load_pins [get_pins $name/clk] \
                    -location [list $pin_x $pin_y] -buffer_name ram_clock -net_name ram_clock]
    puts [format "  %-40s from %s through %s, %.1f um from its register" $name [$feed getName] [get_full_name $buffer] \
              [ord::dbu_to_microns $best_distance]]
}

# The spare flops are dont_touch from here on, like the other spares since the floorplan: the tree builder has
# joined their clock pins and the scan stitch their chains. Their chain nets stay open to repair, so that hold in
# shift can be mended on the wire between two chain flops. Until now no step could size them, because every
# other scan flop is dont_use, and none could move them, because they are fixed.
set spare_flops [lmap inst [$block getInsts] { expr {[string match spare_*_flop [$inst getName]] ? $inst : [continue]} }]
foreach inst $spare_flops { $inst setDoNotTouch 1 }
step "[llength $spare_flops] spare flops dont_touch"

# Time against the built tree: both modes again, with port budgets from the mean register arrival
step "constraints after the tree"
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement

# Insertion at both corners
step "insertion and skew"
foreach corner {slow fast} { report_clock_latency -clock clk -corner $corner }

# Mean clock arrival of the ring and test registers in shift at FF, with and without their spare flops. The scan
# inputs' port budgets count from it, so the spare flops move the hold of every ring and TAP scan input.
proc shift_arrival {pin clock} {
    with_output_to_variable text { report_arrival -scene shift_fast -digits 3 $pin }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "clock tree: no arrival of $clock at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}
foreach clock {ring_clk tck} {
    set all {}
    set own {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        set time [shift_arrival $pin $clock]
        lappend all $time
        if {![string match spare_*_flop [get_full_name [get_cells -of_objects $pin]]]} { lappend own $time }
    }
    step [format "%s at FF in shift: mean arrival %.1f ps over %d registers, %.1f ps with the %d spare flops" $clock \
              [expr {[tcl::mathop::+ {*}$own] / [llength $own]}] [llength $own] [expr {[tcl::mathop::+ {*}$all] / [llength $all]}] \
              [expr {[llength $all] - [llength $own]}]]
}

# Hold at the RAM data, address and control pins before repair. The RAM views hold each of these pins 50 ps
# after the clock, so a positive slack here already includes the RAM's hold time.
set ram_inputs {}
foreach inst [ram_instances] {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk" && [$iterm getNet] ne "NULL"} {
            lappend ram_inputs [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
}
proc ram_hold_summary {pins} {
    set worst ""
    set failing 0
    foreach pin $pins {
        set slack [get_property $pin slack_min]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
        if {$slack < 0} { incr failing }
    }
    return [list $worst $failing]
}
lassign [ram_hold_summary $ram_inputs] worst failing
step [format "RAM inputs before hold repair: %d pins, worst hold slack %.1f ps, %d failing" [llength $ram_inputs] $worst $failing]

# Repair setup, then hold in both modes at both corners with a margin kept for routing
step "repairing setup"
repair_timing -setup -setup_margin $setup_margin
step "repairing hold"
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells

# Delay each scan input whose hold in shift at FF is under its margin, a buffer at a time before its first flop
estimate_parasitics -placement
for {set chain 0} {$chain < $scan_chains_core + 2} {incr chain} {
    set port [get_ports "scan_in\[$chain\]"]
    for {set added 0} {$added < 8} {incr added} {
        set path [lindex [find_timing_paths -from $port -path_delay min -scene shift_fast] 0]
        if {[get_property $path slack] >= $scan_input_hold_margin} break
        set pin [get_property $path endpoint]
        lassign [inst_center [$block findInst [get_full_name [get_cells -of_objects $pin]]]] x y
        insert_buffer -buffer_cell $scan_input_hold_buffer -load_pins $pin -location [list [ord::dbu_to_microns $x] \
            [ord::dbu_to_microns $y]] -buffer_name scan_hold -net_name scan_hold_net
        estimate_parasitics -placement
    }
    if {$added} { step "scan_in\[$chain\]: $added hold buffers" }
}
detailed_placement
check_placement -verbose
global_connect

# Hold buffers that feed RAM pins, and what they cost
estimate_parasitics -placement
lassign [ram_hold_summary $ram_inputs] worst failing
set ram_buffers {}
foreach pin $ram_inputs {
    set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq "" || ![string match hold* [$driver getName]]} break
        set master [$driver getMaster]
        dict set ram_buffers [$driver getName] [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        set net [[lindex [lmap iterm [$driver getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0] getNet]
    }
}
set ram_buffer_area [tcl::mathop::+ 0.0 {*}[dict values $ram_buffers]]
set hold_buffers [llength [lmap inst [$block getInsts] { expr {[string match hold* [$inst getName]] ? 1 : [continue]} }]]
step [format "RAM inputs after hold repair: worst hold slack %.1f ps, %d failing, %d of %d hold buffers on RAM pins (%.1f um2)" \
          $worst $failing [dict size $ram_buffers] $hold_buffers $ram_buffer_area]

# Hold of each scan input at FF in shift, after repair
for {set chain 0} {$chain < $scan_chains_core + 2} {incr chain} {
    set path [lindex [find_timing_paths -from [get_ports "scan_in\[$chain\]"] -path_delay min -scene shift_fast] 0]
    step [format "scan_in\[%d\] hold at FF in shift %.1f ps, to %s" $chain [get_property $path slack] \
              [get_full_name [get_property $path endpoint]]]
}

report_stage 4_1_clock_tree
save_stage 4_1_clock_tree
