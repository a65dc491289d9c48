# ECO 2 edit: ERROR_CLEAR also clears the refused flags, metal revision 1

source flow/common.tcl
set ::clock_tree_built 1
set start_dir $::env(FLOW_ECO_START)

# Open the release 1.4 one-lane database with its extracted wires
step "reading $start_dir/6_final"
read_kit_corners
read_db $start_dir/6_final.odb
read_modes
source $kit_rc
read_spef $start_dir/6_final.spef
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

source eco/eco2_paths.tcl
report_flag_paths $build_dir/eco2_before.rpt

# Net on an instance pin, and the pin that drives a net
proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { return NULL }
    return [$iterm getNet]
}
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}
proc is_register {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]}
}

# Find a register by the start of its name, in which the database escapes brackets
proc register_named {prefix} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        if {[string first $prefix [$inst getName]] == 0 && [is_register $inst]} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "ECO: [llength $found] registers named $prefix*" }
    return [lindex $found 0]
}

# Wires of a net by layer and via, as a dictionary of counts
proc net_layers {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set shapes [odb::new_dbWireShapeItr]
    set shape [odb::new_dbShape]
    $shapes begin $wire
    set found {}
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
            dict incr found [$via getName]
        } else {
            dict incr found [[$shape getTechLayer] getName]
        }
    }
    return [lsort -stride 2 $found]
}
proc on_held_layers {layers} {
    expr {[llength [lsearch -all -regexp [dict keys $layers] {^(M[5-9]|VIA45|VIA56|VIA67|VIA78|VIA89|VIA9Pad|Pad)$}]] > 0}
}

# The flags and the error-clear request
set commit_refused [register_named {u_ring.commit_refused$}]
set grid_refused [register_named {u_ring.grid_refused$}]
set clear_req [register_named {u_ring.clear_req$}]
foreach flop [list $commit_refused $grid_refused $clear_req] {
    step "register [$flop getName] ([[$flop getMaster] getName]), next state [[pin_net $flop D] getName]"
}

# Logic of a cell's output from its Liberty function, on truth tables held as integers over the pattern space
proc cell_function {inst pin} {
    global function_memo
    set key [[$inst getMaster] getName]/$pin
    if {![info exists function_memo($key)]} {
        set lib_pin [lindex [get_lib_pins */$key] 0]
        if {$lib_pin eq ""} { error "ECO: no Liberty pin $key" }
        set function_memo($key) [get_property $lib_pin function]
    }
    return $function_memo($key)
}

# Truth table of a net over the registers in leaves (name to table); a register's QN reads its complement. Returns
# an empty string where the net depends on anything else.
proc net_table {net leaves mask} {
    global table_memo
    set key [$net getName]
    if {[info exists table_memo($key)]} { return $table_memo($key) }
    set table ""
    set driver [net_driver $net]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set pin [[$driver getMTerm] getName]
        if {[is_register $inst]} {
            if {[dict exists $leaves [$inst getName]]} {
                set state [dict get $leaves [$inst getName]]
                set table [expr {$pin eq "QN" ? ~$state & $mask : $state}]
            }
        } else {
            set values {}
            set known 1
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} { continue }
                set input [net_table [$iterm getNet] $leaves $mask]
                if {$input eq ""} { set known 0; break }
                dict set values [[$iterm getMTerm] getName] $input
            }
            if {$known} {
                set function [cell_function $inst $pin]
                set formula [string map {* & + | ! ~} $function]
                set formula [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $formula {[dict get $values &]}]
                set table [expr "([subst $formula]) & $mask"]
            }
        }
    }
    set table_memo($key) $table
    return $table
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
        if {$driver eq "NULL" || [is_register [$driver getInst]]} { continue }
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend pending [$iterm getNet] }
        }
    }
    return [dict values $seen]
}

# The write decode of ERROR_CLEAR is write_strobe (flit_valid, !flit_sop, hit_write) with hit_index 0x05. Give each
# register that it reads one variable of an 11-bit pattern space, and take the net of clear_req's next-state cone
# whose table equals the decode's.
set names {flit_valid flit_sop hit_write}
for {set bit 0} {$bit < 8} {incr bit} { lappend names "hit_index\\\[$bit\\\]" }
set patterns [expr {1 << [llength $names]}]
set mask [expr {(1 << $patterns) - 1}]
set leaves {}
set variables {}
foreach name $names index [lsearch -all $names *] {
    set table 0
    for {set pattern 0} {$pattern < $patterns} {incr pattern} {
        if {($pattern >> $index) & 1} { set table [expr {$table | (1 << $pattern)}] }
    }
    dict set leaves [[register_named "u_ring.$name\$"] getName] $table
    dict set variables [regsub -all {\\} $name {}] $table
}
dict with variables {
    set index_is_5 $mask
    for {set bit 0} {$bit < 8} {incr bit} {
        set value [dict get $variables "hit_index\[$bit\]"]
        set index_is_5 [expr {(0x05 >> $bit) & 1 ? $index_is_5 & $value : $index_is_5 & ~$value & $mask}]
    }
    set target [expr {$flit_valid & ~$flit_sop & $hit_write & $index_is_5 & $mask}]
}
set decode NULL
foreach net [cone_nets [pin_net $clear_req D]] {
    if {[net_table $net $leaves $mask] eq $target} {
        if {$decode ne "NULL"} { error "ECO: two nets hold the ERROR_CLEAR decode, [$decode getName] and [$net getName]" }
        set decode $net
    }
}
if {$decode eq "NULL"} { error "ECO: no net of [$clear_req getName]'s cone holds the ERROR_CLEAR decode" }
set decode_driver [net_driver $decode]
step "ERROR_CLEAR decode [$decode getName] from [[$decode_driver getInst] getName]\
    ([[[$decode_driver getInst] getMaster] getName]), [llength [$decode getITerms]] pins, layers [net_layers $decode]"

# Free spares of a kind: a gate of a placed cluster whose inputs are all on its cluster's tie and whose output is open
proc free_spares {kind} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        if {![regexp "^spare_(\\d+)_$kind\$" [$inst getName] -> cluster]} { continue }
        set free 1
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ne "SIGNAL"} { continue }
            set net [$iterm getNet]
            if {[$iterm isOutputSignal]} {
                if {$net ne "NULL"} { set free 0 }
            } elseif {$net eq "NULL" || ![regexp "^spare_${cluster}_(zero|one)\$" [$net getName]]} {
                set free 0
            }
        }
        if {$free} { lappend found $inst }
    }
    return $found
}

# Distance along x plus y between two instances' centres, in um
proc distance {first second} {
    global dbu
    lassign [inst_center $first] x1 y1
    lassign [inst_center $second] x2 y2
    expr {(abs($x1 - $x2) + abs($y1 - $y2)) / double($dbu)}
}

# Take the free spare of a kind nearest a register; only gates serve, since the spare flops run on clk
set taken {}
proc take_spare {kind master_pattern flop} {
    global taken
    set best NULL
    set best_distance 0
    foreach inst [free_spares $kind] {
        if {[lsearch -exact $taken [$inst getName]] >= 0} { continue }
        set here [distance $inst $flop]
        if {$best eq "NULL" || $here < $best_distance} {
            set best $inst
            set best_distance $here
        }
    }
    if {$best eq "NULL"} { error "ECO: no free spare $kind" }
    if {![regexp $master_pattern [[$best getMaster] getName]] || [is_register $best]} {
        error "ECO: spare [$best getName] is a [[$best getMaster] getName], not a $kind gate"
    }
    lappend taken [$best getName]
    return $best
}

# Print each pin of a cluster with its net
proc cluster_pins {cluster} {
    global block
    set lines {}
    foreach inst [$block getInsts] {
        if {![string match "${cluster}_*" [$inst getName]]} { continue }
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ne "SIGNAL"} { continue }
            set net [$iterm getNet]
            lappend lines "[$inst getName]/[[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "open" : [$net getName]}]"
        }
    }
    return $lines
}

# Note every cell's master and place, to show after the edit that none changed
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# The new next state of each flag is its released next state AND NOT the decode: an INV of the released next
# state into a NOR2 with the decode
set plan {}
foreach flag {commit_refused grid_refused} flop [list $commit_refused $grid_refused] {
    set inverter [take_spare inv {^INVx} $flop]
    set nor [take_spare nor2 {^NOR2x} $flop]
    dict set plan $flag [list $flop $inverter $nor]
    foreach spare [list $inverter $nor] {
        step [format "%s: spare %s (%s), %.2f um from the flag, %.2f um from the decode's driver, %.2f um from the\
            released next state's driver" $flag [$spare getName] [[$spare getMaster] getName] [distance $spare $flop] \
            [distance $spare [$decode_driver getInst]] [distance $spare [[net_driver [pin_net $flop D]] getInst]]]
    }
}

# Revision bit 0 moves from its tie-low to its tie-high
set revision_low [$block findInst "u_ring.g_metal_revision\\\[0\\\].u_bit.u_low"]
set revision_high [$block findInst "u_ring.g_metal_revision\\\[0\\\].u_bit.u_high"]
if {$revision_low eq "NULL" || $revision_high eq "NULL"} { error "ECO: revision bit 0 has no tie pair" }
set revision_net [pin_net $revision_low L]
if {$revision_net eq "NULL"} { error "ECO: revision bit 0's tie-low drives no net" }
set high_net [pin_net $revision_high H]
if {$high_net ne "NULL" && [llength [$high_net getITerms]] > 1} {
    error "ECO: revision bit 0's tie-high drives [$high_net getName], which has loads"
}

# Clusters that the edit takes, and their pins before
set clusters [lsort -unique [lmap name $taken { regsub {_[a-z0-9]+$} $name {} }]]
foreach cluster $clusters { step "$cluster before: [cluster_pins $cluster]" }
foreach bit {0 1 2 3} {
    set net [pin_net [$block findInst "u_ring.g_metal_revision\\\[$bit\\\].u_bit.u_low"] L]
    step "revision bit $bit net [$net getName] before: [net_layers $net]"
}

# Nets whose wires come off and are routed again, nets that keep their wires and gain a branch, and new nets
set rerouted {}
set grown [list [$decode getName]]
set created {}
dict for {flag cells} $plan {
    lassign $cells flop inverter nor
    lappend rerouted [[pin_net $flop D] getName]
    foreach spare [list $inverter $nor] {
        foreach iterm [$spare getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend rerouted [[$iterm getNet] getName] }
        }
    }
}
lappend rerouted [$revision_net getName]
set rerouted [lsort -unique $rerouted]
foreach name [concat $rerouted $grown] {
    set layers [net_layers [$block findNet $name]]
    step "net $name before: $layers"
    if {$name in $rerouted && [on_held_layers $layers]} {
        error "ECO: net $name would be routed again but has wires on M5 or above"
    }
}

# Free the cells and nets of the edit from dont_touch, and restore it after
set held_objects {}
foreach object [concat [lmap name $taken { $block findInst $name }] [list $revision_low $revision_high] \
        [lmap name [concat $rerouted $grown] { $block findNet $name }]] {
    if {[$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend held_objects $object
    }
}

# Rewire the flags' next states
dict for {flag cells} $plan {
    lassign $cells flop inverter nor
    set released [pin_net $flop D]
    set inverted [odb::dbNet_create $block "eco2_${flag}_released_n"]
    set next [odb::dbNet_create $block "eco2_${flag}_next"]
    foreach {spare pin net} [list $inverter A $released $inverter Y $inverted $nor A $inverted $nor B $decode \
            $nor Y $next] {
        set iterm [$spare findITerm $pin]
        if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
        $iterm connect $net
    }
    [$flop findITerm D] disconnect
    [$flop findITerm D] connect $next
    lappend created [$inverted getName] [$next getName]
    step "$flag: [$released getName] -> [$inverter getName] -> [$inverted getName] -> [$nor getName]\
        (with [$decode getName]) -> [$next getName] -> [$flop getName]/D"
}

# Move revision bit 0 to the tie-high. The tie-low takes over the tie-high's released net, which nothing reads, so
# that each tie still drives a net.
[$revision_low findITerm L] disconnect
if {$high_net eq "NULL"} {
    set high_net [odb::dbNet_create $block "eco2_revision_0_open"]
} else {
    $high_net setDoNotTouch 0
    [$revision_high findITerm H] disconnect
}
[$revision_high findITerm H] connect $revision_net
[$revision_low findITerm L] connect $high_net
$high_net setDoNotTouch 1
step "revision bit 0: [$revision_net getName] from [$revision_high getName]/H, [$revision_low getName]/L on\
    [$high_net getName]"
foreach object $held_objects { $object setDoNotTouch 1 }
foreach name $taken { [$block findInst $name] setDoNotTouch 1 }

# No cell may be added, removed, replaced or moved
set changed {}
foreach inst [$block getInsts] {
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $before [$inst getName]] || [dict get $before [$inst getName]] ne $now} {
        lappend changed [$inst getName]
    }
}
if {[llength $changed] || [llength [$block getInsts]] != [dict size $before]} {
    error "ECO: cells changed: $changed"
}
foreach cluster $clusters { step "$cluster after: [cluster_pins $cluster]" }

# Take the wires off the nets to route again, and write the list for the routing session
foreach name $rerouted {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set listing [open $build_dir/eco2_touched.txt w]
foreach name $rerouted { puts $listing "rerouted $name" }
foreach name $grown { puts $listing "grown $name" }
foreach name $created { puts $listing "created $name" }
close $listing
step "nets: [llength $rerouted] to route again ($rerouted), [llength $grown] to extend ($grown), [llength $created]\
    new ($created)"
step "spares taken: $taken"

# The spares that the edit used and the revision bits that it moved, for the floorplan and revision checks
set listing [open $build_dir/eco2_spares.txt w]
foreach name $taken { puts $listing "spare $name" }
puts $listing "revision 0"
close $listing

# Keep what DEF does not carry, the dont_touch marks, for the final database
set listing [open $build_dir/eco2_dont_touch.txt w]
foreach inst [$block getInsts] { if {[$inst isDoNotTouch]} { puts $listing "inst [$inst getName]" } }
foreach net [$block getNets] { if {[$net isDoNotTouch]} { puts $listing "net [$net getName]" } }
close $listing

write_db $build_dir/eco2_edit.odb
write_def $build_dir/eco2_edit.def
