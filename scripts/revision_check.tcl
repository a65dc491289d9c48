# Metal revision check of xtc

# Arguments: pairs of a bench log and what that run must do (pass, or fail on ID reads alone)
set failures {}
set figures {}
proc fail {text} {
    global failures
    puts "revision: FAIL $text"
    lappend failures $text
}
if {![llength $argv] || [llength $argv] % 2} { fail "arguments must be pairs of a log and pass or fail" }

set copies {}
foreach {log_file wanted} $argv {
    set run [file rootname [file tail $log_file]]
    if {[regexp {^netlist_([0-9a-fA-F])_id_} $run -> copy] && "0x$copy" ni $copies} { lappend copies "0x$copy" }
    if {![file readable $log_file]} { fail "$run: $log_file is missing"; continue }
    set channel [open $log_file]
    set text [read $channel]
    close $channel

    # Read the expected ID, the verdict and the failures, ID reads apart
    set expected_id ""
    regexp -line {ID expected as ([0-9a-fA-F]{8})$} $text -> expected_id
    set passed [regexp -line {^BENCH PASS$} $text]
    set clean_exit [regexp -line {^simulator exit 0$} $text]
    set finished [regexp -line {^BENCH (PASS|FAIL: \d+ errors in test)} $text]
    set id_failures [regexp -all -line {^BENCH FAIL: .*ID[^:]*: register 0x00 reads } $text]
    set all_failures [regexp -all -line {^BENCH FAIL: (?!\d+ errors in test)} $text]
    set other_failures [expr {$all_failures - $id_failures}]

    if {$expected_id eq ""} { fail "$run: the bench took no metal revision"; continue }
    if {!$finished} { fail "$run: the bench did not finish"; continue }
    if {$wanted eq "pass"} {
        if {!$passed || !$clean_exit} {
            fail "$run: expected $expected_id, $id_failures ID and $other_failures other failures"
            continue
        }
        set figure "$run reads $expected_id"
    } else {
        if {$passed || $clean_exit} { fail "$run: passed while expecting $expected_id"; continue }
        if {!$id_failures} { fail "$run: failed with no ID read among its failures"; continue }
        if {$other_failures} { fail "$run: $other_failures failures other than ID reads"; continue }
        set figure "$run fails $id_failures ID reads against $expected_id"
    }
    puts "revision: $figure"
    lappend figures $figure
}

set figure "ring run on copies at metal revision [join $copies { and }]: [expr {[llength $figures] ? [join $figures {; }] : "no run as expected"}]"
if {[llength $failures]} {
    puts "FAIL revision: [llength $failures] faults, $figure"
    exit 1
}
puts "PASS revision: $figure"
