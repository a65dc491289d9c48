# Picture of ECO 2's edit

source flow/kit.tcl
set def_file $::env(FLOW_PICTURE_DEF)
set image $::env(FLOW_PICTURE)
puts "picture: reading $def_file"
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_ram_lefs] { read_lef $lef }
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Frame the cells on the touched nets, 3 um around
set area {}
foreach net [$block getNets] {
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        if {$area eq ""} { set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
        lassign $area x1 y1 x2 y2
        set area [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] [expr {max($x2, [$box xMax])}] \
            [expr {max($y2, [$box yMax])}]]
    }
}
set area [lmap value $area sign {-1 -1 1 1} { expr {$value / double($dbu) + 3.0 * $sign} }]
puts "picture: area $area um"

# Hide the tracks; the wires drawn are those of the touched nets alone
set options {}
foreach control {Tracks/Pref Tracks/Non\ Pref Layers/M6 Layers/M7 Layers/M8 Layers/M9 Layers/Pad} { lappend options -display_option [list $control false] }
save_image -area $area -resolution 0.02 {*}$options $image
puts "picture: wrote $image"
