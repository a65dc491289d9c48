# Spare flop points of xtc

source flow/common.tcl
open_stage 6_final
set block [ord::get_db_block]
set output [open $::env(FLOW_POINTS) w]

# Die, core and RAM outlines
set die [$block getDieArea]
puts $output "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set core [$block getCoreArea]
puts $output "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
foreach inst [ram_instances] {
    set box [$inst getBBox]
    puts $output "ram [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Spare clusters and revision groups
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^spare_\d+_} $name]} {
        set kind cluster
    } elseif {[string match "u_ring.g_metal_revision*" $name]} {
        set kind revision
    } else {
        continue
    }
    set box [$inst getBBox]
    puts $output "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Registers and spare flops of the ring and test clocks, by clock query
set distance [ord::microns_to_dbu $spare_flop_distance]
foreach {clock prefix} $spare_flop_domains {
    set registers 0
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
        lassign [inst_center $inst] x y
        set kind [expr {[string match "spare_${prefix}_*_flop" [$inst getName]] ? "spare_flop" : "register"}]
        puts $output "$kind $clock $x $y $distance"
        incr registers
    }
    step "$clock: $registers registers and spare flops"
}
close $output
step "wrote $::env(FLOW_POINTS)"
