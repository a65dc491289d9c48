# Floorplan and scan check of xtc

source flow/common.tcl
set stage $::env(FLOW_STAGE)
set table_file $macro_table
set failures {}
proc fail {text} {
    global failures
    puts "check: FAIL $text"
    lappend failures $text
}
proc um {dbu} { ord::dbu_to_microns $dbu }

open_stage $stage
source flow/revision_wires.tcl
set block [ord::get_db_block]
set core [$block getCoreArea]

# Read the spares and revision bits that an ECO used, from its list (lines "spare NAME" and "revision BIT")
set eco_spares {}
set eco_bits {}
if {[info exists ::env(FLOW_CHECK_ECO_LIST)] && $::env(FLOW_CHECK_ECO_LIST) ne ""} {
    set listing [open $::env(FLOW_CHECK_ECO_LIST)]
    foreach line [split [read $listing] "\n"] {
        if {[string trim $line] eq ""} continue
        if {[regexp {^spare\s+(\S+)\s*$} $line -> name]} {
            lappend eco_spares $name
        } elseif {[regexp {^revision\s+([0-3])\s*$} $line -> bit]} {
            lappend eco_bits $bit
        } else {
            fail "ECO list line \"$line\" names no spare and no revision bit"
        }
    }
    close $listing
    puts "check: ECO list $::env(FLOW_CHECK_ECO_LIST): spares [expr {[llength $eco_spares] ? $eco_spares : "none"}],\
        revision bits [expr {[llength $eco_bits] ? $eco_bits : "none"}]"
}

# A bad input for the check's own test: FLOW_CHECK_BREAK=spare_cluster removes the spare cluster nearest the core's
# centre, domain_spare removes every ring spare flop within the cover distance of one ring register, revision_pair
# moves one revision tie away from its pair, revision_via puts a second V1 on the free site of revision bit 0,
# scan_out_inverted puts one inverter between chain 0's scan-out gate and its port, eco_unused adds to the ECO list the free spare inverter nearest the core's centre, and eco_tied moves the tied
# inputs of the first ECO spare that has any to its cluster's other tie, before anything is checked
if {[info exists ::env(FLOW_CHECK_BREAK)] && $::env(FLOW_CHECK_BREAK) ne ""} {
    set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
    set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
    switch $::env(FLOW_CHECK_BREAK) {
        spare_cluster {
            set nearest ""
            set nearest_distance 0
            foreach inst [$block getInsts] {
                if {![regexp {^(spare_\d+)_flop$} [$inst getName] -> cluster]} continue
                lassign [inst_center $inst] x y
                set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
                if {$nearest eq "" || $distance < $nearest_distance} { set nearest $cluster; set nearest_distance $distance }
            }
            set removed 0
            foreach net [$block getNets] {
                if {[string match ${nearest}_* [$net getName]]} { $net setDoNotTouch 0 }
            }
            foreach inst [$block getInsts] {
                if {[string match ${nearest}_* [$inst getName]]} {
                    $inst setDoNotTouch 0
                    odb::dbInst_destroy $inst
                    incr removed
                }
            }
            puts "check: bad input: removed $removed cells of $nearest"
        }
        domain_spare {
            set register [lindex [lsort [lmap cell [all_registers -clock ring_clk -edge_triggered -cells] {
                set name [get_full_name $cell]
                expr {[string match spare_* $name] ? [continue] : $name}
            }]] 0]
            lassign [inst_center [$block findInst $register]] x y
            set near {}
            foreach inst [$block getInsts] {
                if {![regexp {^(spare_ring_\d+)_flop$} [$inst getName] -> name]} continue
                lassign [inst_center $inst] flop_x flop_y
                if {abs($flop_x - $x) + abs($flop_y - $y) <= [ord::microns_to_dbu $spare_flop_distance]} { lappend near $inst $name }
            }
            set removed {}
            foreach {inst name} $near {
                set zero [[$inst findITerm D] getNet]
                if {$zero ne "NULL"} { $zero setDoNotTouch 0 }
                foreach cell [list $inst [$block findInst ${name}_tie_low]] {
                    if {$cell eq "NULL"} continue
                    $cell setDoNotTouch 0
                    odb::dbInst_destroy $cell
                }
                lappend removed $name
            }
            if {![llength $removed]} { error "check: domain_spare found no ring spare flop near $register" }
            puts "check: bad input: removed [join $removed {, }] within [format %.1f $spare_flop_distance] um of $register"
        }
        revision_pair {
            set inst [$block findInst "u_ring.g_metal_revision\[0\].u_bit.u_high"]
            set box [$inst getBBox]
            $inst setPlacementStatus PLACED
            $inst setLocation [expr {[$box xMin] + [ord::microns_to_dbu 1.08]}] [$box yMin]
            puts "check: bad input: moved [$inst getName] 1.08 um east"
        }
        revision_via {
            set sites [revision_sites 0]
            set swire [odb::dbSWire_create [dict get $sites net] ROUTED]
            odb::dbSBox_create $swire [revision_via] [dict get $sites x_free] [dict get $sites y] NONE
            puts "check: bad input: a second V1 on revision bit 0's free site"
        }
        pin_moved {
            set box [lindex [[lindex [[$block findBTerm scan_en] getBPins] 0] getBoxes] 0]
            set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2 + [ord::microns_to_dbu 0.864]}]]
            set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
            place_pin -pin_name scan_en -layer [[$box getTechLayer] getName] -location [list $x $y]
            puts "check: bad input: moved pin scan_en 0.864 um along its edge"
        }
        scan_out_inverted {
            set gate [$block findInst scan_out_gate_0]
            set out [[$gate findITerm Y] getNet]
            set inner [odb::dbNet_create $block check_scan_out_inverted]
            [$gate findITerm Y] disconnect
            [$gate findITerm Y] connect $inner
            set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_R] check_scan_out_inverter]
            [$inverter findITerm A] connect $inner
            [$inverter findITerm Y] connect $out
            lassign [$gate getLocation] x y
            $inverter setLocation $x $y
            $inverter setPlacementStatus PLACED
            puts "check: bad input: an inverter between scan_out_gate_0 and its port"
        }
        eco_unused {
            set nearest ""
            set nearest_distance 0
            foreach inst [$block getInsts] {
                if {![regexp {^spare_\d+_inv$} [$inst getName]] || [$inst getName] in $eco_spares} continue
                lassign [inst_center $inst] x y
                set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
                if {$nearest eq "" || $distance < $nearest_distance} { set nearest [$inst getName]; set nearest_distance $distance }
            }
            lappend eco_spares $nearest
            puts "check: bad input: ECO list with $nearest added"
        }
        eco_tied {
            set broken ""
            foreach name $eco_spares {
                set inst [$block findInst $name]
                if {$inst eq "NULL" || ![regexp {^(spare_\d+)_} $name -> cluster]} continue
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {![$iterm isInputSignal] || $net eq "NULL"} continue
                    if {![regexp "^${cluster}_(zero|one)\$" [$net getName] -> value]} continue
                    set other [$block findNet "${cluster}_[expr {$value eq "zero" ? "one" : "zero"}]"]
                    foreach object [list $inst $net $other] { $object setDoNotTouch 0 }
                    $iterm disconnect
                    $iterm connect $other
                    lappend broken "[[$iterm getMTerm] getName] to [$other getName]"
                }
                if {[llength $broken]} {
                    puts "check: bad input: moved the tied inputs of $name to the other tie: [join $broken {, }]"
                    break
                }
            }
            if {![llength $broken]} { error "check: eco_tied found no ECO spare with an input on a tie" }
        }
        default {
            error "check: FLOW_CHECK_BREAK is $::env(FLOW_CHECK_BREAK), not spare_cluster, domain_spare, revision_pair,\
                revision_via, pin_moved, scan_out_inverted, eco_unused or eco_tied"
        }
    }
}

# Utilization: cells, taps and macros over the core, fill left out
step "utilization"
set cell_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $filler_cells} continue
    incr cell_area [expr {[$master getWidth] * [$master getHeight]}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {$cell_area / $core_area}]
puts [format "check: utilization %.2f%% of %.0f um2, spares included; target %.0f%% on the final database, below %.1f%%" \
          [expr {100 * $utilization}] [expr {$core_area / 1e6}] [expr {100 * $utilization_target}] [expr {100 * $utilization_limit}]]
if {$utilization >= $utilization_limit} { fail [format "utilization %.2f%% is not below %.1f%%" [expr {100 * $utilization}] [expr {100 * $utilization_limit}]] }
set aspect [expr {double([$core dx]) / [$core dy]}]
if {$aspect < 1.8 || $aspect > 2.2} { fail [format "core aspect %.2f is not about 2:1" $aspect] }

# Macro places and orientations as the table gives them
step "macros against $table_file"
set table [open $table_file]
set rows 0
foreach line [split [read $table] "\n"] {
    if {[string trim $line] eq "" || [string match "#*" $line]} continue
    lassign $line pattern master_name x y orientation
    incr rows
    set matches [lmap inst [ram_instances] {
        expr {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]] ? $inst : [continue]}
    }]
    if {[llength $matches] != 1} { fail "$pattern matches [llength $matches] macros"; continue }
    set inst [lindex $matches 0]
    set width [um [[$inst getMaster] getWidth]]
    set height [um [[$inst getMaster] getHeight]]
    if {$x eq "east"} { set x [expr {[um [$core dx]] - $width}] }
    set y [expr {$y eq "north" ? [um [$core dy]] - $height : 0}]
    set box [$inst getBBox]
    set at_x [expr {[um [$box xMin]] - [um [$core xMin]]}]
    set at_y [expr {[um [$box yMin]] - [um [$core yMin]]}]
    if {abs($at_x - $x) > 0.001 || abs($at_y - $y) > 0.001} {
        fail [format "%s at (%.3f %.3f), table (%.3f %.3f)" [$inst getName] $at_x $at_y $x $y]
    }
    if {[$inst getOrient] ne $orientation} { fail "[$inst getName] faces [$inst getOrient], table $orientation" }
}
close $table
if {$rows != [llength [ram_instances]]} { fail "table has $rows macros, design [llength [ram_instances]]" }

# The grid RAM's x-span holds no south macro
set grid_box [[lindex [lmap inst [ram_instances] { expr {[[$inst getMaster] getName] eq "fakeram7_256x256" ? $inst : [continue]} }] 0] getBBox]
foreach inst [ram_instances] {
    set box [$inst getBBox]
    if {[$box yMin] == [$core yMin] && [$box xMin] < [$grid_box xMax]} { fail "[$inst getName] shares the grid RAM's x-span" }
}

# Keep-outs: no row and no cell within the halo of a macro
step "keep-outs"
set halo [ord::microns_to_dbu $macro_halo]
foreach inst [ram_instances] {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo + 1}]
    set y0 [expr {[$box yMin] - $halo + 1}]
    set x1 [expr {[$box xMax] + $halo - 1}]
    set y1 [expr {[$box yMax] + $halo - 1}]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < $x1 && $x0 < [$row_box xMax] && [$row_box yMin] < $y1 && $y0 < [$row_box yMax]} {
            fail "row [$row getName] lies within the halo of [$inst getName]"
            break
        }
    }
}

# Pins at the places, on the layers, of the hand-off's pin table
step "pins against $::env(FLOW_PIN_TABLE)"
set pin_table [read_pin_table $::env(FLOW_PIN_TABLE)]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name in {VDD VSS}} continue
    if {![dict exists $pin_table $name]} { fail "pin $name is not in the pin table"; continue }
    lassign [dict get $pin_table $name] layer x y
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set at_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set at_y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[[$box getTechLayer] getName] ne $layer || abs($at_x - $x) > 0.0005 || abs($at_y - $y) > 0.0005} {
        fail [format "pin %s is on %s at (%.3f %.3f), not at the pin table's place on %s at (%.3f %.3f)" $name \
                  [[$box getTechLayer] getName] $at_x $at_y $layer $x $y]
    }
}
if {[dict size $pin_table] != [llength [lmap bterm [$block getBTerms] { expr {[$bterm getName] in {VDD VSS} ? [continue] : 1} }]]} {
    fail "the pin table has [dict size $pin_table] pins, the design another count"
}

# Pin sides
step "pins"
set die [$block getDieArea]
foreach region $pin_regions {
    lassign $region names side from to
    foreach port [get_ports $names] {
        set bterm [$block findBTerm [get_full_name $port]]
        foreach bpin [$bterm getBPins] {
            foreach shape [$bpin getBoxes] {
                set cx [expr {([$shape xMin] + [$shape xMax]) / 2}]
                set cy [expr {([$shape yMin] + [$shape yMax]) / 2}]
                set layer [[$shape getTechLayer] getName]
                switch $side {
                    left   { set on [expr {[$shape xMin] == [$die xMin]}]; set along [expr {[um $cy] - [um [$core yMin]]}] }
                    right  { set on [expr {[$shape xMax] == [$die xMax]}]; set along [expr {[um $cy] - [um [$core yMin]]}] }
                    top    { set on [expr {[$shape yMax] == [$die yMax]}]; set along [expr {[um $cx] - [um [$core xMin]]}] }
                    bottom { set on [expr {[$shape yMin] == [$die yMin]}]; set along [expr {[um $cx] - [um [$core xMin]]}] }
                }
                if {!$on || $along < $from || $along > $to} {
                    fail [format "pin %s at %.2f is not on the %s edge from %s to %s um" [$bterm getName] $along $side $from $to]
                }
                if {[[$shape getTechLayer] getRoutingLevel] > [[[ord::get_db_tech] findLayer $top_signal_layer] getRoutingLevel]} {
                    fail "pin [$bterm getName] is on $layer, above $top_signal_layer"
                }
            }
        }
    }
}

# Routing layers of the flow's settings
step "routing layers"
set signal_top [lindex [split $signal_layers -] 1]
set clock_top [lindex [split $clock_layers -] 1]
foreach top [list $signal_top $clock_top] {
    if {[[[ord::get_db_tech] findLayer $top] getRoutingLevel] > [[[ord::get_db_tech] findLayer $top_signal_layer] getRoutingLevel]} {
        fail "routing layer $top is above $top_signal_layer"
    }
}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach shape [$swire getWires] {
            set layer [$shape getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > [[[ord::get_db_tech] findLayer $top_supply_layer] getRoutingLevel]} {
                fail "supply $net has a strap on [$layer getName], above $top_supply_layer"
            }
        }
    }
}

# Scan chains: trace each from its scan input through SI and QN to the gate before its scan output
step "scan chains"
set domain_of {}
foreach clock {clk ring_clk tck} {
    foreach edge {rise fall} {
        foreach cell [all_registers -${edge}_clock $clock -cells] {
            set inst [$block findInst [get_full_name $cell]]
            if {$inst ne "NULL"} { dict set domain_of [$inst getName] $clock }
        }
    }
}
# Loads of a net with the given pin name, seen through the buffers and inverter pairs that repair adds
proc loads_through_buffers {net pin} {
    set found {}
    set pending [list $net 0]
    while {[llength $pending]} {
        set pending [lassign $pending net parity]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|HB)\d?x} $master -> kind]} {
                lappend pending [[$inst findITerm Y] getNet] [expr {$kind eq "INV" ? 1 - $parity : $parity}]
            } elseif {[[$iterm getMTerm] getName] eq $pin && !$parity} {
                lappend found $iterm
            }
        }
    }
    return $found
}
# Nets that a net reaches forward through buffers and inverter pairs, itself included: those of the net's own sense
proc nets_through_buffers {net} {
    set nets [list $net]
    set seen [dict create "$net 0" 1]
    set pending [list $net 0]
    while {[llength $pending]} {
        set pending [lassign $pending net parity]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB\d)x} [[[$iterm getInst] getMaster] getName] -> kind]} continue
            set next [[[$iterm getInst] findITerm Y] getNet]
            set next_parity [expr {$kind eq "INV" ? 1 - $parity : $parity}]
            if {$next eq "NULL" || [dict exists $seen "$next $next_parity"]} continue
            dict set seen "$next $next_parity" 1
            if {!$next_parity} { lappend nets $next }
            lappend pending $next $next_parity
        }
    }
    return $nets
}
# Input port that drives a net, seen back through buffers and inverters
proc source_port {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] } }
        set next ""
        foreach iterm [$net getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {[$iterm isOutputSignal] && [regexp {^(BUF|INV|HB\d)x} $master]} { set next [[[$iterm getInst] findITerm A] getNet] }
        }
        if {$next eq "" || $next eq "NULL"} { return "" }
        set net $next
    }
    return ""
}
set seen {}
set lengths {}
for {set chain 0} {$chain < $scan_chains_core + 2} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set members {}
    while 1 {
        set next [lmap iterm [loads_through_buffers $net SI] { $iterm getInst }]
        if {[llength $next] != 1} break
        set inst [lindex $next 0]
        if {[dict exists $seen [$inst getName]]} { fail "chain $chain loops at [$inst getName]"; break }
        dict set seen [$inst getName] $chain
        lappend members $inst
        set net [[$inst findITerm QN] getNet]
    }
    if {![llength $members]} { fail "chain $chain is missing"; continue }
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set gated 0
    # Timing repair may swap the gate's inputs, so the chain may reach either pin
    foreach {pin other} {A B B A} {
        foreach iterm [loads_through_buffers $net $pin] {
            set gate [$iterm getInst]
            if {![string match AND2* [[$gate getMaster] getName]]} continue
            if {[source_port [[$gate findITerm $other] getNet]] ne "test_mode"} continue
            if {$out_net in [nets_through_buffers [[$gate findITerm Y] getNet]]} { set gated 1 }
        }
    }
    if {!$gated} {
        fail "chain $chain does not end in scan_out\[$chain\] gated by test_mode: its last flop [[lindex $members end] getName]\
            reaches [llength [loads_through_buffers $net A]] A and [llength [loads_through_buffers $net B]] B pins"
    }
    set clocks [lsort -unique [lmap inst $members { expr {[dict exists $domain_of [$inst getName]] ? [dict get $domain_of [$inst getName]] : "none"} }]]
    set want [expr {$chain < $scan_chains_core ? "clk" : ($chain == $scan_chain_ring ? "ring_clk" : "tck")}]
    if {$clocks ne [list $want]} { fail "chain $chain runs on $clocks, not $want" }
    set last [lindex $members end]
    set d_net [[$last findITerm D] getNet]
    foreach iterm [$d_net getITerms] {
        if {[$iterm isOutputSignal] && [dict exists $domain_of [[$iterm getInst] getName]] &&
            [dict get $domain_of [[$iterm getInst] getName]] ne $want} {
            fail "chain $chain ends on a synchronizer's first stage [$last getName]"
        }
    }
    if {[source_port $d_net] in {rst_n ring_rst_n trst_n}} { fail "chain $chain ends on reset synchronizer [$last getName]" }
    if {[string match spare_*_flop [$last getName]]} { fail "chain $chain ends on spare flop [$last getName]" }
    if {$chain < $scan_chains_core} { lappend lengths [llength $members] }
    puts "check: chain $chain on $want, [llength $members] flops"
}
set flops [lmap inst [$block getInsts] { expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]} }]
if {[dict size $seen] != [llength $flops]} { fail "[expr {[llength $flops] - [dict size $seen]}] scan flops are on no chain" }
if {[llength $lengths]} {
    set mean [expr {double([tcl::mathop::+ {*}$lengths]) / [llength $lengths]}]
    foreach length $lengths {
        if {abs($length - $mean) > $chain_balance * $mean} { fail "core chain of $length flops is off the mean of [format %.0f $mean]" }
    }
}

# Spare cells: every cluster whole, fixed and dont_touch (the flops from the clock tree on), its gates' inputs on
# the cluster's ties and their outputs open, its flop on the core clock's tree, on scan_en and on a core chain. A
# spare on the ECO list has instead its output on a net with loads, and an input left on a tie only where the tie
# does not hold the output constant.
step "spare cells"
set stage_order {2_4_spare_cells 3_1_global_place 3_2_scan_stitch 3_3_detail_place 4_1_clock_tree 5_1_global_route
    5_2_detail_route 6_1_finish 6_final}
set flops_kept [expr {[lsearch $stage_order $stage] >= [lsearch $stage_order 4_1_clock_tree]}]
set spare_master [dict create {*}$spare_kinds]
set spare_of {}
set clusters {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_(ring|tap)_\d+_(flop|tie_low)$} [$inst getName]]} { dict set spare_of [$inst getName] 1 }
    if {![regexp {^(spare_\d+)_(\w+)$} [$inst getName] -> cluster kind]} continue
    dict set spare_of [$inst getName] 1
    dict set clusters $cluster $kind $inst
}
if {[dict size $clusters] == 0} { fail "no spare clusters" }
set used_of {}
foreach name $eco_spares {
    if {![dict exists $spare_of $name] || [regexp {_tie_(low|high)$} $name]} {
        fail "the ECO list names $name, which is no spare gate or flop"
        continue
    }
    dict set used_of $name 1
}
# Port behind a net, back through the buffers and inverters of a clock or scan enable tree
proc port_behind {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] } }
        set next ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [regexp {^(BUF|INV|CLKBUF|HB\d)} [[[$iterm getInst] getMaster] getName]]} {
                set next [[[$iterm getInst] findITerm A] getNet]
            }
        }
        if {$next eq "" || $next eq "NULL"} { return "" }
        set net $next
    }
    return ""
}
dict for {cluster cells} $clusters {
    dict for {kind master_name} $spare_master {
        if {![dict exists $cells $kind]} { fail "$cluster has no $kind"; continue }
        set inst [dict get $cells $kind]
        if {[[$inst getMaster] getName] ne $master_name} { fail "[$inst getName] is [[$inst getMaster] getName], not $master_name" }
        if {[$inst getPlacementStatus] ne "FIRM"} { fail "[$inst getName] is [$inst getPlacementStatus], not fixed" }
        if {($kind ne "flop" || $flops_kept) && ![$inst isDoNotTouch]} { fail "[$inst getName] is not dont_touch" }
    }
    if {![dict exists $cells tie_low] || ![dict exists $cells tie_high] || ![dict exists $cells flop]} continue
    set tie_net(tie_low) [[[dict get $cells tie_low] findITerm L] getNet]
    set tie_net(tie_high) [[[dict get $cells tie_high] findITerm H] getNet]
    foreach tie {tie_low tie_high} {
        if {$tie_net($tie) eq "NULL"} { fail "$cluster: $tie drives no net"; continue }
        if {![$tie_net($tie) isDoNotTouch]} { fail "$cluster: net [$tie_net($tie) getName] is not dont_touch" }
        set wanted 0
        dict for {kind pins} $spare_inputs {
            set used [expr {[dict exists $cells $kind] && [dict exists $used_of [[dict get $cells $kind] getName]]}]
            foreach {pin from} $pins {
                if {$from ne $tie} continue
                if {$used && [[[dict get $cells $kind] findITerm $pin] getNet] ne $tie_net($tie)} continue
                incr wanted
            }
        }
        set loads [lmap iterm [$tie_net($tie) getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $loads] != $wanted || [llength [$tie_net($tie) getBTerms]]} {
            fail "$cluster: $tie drives [llength $loads] pins, not the cluster's $wanted"
        }
    }
    dict for {kind pins} $spare_inputs {
        if {![dict exists $cells $kind]} continue
        set inst [dict get $cells $kind]
        if {[dict exists $used_of [$inst getName]]} {
            set inputs {}
            set tied {}
            foreach {pin tie} $pins {
                set net [[$inst findITerm $pin] getNet]
                if {$net eq "NULL"} {
                    fail "[$inst getName]/$pin is open"
                } elseif {$net eq $tie_net(tie_low)} {
                    dict set tied $pin 0
                    lappend inputs "$pin tie-low"
                } elseif {$net eq $tie_net(tie_high)} {
                    dict set tied $pin 1
                    lappend inputs "$pin tie-high"
                } else {
                    lappend inputs "$pin [$net getName]"
                }
            }
            # An input may stay on a tie only where the tie does not control the output
            set moved [lmap {pin tie} $pins { expr {[dict exists $tied $pin] ? [continue] : $pin} }]
            if {![llength $moved]} {
                fail "[$inst getName] is on the ECO list, but every input is still on the cluster's ties"
            } elseif {[dict size $tied]} {
                set lib_pin [lindex [get_lib_pins */[[$inst getMaster] getName]/Y] 0]
                set function [string map {* & + | ! ~} [get_property $lib_pin function]]
                set values {}
                for {set pattern 0} {$pattern < (1 << [llength $moved])} {incr pattern} {
                    set value $tied
                    foreach pin $moved index [lsearch -all $moved *] { dict set value $pin [expr {($pattern >> $index) & 1}] }
                    lappend values [expr "([regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {[dict get $value &]}]) & 1"]
                }
                if {[llength [lsort -unique $values]] < 2} {
                    fail "[$inst getName] is on the ECO list, but its ties hold its output at [lindex $values 0]"
                }
            }
            set outputs {}
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} continue
                set net [$iterm getNet]
                set loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
                if {!$loads} {
                    fail "[$inst getName] is on the ECO list, but its [[$iterm getMTerm] getName] drives no load"
                } else {
                    lappend outputs "[[$iterm getMTerm] getName] [$net getName] ($loads loads)"
                }
            }
            puts "check: [$inst getName] used by the ECO: [join [concat $inputs $outputs] {, }]"
            continue
        }
        foreach {pin tie} $pins {
            if {[[$inst findITerm $pin] getNet] ne $tie_net($tie)} { fail "[$inst getName]/$pin is not on the cluster's $tie" }
        }
        if {$kind eq "flop"} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            if {[llength [[$iterm getNet] getITerms]] > 1 || [llength [[$iterm getNet] getBTerms]]} {
                fail "[$inst getName]/[[$iterm getMTerm] getName] drives logic; a spare's output stays open"
            }
        }
    }
    set flop [dict get $cells flop]
    if {[port_behind [[$flop findITerm CLK] getNet]] ne "clk"} { fail "[$flop getName] is not on the core clock's tree" }
    if {[port_behind [[$flop findITerm SE] getNet]] ne "scan_en"} { fail "[$flop getName] is not on scan_en" }
    if {[dict exists $seen [$flop getName]] && [dict get $seen [$flop getName]] >= $scan_chains_core} {
        fail "[$flop getName] is on chain [dict get $seen [$flop getName]], not a core chain"
    }
}

if {[dict size $used_of]} { puts "check: spares used by the ECO: [dict keys $used_of]" }

# Distance, along x plus y, from every logic cell to the nearest free spare of each kind. Spares are binned by the
# limit, so the nearest within the limit lies in a cell's bin or the eight around it. A spare that an ECO used
# counts as a logic cell.
set bin [ord::microns_to_dbu $spare_distance_limit]
set limit [ord::microns_to_dbu $spare_distance_limit]
set spare_bins {}
set used_kinds {}
dict for {cluster cells} $clusters {
    dict for {kind inst} $cells {
        if {[dict exists $used_of [$inst getName]]} { dict incr used_kinds $kind; continue }
        lassign [inst_center $inst] x y
        dict lappend spare_bins $kind,[expr {$x / $bin}],[expr {$y / $bin}] [list $x $y]
    }
}
set logic {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set free_spare [expr {[dict exists $spare_of [$inst getName]] && ![dict exists $used_of [$inst getName]]}]
    if {[$master isBlock] || $free_spare || [$master getName] in $physical_cells} continue
    if {[$master getType] ne "CORE"} continue
    lappend logic $inst
}
dict for {kind master_name} $spare_master {
    set worst 0
    set worst_cell ""
    set beyond 0
    foreach inst $logic {
        lassign [inst_center $inst] x y
        set bx [expr {$x / $bin}]
        set by [expr {$y / $bin}]
        set best ""
        foreach dx {-1 0 1} {
            foreach dy {-1 0 1} {
                set key $kind,[expr {$bx + $dx}],[expr {$by + $dy}]
                if {![dict exists $spare_bins $key]} continue
                foreach point [dict get $spare_bins $key] {
                    set d [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
                    if {$best eq "" || $d < $best} { set best $d }
                }
            }
        }
        if {$best eq "" || $best > $limit} {
            incr beyond
            if {$best eq ""} { set best [expr {2 * $limit}] }
        }
        if {$best > $worst} { set worst $best; set worst_cell [$inst getName] }
    }
    set master [[ord::get_db] findMaster $master_name]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] * [dict size $clusters]}]
    set used_text [expr {[dict exists $used_kinds $kind] ? ", [dict get $used_kinds $kind] used by the ECO" : ""}]
    puts [format "check: spare %-8s %4d cells, %6.2f um2, worst distance %s um (%s)%s" $kind [dict size $clusters] $area \
              [expr {$worst > $limit ? "over [format %.2f $spare_distance_limit]" : [format %.2f [ord::dbu_to_microns $worst]]}] \
              $worst_cell $used_text]
    if {$beyond} { fail "$beyond logic cells lie over [format %.1f $spare_distance_limit] um from a spare $kind" }
}
set spare_area 0.0
dict for {cluster cells} $clusters {
    dict for {kind inst} $cells {
        if {[dict exists $used_of [$inst getName]]} continue
        set master [$inst getMaster]
        set spare_area [expr {$spare_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
}
set free_cells [expr {[dict size $spare_of] - [dict size $used_of]}]
puts [format "check: %d spare clusters, %d cells%s, %.2f um2, for %d logic cells (%.2f%%)" [dict size $clusters] $free_cells \
          [expr {[dict size $used_of] ? " free and [dict size $used_of] used by the ECO" : ""}] $spare_area [llength $logic] \
          [expr {100.0 * $free_cells / [llength $logic]}]]

# Spare flops of the ring and test clocks: each fixed, dont_touch from the clock tree on, behind its own clock's port,
# on scan_en and on its domain's chain, with D on a tie-low of its own. Every register of the clock lies within
# spare_flop_distance of a free spare flop of that clock; one that an ECO used counts as a register.
step "domain spare flops"
foreach {clock prefix} $spare_flop_domains {
    set chain [expr {$clock eq "ring_clk" ? $scan_chain_ring : $scan_chain_tap}]
    set free {}
    foreach inst [$block getInsts] {
        if {![regexp "^spare_${prefix}_(\\d+)_flop\$" [$inst getName] -> number]} continue
        set name [$inst getName]
        if {[[$inst getMaster] getName] ne $spare_flop_master} { fail "$name is [[$inst getMaster] getName], not $spare_flop_master" }
        if {[$inst getPlacementStatus] ne "FIRM"} { fail "$name is [$inst getPlacementStatus], not fixed" }
        if {$flops_kept && ![$inst isDoNotTouch]} { fail "$name is not dont_touch" }
        if {[port_behind [[$inst findITerm CLK] getNet]] ne $clock} { fail "$name is not on the $clock tree" }
        if {[port_behind [[$inst findITerm SE] getNet]] ne "scan_en"} { fail "$name is not on scan_en" }
        if {![dict exists $seen $name] || [dict get $seen $name] != $chain} {
            fail "$name is on chain [expr {[dict exists $seen $name] ? [dict get $seen $name] : "none"}], not chain $chain"
        }
        if {[dict exists $used_of $name]} {
            puts "check: $name used by the ECO"
            continue
        }
        set tie [$block findInst spare_${prefix}_${number}_tie_low]
        set net [[$inst findITerm D] getNet]
        if {$tie eq "NULL"} { fail "$name has no tie-low of its own"; continue }
        if {[[$tie getMaster] getName] ne $spare_flop_tie_master} { fail "[$tie getName] is [[$tie getMaster] getName], not $spare_flop_tie_master" }
        if {[$tie getPlacementStatus] ne "FIRM" || ![$tie isDoNotTouch]} { fail "[$tie getName] is not fixed and dont_touch" }
        if {$net eq "NULL" || $net ne [[$tie findITerm L] getNet]} { fail "$name/D is not on [$tie getName]"; continue }
        if {![$net isDoNotTouch]} { fail "net [$net getName] is not dont_touch" }
        if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
            fail "[$tie getName] drives [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}] pins, not $name alone"
        }
        lappend free $inst
    }
    if {![llength $free]} { fail "$clock has no free spare flop"; continue }

    set limit [ord::microns_to_dbu $spare_flop_distance]
    set worst 0
    set worst_register ""
    set beyond 0
    set registers 0
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {$inst eq "NULL" || $inst in $free || [[$inst getMaster] isBlock]} continue
        incr registers
        lassign [inst_center $inst] x y
        set best ""
        foreach flop $free {
            lassign [inst_center $flop] flop_x flop_y
            set d [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
            if {$best eq "" || $d < $best} { set best $d }
        }
        if {$best > $limit} { incr beyond }
        if {$best > $worst} { set worst $best; set worst_register [$inst getName] }
    }
    puts [format "check: %s: %d registers, %d free spare flops, worst distance %.2f um (%s), limit %.1f um" $clock $registers \
              [llength $free] [um $worst] $worst_register $spare_flop_distance]
    if {$beyond} { fail [format "%d %s registers lie over %.1f um from a free %s spare flop" $beyond $clock $spare_flop_distance $clock] }
}

# Metal revision: four groups, each a TIELO, a TIEHI and the BUFx2 that reads the bit, abutting in that order in
# one row, fixed and dont_touch. A bit reads 0 with the tie-low on the buffer's input and the tie-high's output
# open, and a bit on the ECO list reads 1 the other way round. The buffer's input is one M2 wire over both tie pins
# on one track, with one V1 on the buffer's A and exactly one on a tie, that of the bit's value. No other net has a
# shape within spacing of the free site, where a later V1 sets the other value.
step "metal revision"

# Shapes of a net's wires and special wiring as {layer xMin yMin xMax yMax}, vias as their layers' boxes
proc net_shapes {net} {
    set shapes {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set walker [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $walker begin $wire
        while {[$walker next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                foreach box [$via getBoxes] {
                    lappend shapes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                                        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                }
            } else {
                lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                lassign [$sbox getViaXY] x y
                set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
                foreach box [$via getBoxes] {
                    lappend shapes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                                        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                }
            } else {
                lappend shapes [list [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
        }
    }
    return $shapes
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# Boxes of one V1 at a site: the cut and its M1 and M2 pads
set via_boxes {}
foreach box [[revision_via] getBoxes] {
    dict set via_boxes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc site_box {layer x y {margin 0}} {
    global via_boxes
    lassign [dict get $via_boxes $layer] x0 y0 x1 y1
    list [expr {$x + $x0 - $margin}] [expr {$y + $y0 - $margin}] [expr {$x + $x1 + $margin}] [expr {$y + $y1 + $margin}]
}

set free_sites {}
for {set bit 0} {$bit < 4} {incr bit} {
    set prefix "u_ring.g_metal_revision\[$bit\].u_bit"
    set low [$block findInst "$prefix.u_low"]
    set high [$block findInst "$prefix.u_high"]
    set buffer [$block findInst "$prefix.u_buffer"]
    if {$low eq "NULL" || $high eq "NULL" || $buffer eq "NULL"} { fail "revision bit $bit lacks its tie pair or buffer"; continue }
    set masters [lmap inst [list $low $high $buffer] { [$inst getMaster] getName }]
    if {$masters ne {TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R BUFx2_ASAP7_75t_R}} {
        fail "revision bit $bit is [join $masters {, }], not a TIELO, TIEHI and BUFx2"
    }
    set low_box [$low getBBox]
    set high_box [$high getBBox]
    set buffer_box [$buffer getBBox]
    if {[$low_box yMin] != [$high_box yMin] || [$low_box xMax] != [$high_box xMin]} {
        fail "revision bit $bit: its ties do not abut in one row"
    }
    if {[$buffer_box yMin] != [$high_box yMin] || [$high_box xMax] != [$buffer_box xMin]} {
        fail "revision bit $bit: its buffer does not abut the tie-high"
    }
    foreach inst [list $low $high $buffer] {
        if {[$inst getPlacementStatus] ne "FIRM"} { fail "[$inst getName] is not fixed" }
        if {![$inst isDoNotTouch]} { fail "[$inst getName] is not dont_touch" }
    }

    # Pick the tie that drives the buffer and the one left open
    set low_net [[$low findITerm L] getNet]
    set high_net [[$high findITerm H] getNet]
    set bit_net [[$buffer findITerm A] getNet]
    set value [expr {$bit in $eco_bits}]
    if {$value} {
        lassign [list tie-high $high $high_net tie-low $low $low_net] driver_name driver driver_net open_name open open_net
    } else {
        lassign [list tie-low $low $low_net tie-high $high $high_net] driver_name driver driver_net open_name open open_net
    }

    # Check the bit's net, the open tie and what the buffer drives
    if {$bit_net eq "NULL" || $bit_net ne $driver_net} {
        fail "revision bit $bit: the buffer's input is not on the $driver_name's output"
        continue
    }
    if {![$bit_net isDoNotTouch]} { fail "revision bit $bit: net [$bit_net getName] is not dont_touch" }
    if {[llength [$bit_net getITerms]] != 2 || [llength [$bit_net getBTerms]]} {
        fail "revision bit $bit: net [$bit_net getName] joins more than the $driver_name and the buffer"
    }
    if {$open_net ne "NULL" && ([llength [$open_net getITerms]] > 1 || [llength [$open_net getBTerms]])} {
        fail "revision bit $bit: the $open_name's output is not open"
    }
    set value_net [[$buffer findITerm Y] getNet]
    set loads [expr {$value_net eq "NULL" ? {} : [lmap iterm [$value_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]}]
    if {![llength $loads]} { fail "revision bit $bit: the buffer's output reaches no logic" }
    foreach iterm $loads {
        set master [[[$iterm getInst] getMaster] getName]
        if {[regexp {^TIE} $master] || [dict exists $spare_of [[$iterm getInst] getName]]} {
            fail "revision bit $bit: the buffer's output reaches [[$iterm getInst] getName] ($master), not read logic"
        }
    }

    # Check the drawn net: one M2 over both tie sites, a V1 on A and one on the tie of the bit's value
    if {[catch {revision_sites $bit} sites]} { fail "revision bit $bit: $sites"; continue }
    set y [dict get $sites y]
    set shapes [net_shapes $bit_net]
    set covered 0
    foreach shape $shapes {
        lassign $shape layer
        if {$layer ne "M2"} continue
        set box [lrange $shape 1 4]
        set inside 1
        foreach x [list [dict get $sites x_low] [dict get $sites x_high]] {
            lassign [site_box M2 $x $y] x0 y0 x1 y1
            lassign $box bx0 by0 bx1 by1
            if {$bx0 > $x0 || $bx1 < $x1 || $by0 > $y0 || $by1 < $y1} { set inside 0 }
        }
        if {$inside} { set covered 1 }
    }
    if {!$covered} { fail "revision bit $bit: no M2 shape of [$bit_net getName] covers both tie sites on one track" }
    set tie_cuts {}
    set buffer_cut 0
    foreach shape $shapes {
        lassign $shape layer
        if {$layer ne "V1"} continue
        set box [lrange $shape 1 4]
        foreach role {low high} {
            if {[overlaps $box [site_box V1 [dict get $sites x_$role] $y [ord::microns_to_dbu 0.018]]]} { lappend tie_cuts $role }
        }
        if {[overlaps $box [site_box V1 [dict get $sites x_buffer] $y]]} { set buffer_cut 1 }
    }
    set value_role [expr {$value ? "high" : "low"}]
    set free_role [expr {$value ? "low" : "high"}]
    if {[llength $tie_cuts] != 1 || [lindex $tie_cuts 0] ne $value_role} {
        fail "revision bit $bit: [llength $tie_cuts] V1 cuts join [$bit_net getName] to the ties\
            ([expr {[llength $tie_cuts] ? [join $tie_cuts {, }] : "none"}]), not one on the $driver_name"
    }
    if {!$buffer_cut} { fail "revision bit $bit: no V1 joins [$bit_net getName] to the buffer's A" }
    dict set free_sites $bit [list $bit_net [dict get $sites x_$free_role] $y]
}

# Other nets near each free site, within the spacing of its cut and its pads
set spacing {}
foreach layer {M1 V1 M2} { dict set spacing $layer [[[ord::get_db_tech] findLayer $layer] getSpacing] }
set window [ord::microns_to_dbu 0.2]
set near {}
foreach net [$block getNets] {
    set boxes {}
    set wire [$net getWire]
    if {$wire ne "NULL"} { lappend boxes [$wire getBBox] }
    foreach swire [$net getSWires] { foreach sbox [$swire getWires] { lappend boxes [$sbox getBox] } }
    foreach box $boxes {
        set hit 0
        dict for {bit entry} $free_sites {
            lassign $entry bit_net x y
            if {$net eq $bit_net} continue
            if {[overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
                     [list [expr {$x - $window}] [expr {$y - $window}] [expr {$x + $window}] [expr {$y + $window}]]]} {
                set hit 1
            }
        }
        if {$hit} { lappend near $net; break }
    }
}
dict for {bit entry} $free_sites {
    lassign $entry bit_net x y
    set crowding {}
    foreach net $near {
        if {$net eq $bit_net} continue
        foreach shape [net_shapes $net] {
            lassign $shape layer
            if {![dict exists $spacing $layer]} continue
            if {[overlaps [lrange $shape 1 4] [site_box $layer $x $y [dict get $spacing $layer]]]} {
                lappend crowding "[$net getName] on $layer"
            }
        }
    }
    if {[llength $crowding]} {
        fail "revision bit $bit: other nets lie within spacing of the free site at\
            ([format %.3f [um $x]] [format %.3f [um $y]]): [join [lsort -unique $crowding] {, }]"
    }
    puts [format "check: revision bit %d reads %d: the %s drives the buffer through one M2 and its V1, free V1 site\
        at (%.3f %.3f) clear" $bit [expr {$bit in $eco_bits}] [expr {$bit in $eco_bits ? "tie-high" : "tie-low"}] [um $x] [um $y]]
}

if {[llength $failures]} {
    puts "check: [llength $failures] failures"
    exit 1
}
puts "check: floorplan and scan of $stage passed"
