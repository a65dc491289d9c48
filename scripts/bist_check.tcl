# Memory BIST check of xtc

# Arguments: pairs of a simulation log and the fail bits that run must give (RAM 8 to 0, as 9 binary digits)
set failures {}
set figures {}
proc fail {text} {
    global failures
    puts "bist: FAIL $text"
    lappend failures $text
}
if {![llength $argv] || [llength $argv] % 2} { fail "arguments must be pairs of a log and its fail bits" }

foreach {log_file expected} $argv {
    set run [file rootname [file tail $log_file]]
    if {![file readable $log_file]} { fail "$run: $log_file is missing"; continue }
    set channel [open $log_file]
    set text [read $channel]
    close $channel

    set result ""
    set done_after ""
    set finished 0
    foreach line [split $text "\n"] {
        if {![string match "bist: *" $line]} continue
        if {[regexp {^bist: done ([01xXzZ]) fail ([01xXzZ]{9}) after (\d+) polls} $line -> done bits polls]} {
            set result [list $done $bits]
        } elseif {[regexp {^bist: after run 0: done ([01xXzZ])$} $line -> done_after]} {
        } elseif {$line eq "bist: finished"} {
            set finished 1
        } elseif {![regexp {^bist: (resets|run started)} $line]} {
            fail "$run: unparsed line: $line"
        }
    }
    if {![regexp -line {^simulator exit 0$} $text]} { fail "$run: the simulator did not exit cleanly" }
    if {!$finished || $result eq ""} { fail "$run: the simulation did not finish"; continue }

    lassign $result done bits
    puts "bist: $run: done $done, fail bits $bits (RAM 8 to 0), expected $expected"
    if {$done ne "1"} { fail "$run: done is $done" }
    if {$bits ne $expected} { fail "$run: fail bits $bits, expected $expected" }
    if {$done_after ne "0"} { fail "$run: done is '$done_after' after run falls" }
    set failed [lmap ram {8 7 6 5 4 3 2 1 0} { expr {[string index $bits [expr {8 - $ram}]] eq "1" ? $ram : [continue]} }]
    lappend figures "$run [expr {[llength $failed] ? "fails RAM [join $failed {, }]" : "passes all nine RAMs"}]"
}

set figure "March C- through the TAP: [join $figures {; }]"
if {[llength $failures]} {
    puts "FAIL bist: $figure"
    exit 1
}
puts "PASS bist: $figure"
