# Outline estimate from a synthesized netlist

source flow/kit.tcl

# Cell sizes from the kit's abstracts
set sizes {}
foreach lef $kit_cell_lefs {
    set channel [open $lef]
    while {[gets $channel line] >= 0} {
        if {[regexp {^MACRO\s+(\S+)} $line -> master]} continue
        if {[regexp {^\s+SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height] && [info exists master]} {
            dict set sizes $master [expr {$width * $height}]
            unset master
        }
    }
    close $channel
}

# Count and area of the standard cells of the netlist
lassign $argv source
set cells 0
set area 0.0
set netlist [open $source]
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s+(\S+_ASAP7_75t_(?:L|R|SL))\s} $line -> master]} {
        if {![dict exists $sizes $master]} { error "outline: no size for $master" }
        incr cells
        set area [expr {$area + [dict get $sizes $master]}]
    }
}
close $netlist
if {!$cells} { error "outline: no standard cell in $source" }
puts [format "outline: %d standard cells at synthesis, %.0f um2" $cells $area]

# Core area at 54%. From synthesis to the routed database, the cell area grows by the clock tree, repair and hold
# buffers. With the register-bank clock gates, the first layouts of release 1.2 (runs r12-one-1 and r12-two-1)
# grew from 8,766 to 10,200 um2 at one lane (1.164 times) and from 10,858 to 12,537 um2 at two lanes (1.155
# times), more than release 1.1 did (1.132 and 1.127), because every gate adds its own clock buffers. The larger
# growth is taken. The taps take 176 um2 of every 43,005 um2 of core.
set growth 1.164
set cell_area [expr {$growth * $area}]
set ram_area 8411.0
set tap_density [expr {176.0 / 43005}]
set utilization 0.54
set core_area [expr {($cell_area + $ram_area) / ($utilization - $tap_density)}]
puts [format "outline: %.0f um2 of routed cells, %.0f um2 of RAMs, %.0f um2 of core" $cell_area $ram_area $core_area]

# Height on the 2.16 um grid of the rows and the RAMs' M4 pin tracks, width on the 0.054 um sites
set row_grid 2.16
set site 0.054
set height [expr {$row_grid * round(sqrt($core_area / 2.0) / $row_grid)}]
set width [expr {$site * ceil($core_area / $height / $site)}]
set margin 2.16
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
set taps [expr {$tap_density * $width * $height}]
puts [format "outline: core %.3f x %.2f um (%d sites, %d rows), %.0f um2, aspect %.2f:1" $width $height \
          [expr {round($width / $site)}] [expr {round($height / 0.27)}] [expr {$width * $height}] [expr {$width / $height}]]
puts [format "outline: utilization %.1f%%, die %.3f x %.2f um, %.0f um2" \
          [expr {100 * ($cell_area + $ram_area + $taps) / ($width * $height)}] $die_width $die_height [expr {$die_width * $die_height}]]

# South row: the grid RAM's x-span, then three RAM pairs with 20 um channels, the last flush with the east edge.
# Every gap between macros holds at least 14 um of rows beside the 2 um halos, because shorter rows get no taps.
set grid_ram_width 33.25
set line_ram_width 16.72
set channel 20.0
set pair [expr {2 * $line_ram_width + $channel}]
set slack [expr {$width - $grid_ram_width - 3 * $pair}]
set gap [expr {$slack / 3.0}]
set fits [expr {$gap >= 18.0}]
if {!$fits} { puts [format "outline: FAIL gaps of %.2f um between the south RAMs, at least 18 um needed" $gap] }
set x [expr {$grid_ram_width + $gap}]
foreach stage {1 2 3} {
    puts [format "outline: stage %d RAM pair at x = %.2f and %.2f um" $stage $x [expr {$x + $line_ram_width + $channel}]]
    if {$stage == 2} { set raw_x [expr {$x + $line_ram_width + $channel + 13.08}] }
    set x [expr {$x + $pair + $gap}]
}
puts [format "outline: stage 2 raw RAM at x = %.2f um, 13.08 um east of its stage's second RAM as at two lanes" $raw_x]

# Bumps centred on the die, as many 16 um pads at 50 um pitch as fit inside it
foreach axis {x y} length [list $die_width $die_height] {
    set count [expr {int(($length - 16.0) / 50.0) + 1}]
    set offset [expr {($length - ($count - 1) * 50.0) / 2.0 - $margin}]
    puts [format "outline: %d bumps along %s, first at %.2f um from the core corner" $count $axis $offset]
}
exit [expr {!$fits}]
