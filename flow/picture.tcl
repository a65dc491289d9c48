# Layout picture of xtc

source flow/kit.tcl
set def_file $::env(FLOW_PICTURE_DEF)
set image $::env(FLOW_PICTURE)
puts "picture: reading $def_file"
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_ram_lefs] { read_lef $lef }
read_def $def_file

# Hide the supply straps and routing so the placement reads
set options {}
foreach control {Nets/Power Nets/Ground Nets/Signal Nets/Clock Tracks/Pref Tracks/Non\ Pref} {
    lappend options -display_option [list $control false]
}
save_image -resolution 0.25 {*}$options $image
puts "picture: wrote $image"
