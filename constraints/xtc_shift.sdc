# Ophiuroid-XTC scan shift mode

set_units -time ps -capacitance fF

# Test clocks on the three clock pins
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

create_clock -name tck -period 10000 [get_ports tck]
set_clock_uncertainty -setup 28 [get_clocks tck]
set_clock_uncertainty -hold 8 [get_clocks tck]

# Use the built tree once it exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Shift mode selects the scan inputs and opens the scan outputs
set_case_analysis 1 [get_ports {scan_en test_mode}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The kit's RAM views are typical only, so they carry 10% each way instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x256}]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Core clock ports: pixels, core chains, scan control and the core reset
set core_edge [at_mean_arrival clk]
set core_inputs [get_ports {pix_in_* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_en test_mode rst_n}]
set core_outputs [get_ports {pix_out_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_edge -max 4000 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 4000 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# Register ring ports and the ring chain
set ring_edge [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_* ring_node_id* ring_rst_n scan_in[8]}]
set ring_outputs [get_ports {ring_out_* scan_out[8]}]
set_input_delay {*}$ring_edge -max 4000 $ring_inputs
set_input_delay {*}$ring_edge -min 0 $ring_inputs
set_output_delay {*}$ring_edge -max 4000 $ring_outputs
set_output_delay {*}$ring_edge -min 0 $ring_outputs

# Test access port and the TAP chain
set test_edge [at_mean_arrival tck]
set test_inputs [get_ports {tms tdi trst_n scan_in[9]}]
set test_outputs [get_ports {tdo scan_out[9]}]
set_input_delay {*}$test_edge -max 4000 $test_inputs
set_input_delay {*}$test_edge -min 0 $test_inputs
set_output_delay {*}$test_edge -max 4000 $test_outputs
set_output_delay {*}$test_edge -min 0 $test_outputs

# Register ring to core
# Functional crossings stay asynchronous in shift, since the three clocks come from separate tester pins, so the
# request and held data wires keep their one-period bound.
set_max_delay 943 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The held data and the synchronizer have no hold relation to the ring clock.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Core to register ring
# Status levels and held grid read data keep their functional bound in shift.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The held data and the synchronizer have no hold relation to the core clock.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Test access to core
# The BIST run level and held mask keep their functional bound in shift.
set_max_delay 943 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
# trst_n also enters the core's own synchronizer. Its arrival counts from the tck edge with the 4 ns test budget,
# and the wire after it keeps the one-period bound of function mode.
set_max_delay 4943 -ignore_clock_latency -from [get_ports trst_n] -to [get_clocks clk]
# The held mask and the synchronizer have no hold relation to the test clock.
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# Core to test access
# BIST done and the held results keep their functional bound in shift.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
# The held results and the synchronizer have no hold relation to the core clock.
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
