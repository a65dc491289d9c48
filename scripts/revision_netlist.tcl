# Metal revision in a netlist copy

# Each revision bit's net is driven by its TIELO (u_low, pin L), with the TIEHI beside it (u_high, pin H) open
# or on a net that nothing reads. A metal-only revision moves a bit's net from L to H and leaves L open.
if {[llength $argv] != 3} {
    puts stderr "usage: tclsh revision_netlist.tcl NETLIST REVISION_HEX OUTPUT"
    exit 2
}
lassign $argv source_path revision_text output_path
if {![string is xdigit -strict $revision_text] || [scan $revision_text %x revision] != 1 || $revision > 15} {
    puts stderr "revision: $revision_text is not one hex digit"
    exit 2
}

proc stop {message} {
    puts "revision: FAIL $message"
    exit 1
}

proc quote {text} {
    return [regsub -all {[][\\.^$*+?(){}|]} $text {\\&}]
}

# Write a net as the netlist does, an escaped name ending on a space
proc net_text {net} {
    return [expr {[string index $net 0] eq "\\" ? "$net " : $net}]
}

# Count every mention of a net, its declaration included
proc net_mentions {text net} {
    if {[string index $net 0] eq "\\"} {
        return [regexp -all -- "(?:^|\[\\s(,\{\])[quote $net]\\s" $text]
    }
    return [regexp -all -- "(?:^|\[^\\w\$\\\\\])[quote $net](?!\[\\w\$\])" $text]
}

proc instance_pattern {bit side} {
    return "(\\\\u_ring\\.g_metal_revision\\\[$bit\\\]\\.u_bit\\.$side\\s+)\\((\[^;\]*)\\)(\\s*;)"
}

set handle [open $source_path r]
set text [read $handle]
close $handle
puts "revision: [file tail $source_path] to metal revision 0x[format %X $revision]"

for {set bit 0} {$bit < 4} {incr bit} {
    set low_pattern [instance_pattern $bit u_low]
    set high_pattern [instance_pattern $bit u_high]

    # Find the bit's pair
    if {[regexp -all -- $low_pattern $text] != 1 || [regexp -all -- $high_pattern $text] != 1} {
        stop "bit $bit: the netlist has no single u_low and u_high of the bit"
    }
    regexp -- $low_pattern $text -> - low_pins
    regexp -- $high_pattern $text -> - high_pins
    if {![regexp -- {^\s*\.L\(\s*([^()]*?)\s*\)\s*$} $low_pins -> bit_net] || $bit_net eq ""} {
        stop "bit $bit: u_low drives no net ($low_pins)"
    }
    set high_net ""
    if {[string trim $high_pins] ne "" && ![regexp -- {^\s*\.H\(\s*([^()]*?)\s*\)\s*$} $high_pins -> high_net]} {
        stop "bit $bit: u_high has pins other than H ($high_pins)"
    }
    set bit_nets($bit) $bit_net
    set low_before($bit) $low_pins
    if {!($revision >> $bit & 1)} {
        puts "revision: bit $bit stays on u_low ($bit_net)"
        continue
    }

    # Check that no cell reads the TIEHI's own net, which the move leaves undriven
    if {$high_net ne ""} {
        set declarations [regexp -all -- "\\mwire\\s+[quote [net_text $high_net]]\\s*;" $text]
        set readers [expr {[net_mentions $text $high_net] - $declarations - 1}]
        if {$readers != 0} {
            stop "bit $bit: $readers other mentions of u_high's net $high_net"
        }
    }

    # Move the net from L to H
    set low_new "(.L())"
    set high_new "(.H([net_text $bit_net]))"
    set text [regsub -- $low_pattern $text "\\1[string map {\\ \\\\ & \\&} $low_new]\\3"]
    set text [regsub -- $high_pattern $text "\\1[string map {\\ \\\\ & \\&} $high_new]\\3"]
    puts "revision: bit $bit moved to u_high ($bit_net)[expr {$high_net eq "" ? "" : ", its own net $high_net left undriven"}]"
}

# Read the pairs back from the copy
for {set bit 0} {$bit < 4} {incr bit} {
    regexp -- [instance_pattern $bit u_low] $text -> - low_pins
    regexp -- [instance_pattern $bit u_high] $text -> - high_pins
    set net [net_text $bit_nets($bit)]
    if {$revision >> $bit & 1} {
        set wanted [expr {$low_pins eq ".L()" && $high_pins eq ".H($net)"}]
    } else {
        set wanted [expr {$low_pins eq $low_before($bit)}]
    }
    if {!$wanted} {
        stop "bit $bit: the copy has L ($low_pins) and H ($high_pins)"
    }
}

set handle [open $output_path w]
puts -nonewline $handle $text
close $handle
puts "revision: $output_path written"
