// Splat issue: reads the depth window one word a cycle and hands sample j to
// lane j, flagged with the window's first and last word and its splat set. A
// window begins once its depth is written and its splat set is clear, and the
// lanes get the next window's origin when its first word goes out.
// The unit owns both depth SRAM ports. It releases a window's macro to the
// feeder depth_lead words before its last read, takes the feeder's words into
// a macro only while no window is read from it, and begins a window on the
// edge that writes its last word.
// We raise hold and stop the issue register on the same edge when any lane
// FIFO has fewer than 3 free entries, and the word already read waits in the
// depth macro's output register, which holds while the macro is not enabled.
module fx_splat_issue (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,

  input  logic         frame_start,
  input  logic         frame_active,
  input  logic         pose_valid,
  input  logic [7:0]   tiles_x,
  input  logic [7:0]   tiles_y,
  input  logic [13:0]  x_min,
  input  logic [13:0]  x_max,
  input  logic [13:0]  y_min,
  input  logic [13:0]  y_max,
  input  logic [15:0]  dx0,
  input  logic [15:0]  dxc,
  input  logic [15:0]  dxr,
  input  logic [15:0]  dy0,
  input  logic [15:0]  dyc,
  input  logic [15:0]  dyr,

  input  logic [15:0]  depth_count,
  input  logic [15:0]  gather_count,
  input  logic [6:0]   depth_lead,
  output logic [15:0]  release_count,

  input  logic         depth_write_valid,
  input  logic         depth_write_ram,
  input  logic [7:0]   depth_write_address,
  input  logic         depth_write_last,
  output logic         depth_write_accept,
  output logic [1:0]   depth_ram_enable,
  output logic [1:0]   depth_ram_write,
  output logic [15:0]  depth_ram_address,
  input  logic [255:0] depth_ram_read_data,

  input  logic [7:0]   lane_low,
  output logic         hold,

  output logic [7:0]   win_valid_lane,
  output logic [13:0]  win_x,
  output logic [13:0]  win_y,
  output logic [7:0]   win_tx,
  output logic [7:0]   win_ty,

  output logic [7:0]   sample_valid_lane,
  output logic         sample_first,
  output logic         sample_last,
  output logic         sample_set,
  output logic [127:0] sample_depth
);

  localparam int WINDOW_WORDS = 120;
  localparam logic [5:0] WIN_LEAD = 6'd40;
  localparam logic [2:0] POSE_STAGES = 3'd4;

  logic        gated_clk;
  logic        hold_next;
  logic        advance;
  logic        fetch;
  logic        take;
  logic        begin_window;
  logic        last_word;
  logic        window_written;
  logic        set_clear;
  logic        last_write;
  logic [1:0]  ram_reading;
  logic [6:0]  release_index;
  logic        window_held;
  logic        released;
  logic        release_now;
  logic [15:0] start_window;
  logic [15:0] reuse_window;
  logic        window_armed;
  logic [5:0]  lead_count;
  logic        reading;
  logic        read_ram;
  logic [6:0]  word_index;
  logic        read_valid;
  logic        read_first;
  logic        read_last;
  logic        read_set;
  logic        win_pending;
  logic [2:0]  pose_drain;
  logic        walker_step;
  logic [7:0]  tile_x;
  logic [7:0]  tile_y;
  logic [13:0] origin_x;
  logic [13:0] origin_y;
  logic        last_tile;

  // Root clock gate
  fx_clock_gate u_gate (
    .clk         (core_clk),
    .enable      (!core_rst_n || frame_start || frame_active),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Hold decision
  assign hold_next = lane_low != 8'd0;

  assign advance = !hold_next;
  assign take = advance && read_valid;
  assign fetch = reading && (advance || !read_valid);
  assign last_word = word_index == 7'(WINDOW_WORDS - 1);

  always_ff @(posedge gated_clk) begin
    if (!core_rst_n) begin
      hold <= 1'b0;
    end else begin
      hold <= hold_next;
    end
  end

  // Window readiness
  // Window w may begin once depth_count > w and gather_count > w - 2. By the
  // unit dependencies depth_count lies in w .. w+2 and gather_count in
  // w-2 .. w while w waits, so each test reduces to an inequality. The flags
  // lag start_window by one cycle after a begin, and the next begin is at
  // least 120 fetches away.
  always_ff @(posedge gated_clk) begin
    if (!core_rst_n) begin
      window_written <= 1'b0;
      set_clear <= 1'b0;
    end else begin
      window_written <= depth_count != start_window;
      set_clear <= gather_count != reuse_window;
    end
  end

  // The write of the window's last word also counts, so that the first read
  // follows on the next edge. Only window w writes its macro while w waits.
  assign last_write = depth_write_accept && depth_write_last && depth_write_ram == start_window[0];

  assign begin_window = window_armed
                     && lead_count == 6'd0
                     && set_clear
                     && (window_written || last_write)
                     && (!reading || (fetch && last_word));

  // Window sequence
  always_ff @(posedge gated_clk) begin
    if (!core_rst_n) begin
      start_window <= '0;
      reuse_window <= 16'hFFFE;
      window_armed <= 1'b0;
      reading <= 1'b0;
      read_ram <= 1'b0;
      word_index <= '0;
    end else begin
      if (frame_start) begin
        start_window <= '0;
        reuse_window <= 16'hFFFE;
      end else if (begin_window) begin
        start_window <= start_window + 16'd1;
        reuse_window <= reuse_window + 16'd1;
      end

      if (win_pending) begin
        window_armed <= 1'b1;
      end else if (begin_window) begin
        window_armed <= 1'b0;
      end

      if (begin_window) begin
        reading <= 1'b1;
        read_ram <= start_window[0];
        word_index <= '0;
      end else if (fetch) begin
        reading <= !last_word;
        word_index <= word_index + 7'd1;
      end
    end
  end

  // Depth SRAM ports
  // A macro takes a feeder word only while no window is being read from it.
  // It depends on registers alone, so the feeder's write register can wait
  // on it within the cycle.
  always_comb begin
    for (int ram = 0; ram < 2; ram++) begin
      ram_reading[ram] = reading && read_ram == ram[0];
    end
  end

  assign depth_write_accept = depth_write_valid && !ram_reading[depth_write_ram];

  always_comb begin
    for (int ram = 0; ram < 2; ram++) begin
      depth_ram_write[ram] = depth_write_accept && depth_write_ram == ram[0];
      depth_ram_enable[ram] = depth_ram_write[ram] || (fetch && read_ram == ram[0]);
      depth_ram_address[8*ram +: 8] = depth_ram_write[ram] ? depth_write_address : {1'b0, word_index};
    end
  end

  // Macro release
  // The feeder may refill a window's macro once depth_lead words of the
  // window are left to read, counting the one read on the releasing edge,
  // if the window has not been held so far. After a hold we release on the
  // last read instead, because every held cycle after an early release
  // brings a refill word before the macro is free.
  assign release_now = fetch && !released && (last_word || (!window_held && word_index == release_index));

  always_ff @(posedge gated_clk) begin
    if (begin_window) begin
      release_index <= 7'(WINDOW_WORDS) - depth_lead;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!core_rst_n) begin
      window_held <= 1'b0;
      released <= 1'b0;
    end else if (begin_window) begin
      window_held <= 1'b0;
      released <= 1'b0;
    end else begin
      if (reading && hold_next) begin
        window_held <= 1'b1;
      end
      if (release_now) begin
        released <= 1'b1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!core_rst_n) begin
      release_count <= '0;
    end else if (frame_start) begin
      release_count <= '0;
    end else if (release_now) begin
      release_count <= release_count + 16'd1;
    end
  end

  // Read stage, a word held in the SRAM output
  always_ff @(posedge gated_clk) begin
    if (!core_rst_n) begin
      read_valid <= 1'b0;
      read_first <= 1'b0;
      read_last <= 1'b0;
      read_set <= 1'b0;
    end else begin
      if (fetch) begin
        read_valid <= 1'b1;
        read_first <= word_index == 7'd0;
        read_last <= last_word;
        read_set <= read_ram;
      end else if (take) begin
        read_valid <= 1'b0;
      end
    end
  end

  // Issue register
  always_ff @(posedge gated_clk) begin
    if (!core_rst_n) begin
      sample_first <= 1'b0;
      sample_last <= 1'b0;
      sample_set <= 1'b0;
    end else begin
      if (take) begin
        sample_first <= read_first;
        sample_last <= read_last;
        sample_set <= read_set;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (take) begin
      sample_depth <= depth_ram_read_data[128*read_set +: 128];
    end
  end

  // Window commands
  // The lanes form a window's screen terms from the pose when its origin
  // arrives, so the first window of a frame waits for the pose load. The
  // pose reaches the lanes of tile column 0 through four band registers, so
  // the first origin goes out four cycles after pose_valid falls here. Every
  // origin goes out at least 40 cycles before the window's first sample.
  assign walker_step = take && read_first && !last_tile;

  fx_tile_walker u_walker (
    .clk       (gated_clk),
    .rst_n     (core_rst_n),
    .start     (frame_start),
    .step      (walker_step),
    .tiles_x   (tiles_x),
    .tiles_y   (tiles_y),
    .x_min     (x_min),
    .x_max     (x_max),
    .y_min     (y_min),
    .y_max     (y_max),
    .dx0       (dx0),
    .dxc       (dxc),
    .dxr       (dxr),
    .dy0       (dy0),
    .dyc       (dyc),
    .dyr       (dyr),
    .tile_x    (tile_x),
    .tile_y    (tile_y),
    .origin_x  (origin_x),
    .origin_y  (origin_y),
    .last_tile (last_tile)
  );

  always_ff @(posedge gated_clk) begin
    if (!core_rst_n) begin
      pose_drain <= '0;
      win_pending <= 1'b0;
      lead_count <= '0;
    end else begin
      if (frame_start || pose_valid) begin
        pose_drain <= POSE_STAGES;
      end else if (pose_drain != 3'd0) begin
        pose_drain <= pose_drain - 3'd1;
      end
      win_pending <= pose_drain == 3'd1 || walker_step;
      if (win_pending) begin
        lead_count <= WIN_LEAD;
      end else if (lead_count != 6'd0) begin
        lead_count <= lead_count - 6'd1;
      end
    end
  end

  // Valids of each lane
  // Every lane gets a copy of both valids that is placed beside it, because
  // they open the tile's root clock gate about 240 ps before the edge and a
  // single register at the east end missed lane 0 (run top-19). The copies
  // are equal registers, and keep stops synthesis from merging them.
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane_valid
    (* keep *)
    always_ff @(posedge gated_clk) begin
      if (!core_rst_n) begin
        win_valid_lane[lane] <= 1'b0;
        sample_valid_lane[lane] <= 1'b0;
      end else begin
        win_valid_lane[lane] <= win_pending;
        sample_valid_lane[lane] <= take;
      end
    end
  end

  // The window origin's low three bits are constant (the tile walker), and
  // are driven as constants, not registered: a register of them has no
  // value before the first window, while the netlist ties them.
  logic [13:3] win_x_high;

  assign win_x = {win_x_high, origin_x[2:0]};

  always_ff @(posedge gated_clk) begin
    if (win_pending) begin
      win_x_high <= origin_x[13:3];
      win_y <= origin_y;
      win_tx <= tile_x;
      win_ty <= tile_y;
    end
  end

`ifndef SYNTHESIS
  // Checks start once the reset has reached this unit, because a random
  // start state breaks them on the edges before it does.
  logic reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      reset_seen <= 1'b1;
  end

  // A macro is never read and written on one edge
  always_ff @(posedge gated_clk) begin
    if (core_rst_n && reset_seen) begin
      assert (!(fetch && depth_ram_write[read_ram]));
    end
  end
`endif

endmodule
