# Revision bit wiring of xtc

# Cells, nets and via sites of one revision bit, in database units: the M2 track and the x of the V1 sites on the
# tie-low's L, the tie-high's H and the buffer's A, each on the middle of the pin's longest M1 bar. The bit's value
# is the tie whose output is on the buffer's input.
proc revision_sites {bit} {
    global revision_track
    set block [ord::get_db_block]
    set prefix "u_ring.g_metal_revision\[$bit\].u_bit"
    set sites [dict create bit $bit]
    foreach role {low high buffer} pin {L H A} {
        set inst [$block findInst "$prefix.u_$role"]
        if {$inst eq "NULL"} { error "revision: bit $bit has no $prefix.u_$role" }
        set orient [$inst getOrient]
        if {$orient ni {R0 MX}} { error "revision: [$inst getName] is placed $orient, not in a row's N or FS" }
        lassign [$inst getLocation] x0 y0
        set height [[$inst getMaster] getHeight]
        set bar ""
        foreach mpin [[[$inst getMaster] findMTerm $pin] getMPins] {
            foreach box [$mpin getGeometry] {
                if {$bar eq "" || [$box getDY] > [$bar getDY]} { set bar $box }
            }
        }
        dict set sites $role $inst
        dict set sites x_$role [expr {$x0 + ([$bar xMin] + [$bar xMax]) / 2}]
        set track [ord::microns_to_dbu $revision_track]
        set y [expr {$orient eq "R0" ? $y0 + $track : $y0 + $height - $track}]
        set bottom [expr {$orient eq "R0" ? [$bar yMin] : $height - [$bar yMax]}]
        set top [expr {$orient eq "R0" ? [$bar yMax] : $height - [$bar yMin]}]
        if {$track - $bottom < [ord::microns_to_dbu 0.011] || $top - $track < [ord::microns_to_dbu 0.011]} {
            error "revision: the track at $revision_track um leaves no V1 on pin $pin of [$inst getName]"
        }
        if {[dict exists $sites y] && [dict get $sites y] != $y} { error "revision: the cells of bit $bit lie in two rows" }
        dict set sites y $y
    }
    set net [[[dict get $sites buffer] findITerm A] getNet]
    if {$net eq "NULL"} { error "revision: the buffer of bit $bit has no input net" }
    dict set sites net $net
    if {[[[dict get $sites low] findITerm L] getNet] eq $net} {
        dict set sites value 0
        dict set sites x_value [dict get $sites x_low]
        dict set sites x_free [dict get $sites x_high]
    } elseif {[[[dict get $sites high] findITerm H] getNet] eq $net} {
        dict set sites value 1
        dict set sites x_value [dict get $sites x_high]
        dict set sites x_free [dict get $sites x_low]
    } else {
        error "revision: the buffer of bit $bit reads [$net getName], which neither tie drives"
    }
    return $sites
}

# The M2 wire of a bit, from the first tie's site to the buffer's and past each by the M2 pad of a V1, so that a
# V1 added or taken away at either end changes no M2
proc revision_m2_box {sites} {
    set half [expr {[[[ord::get_db_tech] findLayer M2] getWidth] / 2}]
    set reach $half
    foreach box [[revision_via] getBoxes] {
        if {[[$box getTechLayer] getName] eq "M2"} { set reach [$box xMax] }
    }
    set xs [list [dict get $sites x_low] [dict get $sites x_high] [dict get $sites x_buffer]]
    set y [dict get $sites y]
    list [expr {[tcl::mathfunc::min {*}$xs] - $reach}] [expr {$y - $half}] [expr {[tcl::mathfunc::max {*}$xs] + $reach}] \
        [expr {$y + $half}]
}

proc revision_via {} {
    set via [[ord::get_db_tech] findVia VIA12]
    if {$via eq "NULL"} { error "revision: the technology has no VIA12" }
    return $via
}

# Draw each bit's net as special wiring before global routing, so that both routers leave it alone and route
# around it. The routers take no fixed wire, and an ordinary one would be ripped up. Keep other nets' M2 off the
# neighbouring tracks and their V1 off the free site, so that a later V1 there meets every spacing.
proc draw_revision_wires {} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set m2 [$tech findLayer M2]
    set v1 [$tech findLayer V1]
    set pitch [ord::microns_to_dbu 0.036]
    set cut_reach [expr {[$v1 getWidth] / 2 + [$v1 getSpacing]}]
    set m2_reach [expr {[ord::microns_to_dbu 0.014] + [$m2 getSpacing] + [ord::microns_to_dbu 0.025]}]
    for {set bit 0} {$bit < 4} {incr bit} {
        set sites [revision_sites $bit]
        set net [dict get $sites net]
        set y [dict get $sites y]
        set x_free [dict get $sites x_free]
        foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
        set swire [odb::dbSWire_create $net ROUTED]
        odb::dbSBox_create $swire $m2 {*}[revision_m2_box $sites] NONE
        foreach x [list [dict get $sites x_value] [dict get $sites x_buffer]] {
            odb::dbSBox_create $swire [revision_via] $x $y NONE
        }
        $net setSpecial
        $net setDoNotTouch 1

        # Block the free site and the tracks on either side of it, a spacing away from the drawn M2, since the
        # router counts a fixed wire against an obstruction too
        odb::dbObstruction_create $block $v1 [expr {$x_free - $cut_reach}] [expr {$y - $cut_reach}] \
            [expr {$x_free + $cut_reach}] [expr {$y + $cut_reach}]
        foreach side {-1 1} {
            set near [expr {$y + $side * ([$m2 getWidth] / 2 + [$m2 getSpacing])}]
            set far [expr {$y + $side * ($pitch + [$m2 getWidth] / 2)}]
            odb::dbObstruction_create $block $m2 [expr {$x_free - $m2_reach}] [expr {min($near, $far)}] \
                [expr {$x_free + $m2_reach}] [expr {max($near, $far)}]
        }
        lassign [revision_m2_box $sites] x_first - x_last
        puts [format "  revision bit %d reads %d: M2 at y %.3f from x %.3f to %.3f, V1 at x %.3f and %.3f, free site at x %.3f" \
                  $bit [dict get $sites value] [ord::dbu_to_microns $y] [ord::dbu_to_microns $x_first] \
                  [ord::dbu_to_microns $x_last] [ord::dbu_to_microns [dict get $sites x_value]] \
                  [ord::dbu_to_microns [dict get $sites x_buffer]] [ord::dbu_to_microns $x_free]]
    }
}

# Encode a bit's net as an ordinary routed wire of the same shapes, the M2 on its own and each V1 as a path of its
# own, as the detailed router writes them
proc encode_revision_wire {sites} {
    set net [dict get $sites net]
    set m1 [[ord::get_db_tech] findLayer M1]
    set m2 [[ord::get_db_tech] findLayer M2]
    set y [dict get $sites y]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    lassign [revision_m2_box $sites] x_first - x_last
    set half [expr {[$m2 getWidth] / 2}]
    $encoder newPath $m2 ROUTED
    $encoder addPoint [expr {$x_first + $half}] $y
    $encoder addPoint [expr {$x_last - $half}] $y
    foreach x [list [dict get $sites x_value] [dict get $sites x_buffer]] {
        $encoder newPath $m1 ROUTED
        $encoder addPoint $x $y
        $encoder addTechVia [revision_via]
    }
    $encoder end
}

# After detailed routing, turn each bit's special wiring into an ordinary wire of the same geometry, so that
# extraction and the netlist see the net as any other
proc route_revision_wires {} {
    for {set bit 0} {$bit < 4} {incr bit} {
        set sites [revision_sites $bit]
        set net [dict get $sites net]
        if {![$net isSpecial] || ![llength [$net getSWires]]} { error "revision: bit $bit has no special wiring" }
        foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
        encode_revision_wire $sites
        $net clearSpecial
        puts [format "  revision bit %d: %s is a routed wire" $bit [$net getName]]
    }
}
