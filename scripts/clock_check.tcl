# Clock insertion and skew of xtc at every corner

source flow/kit.tcl
set_thread_count $::env(FLOW_THREADS)
set database $::env(CHECK_DB)
set insertion_limit_ps 350.0
set skew_limit_ps 80.0
set corners {SS TT FF}

set failures {}
proc fail {text} {
    global failures
    puts "clock: FAIL $text"
    lappend failures $text
}
proc finish {figure} {
    global failures
    if {[llength $failures]} {
        puts "FAIL clock_tree: [llength $failures] faults, $figure"
        exit 1
    }
    puts "PASS clock_tree: $figure"
    exit 0
}
if {![file readable $database]} { fail "$database is missing"; finish "nothing measured" }

# Each corner with its own Liberty, the RAMs' typical view at all three
puts "clock: reading $database"
define_corners {*}$corners
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_ram_lefs] { read_lef $lef }
foreach corner $corners {
    foreach lib [concat [kit_cell_libs $corner] $kit_ram_libs] { read_liberty -corner $corner $lib }
}
read_db $database
set ::clock_tree_built 1
read_sdc constraints/xtc_func.sdc
source $kit_rc
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    puts "clock: reading $::env(CHECK_SPEF)"
    read_spef $::env(CHECK_SPEF)
} else {
    estimate_parasitics -placement
}

# Clock pins of the core clock's rising-edge registers, the RAMs apart
set block [ord::get_db_block]
set registers {}
set rams {}
foreach pin [all_registers -clock clk -rise_clock clk -edge_triggered -clock_pins] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[[$inst getMaster] isBlock]} { lappend rams $pin } else { lappend registers $pin }
}
puts "clock: [llength $registers] registers and [llength $rams] RAMs on clk"
if {[llength $registers] < 1000} { fail "only [llength $registers] registers found on clk" }

# Arrival of the rising clk edge at a pin, midway between its early and late time, so without the derates
proc arrival {pin corner {clock clk}} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no arrival of $clock at [get_full_name $pin] at $corner"
    }
    expr {($early + $late) / 2.0}
}

set core_figures {}
foreach corner $corners {
    if {[catch {lmap pin $registers { arrival $pin $corner }} times]} { fail $times; continue }
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set skew [expr {$latest - $earliest}]
    puts [format "clock: %s: insertion %.1f to %.1f ps (mean %.1f), skew %.1f ps" $corner $earliest $latest $mean $skew]
    if {$latest > $insertion_limit_ps} { fail [format "%s: insertion %.1f ps over %.0f ps" $corner $latest $insertion_limit_ps] }
    if {$skew > $skew_limit_ps} { fail [format "%s: skew %.1f ps over %.0f ps" $corner $skew $skew_limit_ps] }
    lappend core_figures [format "%s %.0f/%.0f ps" $corner $latest $skew]

    # RAM clock pins beside the registers
    foreach pin $rams {
        if {[catch {arrival $pin $corner} time]} { fail $time; continue }
        puts [format "clock: %s:   %-40s %6.1f ps, %+6.1f from the registers' mean" $corner [get_full_name $pin] $time [expr {$time - $mean}]]
    }
}

set figures [list "clk over [llength $registers] registers: [join $core_figures {, }]"]

# Register ring and test clocks, rising-edge registers with their spare flops, against the same limits
foreach clock {ring_clk tck} {
    set clock_registers [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins]
    set spares [llength [lmap pin $clock_registers {
        expr {[string match spare_*_flop [get_full_name [get_cells -of_objects $pin]]] ? 1 : [continue]}
    }]]
    puts "clock: [llength $clock_registers] registers on $clock, $spares of them spare flops"
    if {[llength $clock_registers] < 20} { fail "only [llength $clock_registers] registers found on $clock" }
    if {!$spares} { fail "no spare flop on $clock" }
    foreach corner $corners {
        if {[catch {lmap pin $clock_registers { arrival $pin $corner $clock }} times]} { fail $times; continue }
        set earliest [tcl::mathfunc::min {*}$times]
        set latest [tcl::mathfunc::max {*}$times]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set skew [expr {$latest - $earliest}]
        puts [format "clock: %s: %s insertion %.1f to %.1f ps (mean %.1f), skew %.1f ps" $corner $clock $earliest $latest $mean $skew]
        if {$latest > $insertion_limit_ps} { fail [format "%s: %s insertion %.1f ps over %.0f ps" $corner $clock $latest $insertion_limit_ps] }
        if {$skew > $skew_limit_ps} { fail [format "%s: %s skew %.1f ps over %.0f ps" $corner $clock $skew $skew_limit_ps] }
        lappend domain_figures($clock) [format "%s %.0f/%.0f ps" $corner $latest $skew]
    }
    lappend figures "$clock over [llength $clock_registers] registers with $spares spare flops: [join $domain_figures($clock) {, }]"
}

finish "insertion/skew of [join $figures {; }] (limits 350/80 ps)"
