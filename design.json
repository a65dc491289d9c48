{
  "top": "xtc_top",
  "files": [
    "rtl/xtc_pkg.sv",
    "rtl/xtc_sync.sv",
    "rtl/xtc_reset_sync.sv",
    "rtl/xtc_clock_gate.sv",
    "rtl/xtc_revision_bit.sv",
    "rtl/xtc_line_ram.sv",
    "rtl/xtc_grid_ram.sv",
    "rtl/xtc_line_window.sv",
    "rtl/xtc_raw_delay.sv",
    "rtl/xtc_coeff_interp.sv",
    "rtl/xtc_tap_array.sv",
    "rtl/xtc_stage_control.sv",
    "rtl/xtc_stage.sv",
    "rtl/xtc_kernel_fetch.sv",
    "rtl/xtc_ring_client.sv",
    "rtl/xtc_mbist.sv",
    "rtl/xtc_tap.sv",
    "rtl/xtc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tck",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "xtc_tb",
    "files": [
      "model/xtc_model_pkg.sv",
      "tb/xtc_tb_pkg.sv",
      "tb/xtc_tb_out_monitor.sv",
      "tb/xtc_tb_ring_agent.sv",
      "tb/xtc_tb_tap_agent.sv",
      "tb/xtc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=sustained",
      "+test=power_virus",
      "+test=frames",
      "+test=fetch",
      "+test=resets",
      "+test=ring +node=5 +stuck_ram=u_stage2.g_raw.u_raw.u_line +stuck_bit=63",
      "+test=bist",
      "+test=errors",
      "+test=narrow",
      "+test=narrow_changes",
      "+test=narrow_resets",
      "+test=error_clear"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/xtc_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/xtc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
