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

# Join the test enable of every clock gate to scan_en, so that all gates pass the clock in shift. Synthesis ties
# the test enable of the gates that it places from register enables.
step "clock gate test enables"
set joined 0
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICGx* [[$inst getMaster] getName]]} continue
    incr gates
    set test_enable [$inst findITerm SE]
    if {[$test_enable getNet] eq $scan_enable} continue
    if {[$test_enable getNet] ne "NULL"} { $test_enable disconnect }
    $test_enable connect $scan_enable
    incr joined
}
step "joined the test enable of $joined of $gates clock gates to scan_en"

# No plain flop may remain, and no gate may miss scan_en
foreach inst [$block getInsts] {
    if {[string match ICGx* [[$inst getMaster] getName]] && [[$inst findITerm SE] getNet] ne $scan_enable} {
        error "scan swap: clock gate [$inst getName] has its test enable off scan_en"
    }
}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master]} { error "scan swap: $master [$inst getName] has no scan twin" }
}

save_stage 2_2_scan_swap
