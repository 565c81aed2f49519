{
  "top": "rgbd_odometry",
  "files": [
    "rtl/rgbd_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/target_sram.sv",
    "rtl/target_store.sv",
    "rtl/reciprocal.sv",
    "rtl/stream_input.sv",
    "rtl/band_writer.sv",
    "rtl/warp.sv",
    "rtl/sample.sv",
    "rtl/residual_weight.sv",
    "rtl/jacobian.sv",
    "rtl/lane_multiplier.sv",
    "rtl/normal_lane.sv",
    "rtl/pass_sequencer.sv",
    "rtl/register_ring.sv",
    "rtl/rgbd_odometry.sv"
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
    "top": "rgbd_odometry_tb",
    "files": [
      "tb/rgbd_odometry_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=band_l0",
      "+test=band_l1",
      "+test=ring",
      "+test=core_reset +verilator+rand+reset+2",
      "+test=ring_reset +verilator+rand+reset+2",
      "+test=core_reset_crossing +verilator+rand+reset+2",
      "+test=both_reset +gaps=1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rgbd_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixel_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
