# ECO 2 routing: the touched nets alone, every other wire held

source flow/common.tcl

# Read the edited DEF into a fresh session; the router crashes on the database itself
step "reading $build_dir/eco2_edit.def"
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_ram_lefs] { read_lef $lef }
read_def $build_dir/eco2_edit.def
set block [ord::get_db_block]

# Touched nets by kind, from the edit session
set touched {}
set handle [open $build_dir/eco2_touched.txt]
foreach line [split [string trim [read $handle]] "\n"] {
    if {![regexp {^(\S+) (\S+)$} $line -> kind name]} { error "ECO: unread line '$line' in the touched list" }
    dict set touched $name $kind
}
close $handle

# Shapes of a net's wire on the masks that must not change: M5 and up and the vias that reach them
proc held_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set shapes [odb::new_dbWireShapeItr]
    set shape [odb::new_dbShape]
    $shapes begin $wire
    set found {}
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
            set name [$via getName]
        } else {
            set name [[$shape getTechLayer] getName]
        }
        if {[regexp {^(M[5-9]|VIA45|VIA56|VIA67|VIA78|VIA89|VIA9Pad|Pad)$} $name]} {
            lappend found [list $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return [lsort $found]
}
set held_before {}
dict for {name kind} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "ECO: no net $name in the edited DEF" }
    dict set held_before $name [held_shapes $net]
}

# Hold every other net: its wires become special wires of the same shapes, which the router only avoids. Ends are
# kept as drawn, so each box is one straight wire of its own width.
step "holding every other net"
set shapes [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
set held 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} { continue }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                set box [$via getBBox]
                odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] \
                    [expr {[$shape yMin] - [$box yMin]}] COREWIRE
            } else {
                set width [expr {[$shape xMax] - [$shape xMin]}]
                set height [expr {[$shape yMax] - [$shape yMin]}]
                if {$width % 2 && $height % 2} { error "ECO: [$net getName] has a wire of odd width and length" }
                odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] \
                    [$shape yMax] COREWIRE [expr {$width >= $height ? 1 : 2}]
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
step "held $held nets; routing [dict size $touched]: [dict keys $touched]"

# Block M5 for the router within 10 um of the touched nets' cells, but for a margin around the M5 wires that touched
# nets keep. The router then keeps those wires, which a top layer of M4 would take up, and draws nothing new on M5.
set margin [expr {[[ord::get_db_tech] getDbUnitsPerMicron] / 5}]
set windows {}
dict for {name shapes_before} $held_before {
    foreach entry $shapes_before {
        lassign $entry layer x1 y1 x2 y2
        lappend windows [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
    }
}
set reach [expr {[[ord::get_db_tech] getDbUnitsPerMicron] * 10}]
set die [$block getDieArea]
set area [list [$die xMax] [$die yMax] [$die xMin] [$die yMin]]
dict for {name kind} $touched {
    foreach iterm [[$block findNet $name] getITerms] {
        set box [[$iterm getInst] getBBox]
        lassign $area x1 y1 x2 y2
        set area [list [expr {min($x1, [$box xMin] - $reach)}] [expr {min($y1, [$box yMin] - $reach)}] \
            [expr {max($x2, [$box xMax] + $reach)}] [expr {max($y2, [$box yMax] + $reach)}]]
    }
}
lassign $area x1 y1 x2 y2
set blocked [list [list [expr {max($x1, [$die xMin])}] [expr {max($y1, [$die yMin])}] \
    [expr {min($x2, [$die xMax])}] [expr {min($y2, [$die yMax])}]]]
foreach window $windows {
    lassign $window wx1 wy1 wx2 wy2
    set pieces {}
    foreach box $blocked {
        lassign $box x1 y1 x2 y2
        if {$wx1 >= $x2 || $wx2 <= $x1 || $wy1 >= $y2 || $wy2 <= $y1} {
            lappend pieces $box
            continue
        }
        if {$wy1 > $y1} { lappend pieces [list $x1 $y1 $x2 $wy1] }
        if {$wy2 < $y2} { lappend pieces [list $x1 $wy2 $x2 $y2] }
        set low [expr {max($y1, $wy1)}]
        set high [expr {min($y2, $wy2)}]
        if {$wx1 > $x1} { lappend pieces [list $x1 $low $wx1 $high] }
        if {$wx2 < $x2} { lappend pieces [list $wx2 $low $x2 $high] }
    }
    set blocked $pieces
}
set m5 [[ord::get_db_tech] findLayer M5]
foreach box $blocked { odb::dbObstruction_create $block $m5 {*}$box }
step "M5 blocked in [llength $blocked] boxes around [llength $windows] kept shapes"

# Route on M1 to M4, with M5 open only to the router's view of the kept wires
set_routing_layers -signal M1-M4
global_route -verbose
detailed_route -bottom_routing_layer M1 -top_routing_layer M5 -output_drc [file normalize $build_dir/eco2_route.drc.rpt] \
    -verbose 1

# Each touched net's wires by layer, and its shapes on the held masks as before
set changed {}
dict for {name kind} $touched {
    set net [$block findNet $name]
    set layers {}
    set wire [$net getWire]
    if {$wire eq "NULL"} { error "ECO: $name has no wire after routing" }
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
            dict incr layers [$via getName]
        } else {
            dict incr layers [[$shape getTechLayer] getName]
        }
    }
    step "net $name ($kind) after: [lsort -stride 2 $layers]"
    if {[held_shapes $net] ne [dict get $held_before $name]} { lappend changed $name }
}
if {[llength $changed]} { error "ECO: the router changed wires on M5 or above of $changed" }
# The blockage meets held M5 wires of other nets, which the router reports but cannot touch. Any violation that names
# a touched net stops the ECO.
if {![file exists $build_dir/eco2_route.drc.rpt]} { error "ECO: the router wrote no violation report" }
set handle [open $build_dir/eco2_route.drc.rpt]
set report [read $handle]
close $handle
set own 0
set others 0
foreach line [split $report "\n"] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} { continue }
    set names [lmap source [regexp -all -inline {net:\S+} $sources] { string range $source 4 end }]
    set mine 0
    foreach name $names {
        if {[dict exists $touched $name] || [dict exists $touched [regsub -all {([][])} $name {\\\1}]]} { set mine 1 }
    }
    if {$mine} { incr own; step "violation of a touched net: $line" } else { incr others }
}
step "router violations: $own on touched nets, $others between held wires and the M5 blockage"
if {$own} { error "ECO: the router left $own violations on touched nets" }
foreach obstruction [$block getObstructions] { odb::dbObstruction_destroy $obstruction }
write_def $build_dir/eco2_routed.def
