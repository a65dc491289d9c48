# Standard-cell power of the sustained workload against the power virus

source flow/kit.tcl
set_thread_count $::env(FLOW_THREADS)
set database $::env(CHECK_DB)
set scope $::env(CHECK_ACTIVITY_SCOPE)
set runs [list sustained $::env(CHECK_SUSTAINED) power_virus $::env(CHECK_VIRUS)]
set split_file $::env(CHECK_SPLIT)

set failures {}
proc fail {text} {
    global failures
    puts "power: FAIL $text"
    lappend failures $text
}
source scripts/activity_share.tcl
proc finish {figure} {
    global failures
    if {[llength $failures]} {
        puts "FAIL power_workloads: [llength $failures] faults, $figure"
        exit 1
    }
    puts "PASS power_workloads: $figure"
    exit 0
}

# Each run's log must end in a pass of the testbench, and its activity file must exist
dict for {run activity} $runs {
    set log [file rootname $activity].log
    foreach file [list $log $activity] {
        if {![file readable $file]} { fail "$run: $file is missing" }
    }
    if {[file readable $activity] && [file size $activity] == 0} { fail "$run: $activity is empty" }
    if {![file readable $log]} continue
    set channel [open $log]
    set text [read $channel]
    close $channel
    if {![regexp -line {^BENCH PASS$} $text] || [regexp -line {^BENCH FAIL} $text]} {
        fail "$run: the testbench run did not pass ([llength [regexp -all -inline -line {^BENCH FAIL.*$} $text]] failure lines)"
    }
}
if {![file readable $database]} { fail "$database is missing" }
if {[llength $failures] && ![file readable $database]} { finish "nothing measured" }

# Typical corner
puts "power: reading $database at the typical corner"
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_ram_lefs] { read_lef $lef }
foreach lib [concat [kit_cell_libs TT] $kit_ram_libs] { read_liberty $lib }
read_db $database
set ::clock_tree_built 1
read_sdc constraints/xtc_func.sdc
source $kit_rc
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    puts "power: reading $::env(CHECK_SPEF)"
    read_spef $::env(CHECK_SPEF)
} else {
    estimate_parasitics -placement
}

# Units of the cells, once for both runs
puts "power: sorting the cells into units"
source scripts/power_split.tcl

# Power of each run: the total without the RAMs, whose views give no workload power. The report gives four
# places, so that its groups hold to about 0.001 mW for the split.
set power {}
set split {}
dict for {run activity} $runs {
    if {![file readable $activity] || [file size $activity] == 0} continue
    puts "power: $run: reading $activity"
    with_output_to_variable saif_report { read_saif -scope $scope [activity_window $activity] }
    puts $saif_report
    annotation_share power $activity
    with_output_to_variable report { report_power -digits 4 }
    puts $report
    if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $report -> total] ||
        ![regexp -line {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $report -> macro]} {
        fail "$run: no total in the power report"
        continue
    }
    dict set power $run [expr {($total - $macro) * 1e3}]
    puts [format "power: %s: %.2f mW of standard cells" $run [dict get $power $run]]
    dict set split $run [split_power $run $report]
}

# Split of both runs, a row for each part
set channel [open $split_file w]
puts $channel "split,part,[join [lmap run [dict keys $split] { string cat $run _mw }] ,]"
foreach {kind parts} [list group {{clock network} registers {combinational logic} {standard cells}} unit $split_rows] {
    foreach part $parts {
        set row [list $kind $part]
        dict for {run figures} $split {
            if {[dict exists $figures $kind $part]} {
                lappend row [format %.3f [dict get $figures $kind $part]]
            } else {
                lappend row ""
            }
        }
        puts $channel [join $row ,]
    }
}
close $channel
puts "power: split written to $split_file"

if {![dict exists $power sustained] || ![dict exists $power power_virus]} {
    fail "no power for both runs"
    finish "nothing compared"
}
set sustained [dict get $power sustained]
set virus [dict get $power power_virus]
if {$virus <= $sustained} { fail [format "the power virus draws %.2f mW, not more than the sustained workload's %.2f mW" $virus $sustained] }
finish [format "standard cells at TT: power virus %.2f mW, sustained %.2f mW (ratio %.2f)" $virus $sustained [expr {$virus / $sustained}]]
