{
  "top": "fve_engine",
  "files": [
    "rtl/fve_engine_pkg.sv",
    "rtl/fve_clock_gate.sv",
    "rtl/fve_sram_256x128.sv",
    "rtl/fve_gated_register.sv",
    "rtl/fve_window.sv",
    "rtl/fve_xbar.sv",
    "rtl/fve_lane.sv",
    "rtl/fve_dispatch.sv",
    "rtl/fve_bcast_rx.sv",
    "rtl/fve_leaf_tx.sv",
    "rtl/fve_load_rx.sv",
    "rtl/fve_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "fve_engine_tb",
    "files": [
      "tb/fve_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ideal",
      "+test=loop",
      "+test=frames",
      "+test=collide",
      "+test=apart",
      "+test=short",
      "+test=flush",
      "+test=loads",
      "+test=reset",
      "+test=protocol"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fve_engine_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fve_engine.env",
    "sdc": [
      "constraints/fve_engine.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_pixel",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
