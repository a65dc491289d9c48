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

# Spend leakage sparingly so that SLVT stays a small share
set_layout_estimate -figures {leak_price 0.3}

puts "synth: building"
file mkdir $out_dir/stages
synthesize -effort high -stages $out_dir/stages
report_results
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_estimate -path_count 4 > $out_dir/synth_estimate.txt
write_netlist $out_dir/synth.v
puts "synth: wrote $out_dir/synth.v"
