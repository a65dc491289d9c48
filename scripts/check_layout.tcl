# Layout check for CI: constraints that match nothing, unconstrained endpoints, illegal macros, open supplies

source flow/common.tcl
set stage $::env(FLOW_STAGE)
set failures {}
proc fail {text} {
    global failures
    puts "check: FAIL $text"
    lappend failures $text
}

step "reading $stage"
read_kit
read_db $build_dir/$stage.odb

# Record every query of the constraints that finds nothing
set ::unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::sta::$query ::sta::${query}_all
    proc ::sta::$query {args} [string map [list QUERY $query] {
        set found [::sta::QUERY_all {*}$args]
        if {![llength $found]} { lappend ::unmatched "QUERY [lindex $args end]" }
        return $found
    }]
}
set sdc $::env(FLOW_CHECK_SDC)
step "reading $sdc"
read_sdc $sdc
foreach miss $::unmatched { fail "$sdc: $miss matches nothing" }
source $kit_rc
estimate_parasitics -placement

# Every endpoint has a constraint
step "unconstrained endpoints"
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
foreach line [split $text "\n"] {
    if {[string match "  *" $line]} { fail "unconstrained endpoint [string trim $line]" }
}

# Every macro is fixed, inside the core, on the grid, in an orientation the table allows, and clear of the others
step "macros"
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach inst [ram_instances] {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "macro $name is not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { fail "macro $name is off the manufacturing grid" }
    if {[$inst getOrient] ni {R0 MY}} { fail "macro $name has orientation [$inst getOrient]" }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "macros $name and $other overlap"
        }
    }
    lappend boxes $name $box
}

# Every supply pin is on its net, and each net is one grid
step "supplies"
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $want} {
            incr open
            if {$open <= 10} { fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $want" }
        }
    }
}
if {$open > 10} { fail "[expr {$open - 10}] more supply pins off their nets" }
# Cells that are not yet legal sit off the rails, so before detailed placement only the grid itself is traced
set grid_scope {}
if {[catch {check_placement} message]} {
    step "placement not yet legal, tracing the grid alone"
    set grid_scope -floorplanning
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$grid_scope} message]} { fail "supply $net: $message" }
}

if {[llength $failures]} {
    puts "check: [llength $failures] failures"
    exit 1
}
puts "check: layout of $stage passed"
