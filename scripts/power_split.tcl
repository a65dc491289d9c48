# Standard-cell power by group and by unit

# Units by instance name, first match taken. A stage's own registers (sideband pipe and output) count with its
# control.
set split_units {
    {stage 1 interpolator} u_stage1.u_interp.*
    {stage 2 interpolator} u_stage2.u_interp.*
    {stage 3 interpolator} u_stage3.u_interp.*
    {tap arrays} u_stage?.u_taps.*
    {line windows} u_stage?.u_window.*
    {raw delays} u_stage?.g_raw.*
    {stage control} u_stage?.*
    {kernel fetch} u_fetch.*
    {ring client} u_ring.*
    {BIST} u_mbist.*
    {TAP} u_tap.*
}
set split_rows [concat [dict keys $split_units] {{the rest} {clock network}}]

proc unit_by_name {name} {
    global split_units
    dict for {unit pattern} $split_units {
        if {[string match $pattern $name]} { return $unit }
    }
    return "the rest"
}

# Drivers and loads of every signal net, by instance
set block [ord::get_db_block]
array set fanin {}
array set fanout {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set drivers {}
    set loads {}
    foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]
        if {[$iterm isOutputSignal]} { lappend drivers $name } else { lappend loads $name }
    }
    foreach driver $drivers { lappend fanout($driver) {*}$loads }
    foreach load $loads { lappend fanin($load) {*}$drivers }
}

# Clock network as report_power takes it: cells whose every output carries a clock, found from the clock
# sources. Clock gates fall in it, so they leave the units.
set register_masters {}
foreach cell [all_registers -cells] { dict set register_masters [get_property $cell ref_name] 1 }
set kind {}
set clock_nets {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set bterm [$block findBTerm [get_full_name $source]]
        if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} { lappend clock_nets [$bterm getNet] }
    }
}
set clock_gates 0
while {[llength $clock_nets]} {
    set net [lindex $clock_nets end]
    set clock_nets [lrange $clock_nets 0 end-1]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set name [$inst getName]
        set master [$inst getMaster]
        if {[dict exists $kind $name] || [$master getType] eq "BLOCK" || [dict exists $register_masters [$master getName]]} continue
        set outputs [lmap output [$inst getITerms] { if {![$output isOutputSignal]} continue; set output }]
        set clocked [llength $outputs]
        foreach output $outputs {
            set pin [get_pins -quiet "$name/[[$output getMTerm] getName]"]
            if {$pin eq "" || [get_property $pin clocks] eq "" || [$output getNet] eq "NULL"} { set clocked 0 }
        }
        if {!$clocked} continue
        dict set kind $name clock
        if {[string match ICG* [$master getName]]} { incr clock_gates }
        foreach output $outputs { lappend clock_nets [$output getNet] }
    }
}

# Name the unit of each register and RAM, where the walks start
set unit {}
set anchors {}
set named_registers 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[dict exists $kind $name]} {
        dict set unit $name "clock network"
    } elseif {[$master getType] eq "BLOCK"} {
        dict set kind $name macro
        dict set unit $name [unit_by_name $name]
        lappend anchors $name
    } elseif {[dict exists $register_masters [$master getName]]} {
        dict set kind $name register
        dict set unit $name [unit_by_name $name]
        lappend anchors $name
        incr named_registers
    } elseif {[info exists fanin($name)] || [info exists fanout($name)]} {
        dict set kind $name logic
    }
}

# Give each logic cell the unit of the nearest register or RAM that it drives, through logic cells only
set queue $anchors
for {set index 0} {$index < [llength $queue]} {incr index} {
    set name [lindex $queue $index]
    if {![info exists fanin($name)]} continue
    foreach driver $fanin($name) {
        if {[dict get $kind $driver] ne "logic" || [dict exists $unit $driver]} continue
        dict set unit $driver [dict get $unit $name]
        lappend queue $driver
    }
}
set by_loads [expr {[llength $queue] - [llength $anchors]}]

# Give those left the unit of the nearest cell with a unit that drives them
for {set index 0} {$index < [llength $queue]} {incr index} {
    set name [lindex $queue $index]
    if {![info exists fanout($name)]} continue
    foreach load $fanout($name) {
        if {[dict get $kind $load] ne "logic" || [dict exists $unit $load]} continue
        dict set unit $load [dict get $unit $name]
        lappend queue $load
    }
}
set by_drivers [expr {[llength $queue] - [llength $anchors] - $by_loads}]

set cell_count {}
set unplaced 0
dict for {name cell_kind} $kind {
    if {$cell_kind eq "macro"} continue
    if {![dict exists $unit $name]} {
        dict set unit $name "the rest"
        incr unplaced
    }
    dict incr cell_count [dict get $unit $name]
}
puts [format "power: units: %d registers by name, %d logic cells by the registers they drive, %d by the registers that drive them, %d with the rest" \
    $named_registers $by_loads $by_drivers $unplaced]
puts [format "power: units: %d cells in the clock network, %d of them clock gates" [dict get $cell_count "clock network"] $clock_gates]

# Split one run's power by group and by unit, from its group report, and check the sums against the report.
# Returns the figures in mW, keyed by split and part.
proc split_power {run report} {
    global kind unit split_rows cell_count clock_gates

    # Groups of the report
    foreach group {Sequential Combinational Clock Macro Total} {
        if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $report -> watts]} {
            fail "$run: no $group group in the power report"
            return {}
        }
        set reported($group) [expr {$watts * 1e3}]
    }
    set reported(cells) [expr {$reported(Total) - $reported(Macro)}]

    # Every cell on its own
    with_output_to_variable listing { report_power -instances [get_cells *] -digits 6 }
    set number {[-+0-9.eE]+}
    set rows [regexp -all -inline -line "^\\s*$number\\s+$number\\s+$number\\s+($number)\\s+(\\S+)\$" $listing]
    foreach cell_kind {register logic clock} { set kind_power($cell_kind) 0.0 }
    foreach part $split_rows {
        set unit_power($part) 0.0
        set unit_registers($part) 0.0
    }
    set listed 0
    foreach {- watts name} $rows {
        set power [expr {$watts * 1e3}]
        set cell_kind [expr {[dict exists $kind $name] ? [dict get $kind $name] : "logic"}]
        if {$cell_kind eq "macro"} continue
        set part [expr {[dict exists $unit $name] ? [dict get $unit $name] : "the rest"}]
        set kind_power($cell_kind) [expr {$kind_power($cell_kind) + $power}]
        set unit_power($part) [expr {$unit_power($part) + $power}]
        if {$cell_kind eq "register"} { set unit_registers($part) [expr {$unit_registers($part) + $power}] }
        incr listed
    }
    if {$listed == 0} {
        fail "$run: no cells in the power report of each cell"
        return {}
    }

    # Groups, each against its own cells
    puts "power: $run: standard cells by group at TT (mW), from the report and from its cells"
    puts [format "  %-22s %9s %9s" Group Report Cells]
    set figures {}
    set groups_sum 0.0
    foreach {label group cell_kind} {{clock network} Clock clock registers Sequential register {combinational logic} Combinational logic} {
        puts [format "  %-22s %9.3f %9.3f" $label $reported($group) $kind_power($cell_kind)]
        if {abs($reported($group) - $kind_power($cell_kind)) > 0.1} {
            fail [format "%s: the %s cells draw %.3f mW, not the %.3f mW of the report's %s group" \
                $run $cell_kind $kind_power($cell_kind) $reported($group) $group]
        }
        dict set figures group $label $reported($group)
        set groups_sum [expr {$groups_sum + $kind_power($cell_kind)}]
    }
    puts [format "  %-22s %9.3f %9.3f" "standard cells" $reported(cells) $groups_sum]
    dict set figures group "standard cells" $reported(cells)
    puts "power: $run: the $clock_gates clock gates count in the Clock group with the clock buffers, not with the registers"

    # Units
    puts "power: $run: standard cells by unit at TT (mW)"
    puts [format "  %-22s %7s %10s %12s %9s" Unit Cells Registers "Other cells" Total]
    set units_sum 0.0
    foreach part $split_rows {
        set count [expr {[dict exists $cell_count $part] ? [dict get $cell_count $part] : 0}]
        puts [format "  %-22s %7d %10.3f %12.3f %9.3f" $part $count $unit_registers($part) \
            [expr {$unit_power($part) - $unit_registers($part)}] $unit_power($part)]
        dict set figures unit $part $unit_power($part)
        set units_sum [expr {$units_sum + $unit_power($part)}]
    }
    puts [format "  %-22s %7d %10.3f %12.3f %9.3f" "sum of the units" [tcl::mathop::+ {*}[dict values $cell_count]] \
        $kind_power(register) [expr {$units_sum - $kind_power(register)}] $units_sum]
    puts [format "power: %s: the units add up to %.3f mW, the report gives %.3f mW of standard cells" $run $units_sum $reported(cells)]
    if {abs($units_sum - $reported(cells)) > 0.1} {
        fail [format "%s: the units add up to %.3f mW, not the report's %.3f mW of standard cells" $run $units_sum $reported(cells)]
    }
    return $figures
}
