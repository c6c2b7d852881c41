{
  "top": "spce",
  "files": [
    "build/spce_eco/src/rtl/spce_sync.sv",
    "build/spce_eco/src/rtl/spce_reset_sync.sv",
    "build/spce_eco/src/rtl/spce_clock_gate.sv",
    "build/spce_eco/src/rtl/spce_sram_128x64.sv",
    "build/spce_eco/src/rtl/spce_sram_256x128.sv",
    "build/spce_eco/src/rtl/spce_sram_256x64.sv",
    "build/spce_eco/src/rtl/spce_sram_64x21.sv",
    "build/spce_eco/src/rtl/spce_job_ctrl.sv",
    "build/spce_eco/src/rtl/spce_window_addr.sv",
    "build/spce_eco/src/rtl/spce_ref_buffer.sv",
    "build/spce_eco/src/rtl/spce_src_buffer.sv",
    "build/spce_eco/src/rtl/spce_hbank.sv",
    "build/spce_eco/src/rtl/spce_interp.sv",
    "build/spce_eco/src/rtl/spce_accum.sv",
    "build/spce_eco/src/rtl/spce_lane.sv",
    "build/spce_eco/src/rtl/spce_int_lane.sv",
    "build/spce_eco/src/rtl/spce_lanes.sv",
    "build/spce_eco/src/rtl/spce_recip.sv",
    "build/spce_eco/src/rtl/spce_compress.sv",
    "build/spce_eco/src/rtl/spce_cost.sv",
    "build/spce_eco/src/rtl/spce_select.sv",
    "build/spce_eco/src/rtl/spce_apb.sv",
    "build/spce_eco/src/rtl/spce_regs.sv",
    "build/spce_eco/src/rtl/spce.sv"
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
      "build/spce_eco/src/tb/spce_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/spce_eco/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/spce_eco/src/tests/cases",
      "+test=stalls +seed=1 +cases=build/spce_eco/src/tests/cases",
      "+test=stalls +seed=2 +cases=build/spce_eco/src/tests/cases",
      "+test=single,ctu_small +cases=build/spce_eco/src/tests/cases",
      "+test=integer,edges +cases=build/spce_eco/src/tests/cases",
      "+test=apb +cases=build/spce_eco/src/tests/cases",
      "+test=reset_core +seed=1 +cases=build/spce_eco/src/tests/cases",
      "+test=reset_core +seed=2 +cases=build/spce_eco/src/tests/cases",
      "+test=reset_apb +cases=build/spce_eco/src/tests/cases",
      "+test=reset_xfer,reset_height +cases=build/spce_eco/src/tests/cases",
      "+test=clamp +cases=build/spce_eco/src/tests/cases",
      "+test=clamp_sweep +cases=build/spce_eco/src/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/spce_eco/src/model/spce_model.py",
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
