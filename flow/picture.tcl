# Layout picture of xtc

source flow/kit.tcl
set def_file $::env(FLOW_PICTURE_DEF)
set image $::env(FLOW_PICTURE)
puts "picture: reading $def_file"
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_ram_lefs] { read_lef $lef }
read_def $def_file

# Hide the supply straps and the tracks, and the routing too unless the picture is of the routed layout
set hidden {Nets/Power Nets/Ground Tracks/Pref Tracks/Non\ Pref}
if {![info exists ::env(FLOW_PICTURE_ROUTES)]} { lappend hidden Nets/Signal Nets/Clock }
set options {}
foreach control $hidden { lappend options -display_option [list $control false] }
set resolution [expr {[info exists ::env(FLOW_PICTURE_RESOLUTION)] ? $::env(FLOW_PICTURE_RESOLUTION) : 0.25}]
save_image -resolution $resolution {*}$options $image
puts "picture: wrote $image"
