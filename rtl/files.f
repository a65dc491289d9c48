rtl/xtc_pkg.sv
rtl/xtc_sync.sv
rtl/xtc_reset_sync.sv
rtl/xtc_clock_gate.sv
rtl/xtc_revision_bit.sv
rtl/xtc_line_ram.sv
rtl/xtc_grid_ram.sv
rtl/xtc_line_window.sv
rtl/xtc_raw_delay.sv
rtl/xtc_coeff_interp.sv
rtl/xtc_tap_array.sv
rtl/xtc_stage_control.sv
rtl/xtc_stage.sv
rtl/xtc_kernel_fetch.sv
rtl/xtc_ring_client.sv
rtl/xtc_mbist.sv
rtl/xtc_tap.sv
rtl/xtc_top.sv
