// Hole fill and footprint request of one lane.
// Each gather group brings the lane's entry and its left candidate, and the
// lane keeps its own output entries of the row above. The output entry gives
// the filter point, which becomes the footprint request three cycles later
// and waits in an eight-group queue until the group's last segment has passed.
module lane_fill (
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        rst_n,

  input  logic        gather_valid,
  input  logic [2:0]  gather_group,
  input  logic [1:0]  gather_k,
  input  logic        gather_top,
  input  logic [37:0] gather_entry,
  input  logic [37:0] gather_left,

  output logic        fp_valid,
  output logic        fp_need,
  output logic [4:0]  fp_v,
  output logic [5:0]  fp_u,

  output logic        head_valid,
  output logic [2:0]  head_group,
  output logic        head_need,
  output logic [4:0]  head_v,
  output logic [5:0]  head_u0,
  output logic        head_clamped,
  output logic        head_row0,
  output logic        head_row1,
  output logic [3:0]  head_fu,
  output logic [3:0]  head_fv,
  input  logic        pop,

  output logic        busy
);

  function automatic logic [5:0] clamp(input logic signed [7:0] value, input logic [5:0] limit);
    if (value < 0) begin
      return 6'd0;
    end else if (value > signed'({2'b00, limit})) begin
      return limit;
    end
    return value[5:0];
  endfunction

  // Gather input register
  // The gather registers stand in the band column beside the tile, but the
  // row-above select and the depth compare do not fit after the wire, so we
  // take the group into a register first.
  logic        group_valid;
  logic [2:0]  group_tag;
  logic [1:0]  group_k;
  logic        group_top;
  logic [37:0] group_entry;
  logic [37:0] group_left;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= gather_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (gather_valid) begin
      group_tag   <= gather_group;
      group_k     <= gather_k;
      group_top   <= gather_top;
      group_entry <= gather_entry;
      group_left  <= gather_left;
    end
  end

  // Row above, one output entry per group position
  logic [3:0]       above_valid;
  logic [3:0][15:0] above_depth;
  logic [3:0][20:0] above_point;

  // Output entry
  logic        entry_valid;
  logic        left_valid;
  logic        up_valid;
  logic [15:0] up_depth;
  logic        take_left;
  logic        chosen_valid;
  logic [15:0] chosen_depth;
  logic [20:0] chosen_point;

  assign entry_valid = group_entry[37];
  assign left_valid  = group_left[37];
  assign up_valid    = above_valid[group_k] && !group_top;
  assign up_depth    = above_depth[group_k];
  assign take_left   = left_valid && (!up_valid || group_left[36:21] >= up_depth);

  always_comb begin
    if (entry_valid) begin
      chosen_valid = 1'b1;
      chosen_depth = group_entry[36:21];
      chosen_point = group_entry[20:0];
    end else if (take_left) begin
      chosen_valid = 1'b1;
      chosen_depth = group_left[36:21];
      chosen_point = group_left[20:0];
    end else begin
      chosen_valid = up_valid;
      chosen_depth = up_depth;
      chosen_point = above_point[group_k];
    end
  end

  for (genvar position = 0; position < 4; position++) begin : g_above
    always_ff @(posedge gated_clk) begin
      if (group_valid && group_k == 2'(position)) begin
        above_valid[position] <= chosen_valid;
        above_depth[position] <= chosen_depth;
        above_point[position] <= chosen_point;
      end
    end
  end

  // Filter point register
  logic               point_valid;
  logic [2:0]         point_group;
  logic               point_need;
  logic signed [10:0] point_x;
  logic signed [9:0]  point_y;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      point_valid <= 1'b0;
    end else begin
      point_valid <= group_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (group_valid) begin
      point_group <= group_tag;
      point_need  <= chosen_valid;
      point_x     <= chosen_point[20:10];
      point_y     <= chosen_point[9:0];
    end
  end

  // Texel rows and columns, and the first segment row
  logic [5:0] u0;
  logic [5:0] u1;
  logic [5:0] v0;
  logic [5:0] v1;
  logic [4:0] request_v;

  assign u0        = clamp(8'(point_x >>> 4), 6'd39);
  assign u1        = clamp(8'(point_x >>> 4) + 8'sd1, 6'd39);
  assign v0        = clamp(8'(point_y >>> 4), 6'd23);
  assign v1        = clamp(8'(point_y >>> 4) + 8'sd1, 6'd23);
  assign request_v = (v0 > 6'd22) ? 5'd22 : v0[4:0];

  // Footprint answer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fp_valid <= 1'b0;
    end else begin
      fp_valid <= point_valid;
    end
  end

  // A group without a footprint answers with v and u0 at zero
  always_ff @(posedge gated_clk) begin
    if (point_valid) begin
      fp_need <= point_need;
      fp_v    <= point_need ? request_v : 5'd0;
      fp_u    <= point_need ? u0 : 6'd0;
    end
  end

  // Group queue
  logic [7:0][2:0] queue_group;
  logic [7:0]      queue_need;
  logic [7:0][4:0] queue_v;
  logic [7:0][5:0] queue_u0;
  logic [7:0]      queue_clamped;
  logic [7:0]      queue_row0;
  logic [7:0]      queue_row1;
  logic [7:0][3:0] queue_fu;
  logic [7:0][3:0] queue_fv;
  logic [2:0]      write_pointer;
  logic [2:0]      read_pointer;
  logic [3:0]      queue_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      queue_count   <= '0;
    end else begin
      if (point_valid) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      queue_count <= queue_count + 4'(point_valid) - 4'(pop);
    end
  end

  for (genvar slot = 0; slot < 8; slot++) begin : g_queue
    always_ff @(posedge gated_clk) begin
      if (point_valid && write_pointer == 3'(slot)) begin
        queue_group[slot]   <= point_group;
        queue_need[slot]    <= point_need;
        queue_v[slot]       <= request_v;
        queue_u0[slot]      <= u0;
        queue_clamped[slot] <= u1 == u0;
        queue_row0[slot]    <= v0 != 6'(request_v);
        queue_row1[slot]    <= v1 != 6'(request_v);
        queue_fu[slot]      <= point_x[3:0];
        queue_fv[slot]      <= point_y[3:0];
      end
    end
  end

  assign head_valid   = queue_count != 0;
  assign head_group   = queue_group[read_pointer];
  assign head_need    = queue_need[read_pointer];
  assign head_v       = queue_v[read_pointer];
  assign head_u0      = queue_u0[read_pointer];
  assign head_clamped = queue_clamped[read_pointer];
  assign head_row0    = queue_row0[read_pointer];
  assign head_row1    = queue_row1[read_pointer];
  assign head_fu      = queue_fu[read_pointer];
  assign head_fv      = queue_fv[read_pointer];

  assign busy = group_valid || point_valid;

endmodule
