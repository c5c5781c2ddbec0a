// Offset of each strobe from the commit's apply edge, for runs outside sign-off
`timescale 1ns/1ps

// The testbench itself never looks inside the design. Compile this file with
// it to print, for each commit, the core edge that samples the config core's
// apply signal against the edge that samples the nearest strobes (offset 0:
// both on one edge, negative: the strobes earlier).
module fx_apply_probe (
  input logic core_clk,
  input int   core_cycle,
  input logic apply,
  input logic dc_pose_latch,
  input logic dc_frame_start
);

  localparam int NEAR = 64;

  int apply_cycle;
  int strobe_cycle;
  bit apply_open;
  bit strobe_open;
  bit strobe_latch;

  initial begin
    apply_cycle = 0;
    strobe_cycle = 0;
    apply_open = 1'b0;
    strobe_open = 1'b0;
    strobe_latch = 1'b0;
  end

  task automatic report();
    $display("probe: apply on core cycle %0d, %s on core cycle %0d, offset %0d", apply_cycle,
             strobe_latch ? "both strobes" : "frame start", strobe_cycle,
             strobe_cycle - apply_cycle);
    apply_open = 1'b0;
    strobe_open = 1'b0;
  endtask

  always @(posedge core_clk) begin
    if (apply_open && core_cycle - apply_cycle > NEAR)
      apply_open = 1'b0;
    if (strobe_open && core_cycle - strobe_cycle > NEAR)
      strobe_open = 1'b0;
    if (dc_frame_start) begin
      strobe_cycle = core_cycle;
      strobe_latch = dc_pose_latch;
      strobe_open = 1'b1;
    end
    if (apply) begin
      apply_cycle = core_cycle;
      apply_open = 1'b1;
    end
    if (apply_open && strobe_open)
      report();
  end

endmodule

bind fx_tb fx_apply_probe u_apply_probe (
  .core_clk       (core_clk),
  .core_cycle     (core_cycle),
  .apply          (dut.u_config_core.apply),
  .dc_pose_latch  (dc_pose_latch),
  .dc_frame_start (dc_frame_start)
);
