# Spare cells and revision ties of xtc

source flow/common.tcl
open_stage 2_3_power_grid
set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
proc dbu {um} { ord::microns_to_dbu $um }
proc um {dbu} { ord::dbu_to_microns $dbu }

# Rows and what already stands in them (taps and end caps), as occupied stretches per row
step "rows"
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$row getOrient] $row]
}
set rows [lsort -integer -index 0 $rows]
set occupied {}
proc occupy {row_y x0 x1} {
    global occupied
    dict lappend occupied $row_y [list $x0 $x1]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} continue
    set box [$inst getBBox]
    foreach entry $rows {
        lassign $entry y0 y1
        if {[$box yMin] < $y1 && $y0 < [$box yMax]} { occupy $y0 [$box xMin] [$box xMax] }
    }
}

# Keep the clusters out of the strips where pins are reached: beside the pin edge of each RAM, and along the
# core's edge in each pin region
proc block_rect {x0 y0 x1 y1} {
    global rows
    foreach entry $rows {
        lassign $entry row_y0 row_y1
        if {$row_y0 < $y1 && $y0 < $row_y1} { occupy $row_y0 $x0 $x1 }
    }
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
        block_rect [$box xMax] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $strip}] [expr {[$box yMax] + $halo}]
    } else {
        block_rect [expr {[$box xMin] - $strip}] [expr {[$box yMin] - $halo}] [$box xMin] [expr {[$box yMax] + $halo}]
    }
}
set depth [dbu $spare_pin_keepout]
foreach region $pin_regions {
    lassign $region names side from to
    set from [expr {[dbu $from] - [dbu 2.0]}]
    set to [expr {[dbu $to] + [dbu 2.0]}]
    switch $side {
        left   { block_rect [$core xMin] [expr {[$core yMin] + $from}] [expr {[$core xMin] + $depth}] [expr {[$core yMin] + $to}] }
        right  { block_rect [expr {[$core xMax] - $depth}] [expr {[$core yMin] + $from}] [$core xMax] [expr {[$core yMin] + $to}] }
        top    { block_rect [expr {[$core xMin] + $from}] [expr {[$core yMax] - $depth}] [expr {[$core xMin] + $to}] [$core yMax] }
        bottom { block_rect [expr {[$core xMin] + $from}] [$core yMin] [expr {[$core xMin] + $to}] [expr {[$core yMin] + $depth}] }
    }
}

# Free stretches of a row, inside the edge keep-out
set keepout [dbu $spare_edge_keepout]
proc free_stretches {entry} {
    global occupied keepout core
    lassign $entry y0 y1 x0 x1
    set x0 [expr {max($x0, [$core xMin] + $keepout)}]
    set x1 [expr {min($x1, [$core xMax] - $keepout)}]
    set taken [expr {[dict exists $occupied $y0] ? [lsort -integer -index 0 [dict get $occupied $y0]] : {}}]
    set free {}
    set at $x0
    foreach stretch $taken {
        lassign $stretch a b
        if {$a > $at} { lappend free [list $at [expr {min($a, $x1)}]] }
        set at [expr {max($at, $b)}]
    }
    if {$at < $x1} { lappend free [list $at $x1] }
    return [lmap stretch $free { expr {[lindex $stretch 1] - [lindex $stretch 0] > 0 ? $stretch : [continue]} }]
}

# Nearest place, along x plus y, for a run of cells of the given width centred on a point: the row whose middle
# is nearest in y first, then the free stretch of each row nearest in x, on the site grid
proc nearest_place {px py width} {
    global rows keepout core site_width
    set best ""
    set best_cost 0
    set ordered [lsort -integer -index 0 [lmap entry $rows {
        lassign $entry y0 y1
        list [expr {abs(($y0 + $y1) / 2 - $py)}] $entry
    }]]
    foreach item $ordered {
        lassign $item dy entry
        if {$best ne "" && $dy >= $best_cost} break
        lassign $entry y0 y1 row_x0
        if {$y0 < [$core yMin] + $keepout || $y1 > [$core yMax] - $keepout} continue
        foreach stretch [free_stretches $entry] {
            lassign $stretch a b
            # Site-aligned starts within the stretch
            set first [expr {$row_x0 + (($a - $row_x0 + $site_width - 1) / $site_width) * $site_width}]
            set last [expr {$row_x0 + (($b - $width - $row_x0) / $site_width) * $site_width}]
            if {$last < $first} continue
            set want [expr {$px - $width / 2}]
            set want [expr {$row_x0 + round(double($want - $row_x0) / $site_width) * $site_width}]
            set x [expr {min(max($want, $first), $last)}]
            set cost [expr {abs($x + $width / 2 - $px) + $dy}]
            if {$best eq "" || $cost < $best_cost} {
                set best [list $x $entry]
                set best_cost $cost
            }
        }
    }
    return $best
}

# Join every supply pin of the cells made here to its net
proc join_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
}

# Place a list of cells side by side from x in a row, fixed, in the row's orientation
proc place_run {insts x entry} {
    lassign $entry y0 y1 row_x0 row_x1 orient
    set start $x
    foreach inst $insts {
        $inst setOrient $orient
        $inst setLocation $x $y0
        set x [expr {$x + [[$inst getMaster] getWidth]}]
    }
    occupy $y0 $start $x
}

# The metal revision: four bits, each a tie-low, a tie-high and the buffer that the RTL's wrapper reads the bit
# through, placed in that order in one row below the north edge near the ring pins, where the ring client's read
# logic gathers. A keep-out on each side of the group holds other cells' pins away from the via sites.
step "revision tie pairs"
set revision_groups {}
for {set bit 0} {$bit < 4} {incr bit} {
    set group {}
    foreach role {low high buffer} {
        set inst [$block findInst "u_ring.g_metal_revision\[$bit\].u_bit.u_$role"]
        if {$inst eq "NULL"} { error "spare cells: revision bit $bit has no u_$role" }
        lappend group $inst
    }
    lappend revision_groups [list $bit $group]
}
set ring_region ""
foreach region $pin_regions {
    if {"ring_*" in [lindex $region 0]} { set ring_region $region }
}
if {$ring_region eq ""} { error "spare cells: the outline has no ring pin region" }
lassign $ring_region names side from to
set revision_x [expr {[$core xMin] + [dbu [expr {($from + $to) / 2.0}]]}]
set revision_y [expr {[$core yMax] - [dbu $revision_offset_y]}]
set keepout_width [expr {[dbu $revision_keepout] / $site_width * $site_width}]
foreach entry $revision_groups {
    lassign $entry bit group
    set width [tcl::mathop::+ {*}[lmap inst $group { [$inst getMaster] getWidth }]]
    set place [nearest_place $revision_x $revision_y [expr {$width + 2 * $keepout_width}]]
    if {$place eq ""} { error "spare cells: no free row for revision bit $bit" }
    lassign $place x entry
    lassign $entry row_y0 row_y1
    place_run $group [expr {$x + $keepout_width}] $entry
    occupy $row_y0 $x [expr {$x + $width + 2 * $keepout_width}]
    odb::dbBlockage_create $block $x $row_y0 [expr {$x + $keepout_width}] $row_y1
    odb::dbBlockage_create $block [expr {$x + $keepout_width + $width}] $row_y0 [expr {$x + $width + 2 * $keepout_width}] $row_y1
    foreach inst $group {
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch 1
    }
    foreach iterm [concat [[lindex $group 0] getITerms] [[lindex $group 1] getITerms]] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 1 }
    }
    puts [format "  revision bit %d at (%.3f %.3f)" $bit [um [expr {$x + $keepout_width}]] [um $row_y0]]
    set revision_x [expr {$x + $width + 2 * $keepout_width + [dbu $revision_spacing]}]
}

# Draw each bit's net before the placer and the routers see it
source flow/revision_wires.tcl
draw_revision_wires

# Lattice points: rows of points spare_pitch apart, each row's points twice the pitch apart and offset by the
# pitch from the row below, from half a pitch inside the core's lower-left corner. Points past an edge move onto it.
step "spare lattice"
set pitch [dbu $spare_pitch]
set points {}
for {set row 0} {[$core yMin] + $pitch / 2 + ($row - 1) * $pitch < [$core yMax]} {incr row} {
    set y [expr {min([$core yMin] + $pitch / 2 + $row * $pitch, [$core yMax])}]
    for {set column -1} {[$core xMin] + $pitch / 2 + ($column - 1) * $pitch < [$core xMax]} {incr column 2} {
        set x [expr {[$core xMin] + $pitch / 2 + ($column + $row % 2) * $pitch}]
        lappend points [list [expr {min(max($x, [$core xMin]), [$core xMax])}] $y]
    }
}
step "[llength $points] lattice points"

# Masters of the cluster, in row order
set kinds {}
set cluster_width 0
foreach {kind master_name} $spare_kinds {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "spare cells: no master $master_name" }
    lappend kinds $kind $master
    incr cluster_width [$master getWidth]
}

# Nets of the clusters' flops: the core clock and the scan enable, at their ports
set clock_net [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]

# Place a cluster at the free place nearest a point; with a minimum spacing, skip it where it would land nearer
# than that to a cluster already placed. Returns the cluster's centre, or nothing.
set clusters {}
set index 0
proc place_cluster {px py spacing} {
    global clusters index kinds cluster_width spare_inputs block clock_net scan_enable
    set place [nearest_place $px $py $cluster_width]
    if {$place eq ""} { error "spare cells: no free row near ([um $px] [um $py])" }
    lassign $place x entry
    set cx [expr {$x + $cluster_width / 2}]
    set cy [expr {([lindex $entry 0] + [lindex $entry 1]) / 2}]
    foreach other $clusters {
        lassign $other ox oy
        if {abs($ox - $cx) + abs($oy - $cy) < $spacing} { return {} }
    }
    set name "spare_$index"
    incr index
    set insts {}
    set by_kind {}
    foreach {kind master} $kinds {
        set inst [odb::dbInst_create $block $master "${name}_$kind"]
        lappend insts $inst
        dict set by_kind $kind $inst
    }
    place_run $insts $x $entry
    # Tie nets, then the inputs of each gate. The nets are named apart from the tie cells, because a parasitics
    # node of a net that shares an instance's name reads as a pin of that instance.
    foreach tie {tie_low tie_high} pin {L H} net_name {zero one} {
        set net [odb::dbNet_create $block "${name}_$net_name"]
        [[dict get $by_kind $tie] findITerm $pin] connect $net
        dict set tie_nets $tie $net
    }
    dict for {kind pins} $spare_inputs {
        foreach {pin tie} $pins { [[dict get $by_kind $kind] findITerm $pin] connect [dict get $tie_nets $tie] }
    }
    set flop [dict get $by_kind flop]
    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm SE] connect $scan_enable
    # Fix every cell and keep all but the flop from repair. The flop stays open until the scan stitch and the
    # clock tree builder have joined it, and the clock tree stage then sets it dont_touch.
    foreach inst $insts {
        $inst setPlacementStatus FIRM
        if {$inst ne $flop} { $inst setDoNotTouch 1 }
    }
    dict for {tie net} $tie_nets { $net setDoNotTouch 1 }
    lappend clusters [list $cx $cy $name]
    return [list $cx $cy]
}

step "placing clusters on the lattice"
foreach point $points {
    lassign $point px py
    place_cluster $px $py [expr {$pitch / 2}]
}
set lattice_clusters [llength $clusters]

# Fill: where a macro or a keep-out pushed a cluster away, parts of the rows lie farther than the fill distance
# from every cluster centre. Rows are sampled every fourth row and every micron; the sample farthest from all
# clusters gets a cluster at the free place nearest it, until none is farther than spare_fill_distance.
step "filling the gaps"
set samples {}
set last_y ""
foreach entry $rows {
    lassign $entry y0 y1 x0 x1
    set sample_row [expr {($y0 - [$core yMin]) / ($y1 - $y0)}]
    if {$sample_row % 4 != 0} continue
    set y [expr {($y0 + $y1) / 2}]
    for {set x [expr {$x0 + [dbu 0.5]}]} {$x < $x1} {incr x [dbu 1.0]} { lappend samples $x $y }
}
set nearest {}
foreach {x y} $samples {
    set best ""
    foreach cluster $clusters {
        set d [expr {abs([lindex $cluster 0] - $x) + abs([lindex $cluster 1] - $y)}]
        if {$best eq "" || $d < $best} { set best $d }
    }
    lappend nearest $best
}
set fill_limit [dbu $spare_fill_distance]
while 1 {
    set worst -1
    set worst_at -1
    set i 0
    foreach d $nearest {
        if {$d > $worst} { set worst $d; set worst_at $i }
        incr i
    }
    if {$worst <= $fill_limit} break
    set px [lindex $samples [expr {2 * $worst_at}]]
    set py [lindex $samples [expr {2 * $worst_at + 1}]]
    set centre [place_cluster $px $py 0]
    lassign $centre cx cy
    puts [format "  fill: %.1f um from every cluster at (%.2f %.2f), %s at (%.2f %.2f)" [um $worst] [um $px] [um $py] \
              [lindex $clusters end 2] [um $cx] [um $cy]]
    set updated {}
    foreach {x y} $samples d $nearest {
        lappend updated [expr {min($d, abs($cx - $x) + abs($cy - $y))}]
    }
    set nearest $updated
}
step "[llength $clusters] clusters: $lattice_clusters on the lattice, [expr {[llength $clusters] - $lattice_clusters}] to fill gaps"
join_supplies

# Report the clusters, the cells by kind and their area
set total_area 0.0
foreach {kind master} $kinds {
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]] * [llength $clusters]}]
    set total_area [expr {$total_area + $area}]
    puts [format "  %-9s %-22s %4d cells %7.2f um2" $kind [$master getName] [llength $clusters] $area]
}
step [format "%d spare clusters, %d cells, %.2f um2, pitch %.1f um" [llength $clusters] \
          [expr {[llength $clusters] * [llength $kinds] / 2}] $total_area $spare_pitch]
set listing [open $build_dir/spare_clusters.txt w]
puts $listing "# Spare clusters of [file tail $build_dir]: name, centre x and y in um"
foreach cluster $clusters {
    lassign $cluster cx cy name
    puts $listing [format "%s %.3f %.3f" $name [um $cx] [um $cy]]
}
close $listing

save_stage 2_4_spare_cells
