# SLVT share, utilization and aspect of xtc

source flow/kit.tcl
set_thread_count $::env(FLOW_THREADS)
set database $::env(CHECK_DB)
set slvt_limit_pct 25.0
set utilization_target_pct 54.0
set utilization_band_pct 2.0
# The release's target: 54% as reported, so below 54.5%, spares and revision ties included
set utilization_limit_pct 54.5
set aspect_range {1.8 2.2}

set failures {}
proc fail {text} {
    global failures
    puts "cells: FAIL $text"
    lappend failures $text
}
if {![file readable $database]} {
    fail "$database is missing"
    puts "FAIL cell_share: nothing measured"
    exit 1
}

puts "cells: reading $database"
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_ram_lefs] { read_lef $lef }
read_db $database
set block [ord::get_db_block]

# Standard cells by flavour. Fill and decap cells count neither as cells nor for utilization, and taps count
# only for utilization.
set count {L 0 R 0 SL 0}
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    set name [$master getName]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regexp {^(FILLER|DECAP)} $name]} continue
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^TAPCELL} $name]} continue
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} { fail "cell $name has no flavour"; continue }
    dict incr count $flavour
}
set cells [tcl::mathop::+ {*}[dict values $count]]
if {$cells == 0} { fail "no standard cell in $database" ; set cells 1 }
set slvt_pct [expr {100.0 * [dict get $count SL] / $cells}]
puts [format "cells: %d standard cells, LVT %d, RVT %d, SLVT %d (%.1f%%)" $cells [dict get $count L] [dict get $count R] [dict get $count SL] $slvt_pct]
if {$slvt_pct > $slvt_limit_pct} { fail [format "SLVT share %.1f%% is over %.0f%%" $slvt_pct $slvt_limit_pct] }

# Utilization: cells, taps and macros over the core
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization_pct [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set width [ord::dbu_to_microns [$core dx]]
set height [ord::dbu_to_microns [$core dy]]
set aspect [expr {$width / $height}]
puts [format "cells: core %.2f x %.2f um, %.0f um2 of cells and taps, %.0f um2 of RAMs" $width $height [expr {$cell_area / 1e6}] [expr {$macro_area / 1e6}]]
puts [format "cells: utilization %.1f%%, target %.0f%% within %.0f points" $utilization_pct $utilization_target_pct $utilization_band_pct]
puts [format "cells: aspect %.2f:1, pixels flowing along the width" $aspect]
if {abs($utilization_pct - $utilization_target_pct) > $utilization_band_pct} {
    fail [format "utilization %.1f%% is more than %.0f points from %.0f%%" $utilization_pct $utilization_band_pct $utilization_target_pct]
}
if {$utilization_pct >= $utilization_limit_pct} {
    fail [format "utilization %.2f%% is not below %.1f%%" $utilization_pct $utilization_limit_pct]
}
lassign $aspect_range low high
if {$aspect < $low || $aspect > $high} { fail [format "aspect %.2f is not about 2:1" $aspect] }

set figure [format "SLVT %.1f%% of %d cells, utilization %.1f%%, aspect %.2f:1" $slvt_pct $cells $utilization_pct $aspect]
if {[llength $failures]} {
    puts "FAIL cell_share: [llength $failures] faults, $figure"
    exit 1
}
puts "PASS cell_share: $figure"
