{
  "top": "txps",
  "files": [
    "rtl/txps_sync.sv",
    "rtl/txps_clock_gate.sv",
    "rtl/txps_reset_bypass.sv",
    "rtl/txps_sram_sp256x64.sv",
    "rtl/txps_sram_tp32x46.sv",
    "rtl/txps_input.sv",
    "rtl/txps_bulk_delay.sv",
    "rtl/txps_window.sv",
    "rtl/txps_fir_lane.sv",
    "rtl/txps_taps.sv",
    "rtl/txps_tap_store.sv",
    "rtl/txps_output.sv",
    "rtl/txps_regs.sv",
    "rtl/txps_ahb.sv",
    "rtl/txps_cdc.sv",
    "rtl/txps.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "txps_tb",
    "files": [
      "tb/txps_tb_pkg.sv",
      "tb/txps_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_clk",
      "+test=reset_hclk",
      "+test=r1_reset_in_flight",
      "+test=r2_hreset_behind_load",
      "+test=bulk_delay",
      "+test=first_samples",
      "+test=vectors",
      "+test=ahb_errors",
      "+test=swap_timing",
      "+test=sync_bus",
      "+test=reset_edges"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/txps_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config_1000.mk",
    "sdc": [
      "constraints/txps_flow_1000.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
