# IR drop map pictures

# Glyphs of the map's labels, seven rows of five pixels
set map_font {
    0 {01110 10001 10011 10101 11001 10001 01110}
    1 {00100 01100 00100 00100 00100 00100 01110}
    2 {01110 10001 00001 00010 00100 01000 11111}
    3 {11110 00001 00001 01110 00001 00001 11110}
    4 {00010 00110 01010 10010 11111 00010 00010}
    5 {11111 10000 11110 00001 00001 10001 01110}
    6 {00110 01000 10000 11110 10001 10001 01110}
    7 {11111 00001 00010 00100 01000 01000 01000}
    8 {01110 10001 10001 01110 10001 10001 01110}
    9 {01110 10001 10001 01111 00001 00010 01100}
    . {00000 00000 00000 00000 00000 01100 01100}
    % {11001 11010 00010 00100 01000 01011 10011}
    V {10001 10001 10001 10001 10001 01010 00100}
    D {11110 10001 10001 10001 10001 10001 11110}
    S {01111 10000 10000 01110 00001 00001 11110}
    " " {00000 00000 00000 00000 00000 00000 00000}
}

# Colour of a share from 0 to 1: blue through green and yellow to red
proc map_colour {share} {
    set share [expr {max(0.0, min(1.0, $share))}]
    set stops {{0.0 40 60 200} {0.35 40 190 90} {0.7 240 220 40} {1.0 220 30 30}}
    for {set n 1} {$n < [llength $stops]} {incr n} {
        lassign [lindex $stops [expr {$n - 1}]] s0 r0 g0 b0
        lassign [lindex $stops $n] s1 r1 g1 b1
        if {$share <= $s1} {
            set t [expr {($share - $s0) / ($s1 - $s0)}]
            return [list [expr {int($r0 + $t * ($r1 - $r0))}] [expr {int($g0 + $t * ($g1 - $g0))}] [expr {int($b0 + $t * ($b1 - $b0))}]]
        }
    }
}

# Text in black at twice the glyph size, from its top left corner
proc draw_text {rows x y text} {
    global map_font
    foreach char [split $text ""] {
        if {![dict exists $map_font $char]} { error "map: no glyph for '$char'" }
        set glyph [dict get $map_font $char]
        for {set gy 0} {$gy < 7} {incr gy} {
            set bits [lindex $glyph $gy]
            for {set gx 0} {$gx < 5} {incr gx} {
                if {[string index $bits $gx] ne "1"} continue
                foreach {dx dy} {0 0 1 0 0 1 1 1} {
                    lset rows [expr {$y + 2 * $gy + $dy}] [expr {$x + 2 * $gx + $dx}] {0 0 0}
                }
            }
        }
        incr x 12
    }
    return $rows
}

# Write rows of {r g b} pixels as an 8-bit RGB PNG
proc write_png {file rows} {
    set height [llength $rows]
    set width [llength [lindex $rows 0]]
    set raw ""
    foreach row $rows {
        append raw \x00
        foreach pixel $row { append raw [binary format c3 $pixel] }
    }
    set chunk {{type data} {
        set body $type$data
        return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
    }}
    set png [binary format H* 89504e470d0a1a0a]
    append png [apply $chunk IHDR [binary format IIccccc $width $height 8 2 0 0 0]]
    append png [apply $chunk IDAT [zlib compress $raw 9]]
    append png [apply $chunk IEND ""]
    set channel [open $file wb]
    puts -nonewline $channel $png
    close $channel
}

# Map of one net: pins as {x y drop} in microns and volts, the die size, macro boxes in microns, the drop that
# is full scale, a label and the full scale's label. Each bin shows the largest drop of its pins.
proc write_ir_map {file pins die_width die_height macros full_scale label scale_label} {
    set scale 3
    set bin 1.0
    set columns [expr {int(ceil($die_width / $bin))}]
    set bin_rows [expr {int(ceil($die_height / $bin))}]
    set worst [dict create]
    foreach pin $pins {
        lassign $pin x y drop
        set key [expr {int($x / $bin)}],[expr {int($y / $bin)}]
        if {![dict exists $worst $key] || [dict get $worst $key] < $drop} { dict set worst $key $drop }
    }

    # Drop per bin, with the die's top row first
    set margin 24
    set width [expr {$columns * $scale}]
    set background {235 235 235}
    set rows {}
    for {set row 0} {$row < $margin} {incr row} { lappend rows [lrepeat $width {255 255 255}] }
    for {set r [expr {$bin_rows - 1}]} {$r >= 0} {incr r -1} {
        set line {}
        for {set c 0} {$c < $columns} {incr c} {
            set colour [expr {[dict exists $worst $c,$r] ? [map_colour [expr {[dict get $worst $c,$r] / $full_scale}]] : $background}]
            lappend line {*}[lrepeat $scale $colour]
        }
        for {set n 0} {$n < $scale} {incr n} { lappend rows $line }
    }

    # Macro outlines
    set top $margin
    foreach box $macros {
        lassign $box x0 y0 x1 y1
        set left [expr {int($x0 * $scale / $bin)}]
        set right [expr {min($width - 1, int($x1 * $scale / $bin))}]
        set upper [expr {$top + int(($die_height - $y1) * $scale / $bin)}]
        set lower [expr {min([llength $rows] - 1, $top + int(($die_height - $y0) * $scale / $bin))}]
        for {set y $upper} {$y <= $lower} {incr y} {
            foreach x [list $left $right] { lset rows $y $x {60 60 60} }
        }
        for {set x $left} {$x <= $right} {incr x} {
            foreach y [list $upper $lower] { lset rows $y $x {60 60 60} }
        }
    }

    # Label, then a colour bar from no drop to the full scale
    set rows [draw_text $rows 4 5 $label]
    set bar_left [expr {$width / 2}]
    set bar_width [expr {$width - $bar_left - 80}]
    set rows [draw_text $rows [expr {$bar_left - 16}] 5 0]
    for {set n 0} {$n < $bar_width} {incr n} {
        set colour [map_colour [expr {double($n) / ($bar_width - 1)}]]
        for {set y 5} {$y < 19} {incr y} { lset rows $y [expr {$bar_left + $n}] $colour }
    }
    set rows [draw_text $rows [expr {$bar_left + $bar_width + 6}] 5 $scale_label]
    write_png $file $rows
}
