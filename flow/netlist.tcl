# Netlist of a layout stage

source flow/common.tcl
open_stage $::env(FLOW_STAGE)
step "writing $::env(FLOW_OUTPUT)"
write_verilog $::env(FLOW_OUTPUT)
