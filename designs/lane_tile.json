{
  "top": "lane_tile",
  "files": [
    "rtl/fx_pkg.sv",
    "rtl/fx_clock_gate.sv",
    "rtl/lane_carry_save_tree.sv",
    "rtl/lane_fill.sv",
    "rtl/lane_filter.sv",
    "rtl/lane_pose_registers.sv",
    "rtl/lane_reciprocal_seed.sv",
    "rtl/lane_screen_stepper.sv",
    "rtl/lane_tile.sv",
    "rtl/lane_transform.sv",
    "rtl/lane_truncated_multiplier.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.94118,
      "target_ns": 0.94118
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "fx_tb",
    "files": [
      "rtl/frame_extrapolator.sv",
      "rtl/fx_color_ram.sv",
      "rtl/fx_config_core.sv",
      "rtl/fx_crossbar.sv",
      "rtl/fx_depth_ram.sv",
      "rtl/fx_frame_ctrl.sv",
      "rtl/fx_gather_seq.sv",
      "rtl/fx_key_compare.sv",
      "rtl/fx_lane_fifo.sv",
      "rtl/fx_pose_stage.sv",
      "rtl/fx_read_feeder.sv",
      "rtl/fx_read_stream.sv",
      "rtl/fx_reset_stage.sv",
      "rtl/fx_reset_sync.sv",
      "rtl/fx_ring_node.sv",
      "rtl/fx_splat_bank.sv",
      "rtl/fx_splat_issue.sv",
      "rtl/fx_splat_ram.sv",
      "rtl/fx_sync.sv",
      "rtl/fx_tile_walker.sv",
      "rtl/fx_segment_stage.sv",
      "rtl/fx_write_path.sv",
      "tb/fx_axi_memory.sv",
      "tb/fx_ring_driver.sv",
      "tb/fx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.g_lane[0].u_lane_tile",
    "plusargs": [
      "+test=workload",
      "+test=holes +then=left_edge",
      "+test=conflicts",
      "+test=far",
      "+test=identity_wide",
      "+test=divide_range",
      "+test=reset_both +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/fx_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/lane_tile/config.mk",
    "sdc": [
      "constraints/lane_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_tile",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}