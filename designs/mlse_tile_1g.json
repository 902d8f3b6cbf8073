{
  "top": "mlse_tile",
  "files": [
    "rtl/mlse_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/tile_acs.sv",
    "rtl/tile_base.sv",
    "rtl/tile_branch.sv",
    "rtl/tile_coef.sv",
    "rtl/tile_control.sv",
    "rtl/tile_minimum.sv",
    "rtl/tile_output.sv",
    "rtl/tile_sample.sv",
    "rtl/tile_square.sv",
    "rtl/tile_survivor.sv",
    "rtl/mlse_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mlse_tile_tb",
    "files": [
      "tb/mlse_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=reset",
      "+test=rounding",
      "+test=start",
      "+test=extremes",
      "+test=random"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mlse_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/mlse_tile.cfg",
    "sdc": [
      "constraints/mlse_tile.func.sdc"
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
