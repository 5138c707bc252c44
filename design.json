{
  "top": "guimbard_drc",
  "files": [
    "rtl/guimbard_drc_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x256.sv",
    "rtl/pix_in.sv",
    "rtl/line_store.sv",
    "rtl/col_dist.sv",
    "rtl/state_store.sv",
    "rtl/run_state.sv",
    "rtl/row_combine.sv",
    "rtl/ridge_store.sv",
    "rtl/ridge.sv",
    "rtl/ridge_decide.sv",
    "rtl/rule_fetch.sv",
    "rtl/rec_build.sv",
    "rtl/ring_regs.sv",
    "rtl/guimbard_drc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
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
    }
  ],
  "bench": {
    "top": "guimbard_drc_tb",
    "files": [
      "tb/models/fakeram7_256x256.sv",
      "tb/guimbard_drc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=full",
      "+test=half",
      "+test=drain",
      "+test=framing_gap",
      "+test=framing_short",
      "+test=core_reset",
      "+test=reset_gap",
      "+test=ring",
      "+test=bands",
      "+test=overflow",
      "+test=random"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/engine.py",
  "macros": [
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "line_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "PCLF spatiotemporal filter for dynamic vision sensors, section III.A, Memory Organization"
    ]
  }
}
