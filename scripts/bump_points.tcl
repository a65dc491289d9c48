# Bump feed points of xtc

# Bumps sit at the grid settings' pitch from the outline's first column and row, VDD where i + j is even and VSS
# where it is odd. A bump's pad is taken as a 16 um square, smaller than the pads usually made at this pitch. It
# feeds its net at every crossing of that net's M9 and M8 straps under the pad, where the V8 arrays join the two
# layers.
set bump_origin_x [expr {$core_margin + $bump_offset_x}]
set bump_origin_y [expr {$core_margin + $bump_offset_y}]
set bump_pitch_um $bump_pitch
set bump_pad_um 16.0

# Strap boxes of each supply net on one layer, in microns, as a dict from net to boxes
proc supply_straps {block layer_name} {
    set straps {}
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} { error "bumps: no net $net_name" }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
                dict lappend straps $net_name [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
                    ord::dbu_to_microns $value
                }]
            }
        }
        if {![dict exists $straps $net_name]} { error "bumps: $net_name has no $layer_name strap" }
    }
    return $straps
}

# Feed points of every bump on the open database, as a dict from net to a list of {x y} in microns
proc bump_points {} {
    global bump_origin_x bump_origin_y bump_pitch_um bump_pad_um
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set die_width [ord::dbu_to_microns [$die xMax]]
    set die_height [ord::dbu_to_microns [$die yMax]]
    set columns [supply_straps $block M9]
    set rows [supply_straps $block M8]

    # Each bump's points where its net's vertical M9 and horizontal M8 straps cross under its pad
    set points {}
    set half [expr {$bump_pad_um / 2.0}]
    for {set i 0} {$bump_origin_x + $i * $bump_pitch_um < $die_width} {incr i} {
        set x [expr {$bump_origin_x + $i * $bump_pitch_um}]
        for {set j 0} {$bump_origin_y + $j * $bump_pitch_um < $die_height} {incr j} {
            set y [expr {$bump_origin_y + $j * $bump_pitch_um}]
            set net_name [expr {($i + $j) % 2 ? "VSS" : "VDD"}]
            set found 0
            foreach column [dict get $columns $net_name] {
                lassign $column cx0 cy0 cx1 cy1
                if {$cx1 < $x - $half || $cx0 > $x + $half || $cy1 < $y - $half || $cy0 > $y + $half} continue
                foreach row [dict get $rows $net_name] {
                    lassign $row rx0 ry0 rx1 ry1
                    if {$ry1 < $y - $half || $ry0 > $y + $half || $rx1 < $cx0 || $rx0 > $cx1} continue
                    dict lappend points $net_name [list [expr {($cx0 + $cx1) / 2.0}] [expr {($ry0 + $ry1) / 2.0}]]
                    incr found
                }
            }
            if {!$found} {
                error [format "bumps: no %s straps cross under the bump at (%.2f, %.2f)" $net_name $x $y]
            }
        }
    }
    return $points
}
