// Core side of the configuration: takes the ring shadow on a synchronized
// commit request, holds the copy as tentative for 4 cycles and discards it if
// the ring side was entering reset, then applies it and acknowledges. It also
// keeps the latched pose and displacement field and the sticky status bits.
module fx_config_core (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,

  input  logic         commit_request,
  output logic         commit_acknowledge,
  input  logic         ring_alive,
  output logic         core_alive,

  input  logic [39:0]  shadow_src_depth_base,
  input  logic [39:0]  shadow_src_color_base,
  input  logic [39:0]  shadow_dst_base,
  input  logic [23:0]  shadow_src_depth_pitch,
  input  logic [23:0]  shadow_src_color_pitch,
  input  logic [23:0]  shadow_dst_pitch,
  input  logic [7:0]   shadow_tiles_x,
  input  logic [7:0]   shadow_tiles_y,
  input  logic [13:0]  shadow_x_min,
  input  logic [13:0]  shadow_x_max,
  input  logic [13:0]  shadow_y_min,
  input  logic [13:0]  shadow_y_max,
  input  logic [287:0] shadow_pose,
  input  logic [15:0]  shadow_dx0,
  input  logic [15:0]  shadow_dxc,
  input  logic [15:0]  shadow_dxr,
  input  logic [15:0]  shadow_dy0,
  input  logic [15:0]  shadow_dyc,
  input  logic [15:0]  shadow_dyr,

  input  logic         dc_pose_latch,
  input  logic         start_ignored_event,
  input  logic         read_error_event,
  input  logic         write_error_event,

  output logic         configured,
  output logic         latched_valid,
  output logic         status_start_ignored,
  output logic         status_read_error,
  output logic         status_write_error,

  output logic [39:0]  committed_src_depth_base,
  output logic [39:0]  committed_src_color_base,
  output logic [39:0]  committed_dst_base,
  output logic [23:0]  committed_src_depth_pitch,
  output logic [23:0]  committed_src_color_pitch,
  output logic [23:0]  committed_dst_pitch,
  output logic [7:0]   committed_tiles_x,
  output logic [7:0]   committed_tiles_y,
  output logic [13:0]  committed_x_min,
  output logic [13:0]  committed_x_max,
  output logic [13:0]  committed_y_min,
  output logic [13:0]  committed_y_max,

  output logic [287:0] latched_pose,
  output logic [15:0]  latched_dx0,
  output logic [15:0]  latched_dxc,
  output logic [15:0]  latched_dxr,
  output logic [15:0]  latched_dy0,
  output logic [15:0]  latched_dyc,
  output logic [15:0]  latched_dyr
);

  // Synchronized ring flags
  logic request_sync;
  logic ring_alive_sync;

  fx_sync u_request_sync    (.clk(core_clk), .async_in(commit_request), .sync_out(request_sync));
  fx_sync u_ring_alive_sync (.clk(core_clk), .async_in(ring_alive),     .sync_out(ring_alive_sync));

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      core_alive <= 1'b0;
    else
      core_alive <= 1'b1;
  end

  // Commit handshake, core side
  typedef enum logic [1:0] {
    COMMIT_IDLE,
    COMMIT_TENTATIVE,
    COMMIT_ACKNOWLEDGE,
    COMMIT_DISCARD
  } commit_state_t;

  commit_state_t commit_state;
  logic [1:0]    hold_count;
  logic          copy;
  logic          apply;

  assign copy  = commit_state == COMMIT_IDLE && request_sync && ring_alive_sync;
  assign apply = commit_state == COMMIT_TENTATIVE && ring_alive_sync && hold_count == 2'd3;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      commit_state       <= COMMIT_IDLE;
      hold_count         <= 2'd0;
      commit_acknowledge <= 1'b0;
    end else begin
      case (commit_state)
        COMMIT_IDLE:
          if (copy) begin
            commit_state <= COMMIT_TENTATIVE;
            hold_count   <= 2'd0;
          end
        COMMIT_TENTATIVE:
          if (!ring_alive_sync)
            commit_state <= COMMIT_DISCARD;
          else if (apply) begin
            commit_state       <= COMMIT_ACKNOWLEDGE;
            commit_acknowledge <= 1'b1;
          end else
            hold_count <= hold_count + 2'd1;
        COMMIT_ACKNOWLEDGE:
          if (!request_sync) begin
            commit_state       <= COMMIT_IDLE;
            commit_acknowledge <= 1'b0;
          end
        default:
          if (!request_sync)
            commit_state <= COMMIT_IDLE;
      endcase
    end
  end

  // Pose latch strobe
  logic pose_latch;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      pose_latch <= 1'b0;
    else
      pose_latch <= dc_pose_latch;
  end

  // Configuration sets run on a clock that stops while no commit or latch is open
  logic gated_clk;

  fx_clock_gate u_clock_gate (
    .clk         (core_clk),
    .enable      (copy || commit_state != COMMIT_IDLE || pose_latch || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Tentative copy
  logic [39:0]  tentative_src_depth_base;
  logic [39:0]  tentative_src_color_base;
  logic [39:0]  tentative_dst_base;
  logic [23:0]  tentative_src_depth_pitch;
  logic [23:0]  tentative_src_color_pitch;
  logic [23:0]  tentative_dst_pitch;
  logic [7:0]   tentative_tiles_x;
  logic [7:0]   tentative_tiles_y;
  logic [13:0]  tentative_x_min;
  logic [13:0]  tentative_x_max;
  logic [13:0]  tentative_y_min;
  logic [13:0]  tentative_y_max;
  logic [287:0] tentative_pose;
  logic [95:0]  tentative_field;

  always_ff @(posedge gated_clk) begin
    if (copy) begin
      tentative_src_depth_base  <= shadow_src_depth_base;
      tentative_src_color_base  <= shadow_src_color_base;
      tentative_dst_base        <= shadow_dst_base;
      tentative_src_depth_pitch <= shadow_src_depth_pitch;
      tentative_src_color_pitch <= shadow_src_color_pitch;
      tentative_dst_pitch       <= shadow_dst_pitch;
      tentative_tiles_x         <= shadow_tiles_x;
      tentative_tiles_y         <= shadow_tiles_y;
      tentative_x_min           <= shadow_x_min;
      tentative_x_max           <= shadow_x_max;
      tentative_y_min           <= shadow_y_min;
      tentative_y_max           <= shadow_y_max;
      tentative_pose            <= shadow_pose;
      tentative_field           <= {shadow_dyr, shadow_dyc, shadow_dy0, shadow_dxr, shadow_dxc, shadow_dx0};
    end
  end

  // Committed set
  // A latch copies the committed pose and field one edge after its strobe, a
  // start copies the rest two edges after. The rest is applied one edge
  // later than the pose and field, so that strobes in one cycle read both
  // halves of the set as they stood in one cycle.
  logic [287:0] committed_pose;
  logic [95:0]  committed_field;
  logic         apply_rest;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      apply_rest <= 1'b0;
    else
      apply_rest <= apply;
  end

  always_ff @(posedge gated_clk) begin
    if (apply) begin
      committed_pose  <= tentative_pose;
      committed_field <= tentative_field;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (apply_rest) begin
      committed_src_depth_base  <= tentative_src_depth_base;
      committed_src_color_base  <= tentative_src_color_base;
      committed_dst_base        <= tentative_dst_base;
      committed_src_depth_pitch <= tentative_src_depth_pitch;
      committed_src_color_pitch <= tentative_src_color_pitch;
      committed_dst_pitch       <= tentative_dst_pitch;
      committed_tiles_x         <= tentative_tiles_x;
      committed_tiles_y         <= tentative_tiles_y;
      committed_x_min           <= tentative_x_min;
      committed_x_max           <= tentative_x_max;
      committed_y_min           <= tentative_y_min;
      committed_y_max           <= tentative_y_max;
    end
  end

  // Latched set
  logic [95:0] latched_field;

  always_ff @(posedge gated_clk) begin
    if (pose_latch && configured) begin
      latched_pose  <= committed_pose;
      latched_field <= committed_field;
    end
  end

  assign latched_dx0 = latched_field[15:0];
  assign latched_dxc = latched_field[31:16];
  assign latched_dxr = latched_field[47:32];
  assign latched_dy0 = latched_field[63:48];
  assign latched_dyc = latched_field[79:64];
  assign latched_dyr = latched_field[95:80];

  // Status
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      configured           <= 1'b0;
      latched_valid        <= 1'b0;
      status_start_ignored <= 1'b0;
      status_read_error    <= 1'b0;
      status_write_error   <= 1'b0;
    end else begin
      if (apply)
        configured <= 1'b1;
      if (pose_latch && configured)
        latched_valid <= 1'b1;

      // An event in the cycle of a commit is kept rather than cleared
      if (start_ignored_event)
        status_start_ignored <= 1'b1;
      else if (apply)
        status_start_ignored <= 1'b0;
      if (read_error_event)
        status_read_error <= 1'b1;
      else if (apply)
        status_read_error <= 1'b0;
      if (write_error_event)
        status_write_error <= 1'b1;
      else if (apply)
        status_write_error <= 1'b0;
    end
  end

endmodule
