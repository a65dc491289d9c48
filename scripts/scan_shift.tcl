# Scan shift check of xtc

# Arguments: the simulation log, the flow's chain report and the netlist that was simulated
lassign $argv log_file report_file netlist_file
set failures {}
proc fail {text} {
    global failures
    puts "scan: FAIL $text"
    lappend failures $text
}
proc finish {figure} {
    global failures
    if {[llength $failures]} {
        puts "FAIL scan_shift: [llength $failures] faults, $figure"
        exit 1
    }
    puts "PASS scan_shift: $figure"
    exit 0
}
proc read_file {name} {
    if {![file readable $name]} { fail "$name is missing"; finish "nothing measured" }
    set channel [open $name]
    set text [read $channel]
    close $channel
    return $text
}

# Chains as the flow recorded them
set expected {}
foreach line [split [read_file $report_file] "\n"] {
    if {[string trim $line] eq ""} continue
    if {![regexp {^chain (\d+) clock (\S+) length (\d+) } $line -> chain clock length]} {
        fail "unparsed line in $report_file: $line"
        continue
    }
    dict set expected $chain [list $clock $length]
}
puts "scan: the flow records [dict size $expected] chains in $report_file"

# Scan flops in the netlist
set flops [regexp -all -line {^\s*SDFH\w+\s} [read_file $netlist_file]]
puts "scan: $flops scan flops in $netlist_file"

# Lengths and clocks that the simulation measured
set domains {0 clk 1 clk 2 clk 3 clk 4 clk 5 clk 6 clk 7 clk 8 ring_clk 9 tck}
set measured {}
set outputs {}
set log [read_file $log_file]
foreach line [split $log "\n"] {
    if {![string match "scan: *" $line]} continue
    if {[regexp {^scan: chain (\d+) on (\S+): (.*)$} $line -> chain clock result]} {
        if {[regexp {^length (\d+) (inverted|true)$} $result -> length polarity]} {
            if {[dict exists $measured $chain]} { fail "chain $chain shifts on two clocks" }
            dict set measured $chain [list $clock $length $polarity]
        } elseif {$result ne "still"} {
            fail "chain $chain on $clock: $result"
        }
    } elseif {[regexp {^scan: (.*): scan_out ([01xzXZ]+)$} $line -> condition value]} {
        dict set outputs $condition $value
    } elseif {![regexp {^scan: (chains up to|shifting|done)} $line]} {
        fail "unparsed line in $log_file: $line"
    }
}
if {![regexp -line {^scan: done, 0 errors$} $log]} { fail "the simulation did not finish cleanly" }
if {![regexp -line {^simulator exit 0$} $log]} { fail "the simulator did not exit cleanly" }

# Each chain: its own clock, the recorded length, and the polarity of that many inverting flops
set total 0
set lengths {}
foreach {chain clock} $domains {
    if {![dict exists $measured $chain]} { fail "chain $chain: no pattern came back"; continue }
    lassign [dict get $measured $chain] on length polarity
    incr total $length
    dict lappend lengths $on $length
    puts "scan: chain $chain on $on, $length flops, pattern arrives $polarity"
    if {$on ne $clock} { fail "chain $chain shifts on $on, not $clock" }
    if {($length % 2 == 1) != ($polarity eq "inverted")} { fail "chain $chain: $length flops give the wrong polarity" }
    if {![dict exists $expected $chain]} {
        fail "chain $chain is not in $report_file"
    } elseif {[dict get $expected $chain] ne [list $clock $length]} {
        fail "chain $chain: the flow records [dict get $expected $chain], simulation gives $clock $length"
    }
}
if {$total != $flops} { fail "chains hold $total flops, the netlist $flops" }

# Scan outputs: high through the gates in test mode, low outside it
foreach {condition want} {
    "test mode, chains full of ones" 1111111111
    "test_mode 0, scan_en 1" 0000000000
    "function mode, 64 cycles" 0000000000
} {
    if {![dict exists $outputs $condition]} {
        fail "no scan_out reading for $condition"
    } elseif {[dict get $outputs $condition] ne $want} {
        fail "$condition: scan_out [dict get $outputs $condition], expected $want"
    } else {
        puts "scan: $condition: scan_out $want"
    }
}

set summary {}
dict for {clock values} $lengths {
    lappend summary "[join [lsort -integer -unique $values] /] on $clock"
}
finish "[dict size $measured] chains, $total flops ([join $summary {, }])"
