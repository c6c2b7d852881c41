{
  "top": "spce",
  "files": [
    "rtl/spce_sync.sv",
    "rtl/spce_reset_sync.sv",
    "rtl/spce_clock_gate.sv",
    "rtl/spce_sram_128x64.sv",
    "rtl/spce_sram_256x128.sv",
    "rtl/spce_sram_256x64.sv",
    "rtl/spce_sram_64x21.sv",
    "rtl/spce_job_ctrl.sv",
    "rtl/spce_window_addr.sv",
    "rtl/spce_ref_buffer.sv",
    "rtl/spce_src_buffer.sv",
    "rtl/spce_hbank.sv",
    "rtl/spce_interp.sv",
    "rtl/spce_accum.sv",
    "rtl/spce_lane.sv",
    "rtl/spce_int_lane.sv",
    "rtl/spce_lanes.sv",
    "rtl/spce_recip.sv",
    "rtl/spce_compress.sv",
    "rtl/spce_cost.sv",
    "rtl/spce_select.sv",
    "rtl/spce_apb.sv",
    "rtl/spce_regs.sv",
    "rtl/spce.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.68,
      "target_ns": 0.68
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "spce_tb",
    "files": [
      "tb/spce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=single",
      "+test=integer",
      "+test=edges",
      "+test=apb",
      "+test=reset_core +seed=1",
      "+test=reset_core +seed=2",
      "+test=reset_apb",
      "+test=reset_xfer",
      "+test=ctu_small"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/spce_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x21"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/spce_flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
