{
  "top": "mlse",
  "files": [
    "rtl/mlse_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/coef_correlate.sv",
    "rtl/coef_solver.sv",
    "rtl/feeder_broadcast.sv",
    "rtl/feeder_buffer.sv",
    "rtl/feeder_filter.sv",
    "rtl/feeder_queue.sv",
    "rtl/feeder_schedule.sv",
    "rtl/feeder_seeds.sv",
    "rtl/mlse.sv",
    "rtl/mlse_coef.sv",
    "rtl/mlse_feeder.sv",
    "rtl/mlse_reorder.sv",
    "rtl/mlse_reset.sv",
    "rtl/mlse_ring.sv",
    "rtl/mlse_tile.sv",
    "rtl/reorder_buffer.sv",
    "rtl/reorder_gather.sv",
    "rtl/ring_config_crossing.sv",
    "rtl/ring_status_crossing.sv",
    "rtl/sram_sp_256x64.sv",
    "rtl/sram_tp_128x64.sv",
    "rtl/synchronizer.sv",
    "rtl/tile_acs.sv",
    "rtl/tile_base.sv",
    "rtl/tile_branch.sv",
    "rtl/tile_coef.sv",
    "rtl/tile_control.sv",
    "rtl/tile_minimum.sv",
    "rtl/tile_output.sv",
    "rtl/tile_sample.sv",
    "rtl/tile_square.sv",
    "rtl/tile_survivor.sv"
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
    "top": "mlse_tb",
    "files": [
      "tb/mlse_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=bursts",
      "+test=one_bank",
      "+test=noise_free",
      "+test=const_error",
      "+test=commit",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=overflow",
      "+test=registers",
      "+test=window_start",
      "+test=learn_gap"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mlse_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "mlse_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mlse.cfg",
    "sdc": [
      "constraints/mlse.func.sdc"
    ]
  },
  "goal": {
    "figure": "throughput_ratio",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
