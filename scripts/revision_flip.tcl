# Revision bit flip on a copy of the final database

source flow/common.tcl
source flow/revision_wires.tcl
set bit $::env(FLIP_BIT)
open_stage 6_final
set block [ord::get_db_block]

# Read the bit as drawn
set sites [revision_sites $bit]
set low [dict get $sites low]
set high [dict get $sites high]
set bit_net [dict get $sites net]
set value [dict get $sites value]
set from_tie [expr {$value ? $high : $low}]
set to_tie [expr {$value ? $low : $high}]
set from_term [$from_tie findITerm [expr {$value ? "H" : "L"}]]
set to_term [$to_tie findITerm [expr {$value ? "L" : "H"}]]
set open_net [$to_term getNet]
step [format "bit %d reads %d, V1 at x %.3f, free site at x %.3f on y %.3f" $bit $value \
          [ord::dbu_to_microns [dict get $sites x_value]] [ord::dbu_to_microns [dict get $sites x_free]] \
          [ord::dbu_to_microns [dict get $sites y]]]

# Swap the ties' nets. The cells and nets are dont_touch, which the database enforces on every connection, so
# the flag is lifted for the swap alone.
set held [list $low $high $bit_net]
if {$open_net ne "NULL"} { lappend held $open_net }
foreach object $held { $object setDoNotTouch 0 }
$from_term disconnect
$to_term disconnect
$to_term connect $bit_net
if {$open_net ne "NULL"} { $from_term connect $open_net }
foreach object $held { $object setDoNotTouch 1 }

# Move the V1 from the old tie's pin to the new one's, on the same M2
set flipped [revision_sites $bit]
if {[dict get $flipped value] == $value} { error "revision flip: bit $bit still reads $value" }
encode_revision_wire $flipped
step [format "bit %d reads %d, V1 moved to x %.3f" $bit [dict get $flipped value] \
          [ord::dbu_to_microns [dict get $flipped x_value]]]

# Write the copy's database, DEF and netlist
save_stage 6_final
write_verilog -remove_cells $physical_cells $build_dir/6_final.v
step "wrote $build_dir/6_final.v"
