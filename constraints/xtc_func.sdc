# Ophiuroid-XTC functional mode

set_units -time ps -capacitance fF

# Core clock
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Test access clock
create_clock -name tck -period 10000 [get_ports tck]
set_clock_uncertainty -setup 28 [get_clocks tck]
set_clock_uncertainty -hold 8 [get_clocks tck]

# Use the built tree once it exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Functional mode holds scan shift off and the scan outputs low
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {ring_out_* tdo}]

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

# Raw input from defect correction
set core_edge [at_mean_arrival clk]
set_input_delay {*}$core_edge -max 380 [get_ports pix_in_*]
set_input_delay {*}$core_edge -min 0 [get_ports pix_in_*]

# Corrected output to demosaic
set_output_delay {*}$core_edge -max 420 [get_ports pix_out_*]
set_output_delay {*}$core_edge -min 0 [get_ports pix_out_*]

# Register ring
set ring_edge [at_mean_arrival ring_clk]
set_input_delay {*}$ring_edge -max 5000 [get_ports {ring_in_* ring_node_id*}]
set_input_delay {*}$ring_edge -min 0 [get_ports {ring_in_* ring_node_id*}]
set_output_delay {*}$ring_edge -max 5000 [get_ports ring_out_*]
set_output_delay {*}$ring_edge -min 0 [get_ports ring_out_*]

# Test access port
set test_edge [at_mean_arrival tck]
set_input_delay {*}$test_edge -max 4000 [get_ports {tms tdi}]
set_input_delay {*}$test_edge -min 0 [get_ports {tms tdi}]
set_output_delay {*}$test_edge -max 4000 [get_ports tdo]
set_output_delay {*}$test_edge -min 0 [get_ports tdo]

# Scan inputs, idle in this mode, on the clock of their chain
set_input_delay {*}$core_edge 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$ring_edge 0 [get_ports {scan_in[8]}]
set_input_delay {*}$test_edge 0 [get_ports {scan_in[9]}]
# A scan input reaches only the scan pin of its chain's first flop, which scan_en holds off here, so the pins
# are static and bounded like asynchronous inputs; shift mode times them against their budget.
set_max_delay 943 -ignore_clock_latency -from [get_ports scan_in*]
# Static in this mode, so no hold relation to any clock.
set_false_path -hold -from [get_ports scan_in*]

# Reset inputs, each on the clock of its domain
set_input_delay {*}$core_edge 0 [get_ports rst_n]
set_input_delay {*}$ring_edge 0 [get_ports ring_rst_n]
set_input_delay {*}$test_edge 0 [get_ports trst_n]
# Each reset pin is asynchronous and enters its domain through a two-flop synchronizer, so only the wire to the
# first stage is bounded, to one core period.
set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n trst_n}]
# The synchronizer resolves the reset edge, so the first stage has no hold relation to the pin.
set_false_path -hold -from [get_ports {rst_n ring_rst_n trst_n}]

# Register ring to core
# Grid and commit requests are synchronized in the core with their data held until the acknowledge returns, so
# the request and data wires are bounded to one core period instead of being timed between unrelated clocks.
set_max_delay 943 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The held data and the synchronizer have no hold relation to the ring clock.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Core to register ring
# Status levels pass through ring synchronizers and grid read data is held until the ring side has taken it,
# so these wires are bounded to one core period.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The held data and the synchronizer have no hold relation to the core clock.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Test access to core
# The BIST run level is synchronized in the core and the mask is held while it runs, so these wires are bounded
# to one core period.
set_max_delay 943 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
# The held mask and the synchronizer have no hold relation to the test clock.
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# Core to test access
# BIST done is synchronized in the TAP and the results are held once done is set, so these wires are bounded to
# one core period.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
# The held results and the synchronizer have no hold relation to the core clock.
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
