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

# Logic cells, for the spare cover: core cells but fill, taps and spares that no fix has taken
set logic_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [$master getName] in $physical_cells} { continue }
    if {[regexp {^spare_\d+_} [$inst getName]]} { continue }
    lappend logic_cells $inst
}

# Whether every logic cell, and every spare taken, still lies within the limit of a free spare of a kind once one
# more is taken. Only cells within twice the limit of the spare can lose their nearest one.
proc keeps_cover {candidate kind} {
    global logic_cells taken block spare_distance_limit dbu
    set limit [expr {$spare_distance_limit * $dbu}]
    set free {}
    foreach inst [$block getInsts] {
        if {[regexp "^spare_\\d+_$kind\$" [$inst getName]] && [$inst getName] ni $taken && $inst ne $candidate} {
            lappend free [inst_center $inst]
        }
    }
    lassign [inst_center $candidate] cx cy
    set beyond 0
    foreach inst [concat $logic_cells [lmap name $taken { $block findInst $name }] [list $candidate]] {
        lassign [inst_center $inst] x y
        if {abs($x - $cx) + abs($y - $cy) > 2 * $limit} { continue }
        set covered 0
        foreach point $free {
            if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) <= $limit} { set covered 1; break }
        }
        if {!$covered} { incr beyond }
    }
    return $beyond
}

# Gates that can serve each role of the fix, and the pins that take the role's inputs. The other inputs stay on
# their tie, where they do not control the output: an AOI22 with A2 and B2 high is a NOR2 of A1 and B1.
set roles {
    inverter {inv {A in} nand2 {A in B in}}
    nor2 {nor2 {A a B b} aoi22 {A1 a B1 b}}
}

# Take the free gate nearest a register that serves a role and keeps the cover; only gates serve, since the spare
# flops run on clk. Returns the gate and its pins for the role's inputs.
set taken {}
proc take_spare {role flop} {
    global taken spare_distance_limit roles
    set candidates {}
    set order 0
    dict for {kind pins} [dict get $roles $role] {
        foreach inst [free_spares $kind] {
            if {[lsearch -exact $taken [$inst getName]] < 0} {
                lappend candidates [list [distance $inst $flop] $order $inst $kind $pins]
            }
        }
        incr order
    }
    foreach entry [lsort -real -index 0 [lsort -integer -index 1 $candidates]] {
        lassign $entry here - inst kind pins
        if {[is_register $inst] || [[$inst getMaster] getName] eq "SDFHx1_ASAP7_75t_R"} {
            error "ECO: spare [$inst getName] is a register"
        }
        set beyond [keeps_cover $inst $kind]
        if {$beyond} {
            step [format "%s: passed over %s, %.2f um away: taking it leaves %d cells over %.1f um from a free spare %s" \
                [$flop getName] [$inst getName] $here $beyond $spare_distance_limit $kind]
            continue
        }
        lappend taken [$inst getName]
        return [list $inst $pins]
    }
    error "ECO: no free spare for the $role keeps every logic cell within $spare_distance_limit um of another"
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

# The new next state of each flag is its released next state AND NOT the decode: an inverter of the released next
# state into a NOR2 with the decode
set plan {}
foreach flag {commit_refused grid_refused} flop [list $commit_refused $grid_refused] {
    set inverter [take_spare inverter $flop]
    set nor [take_spare nor2 $flop]
    dict set plan $flag [list $flop $inverter $nor]
    foreach spare [list [lindex $inverter 0] [lindex $nor 0]] role {inverter NOR2} {
        step [format "%s: %s from spare %s (%s), %.2f um from the flag, %.2f um from the decode's driver, %.2f um from\
            the released next state's driver" $flag $role [$spare getName] [[$spare getMaster] getName] \
            [distance $spare $flop] [distance $spare [$decode_driver getInst]] \
            [distance $spare [[net_driver [pin_net $flop D]] getInst]]]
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
    foreach role [list $inverter $nor] {
        lassign $role spare pins
        dict for {pin input} $pins { lappend rerouted [[pin_net $spare $pin] getName] }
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
    lassign $inverter inverter inverter_pins
    lassign $nor nor nor_pins
    set released [pin_net $flop D]
    set inverted [odb::dbNet_create $block "eco2_${flag}_released_n"]
    set next [odb::dbNet_create $block "eco2_${flag}_next"]
    set wiring [list $inverter Y $inverted $nor Y $next]
    dict for {pin input} $inverter_pins { lappend wiring $inverter $pin $released }
    dict for {pin input} $nor_pins { lappend wiring $nor $pin [expr {$input eq "a" ? $inverted : $decode}] }
    foreach {spare pin net} $wiring {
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
