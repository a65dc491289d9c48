# Scan flop swap of xtc

source flow/common.tcl
open_stage 2_1_floorplan

# Replace every DFFHQNxN with the SDFHxN of its flavour, keeping its name and its D, CLK and QN nets. The scan
# flop inverts like the plain one (QN is the inverse of the selected input), so the function stays. SE goes to
# scan_en here and SI waits for the chains.
step "swapping flops"
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour]} {
        lappend flops [list $inst SDFHx${drive}_ASAP7_75t_$flavour]
    }
}
foreach entry $flops {
    lassign $entry inst scan_name
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        set iterm [$inst findITerm $pin]
        dict set nets $pin [$iterm getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster $scan_name] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}
step "swapped $swapped flops"

# No plain flop may remain
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master]} { error "scan swap: $master [$inst getName] has no scan twin" }
}

save_stage 2_2_scan_swap
