# Power grid of xtc

source flow/common.tcl
open_stage 2_2_scan_swap

# Join every supply pin to its net
step "supply nets"
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rows and the stock M5 and M6 mesh
step "core grid"
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 stays sparse, because the multiply arrays route their signals up to M7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $m7_strap_pitch -offset 2.7

# M8 and M9 pairs, one centred under each row and column of bumps: M8 runs along the rows and M9 along the
# columns. The offset places the first strap's centre.
set row_pair_offset [expr {fmod($bump_offset_y - ($top_strap_width + $top_strap_spacing) / 2.0, $top_strap_pitch)}]
set column_pair_offset [expr {fmod($bump_offset_x - ($top_strap_width + $top_strap_spacing) / 2.0, $top_strap_pitch)}]
add_pdn_stripe -grid core -layer M8 -width $top_strap_width -spacing $top_strap_spacing \
    -pitch $top_strap_pitch -offset $row_pair_offset -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $top_strap_width -spacing $top_strap_spacing \
    -pitch $top_strap_pitch -offset $column_pair_offset -starts_with POWER

# Vias between the layers. The deck wants 45 nm between V6 cuts and more room on V8 than pdngen leaves, so
# those two arrays get a wider cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# RAM supply pins on M4, joined by M5 straps over each RAM
step "RAM grid"
# The RAM grid's halo is half the row cut, so the core straps still reach the first rail beside each RAM.
set ram_grid_halo [expr {$macro_halo / 2.0}]
define_pdn_grid -name rams -voltage_domains CORE -macro -cells $kit_ram_masters \
    -halo [list $ram_grid_halo $ram_grid_halo $ram_grid_halo $ram_grid_halo]
add_pdn_stripe -grid rams -layer M5 -width 0.12 -spacing 0.072 -pitch $ram_strap_pitch -offset 1.0
add_pdn_connect -grid rams -layers {M4 M5}
add_pdn_connect -grid rams -layers {M5 M6}

step "building the grid"
pdngen

# Every supply pin must reach the grid
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_3_power_grid
