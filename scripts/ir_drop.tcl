# Static IR drop of xtc at the power virus

source flow/kit.tcl
set_thread_count $::env(FLOW_THREADS)
source flow/settings.tcl
source scripts/bump_points.tcl
source scripts/ir_map.tcl
set database $::env(CHECK_DB)
set activity $::env(CHECK_ACTIVITY)
set activity_scope $::env(CHECK_ACTIVITY_SCOPE)
set out_dir $::env(CHECK_OUT)
set map_prefix $::env(CHECK_MAP)

# The limit holds at 1.25 times the power-virus power. The grid is linear, so the drop at that power is the
# drop at the virus's own power times 1.25.
set power_scale 1.25
set drop_limit_pct 3.0
set ram_power_w {fakeram_256x64 2.0e-3 fakeram7_256x256 3.0e-3}

# Supply of the kit's typical Liberty
set supply 0.7

set failures {}
proc fail {text} {
    global failures
    puts "ir: FAIL $text"
    lappend failures $text
}
source scripts/activity_share.tcl
proc finish {figure} {
    global failures
    if {[llength $failures]} {
        puts "FAIL ir_drop: [llength $failures] faults, $figure"
        exit 1
    }
    puts "PASS ir_drop: $figure"
    exit 0
}
foreach file [list $database $activity] {
    if {![file readable $file] || [file size $file] == 0} { fail "$file is missing or empty"; finish "nothing measured" }
}
file mkdir $out_dir

# Typical corner, where the power workload is judged
puts "ir: reading $database at the typical corner"
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_ram_lefs] { read_lef $lef }
foreach lib [concat [kit_cell_libs TT] $kit_ram_libs] { read_liberty $lib }
read_db $database
set ::clock_tree_built 1
read_sdc constraints/xtc_func.sdc
source $kit_rc

# The kit gives M8 and M9 no resistance, so they take the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    puts "ir: reading $::env(CHECK_SPEF)"
    read_spef $::env(CHECK_SPEF)
} else {
    estimate_parasitics -placement
}

# Activity of the power-virus run
puts "ir: reading $activity"
with_output_to_variable saif_report { read_saif -scope $activity_scope [activity_window $activity] }
puts $saif_report
annotation_share ir $activity
with_output_to_variable power_report { report_power }
puts $power_report
if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_report -> total_power] ||
    ![regexp -line {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_report -> macro_power]} {
    fail "no total in the power report"
    finish "nothing measured"
}
set cell_power [expr {$total_power - $macro_power}]

# RAMs at the specification's powers
set block [ord::get_db_block]
set macros {}
set ram_total 0.0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $ram_power_w $master]} continue
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $ram_power_w $master]
    set ram_total [expr {$ram_total + [dict get $ram_power_w $master]}]
    set box [$inst getBBox]
    lappend macros [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }]
}
puts [format "ir: %d RAMs at %.1f mW together" [llength $macros] [expr {$ram_total * 1e3}]]

# Each rail fed at its bumps
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set points [bump_points]
set results {}
foreach net_name {VDD VSS} {
    set source_file $out_dir/$net_name.vsrc
    set channel [open $source_file w]
    foreach point [dict get $points $net_name] {
        puts $channel [format "%.3f, %.3f, %.3f, %.3f" {*}$point $top_strap_width [expr {$net_name eq "VDD" ? $supply : 0.0}]]
    }
    close $channel
    puts "ir: $net_name fed at [llength [dict get $points $net_name]] bump points"

    set voltage_file $out_dir/$net_name.voltage.csv
    with_output_to_variable report { analyze_power_grid -net $net_name -vsrc $source_file -voltage_file $voltage_file }
    puts $report
    if {[regexp {PSM-007[123]} $report]} { fail "$net_name: the solver found no grid node under a source and made up its own" }
    if {![regexp {Worstcase IR drop\s*:\s*(\S+) V} $report -> worst] ||
        ![regexp {Total power\s*:\s*(\S+) W} $report -> grid_power]} {
        fail "$net_name: no figures in the grid analysis"
        continue
    }

    # Drop of every pin, from the voltage file
    set pins {}
    set channel [open $voltage_file]
    gets $channel header
    while {[gets $channel line] >= 0} {
        lassign [split $line ,] inst terminal layer x y voltage
        set drop [expr {$net_name eq "VDD" ? $supply - $voltage : $voltage}]
        lappend pins [list $x $y [expr {$drop * $power_scale}]]
    }
    close $channel
    if {![llength $pins]} { fail "$net_name: $voltage_file holds no pin" }

    set percent [expr {100.0 * $worst / $supply}]
    set scaled [expr {$percent * $power_scale}]
    puts [format "ir: %s: %.2f mV worst at %.1f mW (%.2f%%), %.2f%% at %.2f times, limit %.1f%%" \
              $net_name [expr {$worst * 1e3}] [expr {$grid_power * 1e3}] $percent $scaled $power_scale $drop_limit_pct]
    if {$scaled > $drop_limit_pct} { fail [format "%s drops %.2f%% at %.2f times the power-virus power" $net_name $scaled $power_scale] }
    lappend results [format "%s %.2f%%" $net_name $scaled]

    # Map at the scaled power, full scale at the limit
    set map_file $map_prefix$net_name.png
    write_ir_map $map_file $pins $die_width $die_height $macros [expr {$supply * $drop_limit_pct / 100.0}] \
        [format "%s %.2f%%" $net_name $scaled] [format "%.1f%%" $drop_limit_pct]
    puts "ir: map of $net_name in $map_file"
}

finish [format "worst static drop at %.2f times the power virus (%.1f mW of cells, %.1f mW of RAMs): %s, limit %.1f%%" \
            $power_scale [expr {$cell_power * 1e3}] [expr {$ram_total * 1e3}] [join $results {, }] $drop_limit_pct]
