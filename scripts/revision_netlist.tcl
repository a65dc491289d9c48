# Metal revision in a netlist copy

# Each revision bit's net is driven by one tie of its pair, the TIELO (u_low, pin L) for 0 or the TIEHI (u_high,
# pin H) for 1, and read by the bit's buffer. The other tie is open or on a net that nothing reads. A metal-only
# revision swaps the two ties' nets on every bit whose value changes, as the layout's V1 move does.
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

# Cells that read a net: every mention but its declaration and the tie that drives it
proc net_readers {text net} {
    set declarations [regexp -all -- "\\mwire\\s+[quote [net_text $net]]\\s*;" $text]
    return [expr {[net_mentions $text $net] - $declarations - 1}]
}

set handle [open $source_path r]
set text [read $handle]
close $handle
puts "revision: [file tail $source_path] to metal revision 0x[format %X $revision]"

for {set bit 0} {$bit < 4} {incr bit} {
    set low_pattern [instance_pattern $bit u_low]
    set high_pattern [instance_pattern $bit u_high]

    # Find the bit's pair and each tie's net
    if {[regexp -all -- $low_pattern $text] != 1 || [regexp -all -- $high_pattern $text] != 1} {
        stop "bit $bit: the netlist has no single u_low and u_high of the bit"
    }
    regexp -- $low_pattern $text -> - low_pins
    regexp -- $high_pattern $text -> - high_pins
    set low_net ""
    set high_net ""
    if {[string trim $low_pins] ne "" && ![regexp -- {^\s*\.L\(\s*([^()]*?)\s*\)\s*$} $low_pins -> low_net]} {
        stop "bit $bit: u_low has pins other than L ($low_pins)"
    }
    if {[string trim $high_pins] ne "" && ![regexp -- {^\s*\.H\(\s*([^()]*?)\s*\)\s*$} $high_pins -> high_net]} {
        stop "bit $bit: u_high has pins other than H ($high_pins)"
    }
    if {$low_net ne "" && $low_net eq $high_net} { stop "bit $bit: u_low and u_high both drive $low_net" }

    # Take the tie whose net is read as the bit's driver
    set low_readers [expr {$low_net eq "" ? 0 : [net_readers $text $low_net]}]
    set high_readers [expr {$high_net eq "" ? 0 : [net_readers $text $high_net]}]
    if {$low_readers && $high_readers} {
        stop "bit $bit: both ties drive read nets, u_low $low_net ($low_readers) and u_high $high_net ($high_readers)"
    }
    if {!$low_readers && !$high_readers} {
        stop "bit $bit: neither tie drives a read net (L ($low_pins), H ($high_pins))"
    }
    set value [expr {$high_readers ? 1 : 0}]
    set bit_net [expr {$value ? $high_net : $low_net}]
    set open_net [expr {$value ? $low_net : $high_net}]
    set bit_nets($bit) $bit_net
    set open_nets($bit) $open_net
    set wanted [expr {$revision >> $bit & 1}]
    if {$value == $wanted} {
        puts "revision: bit $bit stays $value on [expr {$value ? "u_high" : "u_low"}] ($bit_net)"
        continue
    }

    # Swap the ties' nets
    set low_new [expr {$wanted ? "(.L([net_text $open_net]))" : "(.L([net_text $bit_net]))"}]
    set high_new [expr {$wanted ? "(.H([net_text $bit_net]))" : "(.H([net_text $open_net]))"}]
    set text [regsub -- $low_pattern $text "\\1[string map {\\ \\\\ & \\&} $low_new]\\3"]
    set text [regsub -- $high_pattern $text "\\1[string map {\\ \\\\ & \\&} $high_new]\\3"]
    set route [expr {$wanted ? "u_low to u_high" : "u_high to u_low"}]
    set other_text [expr {$open_net eq "" ? ", the other tie open" : ", the other tie now on $open_net"}]
    puts "revision: bit $bit moved from $route ($bit_net)$other_text"
}

# Read the pairs back from the copy
for {set bit 0} {$bit < 4} {incr bit} {
    regexp -- [instance_pattern $bit u_low] $text -> - low_pins
    regexp -- [instance_pattern $bit u_high] $text -> - high_pins
    if {[string trim $low_pins] eq ""} { set low_pins ".L()" }
    if {[string trim $high_pins] eq ""} { set high_pins ".H()" }
    set net [net_text $bit_nets($bit)]
    set other [expr {$open_nets($bit) eq "" ? "" : [net_text $open_nets($bit)]}]
    if {$revision >> $bit & 1} {
        set right [expr {$low_pins eq ".L($other)" && $high_pins eq ".H($net)"}]
    } else {
        set right [expr {$low_pins eq ".L($net)" && $high_pins eq ".H($other)"}]
    }
    if {!$right} {
        stop "bit $bit: the copy has L ($low_pins) and H ($high_pins)"
    }
}

set handle [open $output_path w]
puts -nonewline $handle $text
close $handle
puts "revision: $output_path written"
