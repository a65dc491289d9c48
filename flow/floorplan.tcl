# Floorplan of xtc

source flow/common.tcl

# Read the netlist
step "reading the netlist"
read_kit
read_verilog $::env(FLOW_NETLIST)
link_design xtc_top
read_sdc $sdc_func
source $kit_rc

# Make the die, the core and its rows
step "making the core"
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $kit_site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $kit_dir/openRoad/make_tracks.tcl

# Place each macro from the table, found by its master and its place in the hierarchy
step "placing macros"
set block [ord::get_db_block]
set table [open $macro_table]
set placed {}
foreach line [split [read $table] "\n"] {
    if {[string trim $line] eq "" || [string match "#*" $line]} continue
    lassign $line pattern master_name x y orientation
    set matches {}
    foreach inst [ram_instances] {
        if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
            lappend matches $inst
        }
    }
    if {[llength $matches] != 1} {
        error "macro table: $pattern of $master_name matches [llength $matches] instances"
    }
    set inst [lindex $matches 0]
    set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
    if {$x eq "east"} { set x [expr {$core_width - $width}] }
    set y [expr {$y eq "north" ? $core_height - $height : 0}]
    place_macro -macro_name [$inst getName] -orientation $orientation \
        -location [list [expr {$core_margin + $x}] [expr {$core_margin + $y}]]
    $inst setPlacementStatus LOCKED
    lappend placed [$inst getName]
    puts [format "  %-40s %-16s x %8.3f y %8.3f %s" [$inst getName] $master_name $x $y $orientation]
}
close $table
foreach inst [ram_instances] {
    if {[$inst getName] ni $placed} { error "macro table: no place for [$inst getName]" }
}

# Cut the rows around the macros and place the taps and end caps
step "taps"
set tap_master TAPCELL_ASAP7_75t_R
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Place every pin where the hand-off's pin table has it, so that the neighbours' floorplan stays as released
step "placing pins from $::env(FLOW_PIN_TABLE)"
set pin_table [read_pin_table $::env(FLOW_PIN_TABLE)]
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {![dict exists $pin_table $name]} { error "floorplan: pin $name is not in the pin table" }
    lassign [dict get $pin_table $name] layer x y
    place_pin -pin_name $name -layer $layer -location [list $x $y]
}

save_stage 2_1_floorplan
