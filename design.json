{
  "top": "ntd_top",
  "files": [
    "rtl/ntd_clock_gate.sv",
    "rtl/ntd_memory_clock_gate.sv",
    "rtl/ntd_lane.sv",
    "rtl/ntd_act_regs.sv",
    "rtl/ntd_requant.sv",
    "rtl/ntd_tile_ctrl.sv",
    "rtl/ntd_tile_io.sv",
    "rtl/ntd_tile.sv",
    "rtl/ntd_column_base.sv",
    "rtl/ntd_dispatch.sv",
    "rtl/ntd_features.sv",
    "rtl/ntd_latent_buf.sv",
    "rtl/ntd_req_intake.sv",
    "rtl/ntd_reset.sv",
    "rtl/ntd_result.sv",
    "rtl/ntd_sample.sv",
    "rtl/ntd_sram_256x64.sv",
    "rtl/ntd_sram_64x256.sv",
    "rtl/ntd_sync.sv",
    "rtl/ntd_wave_ctrl.sv",
    "rtl/ntd_wave_queue.sv",
    "rtl/ntd_weight_store.sv",
    "rtl/ntd_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ntd_top_tb",
    "files": [
      "model/ntd_model_pkg.sv",
      "tb/ntd_top_tb.sv"
    ],
    "inc": [
      "tb",
      "tests/cases"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=reload",
      "+test=latents",
      "+test=alternate",
      "+test=backpressure",
      "+test=reset",
      "+test=reset_min",
      "+test=reset_sweep",
      "+test=shifts",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ntd_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "ntd_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/ntd_top_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
