{
  "top": "frame_extrapolator",
  "files": [
    "rtl/fx_pkg.sv",
    "rtl/frame_extrapolator.sv",
    "rtl/fx_clock_gate.sv",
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
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "fx_tb",
    "files": [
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
    "plusargs": [
      "+test=workload",
      "+test=conflict_free +then=black_rows",
      "+test=idle +then=scan",
      "+test=quarter +then=identity_wide",
      "+test=holes +then=left_edge",
      "+test=conflicts +then=arbitration",
      "+test=far +then=near_depths",
      "+test=strobes +then=divide_range",
      "+test=ring +then=strobe_sweep",
      "+test=reset_capture +then=reset_core +verilator+rand+reset+2 +verilator+seed+5",
      "+test=reset_ring +verilator+rand+reset+2",
      "+test=reset_both +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/fx_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeregfile_64x64",
    "lane_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/frame_extrapolator/config.mk",
    "sdc": [
      "constraints/frame_extrapolator.func.sdc"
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