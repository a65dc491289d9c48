# ASAP7 kit files

set kit_dir [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set kit_lib_dir $kit_dir/lib/NLDM
set kit_lef_dir $kit_dir/lef

# Threshold flavours in use, in the kit's file tags and cell suffixes
set kit_vts {LVT RVT SLVT}
set kit_vt_suffix {LVT L RVT R SLVT SL}

# Standard cells of one corner (SS, TT or FF), every flavour
proc kit_cell_libs {corner} {
    global kit_lib_dir kit_vts
    set files {}
    foreach vt $kit_vts {
        foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
            lappend files $kit_lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
        }
    }
    return $files
}

# RAM views are typical only and serve every corner
set kit_ram_masters {fakeram_256x64 fakeram7_256x256}
set kit_ram_libs [lmap ram $kit_ram_masters { string cat $kit_lib_dir/$ram.lib }]
set kit_ram_lefs [lmap ram $kit_ram_masters { string cat $kit_lef_dir/$ram.lef }]

set kit_tech_lef $kit_lef_dir/asap7_tech_1x_201209.lef
set kit_cell_lefs [lmap vt {L R SL} { string cat $kit_lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set kit_cell_gds [lmap vt {L R SL} { string cat $kit_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds }]
set kit_rc $kit_dir/setRC.tcl
set kit_rcx_rules $kit_dir/rcx_patterns.rules
set kit_site asap7sc7p5t

# Cells kept out of the netlist: flops without a scan twin, latches, scan flops and clock gates that the flow
# places itself, and the weak cells whose pins crowd the tracks
set kit_dont_use {
    DFFHQx4_* DFFLQ* DFFLQN* DFFASRHQNx1_* DHLx* DLLx* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
    *x1p*_ASAP7* *xp*_ASAP7*
}
