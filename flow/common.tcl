# Shared set-up of the layout stages

source flow/kit.tcl
source flow/settings.tcl

set build_dir $::env(FLOW_BUILD)
set sdc_func constraints/xtc_func.sdc
set_thread_count $::env(FLOW_THREADS)

proc step {text} {
    puts "flow: [clock format [clock seconds] -format %H:%M:%S] $text"
}

# Read the technology, the cells and the slow corner
proc read_kit {} {
    global kit_tech_lef kit_cell_lefs kit_ram_lefs kit_ram_libs
    read_lef $kit_tech_lef
    foreach lef [concat $kit_cell_lefs $kit_ram_lefs] { read_lef $lef }
    foreach lib [concat [kit_cell_libs SS] $kit_ram_libs] { read_liberty $lib }
}

# Read the technology and both timing corners: slow (SS) for setup, fast (FF) for hold. The RAM views are
# typical only and stand in at both.
proc read_kit_corners {} {
    global kit_tech_lef kit_cell_lefs kit_ram_lefs kit_ram_libs
    define_corners slow fast
    read_lef $kit_tech_lef
    foreach lef [concat $kit_cell_lefs $kit_ram_lefs] { read_lef $lef }
    foreach lib [concat [kit_cell_libs SS] $kit_ram_libs] { read_liberty -corner slow $lib }
    foreach lib [concat [kit_cell_libs FF] $kit_ram_libs] { read_liberty -corner fast $lib }
}

# Open the database of an earlier stage with the functional constraints, at the slow corner or at both
proc open_stage {name {corners slow}} {
    global build_dir sdc_func kit_rc
    step "reading $name"
    if {$corners eq "both"} { read_kit_corners } else { read_kit }
    read_db $build_dir/$name.odb
    read_sdc $sdc_func
    source $kit_rc
}

# Save a stage's database and its DEF
proc save_stage {name} {
    global build_dir
    step "saving $name"
    write_db $build_dir/$name.odb
    write_def $build_dir/$name.def
}

# Report setup and hold at the slow corner, and write the worst paths
proc report_stage {name} {
    global build_dir
    set figures [list setup_wns_ps [worst_slack -max] setup_tns_ps [total_negative_slack -max] \
                     hold_wns_ps [worst_slack -min]]
    step [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $name {*}[dict values $figures]]
    report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $build_dir/$name.setup.rpt
    report_checks -path_delay min -group_path_count 5 -digits 1 > $build_dir/$name.hold.rpt
    report_design_area
    set record [open $build_dir/$name.figures w]
    dict for {key value} $figures { puts $record [format "%s %.1f" $key $value] }
    close $record
}

# Centre of an instance, in database units
proc inst_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Macros of the kit's RAMs, by master name
proc ram_instances {} {
    global kit_ram_masters
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $kit_ram_masters} { lappend found $inst }
    }
    return $found
}
