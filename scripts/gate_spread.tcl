# Distance from each clock gate to its registers

source flow/kit.tcl
set database $::env(CHECK_DB)
if {![file readable $database]} { puts "FAIL gate_spread: $database is missing"; exit 1 }
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_ram_lefs] { read_lef $lef }
read_db $database
set block [ord::get_db_block]

proc center {inst} {
    set box [$inst getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Registers behind a gate, through the clock buffers of its branch
proc registers_behind {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master] || [string match DFF* $master]} {
                lappend found $inst
            } elseif {[string match BUF* $master] || [string match INV* $master]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

# Mean and farthest register of every gate that synthesis placed
set gates 0
set mean_sum 0.0
set farthest 0.0
set farthest_gate ""
set distances {}
foreach inst [$block getInsts] {
    if {![string match ICGx* [[$inst getMaster] getName]] || [string match *u_icg [$inst getName]]} continue
    set registers [registers_behind [[$inst findITerm GCLK] getNet]]
    if {![llength $registers]} { puts "FAIL gate_spread: [$inst getName] drives no register"; exit 1 }
    lassign [center $inst] gate_x gate_y
    set sum 0.0
    foreach register $registers {
        lassign [center $register] x y
        set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
        set sum [expr {$sum + $distance}]
        if {$distance > $farthest} { set farthest $distance; set farthest_gate [$inst getName] }
    }
    lappend distances [expr {$sum / [llength $registers]}]
    incr gates
}
if {!$gates} { puts "FAIL gate_spread: no gate from a register enable"; exit 1 }
set distances [lsort -real $distances]
set median [lindex $distances [expr {$gates / 2}]]
set mean [expr {[tcl::mathop::+ {*}$distances] / $gates}]
puts [format "gates: %d gates from register enables; mean distance to their registers %.1f um (median %.1f, worst gate %.1f); farthest register %.1f um from %s" \
          $gates $mean $median [lindex $distances end] $farthest $farthest_gate]
