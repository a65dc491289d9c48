# Bump feed points of xtc

# Bumps sit at 50 um pitch from (27.16, 27.16) um in die coordinates, VDD where i + j is even and VSS where it is
# odd. Each bump feeds its net's M9 straps at the points under its centre, on the straps that cross its pad.
set bump_origin 27.16
set bump_pitch_um 50.0
set bump_pad_um 16.0

# Feed points of every bump on the open database, as a dict from net to a list of {x y} in microns
proc bump_points {} {
    global bump_origin bump_pitch_um bump_pad_um
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set die_width [ord::dbu_to_microns [$die xMax]]
    set die_height [ord::dbu_to_microns [$die yMax]]

    # M9 strap boxes of each supply net, in microns
    set straps {}
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} { error "bumps: no net $net_name" }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
                dict lappend straps $net_name [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
                    ord::dbu_to_microns $value
                }]
            }
        }
        if {![dict exists $straps $net_name]} { error "bumps: $net_name has no M9 strap" }
    }

    # Each bump's points on the straps of its net under its pad
    set points {}
    set half [expr {$bump_pad_um / 2.0}]
    for {set i 0} {$bump_origin + $i * $bump_pitch_um < $die_width} {incr i} {
        set x [expr {$bump_origin + $i * $bump_pitch_um}]
        for {set j 0} {$bump_origin + $j * $bump_pitch_um < $die_height} {incr j} {
            set y [expr {$bump_origin + $j * $bump_pitch_um}]
            set net_name [expr {($i + $j) % 2 ? "VSS" : "VDD"}]
            set found 0
            foreach box [dict get $straps $net_name] {
                lassign $box x0 y0 x1 y1
                if {$x1 < $x - $half || $x0 > $x + $half || $y < $y0 || $y > $y1} continue
                dict lappend points $net_name [list [expr {($x0 + $x1) / 2.0}] $y]
                incr found
            }
            if {!$found} { error [format "bumps: the %s bump at (%.2f, %.2f) has no M9 strap of its net under it" $net_name $x $y] }
        }
    }
    return $points
}
