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
set block [ord::get_db_block]
set core [$block getCoreArea]

# Utilization: cells, taps and macros over the core
step "utilization"
set cell_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    incr cell_area [expr {[$master getWidth] * [$master getHeight]}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {$cell_area / $core_area}]
puts [format "check: utilization %.1f%% of %.0f um2, target %.0f%% on the final database" \
          [expr {100 * $utilization}] [expr {$core_area / 1e6}] [expr {100 * $utilization_target}]]
if {$utilization > $utilization_target} { fail [format "utilization %.1f%% is over the target" [expr {100 * $utilization}]] }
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
            if {[[$iterm getMTerm] getName] eq $pin && !$parity} {
                lappend found $iterm
            } elseif {[regexp {^(BUF|INV)x} $master -> kind]} {
                lappend pending [[$inst findITerm Y] getNet] [expr {$kind eq "INV" ? 1 - $parity : $parity}]
            }
        }
    }
    return $found
}
# Nets that a net reaches forward through buffers, itself included
proc nets_through_buffers {net} {
    set nets [list $net]
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![string match BUFx* [[[$iterm getInst] getMaster] getName]]} continue
            set next [[[$iterm getInst] findITerm Y] getNet]
            if {$next ne "NULL" && $next ni $nets} {
                lappend nets $next
                lappend pending $next
            }
        }
    }
    return $nets
}
# Input port that drives a net, seen back through buffers and inverters
proc source_port {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] } }
        set next ""
        foreach iterm [$net getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {[$iterm isOutputSignal] && [regexp {^(BUF|INV)x} $master]} { set next [[[$iterm getInst] findITerm A] getNet] }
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
    foreach iterm [loads_through_buffers $net A] {
        set gate [$iterm getInst]
        if {![string match AND2* [[$gate getMaster] getName]]} continue
        if {[source_port [[$gate findITerm B] getNet]] ne "test_mode"} continue
        if {$out_net in [nets_through_buffers [[$gate findITerm Y] getNet]]} { set gated 1 }
    }
    if {!$gated} { fail "chain $chain does not end in scan_out\[$chain\] gated by test_mode" }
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

if {[llength $failures]} {
    puts "check: [llength $failures] failures"
    exit 1
}
puts "check: floorplan and scan of $stage passed"
