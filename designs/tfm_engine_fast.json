{
  "top": "tfm_engine",
  "files": [
    "rtl/tfm_pkg.sv",
    "rtl/apb_bridge.sv",
    "rtl/capture.sv",
    "rtl/clock_gate.sv",
    "rtl/corner_fetch.sv",
    "rtl/divider.sv",
    "rtl/frame_control.sv",
    "rtl/image_accumulate.sv",
    "rtl/image_out.sv",
    "rtl/lane.sv",
    "rtl/product_sum.sv",
    "rtl/reciprocal.sv",
    "rtl/refill_sequencer.sv",
    "rtl/refraction_solver.sv",
    "rtl/reset_sync.sv",
    "rtl/secded_decode.sv",
    "rtl/secded_encode.sv",
    "rtl/spline_fit.sv",
    "rtl/spline_mac.sv",
    "rtl/square_root.sv",
    "rtl/sram_2048x39.sv",
    "rtl/sram_256x256.sv",
    "rtl/sram_64x256.sv",
    "rtl/surface_extract.sv",
    "rtl/surface_refine.sv",
    "rtl/sync_2ff.sv",
    "rtl/tfm_engine.sv",
    "rtl/tfm_regs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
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
    "top": "tfm_tb",
    "files": [
      "model/arith_model_pkg.sv",
      "model/secded_model_pkg.sv",
      "model/imaging_model_pkg.sv",
      "model/surface_model_pkg.sv",
      "model/solver_model_pkg.sv",
      "model/tfm_model_pkg.sv",
      "tb/tfm_scene_pkg.sv",
      "tb/tfm_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 22,
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=backpressure",
      "+test=handshake +core_period_ns=8",
      "+test=stream_cause"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/tfm_model_pkg.sv",
  "macros": [
    "fakeram7_2048x39",
    "fakeram7_64x256",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
