# Synthesis of xtc_top
# Arguments: file list, SDC, output folder, threads, then the RTL defines of the build

set defines [lassign $argv file_list sdc out_dir threads]
source flow/kit.tcl
puts "synth: reading libraries"
set_thread_count $threads

# Read the slow corner, macros last because the first library sets the units
read_liberty -dont_use $kit_dont_use {*}[kit_cell_libs SS] {*}$kit_ram_libs
read_lef $kit_tech_lef {*}$kit_cell_lefs {*}$kit_ram_lefs

# Read the RTL in its compile order
set sources {}
set list [open $file_list]
foreach line [split [read $list] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
    lappend sources $line
}
close $list
puts "synth: [llength $sources] source files"
set define_options {}
foreach name $defines {
    puts "synth: define $name"
    lappend define_options -define $name
}
read_rtl -top xtc_top {*}$define_options {*}$sources

# Keep the units named in SYNTH_KEEP_UNITS as modules of their own, for counts by unit
if {[info exists ::env(SYNTH_KEEP_UNITS)] && [string trim $::env(SYNTH_KEEP_UNITS)] ne ""} {
    puts "synth: keeping [llength $::env(SYNTH_KEEP_UNITS)] units apart"
    set_keep_hierarchy {*}$::env(SYNTH_KEEP_UNITS)
}

# Registers keep their names and polarity, so scan, equivalence and the RTL check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The instantiated clock gates stay even where their enable is constant
puts "synth: linking"
read_sdc -read_dir /opt/signoff $sdc
set gates [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R" *]
puts "synth: [llength $gates] clock gate instances"
if {[llength $gates]} { set_dont_touch $gates }

# The metal revision's tie pairs, buffers and their nets stay as the RTL draws them, so that no constant reaches the
# ID read logic and a metal-only change of one via changes one bit
set ties [get_cells -hierarchical -filter "ref_name =~ TIE*x1_ASAP7_75t_R" *]
puts "synth: [llength $ties] revision tie cells"
if {[llength $ties] != 8} { error "synth: expected 8 revision tie cells (4 bits, a pair each), found [llength $ties]" }
set_dont_touch $ties
set revision_buffers [get_cells -hierarchical -filter "ref_name == BUFx2_ASAP7_75t_R" *]
puts "synth: [llength $revision_buffers] revision buffers"
if {[llength $revision_buffers] != 4} { error "synth: expected 4 revision buffers, found [llength $revision_buffers]" }
set_dont_touch $revision_buffers
set revision_nets [get_nets -hierarchical *metal_revision*]
puts "synth: [llength $revision_nets] revision nets"
if {[llength $revision_nets] == 0} { error "synth: no metal revision nets found" }
set_dont_touch $revision_nets

# Spend leakage sparingly so that SLVT stays a small share
set_layout_estimate -figures {leak_price 0.3}

# Gate the clock of every register bank of 8 bits or more that loads under one enable, in place of its
# recirculating multiplexer, with at most 32 registers behind a gate. The gates' test enables come out tied low,
# and the layout joins them to scan_en.
set_clock_gating -min_bits 8 -max_bits 32 -cells ICGx1_ASAP7_75t_R

# Build for area beside the constraints: the synthesizer's draw moves the one-lane cell area by about 1% from one
# RTL change to the next, which took the final database over its utilization bound; the area goal keeps the
# balanced build when that is smaller or faster
puts "synth: building"
file mkdir $out_dir/stages
synthesize -effort high -goal area -stages $out_dir/stages
report_results
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_estimate -path_count 4 > $out_dir/synth_estimate.txt
write_netlist $out_dir/synth.v
puts "synth: wrote $out_dir/synth.v"
