model/xtc_model_pkg.sv
tb/xtc_tb_pkg.sv
tb/xtc_tb_out_monitor.sv
tb/xtc_tb_ring_agent.sv
tb/xtc_tb_tap_agent.sv
tb/xtc_tb.sv
