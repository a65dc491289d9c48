# Scan chains and scan enable tree of xtc

source flow/common.tcl
open_stage 3_1_global_place
set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
proc dbu {um} { ord::microns_to_dbu $um }
proc um {dbu} { ord::dbu_to_microns $dbu }

# Spare flops of the register ring and test clocks, among their domain's placed registers. Each domain's registers
# are split into zones of at most twice spare_flop_zone in u = x + y and v = x - y, and each zone gets two abutting
# flops, each with a tie-low of its own on D, at the free place nearest its farthest register along x plus y. Where
# the rows are free that is the centre of the zone's spread in u and v.
step "domain spare flops"

# Stretches of each row taken by fixed cells, the pin-access strips and the revision pairs with their clearance
set rows [lsort -integer -index 0 [lmap row [$block getRows] {
    set box [$row getBBox]
    list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$row getOrient]
}]]
set taken {}
proc take {x0 y0 x1 y1} {
    global rows taken
    foreach entry $rows {
        lassign $entry row_y0 row_y1
        if {$row_y0 < $y1 && $y0 < $row_y1} { dict lappend taken $row_y0 [list $x0 $x1] }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} continue
    set box [$inst getBBox]
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set halo [dbu $macro_halo]
foreach inst [ram_instances] {
    set box [$inst getBBox]
    set pin_x 0
    set pins 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        set pin_box [$iterm getBBox]
        incr pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        incr pins
    }
    set strip [expr {$halo + [dbu $spare_ram_pin_keepout]}]
    if {$pin_x / $pins > ([$box xMin] + [$box xMax]) / 2} {
        take [$box xMax] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $strip}] [expr {[$box yMax] + $halo}]
    } else {
        take [expr {[$box xMin] - $strip}] [expr {[$box yMin] - $halo}] [$box xMin] [expr {[$box yMax] + $halo}]
    }
}
set depth [dbu $spare_pin_keepout]
foreach region $pin_regions {
    lassign $region names side from to
    set from [expr {[dbu $from] - [dbu 2.0]}]
    set to [expr {[dbu $to] + [dbu 2.0]}]
    switch $side {
        left   { take [$core xMin] [expr {[$core yMin] + $from}] [expr {[$core xMin] + $depth}] [expr {[$core yMin] + $to}] }
        right  { take [expr {[$core xMax] - $depth}] [expr {[$core yMin] + $from}] [$core xMax] [expr {[$core yMin] + $to}] }
        top    { take [expr {[$core xMin] + $from}] [expr {[$core yMax] - $depth}] [expr {[$core xMin] + $to}] [$core yMax] }
        bottom { take [expr {[$core xMin] + $from}] [$core yMin] [expr {[$core xMin] + $to}] [expr {[$core yMin] + $depth}] }
    }
}
set clearance [dbu $spare_flop_revision_clearance]
foreach inst [$block getInsts] {
    if {![string match "u_ring.g_metal_revision*" [$inst getName]]} continue
    set box [$inst getBBox]
    take [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] [expr {[$box xMax] + $clearance}] \
        [expr {[$box yMax] + $clearance}]
}

# Site-aligned place of a run of cells, in a free stretch of a row inside the edge keep-out, whose centre lies
# nearest the farthest of the given points along x plus y. In a row at height y that distance is max(x + A, B - x),
# with A the largest dy - px and B the largest dy + px over the points.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set edge_keepout [dbu $spare_edge_keepout]
proc free_place {points width} {
    global rows taken core site_width edge_keepout
    set best ""
    set best_cost 0
    foreach entry $rows {
        lassign $entry y0 y1 row_x0 row_x1
        if {$y0 < [$core yMin] + $edge_keepout || $y1 > [$core yMax] - $edge_keepout} continue
        set y [expr {($y0 + $y1) / 2}]
        set a [tcl::mathfunc::max {*}[lmap point $points { expr {abs([lindex $point 1] - $y) - [lindex $point 0]} }]]
        set b [tcl::mathfunc::max {*}[lmap point $points { expr {abs([lindex $point 1] - $y) + [lindex $point 0]} }]]
        set at [expr {max($row_x0, [$core xMin] + $edge_keepout)}]
        set end [expr {min($row_x1, [$core xMax] - $edge_keepout)}]
        set stretches {}
        foreach stretch [lsort -integer -index 0 [expr {[dict exists $taken $y0] ? [dict get $taken $y0] : {}}]] {
            lassign $stretch low high
            if {$low > $at} { lappend stretches [list $at [expr {min($low, $end)}]] }
            set at [expr {max($at, $high)}]
        }
        if {$at < $end} { lappend stretches [list $at $end] }
        foreach stretch $stretches {
            lassign $stretch low high
            set first [expr {$row_x0 + (($low - $row_x0 + $site_width - 1) / $site_width) * $site_width}]
            set last [expr {$row_x0 + (($high - $width - $row_x0) / $site_width) * $site_width}]
            if {$last < $first} continue
            set want [expr {$row_x0 + round(double(($b - $a) / 2 - $width / 2 - $row_x0) / $site_width) * $site_width}]
            set x [expr {min(max($want, $first), $last)}]
            set centre [expr {$x + $width / 2}]
            set cost [expr {max($centre + $a, $b - $centre)}]
            if {$best eq "" || $cost < $best_cost} {
                set best [list $x $entry $cost]
                set best_cost $cost
            }
        }
    }
    return $best
}

# Zones of each domain, two flops and their ties in each, fixed, on the domain's clock port net and on scan_en
set flop_master [$db findMaster $spare_flop_master]
set tie_master [$db findMaster $spare_flop_tie_master]
set scan_enable [[$block findBTerm scan_en] getNet]
set run_width [expr {2 * [$flop_master getWidth] + 2 * [$tie_master getWidth]}]
set spare_domain_of {}
foreach {clock prefix} $spare_flop_domains {
    set registers [lmap cell [all_registers -clock $clock -edge_triggered -cells] {
        set inst [$block findInst [get_full_name $cell]]
        expr {$inst ne "NULL" && ![[$inst getMaster] isBlock] ? $inst : [continue]}
    }]
    if {![llength $registers]} { error "scan: no registers on $clock" }
    set points [lmap inst $registers { lassign [inst_center $inst] x y; list [expr {$x + $y}] [expr {$x - $y}] $inst }]
    set u_min [tcl::mathfunc::min {*}[lmap point $points { lindex $point 0 }]]
    set u_max [tcl::mathfunc::max {*}[lmap point $points { lindex $point 0 }]]
    set v_min [tcl::mathfunc::min {*}[lmap point $points { lindex $point 1 }]]
    set v_max [tcl::mathfunc::max {*}[lmap point $points { lindex $point 1 }]]
    set zone_limit [dbu $spare_flop_zone]
    set u_zones [expr {max(1, int(ceil(double($u_max - $u_min) / (2 * $zone_limit))))}]
    set v_zones [expr {max(1, int(ceil(double($v_max - $v_min) / (2 * $zone_limit))))}]

    # Split finer, along the wider spread, while the free place of some zone lies farther than the limit from one of
    # its registers, as where a macro stands at the zone's point
    while 1 {
        set zones {}
        foreach point $points {
            lassign $point u v
            set i [expr {min($u_zones - 1, ($u - $u_min) * $u_zones / max(1, $u_max - $u_min))}]
            set j [expr {min($v_zones - 1, ($v - $v_min) * $v_zones / max(1, $v_max - $v_min))}]
            dict lappend zones $i,$j $point
        }
        set worst 0
        dict for {key members} $zones {
            set place [free_place [lmap point $members { inst_center [lindex $point 2] }] $run_width]
            if {$place eq ""} { error "scan: no free row for the $clock spare flops" }
            set worst [expr {max($worst, [lindex $place 2])}]
        }
        step [format "%s: %d registers, spread %.1f um in u and %.1f um in v, %d by %d zones, farthest register %.1f um" \
                  $clock [llength $registers] [um [expr {$u_max - $u_min}]] [um [expr {$v_max - $v_min}]] $u_zones $v_zones \
                  [um $worst]]
        if {$worst <= $zone_limit} break
        if {$u_zones * $v_zones >= 8} { error "scan: $clock needs more than 8 zones of spare flops" }
        if {($u_max - $u_min) / $u_zones >= ($v_max - $v_min) / $v_zones} { incr u_zones } else { incr v_zones }
    }

    set index 0
    foreach key [lsort [dict keys $zones]] {
        set members [dict get $zones $key]
        set us [lmap point $members { lindex $point 0 }]
        set vs [lmap point $members { lindex $point 1 }]
        set u_centre [expr {([tcl::mathfunc::min {*}$us] + [tcl::mathfunc::max {*}$us]) / 2}]
        set v_centre [expr {([tcl::mathfunc::min {*}$vs] + [tcl::mathfunc::max {*}$vs]) / 2}]
        set half [expr {max([tcl::mathfunc::max {*}$us] - [tcl::mathfunc::min {*}$us], [tcl::mathfunc::max {*}$vs] - [tcl::mathfunc::min {*}$vs]) / 2}]
        set px [expr {($u_centre + $v_centre) / 2}]
        set py [expr {($u_centre - $v_centre) / 2}]
        set places [lmap point $members { inst_center [lindex $point 2] }]

        # Place tie, flop, flop, tie in one row at the free place nearest the zone's farthest register, which is the
        # zone's point where the rows there are free
        set cells {}
        foreach number [list $index [expr {$index + 1}]] {
            set name "spare_${prefix}_$number"
            set flop [odb::dbInst_create $block $flop_master ${name}_flop]
            set tie [odb::dbInst_create $block $tie_master ${name}_tie_low]
            set zero [odb::dbNet_create $block ${name}_zero]
            [$tie findITerm L] connect $zero
            [$flop findITerm D] connect $zero
            [$flop findITerm CLK] connect [[$block findBTerm $clock] getNet]
            [$flop findITerm SE] connect $scan_enable
            $tie setDoNotTouch 1
            $zero setDoNotTouch 1
            dict set spare_domain_of ${name}_flop $clock
            lappend cells $flop $tie
        }
        set cells [list [lindex $cells 1] [lindex $cells 0] [lindex $cells 2] [lindex $cells 3]]
        set place [free_place $places $run_width]
        if {$place eq ""} { error "scan: no free row for the $clock spare flops near ([um $px] [um $py])" }
        lassign $place x entry
        lassign $entry y0 y1 row_x0 row_x1 orient
        take $x $y0 [expr {$x + $run_width}] $y1
        foreach inst $cells {
            $inst setOrient $orient
            $inst setLocation $x $y0
            $inst setPlacementStatus FIRM
            set x [expr {$x + [[$inst getMaster] getWidth]}]
        }

        # Farthest register of the zone from either flop
        set farthest 0
        foreach point $members {
            lassign [inst_center [lindex $point 2]] rx ry
            foreach flop [list [lindex $cells 1] [lindex $cells 2]] {
                lassign [inst_center $flop] fx fy
                set farthest [expr {max($farthest, abs($fx - $rx) + abs($fy - $ry))}]
            }
        }
        lassign [inst_center [lindex $cells 1]] fx fy
        puts [format "  %s: zone %s, %d registers, half-spread %.1f um, point (%.2f %.2f), flops %s and %s at (%.2f %.2f),\
            farthest register %.1f um" $clock $key [llength $members] [um $half] [um $px] [um $py] \
            [[lindex $cells 1] getName] [[lindex $cells 2] getName] [um $fx] [um $fy] [um $farthest]]
        incr index 2
    }
}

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
dict for {name clock} $spare_domain_of {
    if {![dict exists $domain_of $name]} { dict set domain_of $name [list $clock rise] }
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
# few shift paths cross between branches of the tree. A chain neither begins nor ends on a spare flop, and never
# ends on a synchronizer's first stage, so that an ECO that makes a spare flop a first stage leaves both ends alone.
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
    for {set index 0} {$index < [llength $order]} {incr index} {
        if {![string match spare_*_flop [[lindex $order $index] getName]]} break
    }
    set order [concat [list [lindex $order $index]] [lreplace $order $index $index]]
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        set name [[lindex $order $index] getName]
        if {![dict exists $first_stages $name] && ![string match spare_*_flop $name]} break
    }
    if {$index < 1} { error "scan: chain $chain has no flop to end on" }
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
