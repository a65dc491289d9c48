# Power sources of xtc for the sign-off configuration

# Writes the [power] sources that the sign-off configuration includes: for each supply net, the points under its
# bumps' pads where its M9 and M8 straps cross, read from a database. The file is written again, not edited, when
# the grid or outline changes.
source flow/kit.tcl
source flow/settings.tcl
set_thread_count $::env(FLOW_THREADS)
source scripts/bump_points.tcl
set database $::env(CHECK_DB)
set output $::env(CHECK_OUTPUT)

puts "sources: reading $database"
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_ram_lefs] { read_lef $lef }
read_db $database

set points [bump_points]
set file [open $output w]
puts $file "# Written by scripts/power_sources.tcl from [file tail $database]: the M9 points under each bump's pad"
puts $file "# where its net's M9 and M8 straps cross, per supply net. Do not edit, run 'make power-sources' again."
puts $file ""
puts $file "\[power\]"
dict for {net_name list} $points {
    set entries [lmap point $list { format {["M9", %.3f, %.3f]} {*}$point }]
    puts $file "sources.$net_name = \[[join $entries {, }]\]"
    puts "sources: $net_name fed at [llength $list] points"
}
close $file
puts "sources: wrote $output"
