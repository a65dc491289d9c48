# Threshold flavours of the kit's cell models

# The kit models only the RVT cells. Each LVT and SLVT cell becomes a wrapper of its RVT twin, which has the same
# function and pins, so the models stay where they lie.
lassign $argv out_file
set model_files [lrange $argv 1 end]
if {$out_file eq "" || ![llength $model_files]} {
    puts stderr "usage: tclsh scripts/cell_flavours.tcl OUT.v MODEL.v ..."
    exit 1
}

set out [open $out_file w]
set count 0
foreach file $model_files {
    set source [open $file]
    set text [read $source]
    close $source

    # Read each module's name, ports and directions
    foreach chunk [split [string map {endmodule \x01} $text] \x01] {
        if {![regexp {module\s+(\w+)_ASAP7_75t_R\s*\(([^)]*)\);(.*)$} $chunk -> name ports body]} continue
        set directions {}
        foreach {line direction names} [regexp -all -inline -line {^\s*(input|output|inout)\s+([^;]+);} $body] {
            foreach port [split $names ,] { dict set directions [string trim $port] $direction }
        }
        set port_list [lmap port [split $ports ,] { string trim $port }]
        foreach suffix {L SL} {
            puts $out "module ${name}_ASAP7_75t_$suffix ([join $port_list {, }]);"
            foreach port $port_list {
                if {![dict exists $directions $port]} { error "$file: ${name}: port $port has no direction" }
                puts $out "  [dict get $directions $port] $port;"
            }
            set connections [lmap port $port_list { string cat ".$port" "($port)" }]
            if {[llength $port_list]} {
                puts $out "  ${name}_ASAP7_75t_R rvt ([join $connections {, }]);"
            }
            puts $out "endmodule\n"
            incr count
        }
    }
}
close $out
puts "cell flavours: $count wrappers in $out_file"
