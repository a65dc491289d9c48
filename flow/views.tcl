# Abstract and constraint views of xtc

source flow/common.tcl
set ::clock_tree_built 1
open_stage 6_final both
read_spef $build_dir/6_final.spef
set views_dir $build_dir/views
file mkdir $views_dir

# Abstract: pins, and every layer in use blocked over the die
step "abstract"
write_abstract_lef -bloat_occupied_layers $views_dir/xtc.lef

# Constraints of both modes, with the port budgets at the mean arrival of the built tree
step "constraints"
write_sdc -mode func $views_dir/xtc_func.sdc
write_sdc -mode shift $views_dir/xtc_shift.sdc
