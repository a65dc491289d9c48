# Four-state reset check of xtc

# Arguments: one simulation log a run, each named by its file (rtl_own.log, netlist_together.log and so on)
set failures {}
set figures {}
proc fail {text} {
    global failures
    puts "reset: FAIL $text"
    lappend failures $text
}
if {![llength $argv]} { fail "no simulation log given" }

foreach log_file $argv {
    set run [file rootname [file tail $log_file]]
    if {![file readable $log_file]} { fail "$run: $log_file is missing"; continue }
    set channel [open $log_file]
    set text [read $channel]
    close $channel

    # Each unknown port, the output beats and the closing count
    set total ""
    set beats ""
    foreach line [split $text "\n"] {
        if {![string match "reset: *" $line]} continue
        if {[regexp {^reset: done, (\d+) unknown samples$} $line -> total]} continue
        if {[regexp {^reset: (\d+) output beats$} $line -> beats]} continue
        if {[regexp {^reset: (\S+) unknown in (\d+) samples$} $line -> port count]} {
            fail "$run: $port unknown in $count samples"
            continue
        }
        if {[regexp {^reset: \d+ ps: (\S+) is (\S+), first unknown \((\w+)\)$} $line -> port value phase]} {
            puts "reset: $run: $port first unknown in the $phase phase"
            continue
        }
        if {![regexp {^reset: (holding|resets released|\d+ idle cycles|streaming)} $line]} {
            fail "$run: unparsed line: $line"
        }
    }
    if {![regexp -line {^simulator exit 0$} $text]} { fail "$run: the simulator did not exit cleanly" }
    if {$total eq ""} {
        fail "$run: the simulation did not finish"
        lappend figures "$run did not finish"
        continue
    }
    puts "reset: $run: $total unknown samples, $beats output beats"
    if {$beats eq "" || $beats == 0} { fail "$run: the frame gave no output beats" }
    lappend figures "$run $total"
}

set figure "unknown control samples after reset: [join $figures {, }]"
if {[llength $failures]} {
    puts "FAIL reset_check: $figure"
    exit 1
}
puts "PASS reset_check: $figure"
