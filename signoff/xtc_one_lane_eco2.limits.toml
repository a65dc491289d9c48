# Ophiuroid-XTC limits, one-lane build after ECO 2

kind = "block"
kit = "asap7"

# Twice the planned 50,000 placed cells, since synthesis settings alone move the count by half
cells = 100000

[limits]
# 3% of the supply at 1.25 times the power-virus power; static drop is linear in current, so 3 / 1.25
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# The drop limit above holds only at the power-virus activity
workload = "test=power_virus"

# Core clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

# Register ring and test access, asynchronous to the core
[[timing.clock]]
name = ["ring_clk", "tck"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Scan shift at 100 MHz on every clock
[[timing.clock]]
name = ["clk", "ring_clk", "tck"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Raw input from defect correction, west edge
[[timing.port]]
name = ["pix_in_*"]
modes = ["func"]
input_ns = [0.0, 0.38]

# Corrected output to demosaic, east edge
[[timing.port]]
name = ["pix_out_*"]
modes = ["func"]
output_ns = [0.0, 0.42]
load_ff = 5

# Register ring, north edge
[[timing.port]]
name = ["ring_in_*", "ring_node_id*"]
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["ring_out_*"]
modes = ["func"]
output_ns = [0.0, 5.0]
load_ff = 10

# Test access port, south edge
[[timing.port]]
name = ["tms", "tdi"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["tdo"]
modes = ["func"]
output_ns = [0.0, 4.0]
load_ff = 10

# Drivers and loads of every other port in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Every port in scan shift, against the 10 ns test clocks
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Sustained throughput, one lane at one pixel per cycle
[[goal]]
figure = "bench_pixels_per_cycle"
min = 0.995

# Latency beyond three line times, in every run
[[goal]]
figure = "bench_max_latency_extra_cycles"
max = 34

# Outline of release 1.2, which a metal-only change keeps
[[goal]]
figure = "die_area_um2"
max = 36463
