# Global placement of xtc

source flow/common.tcl
open_stage 2_4_spare_cells
set_dont_use $kit_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place for timing, with room left for the scan chains, repair and the clock tree
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![$inst isFixed]} { set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}] }
}
set row_area 0.0
foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * double([$box dy])}]
}
set density [expr {min(0.75, $cell_area / $row_area + $place_density_margin)}]
step [format "global placement at density %.2f" $density]
global_placement -timing_driven -density $density

estimate_parasitics -placement
report_stage 3_1_global_place
save_stage 3_1_global_place
