# Shared set-up of the layout stages

source flow/kit.tcl
source flow/settings.tcl

set build_dir $::env(FLOW_BUILD)
set sdc_func constraints/xtc_func.sdc
set sdc_shift constraints/xtc_shift.sdc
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

# Read both modes, functional first. The functional mode takes the corners of define_corners, and scan shift
# gets a slow and a fast scene of its own, so that repair sees the shift paths' hold too. Read again after the
# clock tree, the files replace the port budgets with ones at the tree's mean arrival.
proc read_modes {} {
    global sdc_func sdc_shift kit_ram_libs
    read_sdc -mode func $sdc_func
    read_sdc -mode shift $sdc_shift
    if {"shift_slow" ni [lmap scene [get_scenes] { get_name $scene }]} {
        define_scene shift_slow -mode shift -liberty [concat [kit_cell_libs SS] $kit_ram_libs]
        define_scene shift_fast -mode shift -liberty [concat [kit_cell_libs FF] $kit_ram_libs]
    }
}

# Open the database of an earlier stage: the functional mode at the slow corner, or both modes at both corners
proc open_stage {name {corners slow}} {
    global build_dir sdc_func kit_rc
    step "reading $name"
    if {$corners eq "both"} {
        read_kit_corners
        read_db $build_dir/$name.odb
        read_modes
    } else {
        read_kit
        read_db $build_dir/$name.odb
        read_sdc $sdc_func
    }
    source $kit_rc
}

# Run a script with test_mode free to toggle. The constraints hold it by case analysis, under which the timer
# leaves the slew of its nets to the scan-out gates out of its counts and repair, while the sign-off's slew limit
# covers those nets as if the pin toggled. Each mode gets its case back afterwards.
proc with_test_mode_free {script} {
    set held {default 0 func 0 shift 1}
    set current [get_name [sta::cmd_mode]]
    set modes [lmap mode [get_modes] { get_name $mode }]
    foreach mode $modes {
        set_mode $mode
        unset_case_analysis [get_ports test_mode]
    }
    set_mode $current
    set code [catch {uplevel 1 $script} result options]
    foreach mode $modes {
        set_mode $mode
        set_case_analysis [dict get $held $mode] [get_ports test_mode]
    }
    set_mode $current
    return -options $options $result
}

# Save a stage's database and its DEF
proc save_stage {name} {
    global build_dir
    step "saving $name"
    write_db $build_dir/$name.odb
    write_def $build_dir/$name.def
}

# Report setup and hold in each scene, and write the worst paths
proc report_stage {name} {
    global build_dir
    set figures [list setup_wns_ps [worst_slack -max] setup_tns_ps [total_negative_slack -max] \
                     hold_wns_ps [worst_slack -min]]
    step [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $name {*}[dict values $figures]]
    set scenes [lmap scene [get_scenes] { get_name $scene }]
    if {[llength $scenes] > 1} {
        foreach scene $scenes {
            set setup [worst_slack -max -scene $scene]
            set hold [worst_slack -min -scene $scene]
            step [format "  %-11s setup WNS %7.1f ps, hold WNS %7.1f ps" $scene $setup $hold]
            lappend figures setup_wns_ps_$scene $setup hold_wns_ps_$scene $hold
        }
    }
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

# Pins of the hand-off's pin table: name to layer and centre in um
proc read_pin_table {path} {
    set pins {}
    set fields {}
    set file [open $path]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^\s+\* - (.*)$} $line -> value]} {
            set fields [list [string trim $value]]
        } elseif {[regexp {^\s+- (.*)$} $line -> value] && [llength $fields]} {
            lappend fields [string trim $value]
            if {[llength $fields] == 5 && [regexp {^``(.*)``$} [lindex $fields 0] -> name]} {
                dict set pins $name [list [lindex $fields 2] [lindex $fields 3] [lindex $fields 4]]
            }
        }
    }
    close $file
    if {![dict size $pins]} { error "pin table $path holds no pins" }
    return $pins
}
