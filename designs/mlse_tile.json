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
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mlse_tb",
    "files": [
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
      "rtl/reorder_buffer.sv",
      "rtl/reorder_gather.sv",
      "rtl/ring_config_crossing.sv",
      "rtl/ring_status_crossing.sv",
      "rtl/sram_sp_256x64.sv",
      "rtl/sram_tp_128x64.sv",
      "rtl/synchronizer.sv",
      "tb/mlse_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=workload"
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
