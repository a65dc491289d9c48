# Scan chains and scan enable tree of xtc

source flow/common.tcl
open_stage 3_1_global_place
set block [ord::get_db_block]
set db [ord::get_db]

# Net on a pin, made if the pin has none
proc pin_net {inst pin} {
    global block
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Driver of a net, seen through buffers and inverters
proc source_of {net} {
    for {set depth 0} {$depth < 6} {incr depth} {
        if {[llength [$net getBTerms]]} {
            foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] } }
        }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} { return {none ""} }
        set inst [$driver getInst]
        set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $inputs] != 1 || [string match SDFH* [[$inst getMaster] getName]]} { return [list inst $inst] }
        set net [[lindex $inputs 0] getNet]
        if {$net eq "NULL"} { return {none ""} }
    }
    return {none ""}
}

# Sort scan flops into their clock domains, falling-edge ones apart
step "scan flops by domain"
set domain_of {}
foreach clock {clk ring_clk tck} {
    foreach edge {rise fall} {
        foreach cell [all_registers -${edge}_clock $clock -cells] {
            set inst [$block findInst [get_full_name $cell]]
            if {$inst ne "NULL" && [string match SDFH* [[$inst getMaster] getName]]} {
                dict set domain_of [$inst getName] [list $clock $edge]
            }
        }
    }
}
set flops [lmap inst [$block getInsts] { expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]} }]
foreach inst $flops {
    if {![dict exists $domain_of [$inst getName]]} { error "scan: [$inst getName] has no clock" }
}

# First stages of synchronizers: D comes from a port or from a flop of another clock. No chain may end on one.
set first_stages {}
foreach inst $flops {
    set clock [lindex [dict get $domain_of [$inst getName]] 0]
    lassign [source_of [[$inst findITerm D] getNet]] kind source
    if {$kind eq "port" && [lsearch -exact {rst_n ring_rst_n trst_n} $source] >= 0} {
        dict set first_stages [$inst getName] 1
    } elseif {$kind eq "inst" && [dict exists $domain_of [$source getName]] &&
              [lindex [dict get $domain_of [$source getName]] 0] ne $clock} {
        dict set first_stages [$inst getName] 1
    }
}
step "[llength $flops] scan flops, [dict size $first_stages] synchronizer first stages"

# Order flops as a snake over bands of the die, west to east in one band and back in the next
set band_height [ord::microns_to_dbu 10.0]
proc snake {insts} {
    global band_height
    set keyed {}
    foreach inst $insts {
        lassign [inst_center $inst] x y
        set band [expr {$y / $band_height}]
        lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# Split the core clock's flops into strips west to east, each strip one chain of near equal length
set core_flops [lmap inst $flops { expr {[lindex [dict get $domain_of [$inst getName]] 0] eq "clk" ? $inst : [continue]} }]
set by_x [lsort -integer -index 0 [lmap inst $core_flops { list [lindex [inst_center $inst] 0] $inst }]]
set chains {}
set total [llength $by_x]
for {set chain 0} {$chain < $scan_chains_core} {incr chain} {
    set first [expr {$chain * $total / $scan_chains_core}]
    set last [expr {($chain + 1) * $total / $scan_chains_core - 1}]
    dict set chains $chain [lmap entry [lrange $by_x $first $last] { lindex $entry 1 }]
}
dict set chains $scan_chain_ring [lmap inst $flops { expr {[lindex [dict get $domain_of [$inst getName]] 0] eq "ring_clk" ? $inst : [continue]} }]
dict set chains $scan_chain_tap [lmap inst $flops { expr {[lindex [dict get $domain_of [$inst getName]] 0] eq "tck" ? $inst : [continue]} }]

# Stitch each chain: falling-edge flops first, then the flops of each clock gate together in a snake, so that
# few shift paths cross between branches of the tree, and never ending on a synchronizer's first stage
set test_mode [[$block findBTerm test_mode] getNet]
set report [open $build_dir/scan_chains.txt w]
dict for {chain members} $chains {
    if {![llength $members]} { error "scan: chain $chain is empty" }
    set falling [lmap inst $members { expr {[lindex [dict get $domain_of [$inst getName]] 1] eq "fall" ? $inst : [continue]} }]
    set rising [lmap inst $members { expr {[lindex [dict get $domain_of [$inst getName]] 1] eq "rise" ? $inst : [continue]} }]
    set order {}
    foreach group [list $falling $rising] {
        set by_clock_net {}
        foreach inst $group { dict lappend by_clock_net [[[$inst findITerm CLK] getNet] getName] $inst }
        foreach clock_net [lsort [dict keys $by_clock_net]] { lappend order {*}[snake [dict get $by_clock_net $clock_net]] }
    }
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        if {![dict exists $first_stages [[lindex $order $index] getName]]} break
    }
    if {$index < 0} { error "scan: chain $chain holds only synchronizer first stages" }
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

    # Scan input port to the first flop, each QN to the next SI
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [pin_net $inst QN]
    }

    # Scan output: the chain's end gated by test_mode, in place of the RTL's tie-off
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set tie [$iterm getInst]
            $iterm disconnect
            if {[llength [lmap other [$tie getITerms] { expr {[$other getNet] ne "NULL" && [$other isOutputSignal] ? $other : [continue]} }]] == 0} {
                odb::dbInst_destroy $tie
            }
        }
    }
    set gate [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_R] "scan_out_gate_$chain"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $test_mode
    [$gate findITerm Y] connect $port_net
    lassign [inst_center [lindex $order end]] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED

    set clock [lindex [dict get $domain_of [[lindex $order 0] getName]] 0]
    puts $report "chain $chain clock $clock length [llength $order] falling [llength $falling] first [[lindex $order 0] getName] last [[lindex $order end] getName]"
    step "chain $chain on $clock: [llength $order] flops"
}
close $report

# Buffer scan_en as a tree: groups of loads in snake order, each under one buffer near its loads, level by level
step "scan enable tree"
set net [[$block findBTerm scan_en] getNet]

# Take out the buffers and inverter pairs that placement put on scan_en, so that the tree below follows the
# final loads. A load behind an odd number of inverters keeps one inverter of its own.
set loads {}
set inverted_loads {}
set pending [list $net 0]
set visited {}
set removed 0
while {[llength $pending]} {
    set pending [lassign $pending current parity]
    if {$current ne $net} { lappend visited $current }
    foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV)x} $master -> kind] && [llength [$inst getITerms]] <= 4} {
            lappend pending [[$inst findITerm Y] getNet] [expr {$kind eq "INV" ? 1 - $parity : $parity}]
            $iterm disconnect
            odb::dbInst_destroy $inst
            incr removed
        } elseif {$parity} {
            lappend inverted_loads $iterm
        } else {
            lappend loads $iterm
        }
    }
}
foreach iterm [concat $loads $inverted_loads] {
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
}
foreach old $visited { if {[llength [$old getITerms]] == 0} { odb::dbNet_destroy $old } }
if {[llength $inverted_loads]} {
    set inverter [odb::dbInst_create $block [$db findMaster INVx4_ASAP7_75t_R] scan_en_inverter]
    set inverted [odb::dbNet_create $block scan_en_inverted]
    [$inverter findITerm A] connect $net
    [$inverter findITerm Y] connect $inverted
    foreach iterm $inverted_loads { $iterm disconnect; $iterm connect $inverted }
    lassign [inst_center [[lindex $inverted_loads 0] getInst]] x y
    $inverter setLocation $x $y
    $inverter setPlacementStatus PLACED
}
step "scan enable: [llength $loads] loads, [llength $inverted_loads] inverted, $removed placement cells taken out"
set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
set level 0
while {[llength $loads] > $scan_enable_fanout} {
    incr level
    set owners [snake [lmap iterm $loads { $iterm getInst }]]
    set by_inst {}
    foreach iterm $loads { dict lappend by_inst [[$iterm getInst] getName] $iterm }
    set ordered {}
    foreach inst $owners { lappend ordered {*}[dict get $by_inst [$inst getName]] }
    set drivers {}
    for {set start 0} {$start < [llength $ordered]} {incr start $scan_enable_fanout} {
        set group [lrange $ordered $start [expr {$start + $scan_enable_fanout - 1}]]
        # The net needs a name apart from its buffer's: SPEF reads "name:pin" of a net and an instance that share a
        # name as a node inside the net, and the driver is then left without parasitics.
        set name "scan_en_tree_${level}_[llength $drivers]"
        set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_R] $name]
        set branch [odb::dbNet_create $block ${name}_net]
        set xs 0; set ys 0
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $branch
            lassign [inst_center [$iterm getInst]] x y
            incr xs $x; incr ys $y
        }
        [$buffer findITerm Y] connect $branch
        [$buffer findITerm A] connect $net
        $buffer setLocation [expr {$xs / [llength $group]}] [expr {$ys / [llength $group]}]
        $buffer setPlacementStatus PLACED
        lappend drivers [$buffer findITerm A]
    }
    step "scan enable level $level: [llength $drivers] buffers"
    set loads $drivers
}

# Join the supply pins of the new cells
global_connect

save_stage 3_2_scan_stitch
