{
  "top": "fve_top",
  "files": [
    "rtl/fve_sram_256x128.sv",
    "rtl/fve_sram_256x64.sv",
    "rtl/fve_clock_gate.sv",
    "rtl/fve_sync.sv",
    "rtl/fve_reset_sync.sv",
    "rtl/fve_engine_pkg.sv",
    "rtl/fve_gated_register.sv",
    "rtl/fve_window.sv",
    "rtl/fve_xbar.sv",
    "rtl/fve_lane.sv",
    "rtl/fve_dispatch.sv",
    "rtl/fve_bcast_rx.sv",
    "rtl/fve_leaf_tx.sv",
    "rtl/fve_load_rx.sv",
    "rtl/fve_engine.sv",
    "rtl/fve_depth_in.sv",
    "rtl/fve_ingest.sv",
    "rtl/fve_leaf_merge.sv",
    "rtl/fve_vote_update.sv",
    "rtl/fve_vote_agg.sv",
    "rtl/fve_meanshift_lane.sv",
    "rtl/fve_meanshift.sv",
    "rtl/fve_pose_out.sv",
    "rtl/fve_apb.sv",
    "rtl/fve_regs.sv",
    "rtl/fve_model_load.sv",
    "rtl/fve_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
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
    "top": "fve_top_tb",
    "files": [
      "tb/fve_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=votes",
      "+test=resets",
      "+test=empty",
      "+test=stopload",
      "+test=backpressure",
      "+test=frames",
      "+test=ties",
      "+test=clamp",
      "+test=geometry",
      "+test=protocol",
      "+test=swap"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fve_top_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fve_engine"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fve_top.env",
    "sdc": [
      "constraints/fve_top.sdc"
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
