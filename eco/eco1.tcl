# ECO 1: sx = 4 below W = 256 at one lane

source flow/common.tcl
set ::clock_tree_built 1
set start_dir $::env(FLOW_ECO_START)

# Open the released one-lane database with its extracted wires
step "reading $start_dir/6_final"
read_kit_corners
read_db $start_dir/6_final.odb
read_modes
source $kit_rc
set_dont_use $kit_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
read_spef $start_dir/6_final.spef
set block [ord::get_db_block]

# Write the ring-domain paths into the commit registers, so that the run record can set them beside the ECO's
proc report_commit_paths {file} {
    set sinks [get_pins -hierarchical {u_ring.commit_req*/D u_ring.commit_refused*/D}]
    report_checks -path_delay max -to $sinks -group_path_count 2 -fields {slew cap fanout} -digits 1 > $file
    report_checks -path_delay min -to $sinks -group_path_count 2 -digits 1 >> $file
}
report_commit_paths $build_dir/eco1_before.rpt
report_stage eco1_before

# Net on an instance pin, and the instance that drives a net
proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { return NULL }
    return [$iterm getNet]
}
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}
proc is_register {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]}
}

# Registers that a net depends on, through combinational cells, by name; a cycle would be an error
proc net_support {net} {
    global support_memo
    set key [$net getName]
    if {[info exists support_memo($key)]} { return $support_memo($key) }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
        set found [list port:$key]
    } elseif {[is_register $driver]} {
        set found [list [$driver getName]]
    } else {
        set found {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set found [lsort -unique [concat $found [net_support [$iterm getNet]]]]
            }
        }
    }
    set support_memo($key) $found
    return $found
}

# Every net of a register's next-state cone
proc cone_nets {net} {
    set seen [dict create]
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        if {[dict exists $seen [$current getName]]} { continue }
        dict set seen [$current getName] $current
        set driver [net_driver $current]
        if {$driver eq "NULL" || [is_register $driver]} { continue }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend pending [$iterm getNet] }
        }
    }
    return [dict values $seen]
}

# Find the commit registers and the shadow's sx and width registers by the start of their names, in which the
# database escapes brackets. The shadow packs width[10:0] into bits 41 to 31 and sx[2:0] into bits 30 to 28.
proc register_named {prefix} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        if {[string first $prefix [$inst getName]] == 0} { lappend found [$inst getName] }
    }
    if {[llength $found] != 1} { error "ECO: [llength $found] registers named $prefix*" }
    return [lindex $found 0]
}
set commit_req [$block findInst [register_named {u_ring.commit_req$}]]
set commit_refused [$block findInst [register_named {u_ring.commit_refused$}]]
set sx_bits [lmap bit {28 29 30} { register_named "u_ring.shadow\\\[$bit\\\]\$" }]
set wide_bits [lmap bit {39 40 41} { register_named "u_ring.shadow\\\[$bit\\\]\$" }]
step "commit registers [$commit_req getName] [$commit_refused getName]"
step "width\[10:8\] registers $wide_bits"

# The bound term reads only sx and width[10:8], and every one of width[10:8]. Take the largest such net in the
# cone of commit_req that feeds a cell reading other registers too.
set bound_nets {}
foreach net [cone_nets [pin_net $commit_req D]] {
    set support [net_support $net]
    set outside [lmap name $support { expr {$name in [concat $sx_bits $wide_bits] ? [continue] : $name} }]
    set wide_read [llength [lmap name $wide_bits { expr {$name in $support ? $name : [continue]} }]]
    if {[llength $outside] == 0 && $wide_read == 3} { lappend bound_nets $net }
}
set bound_net NULL
foreach net $bound_nets {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] != 1} { continue }
    set load_net [pin_net [[lindex $loads 0] getInst] Y]
    if {$load_net ne "NULL" && [$load_net getName] in [lmap other $bound_nets { $other getName }]} { continue }
    if {$bound_net ne "NULL"} { error "ECO: two bound terms, [$bound_net getName] and [$net getName]" }
    set bound_net $net
    set bound_load [lindex $loads 0]
}
if {$bound_net eq "NULL"} { error "ECO: no bound term in the cone of [$commit_req getName]" }
set gate [$bound_load getInst]
set term_driver [net_driver $bound_net]
step "bound term [$bound_net getName] from [$term_driver getName] ([[$term_driver getMaster] getName]),\
    support [net_support $bound_net]"
step "it enters [$gate getName] ([[$gate getMaster] getName]) on [[$bound_load getMTerm] getName]"

# The term enters an AND gate, so the patched check is that gate with one input fewer. Take the AND of one input
# fewer with the gate's own footprint, so that it stands in the same place and no cell moves.
set gate_master [$gate getMaster]
if {![regexp {^AND(\d)x(\w+)_ASAP7_75t_(\w+)$} [$gate_master getName] -> inputs drive flavour]} {
    error "ECO: the bound term enters [$gate_master getName], not an AND gate"
}
set db [ord::get_db]
set new_master NULL
foreach candidate [lsort [lmap master [[$gate_master getLib] getMasters] { $master getName }]] {
    if {[regexp "^AND[expr {$inputs - 1}]x\\w+_ASAP7_75t_$flavour\$" $candidate]
        && [[$db findMaster $candidate] getWidth] == [$gate_master getWidth]} {
        set new_master [$db findMaster $candidate]
        break
    }
}
if {$new_master eq "NULL"} { error "ECO: no AND[expr {$inputs - 1}] with the footprint of [$gate_master getName]" }

# Note the placed cells and the nets that the edit touches, then open an incremental route
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }
set touched {}
foreach iterm [$gate getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} { lappend touched [[$iterm getNet] getName] }
}
foreach iterm [$term_driver getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} { lappend touched [[$iterm getNet] getName] }
}
global_route -start_incremental

# Replace the gate by the smaller AND under the same name, in the same place, on the same nets but the term
set gate_name [$gate getName]
set origin [$gate getOrigin]
set orient [$gate getOrient]
set connections {}
set kept_pins [lsort [lmap iterm [$gate getITerms] {
    expr {[$iterm isInputSignal] && $iterm ne $bound_load ? [[$iterm getMTerm] getName] : [continue]}
}]]
foreach pin $kept_pins new_pin [lsort [lmap mterm [$new_master getMTerms] {
    expr {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" ? [$mterm getName] : [continue]}
}]] {
    dict set connections $new_pin [pin_net $gate $pin]
}
dict set connections Y [pin_net $gate Y]
odb::dbInst_destroy $gate
set gate [odb::dbInst_create $block $new_master $gate_name]
$gate setOrient $orient
$gate setOrigin {*}$origin
$gate setPlacementStatus PLACED
dict for {pin net} $connections { [$gate findITerm $pin] connect $net }
step "replaced $gate_name by [$new_master getName] on [dict map {pin net} $connections { $net getName }]"

# Remove the term's gate, then every cell that is left driving nothing
set removed [list [$term_driver getName]]
odb::dbInst_destroy $term_driver
odb::dbNet_destroy $bound_net
set sweeping 1
while {$sweeping} {
    set sweeping 0
    foreach name [lsort -unique $touched] {
        set net [$block findNet $name]
        if {$net eq "NULL"} { continue }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { continue }
        set driver [net_driver $net]
        if {$driver eq "NULL" || [is_register $driver]} { continue }
        foreach iterm [$driver getITerms] {
            if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} { lappend touched [[$iterm getNet] getName] }
        }
        lappend removed [$driver getName]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set sweeping 1
    }
}
step "removed [llength $removed] cells: $removed"

# Take the old wires off every touched net, route them again, fill the gaps and join the supplies
set rerouted {}
foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { continue }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    lappend rerouted $name
}
step "routing [llength $rerouted] nets again: $rerouted"
global_route -end_incremental
detailed_route -output_drc [file normalize $build_dir/6_final.drc.rpt] -verbose 1
filler_placement $filler_cells
global_connect
check_placement -verbose
foreach net {VDD VSS} { check_power_grid -net $net }

# Count the cells against the start, fill apart
set added {}
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $before $name]} {
        lappend added "$name $master"
    } elseif {[dict get $before $name] ne $master} {
        lappend resized "$name [dict get $before $name] -> $master"
    }
}
set fill_added [llength [lsearch -all -regexp $added {FILLER}]]
step "logic cells: [expr {[llength $added] - $fill_added}] added, [llength $removed] removed,\
    [llength $resized] replaced ($resized); fill cells added: $fill_added"

# Write the database, DEF and netlist before extraction, then time the result
save_stage 6_final
write_verilog -remove_cells $physical_cells $build_dir/6_final.v
step "extraction"
extract_parasitics -ext_model_file $kit_rcx_rules
write_spef $build_dir/6_final.spef
read_spef $build_dir/6_final.spef
report_commit_paths $build_dir/eco1_after.rpt
report_stage 6_final
