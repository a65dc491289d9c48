# ECO 2 final database

source flow/common.tcl
set ::clock_tree_built 1

# Read the spliced DEF into a fresh database
step "reading $build_dir/eco2_spliced.def"
read_kit_corners
read_def $build_dir/eco2_spliced.def
read_modes
source $kit_rc
set block [ord::get_db_block]

# Mark again what the edit session kept dont_touch
set marked 0
set handle [open $build_dir/eco2_dont_touch.txt]
foreach line [split [string trim [read $handle]] "\n"] {
    if {![regexp {^(inst|net) (\S+)$} $line -> kind name]} { error "ECO: unread line '$line' in the dont_touch list" }
    set object [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
    if {$object eq "NULL"} { error "ECO: no $kind $name in the spliced DEF" }
    $object setDoNotTouch 1
    incr marked
}
close $handle
step "marked $marked cells and nets dont_touch again"

# Write the database, DEF and netlist before extraction, then time the result
save_stage 6_final
write_verilog -remove_cells $physical_cells $build_dir/6_final.v
step "extraction"
extract_parasitics -ext_model_file $kit_rcx_rules
write_spef $build_dir/6_final.spef
read_spef $build_dir/6_final.spef
source eco/eco2_paths.tcl
report_flag_paths $build_dir/eco2_after.rpt
report_stage 6_final
