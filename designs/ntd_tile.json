{
  "top": "ntd_tile",
  "files": [
    "rtl/ntd_clock_gate.sv",
    "rtl/ntd_lane.sv",
    "rtl/ntd_act_regs.sv",
    "rtl/ntd_requant.sv",
    "rtl/ntd_tile_ctrl.sv",
    "rtl/ntd_tile_io.sv",
    "rtl/ntd_tile.sv"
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
    "port": "rst_in_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ntd_tile_tb",
    "files": [
      "tb/ntd_tile_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=back_to_back",
      "+test=idle_start",
      "+test=no_vector",
      "+test=north_traffic",
      "+test=bus",
      "+test=shifts",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=reset",
      "+test=reset_rows",
      "+test=reset_min"
    ]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/ntd_tile_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
