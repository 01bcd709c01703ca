{
  "top": "txps",
  "files": [
    "build/txps/rtl_1_2/txps_sync.sv",
    "build/txps/rtl_1_2/txps_clock_gate.sv",
    "build/txps/rtl_1_2/txps_sram_sp256x64.sv",
    "build/txps/rtl_1_2/txps_sram_tp32x46.sv",
    "build/txps/rtl_1_2/txps_input.sv",
    "build/txps/rtl_1_2/txps_bulk_delay.sv",
    "build/txps/rtl_1_2/txps_window.sv",
    "build/txps/rtl_1_2/txps_fir_lane.sv",
    "build/txps/rtl_1_2/txps_taps.sv",
    "build/txps/rtl_1_2/txps_tap_store.sv",
    "build/txps/rtl_1_2/txps_output.sv",
    "build/txps/rtl_1_2/txps_regs.sv",
    "build/txps/rtl_1_2/txps_ahb.sv",
    "build/txps/rtl_1_2/txps_cdc.sv",
    "build/txps/rtl_1_2/txps.sv"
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
    "top": "txps_power_tb",
    "files": [
      "tb/probe/txps_power_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=power +delay=64",
      "+test=power +delay=0",
      "+test=power +delay=16",
      "+test=power +delay=1",
      "+test=power +delay=31",
      "+test=power +delay=32"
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
    "config": "flow/config.mk",
    "sdc": [
      "constraints/txps_flow.sdc"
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
