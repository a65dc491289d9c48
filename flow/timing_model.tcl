# Timing view of xtc at one corner

source flow/common.tcl
set corner $::env(FLOW_CORNER)
set views_dir $build_dir/views
file mkdir $views_dir

# Read this corner's cells alone: with several corners loaded, every view would get the slow clock-to-output
step "reading 6_final at $corner"
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_ram_lefs] { read_lef $lef }
foreach lib [concat [kit_cell_libs $corner] $kit_ram_libs] { read_liberty $lib }
read_db $build_dir/6_final.odb

# Read the functional constraints from a run-time copy without set_driving_cell, because the model would count
# the clock port's driving cell into every arc
set source [open $sdc_func]
set text [read $source]
close $source
set sdc_copy $views_dir/xtc_func_$corner.sdc
set copy [open $sdc_copy w]
foreach line [split $text "\n"] {
    if {![string match "set_driving_cell *" [string trim $line]]} { puts $copy $line }
}
close $copy
set ::clock_tree_built 1
read_sdc $sdc_copy
source $kit_rc
read_spef $build_dir/6_final.spef
file delete $sdc_copy

# Write the block as one Liberty cell
step "writing xtc_$corner.lib"
write_timing_model -library_name xtc_$corner -cell_name xtc_top $views_dir/xtc_$corner.lib
