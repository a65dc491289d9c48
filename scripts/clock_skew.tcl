# Clock insertion and skew of xtc

source flow/common.tcl
set stage $::env(FLOW_STAGE)
set ::clock_tree_built 1
open_stage $stage both

# Read the extracted parasitics where the stage has them, else estimate them from the placement
if {[info exists ::env(FLOW_SPEF)]} {
    step "reading $::env(FLOW_SPEF)"
    read_spef $::env(FLOW_SPEF)
} else {
    estimate_parasitics -placement
}

set failures 0
proc fail {text} {
    global failures
    puts "clock: FAIL $text"
    incr failures
}

# Rising-edge registers of the core clock; RAMs and clock gates are no sinks of the tree
set block [ord::get_db_block]
set registers {}
set rams {}
foreach pin [all_registers -clock clk -rise_clock clk -edge_triggered -clock_pins] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[[$inst getMaster] isBlock]} { lappend rams $pin } else { lappend registers $pin }
}
if {![llength $registers]} { fail "no register on clk" }

# Arrival of the rising edge at a pin in one scene, midway between its early and late time
proc arrival {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "clock: no arrival of clk at [get_full_name $pin] in $scene"
    }
    expr {($early + $late) / 2.0}
}

set record [open $build_dir/$stage.clock w]
foreach scene {slow fast} {
    set times [lmap pin $registers { arrival $pin $scene }]
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set skew [expr {$latest - $earliest}]
    puts [format "clock: %s, %d registers: insertion %.1f to %.1f ps (mean %.1f), skew %.1f ps" \
              $scene [llength $registers] $earliest $latest $mean $skew]
    puts $record [format "insertion_max_ps_%s %.1f\ninsertion_mean_ps_%s %.1f\nskew_ps_%s %.1f" \
                      $scene $latest $scene $mean $scene $skew]
    if {$latest > $clock_insertion_limit} { fail [format "%s insertion %.1f ps over %d ps" $scene $latest $clock_insertion_limit] }
    if {$skew > $clock_skew_limit} { fail [format "%s skew %.1f ps over %d ps" $scene $skew $clock_skew_limit] }

    # RAM clock pins hang on the register tree; their offset from the mean is reported beside the skew
    foreach pin $rams {
        puts [format "clock:   %-42s %+6.1f ps from the mean" [get_full_name $pin] [expr {[arrival $pin $scene] - $mean}]]
    }
}
close $record

if {$failures} {
    puts "clock: $failures failures"
    exit 1
}
puts "clock: insertion and skew of $stage within limits"
