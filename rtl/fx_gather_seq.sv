// Gather sequencer: walks a splatted tile in groups of 8 pixels, reads and
// clears the 8 banks at {y, k} and sends each lane its entry and its left
// candidate, with at most 8 groups open. The footprint requests that come back
// are covered per group by the fewest segments that the pick rule gives, one a
// cycle from the 4 color banks once the tile's color window is written, and a
// feeder write takes any cycle it needs. The 8 pixels of a group leave as one
// beat to the write path, against its credits. Each row's left pick starts
// from the output of pixel 31 of the same row in the tile before, which is
// kept here for the 16 rows, except in tile column 0.
module fx_gather_seq (
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          scan_en,

  input  logic          frame_start,
  input  logic          frame_active,
  input  logic [7:0]    tiles_x,
  input  logic [15:0]   splat_count,
  input  logic [15:0]   color_count,
  output logic [15:0]   clear_count,
  output logic [15:0]   gather_count,

  output logic          bank_read,
  output logic [5:0]    bank_read_address,
  output logic          bank_read_set,
  input  logic [391:0]  bank_entry,

  output logic [7:0]    gather_valid_lane,
  output logic [2:0]    gather_group,
  output logic [1:0]    gather_k,
  output logic          gather_top,
  output logic [391:0]  gather_entry,
  output logic [399:0]  gather_left,

  input  logic [7:0]    fp_valid,
  input  logic [7:0]    fp_need,
  input  logic [39:0]   fp_v,
  input  logic [47:0]   fp_u,

  output logic          seg_valid,
  output logic          seg_last,
  output logic [2:0]    seg_group,
  output logic [4:0]    seg_v,
  output logic [1:0]    seg_b,
  output logic [1023:0] seg_texels,

  input  logic [7:0]    pix_valid,
  input  logic [255:0]  pix_rgba,
  output logic          beat_valid,
  output logic [255:0]  beat_data,
  input  logic          beat_credit_return,

  input  logic          color_write_valid,
  input  logic [3:0]    color_write_enable,
  input  logic [23:0]   color_write_address,
  input  logic [1023:0] color_write_data,
  output logic [3:0]    color_ram_enable,
  output logic [3:0]    color_ram_write,
  output logic [23:0]   color_ram_address,
  output logic [1023:0] color_ram_write_data,
  input  logic [1023:0] color_ram_read_data
);

  localparam int MAX_OPEN_GROUPS = 8;
  localparam int QUEUE_SLOTS = 7;
  localparam logic [3:0] BEAT_SLOTS = 4'd8;

  logic        gated_clk;

  logic [15:0] next_tile;
  logic        tile_ready;
  logic        walking;
  logic        walk_set;
  logic [5:0]  group_index;
  logic        begin_tile;
  logic        issue;
  logic [1:0]  pipe_count;
  logic [1:0]  pipe_after;
  logic [3:0]  credits;

  logic        data_valid;
  logic [5:0]  data_address;
  logic        data_set;
  logic        capture;
  logic        group_valid;
  logic [7:0][48:0] group_entry;
  logic [5:0]  group_address;
  logic        group_set;
  logic        load_out;
  logic        group_valid_next;
  logic [3:0]  open_groups_next;
  logic        segment_done_next;
  logic [3:0]  open_groups;
  logic        segment_done;
  logic [2:0]  out_tag;
  logic [7:0]  slot_by_tag;
  logic [49:0] running_left;
  logic [49:0] running_next;
  logic [49:0] left [8];
  logic [7:0][49:0] group_candidate;

  logic [3:0]  group_row;
  logic        frame_first;
  logic [7:0]  tile_column;
  logic [7:0]  tile_column_next;
  logic [15:0]       carry_valid;
  logic [15:0][15:0] carry_depth;
  logic [15:0][31:0] carry_color;
  logic [49:0] row_carried;
  logic        group_first;
  logic        group_top;
  logic        here_valid;
  logic [15:0] here_depth;
  logic [31:0] here_color;
  logic        above_valid;
  logic [15:0] above_depth;
  logic        carry_write;
  logic        color_write;
  logic [3:0]  data_row;
  logic [3:0]  data_above;
  logic [3:0]  group_above;
  logic [3:0]  color_row;
  logic        last_above_valid;
  logic        last_valid;
  logic [15:0] last_depth;
  logic [5:0]  pixel_group;

  logic        fp_arrive;
  logic        queue_valid;
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [2:0]  queue_count;
  logic [7:0]  queue_need [QUEUE_SLOTS];
  logic [39:0] queue_v [QUEUE_SLOTS];
  logic [47:0] queue_u [QUEUE_SLOTS];
  logic [7:0]  next_need;
  logic [39:0] next_v;
  logic [47:0] next_u;
  logic [1:0]  next_lane_block [8];

  logic        head_load;
  logic        head_valid;
  logic        head_done;
  logic [2:0]  head_tag;
  logic [5:0]  head_index;
  logic [1:0]  head_tile;
  logic        color_ready;
  logic [7:0]  head_need;
  logic [39:0] head_v;
  logic [7:0][1:0] head_block;
  logic [63:0]     head_same_row;
  logic [63:0]     head_reaches;

  logic [7:0]  served;
  logic [7:0]  remaining;
  logic [7:0]  first_lane;
  logic [7:0]  row_lanes;
  logic [7:0]  candidate;
  logic [7:0]  serve;
  logic [2:0]  block_present;
  logic [4:0]  pick_v;
  logic [1:0]  pick_b;
  logic        pick_last;
  logic        pick_empty;
  logic        emit;

  logic        command_valid;
  logic        command_empty;
  logic        command_last;
  logic [2:0]  command_group;
  logic [4:0]  command_v;
  logic [1:0]  command_b;
  logic        command_slot;
  logic        command_tile_end;
  logic        command_advance;
  logic        command_read;
  logic [23:0] read_address;
  logic [7:0]  quarter_bank;

  logic        fetch_valid;
  logic        fetch_empty;
  logic        fetch_last;
  logic [2:0]  fetch_group;
  logic [4:0]  fetch_v;
  logic [1:0]  fetch_b;
  logic [7:0]  fetch_bank;

  // Root clock gate
  // A credit comes back from an AXI write handshake in the same cycle, too
  // late for the gate's enable, so the gate does not wait for credits. Every
  // beat of a frame is sent before its write response, and the frame stays
  // active until the last response, so no credit returns to a stopped clock.
  fx_clock_gate u_gate (
    .clk         (core_clk),
    .enable      (!core_rst_n || frame_start || frame_active),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Tile start
  // The walk of tile t needs only its splats, so it may start once
  // splat_count exceeds t, and its first 8 groups wait in the lanes for the
  // color window. splat_count lies in t .. t+1 while t waits, so the test
  // reduces to an inequality. The ready flag lags next_tile by one cycle
  // after a start, and the next start is at least 64 group reads away.
  always_ff @(posedge gated_clk) begin
    if (!core_rst_n) begin
      tile_ready <= 1'b0;
    end else begin
      tile_ready <= splat_count != next_tile;
    end
  end

  assign pipe_after = pipe_count - {1'b0, load_out};
  assign issue = walking && pipe_after < 2'd2;
  assign begin_tile = tile_ready && (!walking || (issue && group_index == 6'd63));

  always_ff @(posedge gated_clk) begin
    if (!core_rst_n) begin
      next_tile <= '0;
      walking <= 1'b0;
      walk_set <= 1'b0;
      group_index <= '0;
    end else begin
      if (frame_start) begin
        next_tile <= '0;
      end else if (begin_tile) begin
        next_tile <= next_tile + 16'd1;
      end

      if (begin_tile) begin
        walking <= 1'b1;
        walk_set <= next_tile[0];
        group_index <= '0;
      end else if (issue) begin
        walking <= group_index != 6'd63;
        group_index <= group_index + 6'd1;
      end
    end
  end

  // Beat credits and read pipe occupancy
  // A group takes its credit with its last segment, because its beat
  // reaches the write path a fixed number of cycles after that segment.
  // The return follows the AXI write handshake late in the cycle, so it
  // only selects between two counts formed ahead of it. Both are kept
  // through synthesis, which would otherwise fold the return into the
  // adder (run top-16: six gates from the return to the register).
  (* keep *) logic [3:0] credits_kept;
  (* keep *) logic [3:0] credits_returned;

  assign credits_kept     = credits - {3'd0, head_done};
  assign credits_returned = credits_kept + 4'd1;

  always_ff @(posedge gated_clk) begin
    if (!core_rst_n) begin
      credits <= BEAT_SLOTS;
      pipe_count <= '0;
    end else begin
      credits <= beat_credit_return ? credits_returned : credits_kept;
      pipe_count <= pipe_after + {1'b0, issue};
    end
  end

  // Bank read
  always_ff @(posedge gated_clk) begin
    if (!core_rst_n) begin
      bank_read <= 1'b0;
    end else begin
      bank_read <= issue;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (issue) begin
      bank_read_address <= group_index;
      bank_read_set <= walk_set;
    end
  end

  // The entries of a read wait in the splat buffer outputs until the group
  // register is free. At most 2 groups sit between the read and the lanes,
  // so a new read never overwrites entries that are still waiting.
  assign capture = data_valid && (!group_valid || load_out);

  always_ff @(posedge gated_clk) begin
    if (!core_rst_n) begin
      data_valid <= 1'b0;
      group_valid <= 1'b0;
    end else begin
      data_valid <= bank_read || (data_valid && !capture);
      group_valid <= group_valid_next;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (bank_read) begin
      data_address <= bank_read_address;
      data_set <= bank_read_set;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (capture) begin
      for (int lane = 0; lane < 8; lane++) begin
        group_entry[lane] <= bank_entry[49*lane +: 49];
      end
      group_address <= data_address;
      group_set <= data_set;
      group_first <= data_address == 6'd0;
      group_top <= data_address[5:2] == 4'd0;
    end
  end

  // Set cleared
  // The set is free for the next window once the last group of the tile has
  // left the splat buffer outputs, where a splat read of that set would
  // overwrite it. Its clear write has then been made as well.
  always_ff @(posedge gated_clk) begin
    if (!core_rst_n) begin
      clear_count <= '0;
    end else if (frame_start) begin
      clear_count <= '0;
    end else if (capture && data_address == 6'd63) begin
      clear_count <= clear_count + 16'd1;
    end
  end

  // Open groups
  // A group leaves the group register when fewer than 8 groups stay open.
  // The load is a register of its own, loaded with the value that the next
  // cycle's state gives, since it enables the lanes' entry and left
  // candidate registers across the band through the clock gate clones at
  // their leaf clusters (768 registers), and the choice behind it took a
  // fifth of the cycle ahead of that wire (run top-14).
  assign segment_done = seg_valid && seg_last;
  assign group_valid_next = capture || (group_valid && !load_out);
  assign open_groups_next = open_groups + {3'd0, load_out} - {3'd0, segment_done};
  assign segment_done_next = fetch_valid && fetch_last;

  always_ff @(posedge gated_clk) begin
    if (!core_rst_n) begin
      open_groups <= '0;
      load_out <= 1'b0;
    end else begin
      open_groups <= open_groups_next;
      load_out <= group_valid_next
               && (open_groups_next - {3'd0, segment_done_next}) < 4'(MAX_OPEN_GROUPS);
    end
  end

  // Tile column of the group register
  // The first group of a frame is in tile column 0, and each later tile
  // steps the column, back to 0 after TILES_X - 1.
  assign group_row = group_address[5:2];

  always_comb begin
    tile_column_next = tile_column;
    if (group_first) begin
      if (frame_first || tile_column == tiles_x - 8'd1) begin
        tile_column_next = 8'd0;
      end else begin
        tile_column_next = tile_column + 8'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!core_rst_n) begin
      frame_first <= 1'b1;
    end else if (frame_start) begin
      frame_first <= 1'b1;
    end else if (load_out) begin
      frame_first <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (load_out) begin
      tile_column <= tile_column_next;
    end
  end

  // Carried candidates of the group's row and of the row above
  // The row's own entry (read in group k = 0) and the entry of the row above
  // (read in group k = 3) are held in registers beside the group register,
  // loaded when the group is captured and written through on every write to
  // the same row while the group waits. They always equal the arrays' entries
  // for the group register's rows, so the choices below read a register in
  // place of a 16-way choice behind the group address.
  assign data_row = data_address[5:2];
  assign data_above = data_address[5:2] - 4'd1;
  assign group_above = group_row - 4'd1;
  assign carry_write = load_out && group_address[1:0] == 2'd3;
  assign color_row = pixel_group[5:2];
  assign color_write = pix_valid[0] && pixel_group[1:0] == 2'd3;

  always_ff @(posedge gated_clk) begin
    if (capture) begin
      if (carry_write && group_row == data_row) begin
        here_valid <= last_valid;
        here_depth <= last_depth;
      end else begin
        here_valid <= carry_valid[data_row];
        here_depth <= carry_depth[data_row];
      end
      if (carry_write && group_row == data_above) begin
        above_valid <= last_valid;
        above_depth <= last_depth;
      end else begin
        above_valid <= carry_valid[data_above];
        above_depth <= carry_depth[data_above];
      end
      if (color_write && color_row == data_row) begin
        here_color <= pix_rgba[255:224];
      end else begin
        here_color <= carry_color[data_row];
      end
    end else begin
      if (carry_write) begin
        here_valid <= last_valid;
        here_depth <= last_depth;
      end
      if (color_write && color_row == group_row) begin
        here_color <= pix_rgba[255:224];
      end
    end
  end

  // Left candidate
  // Lane format: valid, carried, depth and either the carried color or the
  // filter point. A row starts from its carried candidate. Each lane's left
  // candidate is the last valid entry of the lanes before it, or the running
  // candidate where none is, chosen for all lanes at once from the lanes'
  // valid bits rather than lane after lane.
  assign row_carried = {here_valid && tile_column_next != 8'd0, 1'b1, here_depth, here_color};

  for (genvar lane = 0; lane < 8; lane++) begin : g_candidate
    assign group_candidate[lane] = {group_entry[lane][48], 1'b0, group_entry[lane][47:32],
                                    11'd0, group_entry[lane][20:0]};
  end

  logic [49:0] running_start;
  logic [49:0] lane7_pick;
  assign running_start = group_address[1:0] == 2'd0 ? row_carried : running_left;

  // Which lane gives each lane its left candidate depends on the lanes' valid
  // bits alone, so the choice is made from the splat buffer outputs and
  // captured with the group. Behind the group register the pick is then a
  // plain AND-OR of the candidates; made from the group register's own valid
  // bits, the choice took 460.6 ps ahead of the compare below on the top's
  // worst path at the global route (run top-23). Lane 8 is the running
  // candidate of the next group. The choices are packed arrays, which
  // synthesis never takes for a memory, so that each flop keeps its name.
  logic [8:0][7:0] pick_source;
  logic [8:0][7:0] pick_source_next;
  logic [8:0]      pick_found;
  logic [8:0]      pick_found_next;
  logic [7:0]      bank_valid;

  for (genvar lane = 0; lane < 8; lane++) begin : g_bank_valid
    assign bank_valid[lane] = bank_entry[49*lane + 48];
  end

  always_comb begin
    for (int lane = 0; lane <= 8; lane++) begin
      logic [7:0] sources;
      sources = '0;
      for (int source = 0; source < lane; source++) begin
        // The source is the last valid lane before this one when no lane
        // between them is valid.
        logic [7:0] between;
        between = 8'((9'h1FF << (source + 1)) & ~(9'h1FF << lane));
        sources[source] = bank_valid[source] && (bank_valid & between) == 8'd0;
      end
      pick_source_next[lane] = sources;
      pick_found_next[lane] = sources != 8'd0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (capture) begin
      for (int lane = 0; lane <= 8; lane++) begin
        pick_source[lane] <= pick_source_next[lane];
      end
      pick_found <= pick_found_next;
    end
  end

  always_comb begin
    for (int lane = 0; lane <= 8; lane++) begin
      logic [49:0] pick;
      logic [7:0]  sources;
      pick = '0;
      sources = pick_source[lane];
      for (int source = 0; source < lane; source++) begin
        pick = pick | (sources[source] ? group_candidate[source] : 50'd0);
      end
      if (lane == 7) begin
        lane7_pick = pick;
      end
      if (!pick_found[lane]) begin
        pick = running_start;
      end
      if (lane < 8) begin
        left[lane] = pick;
      end else begin
        running_next = pick;
      end
    end
  end

  // Carried candidate for the next tile
  // Pixel 31 is lane 7 of group k = 3, and we repeat the lane's choice for
  // its depth. Its row above is the row's candidate just written.
  // The depth compare is the balanced tree of the splat banks' key compare:
  // written as >=, synthesis built it as a ripple chain of nine MAJ cells (294 ps),
  // the slowest part of the top's worst path at the global route (run
  // top-22: -33.7 ps from group_candidate[34] to carry_depth[50]). Each of
  // lane 7's possible left candidates in group k = 3 (lanes 0 to 6 and the
  // running candidate) is compared with the row above at once, and the
  // lane's choice then picks the result, so that the compare no longer waits
  // for the pick (run top-23: 460.6 ps of pick, then 154.9 ps of compare).
  // The row's carried candidate starts the pick in group k = 0 only, whose
  // result nothing writes, so it needs no compare of its own.
  // The compares of lanes 0 to 6 are made from the splat buffer outputs as
  // the group is captured, and lane 7's choice among them with the choice
  // captured with the group, into one register, so that the path into
  // carry_depth starts at its result (runs top-25 to top-35: the compare
  // behind the long net from above_depth, between the two halves of the
  // clock tree, missed setup by up to 80 ps). A group k = 3 is captured
  // straight after group k = 2 of its row, while above_depth holds that
  // row's row above; only a group k = 3 writes carry_depth, so the value
  // does not change at that capture. The registered result therefore equals
  // the choice among the compares of the group register's own entries
  // whenever it holds a group k = 3, the only group whose result is
  // written; for other groups it is not read. One register, not one for
  // each lane: the top's core_clk scan chains had 5 flops to spare.
  logic       lanes_less;
  logic       running_less;
  logic       left_depth_less;

  assign last_above_valid = !group_top && above_valid;

  logic [6:0] candidate_less_next;
  logic [7:0] lane7_sources_next;

  for (genvar source = 0; source < 7; source++) begin : g_left_compare
    fx_key_compare #(
      .WIDTH(16)
    ) u_compare (
      .a    (bank_entry[49*source + 32 +: 16]),
      .b    (above_depth),
      .less (candidate_less_next[source])
    );
  end

  assign lane7_sources_next = pick_source_next[7];

  always_ff @(posedge gated_clk) begin
    if (capture) begin
      lanes_less <= (lane7_sources_next[6:0] & candidate_less_next) != 7'd0;
    end
  end

  fx_key_compare #(
    .WIDTH(16)
  ) u_running_compare (
    .a    (running_left[47:32]),
    .b    (above_depth),
    .less (running_less)
  );

  assign left_depth_less = pick_found[7] ? lanes_less
                         : running_less;

  // Lane 7's left candidate as group k = 3 has it: the running start is
  // then running_left, so the row's carried candidate and the tile column
  // count behind it (a path of 17 cells from tiles_x into carry_depth at
  // the placement of commit 3a8589a) do not reach the result.
  logic [49:0] carry_left;
  assign carry_left = pick_found[7] ? lane7_pick : running_left;

  always_comb begin
    if (group_entry[7][48]) begin
      last_valid = 1'b1;
      last_depth = group_entry[7][47:32];
    end else if (carry_left[49] && (!last_above_valid || !left_depth_less)) begin
      last_valid = 1'b1;
      last_depth = carry_left[47:32];
    end else begin
      last_valid = last_above_valid;
      last_depth = above_depth;
    end
  end

  for (genvar row = 0; row < 16; row++) begin : g_carry
    always_ff @(posedge gated_clk) begin
      if (carry_write && group_row == 4'(row)) begin
        carry_valid[row] <= last_valid;
        carry_depth[row] <= last_depth;
      end
    end

    always_ff @(posedge gated_clk) begin
      if (color_write && color_row == 4'(row)) begin
        carry_color[row] <= pix_rgba[255:224];
      end
    end
  end

  // Group to the lanes
  always_ff @(posedge gated_clk) begin
    if (!core_rst_n) begin
      out_tag <= '0;
    end else if (load_out) begin
      out_tag <= out_tag + 3'd1;
    end
  end

  // Valid of each lane
  // The valid opens the tile's root clock gate, so each lane takes it from a
  // copy of its own that can be placed beside it, as the splat issue does for
  // its valids. keep stops synthesis from merging the equal registers.
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane_valid
    (* keep *)
    always_ff @(posedge gated_clk) begin
      if (!core_rst_n) begin
        gather_valid_lane[lane] <= 1'b0;
      end else begin
        gather_valid_lane[lane] <= load_out;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (load_out) begin
      for (int lane = 0; lane < 8; lane++) begin
        gather_entry[49*lane +: 49] <= group_entry[lane];
        gather_left[50*lane +: 50] <= left[lane];
      end
      gather_group <= out_tag;
      gather_k <= group_address[1:0];
      gather_top <= group_top;
      running_left <= running_next;
      slot_by_tag[out_tag] <= group_set;
    end
  end

  // Footprint queue
  // The lanes answer in group order, and a group waits here until the head
  // register takes it. The head is one of the 8 open groups, so 7 entries
  // are enough.
  assign fp_arrive = fp_valid[0];
  assign queue_valid = queue_count != 3'd0;
  assign head_load = queue_valid && (!head_valid || head_done);

  always_ff @(posedge gated_clk) begin
    if (!core_rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
    end else begin
      if (fp_arrive) begin
        write_pointer <= write_pointer == 3'(QUEUE_SLOTS - 1) ? 3'd0 : write_pointer + 3'd1;
      end
      if (head_load) begin
        read_pointer <= read_pointer == 3'(QUEUE_SLOTS - 1) ? 3'd0 : read_pointer + 3'd1;
      end
      queue_count <= queue_count + {2'd0, fp_arrive} - {2'd0, head_load};
    end
  end

  for (genvar slot = 0; slot < QUEUE_SLOTS; slot++) begin : g_queue
    always_ff @(posedge gated_clk) begin
      if (fp_arrive && write_pointer == 3'(slot)) begin
        queue_need[slot] <= fp_need;
        queue_v[slot] <= fp_v;
        queue_u[slot] <= fp_u;
      end
    end
  end

  assign next_need = queue_need[read_pointer];
  assign next_v = queue_v[read_pointer];
  assign next_u = queue_u[read_pointer];

  // Head group, first pick stage
  // The comparisons between the lanes of a group are made as it enters the
  // head register, so that the pick loop below sees only registers. A
  // block is min(u0 >> 3, 3), and the segment of lane i reaches lane j
  // when u0 of j is at most 8 block + 14, or block is 3.
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      logic [2:0] column_block;
      column_block = next_u[6*lane+3 +: 3];
      next_lane_block[lane] = column_block > 3'd3 ? 2'd3 : column_block[1:0];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!core_rst_n) begin
      head_valid <= 1'b0;
      head_tag <= '0;
    end else begin
      head_valid <= queue_valid || (head_valid && !head_done);
      if (head_done) begin
        head_tag <= head_tag + 3'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (head_load) begin
      head_need <= next_need;
      head_v <= next_v;
      for (int lane = 0; lane < 8; lane++) begin
        head_block[lane] <= next_lane_block[lane];
        for (int other = 0; other < 8; other++) begin
          logic [2:0] other_block;
          other_block = next_u[6*other+3 +: 3];
          if (other > lane) begin
            head_same_row[8*lane + other] <= next_v[5*lane +: 5] == next_v[5*other +: 5];
          end
          if (other != lane) begin
            head_reaches[8*lane + other] <= next_lane_block[lane] == 2'd3
                                      || other_block <= {1'b0, next_lane_block[lane]}
                                      || (other_block == {1'b0, next_lane_block[lane]} + 3'd1 && next_u[6*other +: 3] != 3'd7);
          end
        end
      end
    end
  end

  // Tile of the head group
  // The segments of tile t wait until its color window is written.
  // color_count lies in t .. t+2 while they wait, since window t+2 needs the
  // slot that tile t reads, so its two low bits decide.
  always_ff @(posedge gated_clk) begin
    if (!core_rst_n) begin
      head_index <= '0;
      head_tile <= '0;
    end else begin
      if (head_done) begin
        head_index <= head_index + 6'd1;
      end
      if (frame_start) begin
        head_tile <= '0;
      end else if (head_done && head_index == 6'd63) begin
        head_tile <= head_tile + 2'd1;
      end
    end
  end

  assign color_ready = color_count[1:0] != head_tile;

  // Segment pick, second stage
  // The segment takes the v of the lowest unserved lane and the block of the
  // smallest u0 among the unserved lanes on that row. Block and reach only
  // grow with u0, so the smallest u0 has the smallest block, and a lane is
  // served when the segment of every candidate would reach it.
  assign remaining = head_need & ~served;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      first_lane[lane] = remaining[lane] && (remaining & ~(8'hFF << lane)) == 8'd0;
    end
  end

  always_comb begin
    row_lanes = '0;
    pick_v = '0;
    for (int lane = 0; lane < 8; lane++) begin
      logic [7:0] same_row;
      for (int other = 0; other < 8; other++) begin
        if (other == lane) begin
          same_row[other] = 1'b1;
        end else if (other > lane) begin
          same_row[other] = head_same_row[8*lane + other];
        end else begin
          same_row[other] = head_same_row[8*other + lane];
        end
      end
      row_lanes = row_lanes | (first_lane[lane] ? same_row : 8'd0);
      pick_v = pick_v | (first_lane[lane] ? head_v[5*lane +: 5] : 5'd0);
    end
  end

  assign candidate = remaining & row_lanes;

  always_comb begin
    for (int other = 0; other < 8; other++) begin
      serve[other] = candidate[other];
      for (int lane = 0; lane < 8; lane++) begin
        if (lane != other) begin
          serve[other] = serve[other] && (!candidate[lane] || head_reaches[8*lane + other]);
        end
      end
    end
    for (int value = 0; value < 3; value++) begin
      block_present[value] = 1'b0;
      for (int lane = 0; lane < 8; lane++) begin
        block_present[value] = block_present[value] || (candidate[lane] && head_block[lane] == 2'(value));
      end
    end
  end

  assign pick_b = block_present[0] ? 2'd0 : block_present[1] ? 2'd1 : block_present[2] ? 2'd2 : 2'd3;
  assign pick_empty = remaining == 8'd0;
  assign pick_last = (remaining & ~serve) == 8'd0;
  // An empty cycle reads no SRAM, so it may go out beside a feeder write
  assign command_advance = command_valid && (command_empty || !color_write_valid);
  assign emit = head_valid
             && color_ready
             && credits != 4'd0
             && (!command_valid || command_advance);
  assign head_done = emit && pick_last;

  always_ff @(posedge gated_clk) begin
    if (!core_rst_n) begin
      served <= '0;
    end else if (head_done) begin
      served <= '0;
    end else if (emit) begin
      served <= served | serve;
    end
  end

  // Segment command
  always_ff @(posedge gated_clk) begin
    if (!core_rst_n) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= emit || (command_valid && !command_advance);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (emit) begin
      command_empty <= pick_empty;
      command_last <= pick_last;
      command_group <= head_tag;
      command_tile_end <= head_index == 6'd63;
      command_v <= pick_v;
      command_b <= pick_b;
      command_slot <= slot_by_tag[head_tag];
    end
  end

  // Color bank addresses of the segment
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      logic [4:1] row;
      logic       next_block;
      logic [1:0] word;
      logic [2:0] offset;
      row = bank[1] == command_v[0] ? command_v[4:1] : 4'((command_v + 5'd1) >> 1);
      next_block = command_b[0] != (bank[0] ^ row[1]);
      word = 2'(({1'b0, command_b} + {2'd0, next_block}) >> 1);
      offset = row[1] ? (bank[0] ? 3'd2 : 3'd3) : 3'd0;
      read_address[6*bank +: 6] = {command_slot, {row[4:2], 2'b00} + {2'b00, row[4:2]} + {2'b00, offset} + {3'b000, word}};
    end
    for (int quarter = 0; quarter < 4; quarter++) begin
      logic [1:0] row;
      row = command_v[1:0] + {1'b0, quarter[1]};
      quarter_bank[2*quarter +: 2] = {row[0], command_b[0] ^ quarter[0] ^ row[1]};
    end
  end

  // Color SRAM ports, the feeder first
  assign command_read = command_advance && !command_empty;
  assign color_ram_write_data = color_write_data;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      color_ram_write[bank] = color_write_valid && color_write_enable[bank];
      color_ram_enable[bank] = color_write_valid ? color_write_enable[bank] : command_read;
      color_ram_address[6*bank +: 6] = color_write_valid ? color_write_address[6*bank +: 6] : read_address[6*bank +: 6];
    end
  end

  // Color slot released
  // The slot of a tile is free for the next window once the tile's last
  // segment has been read, whether or not its pixels have left.
  always_ff @(posedge gated_clk) begin
    if (!core_rst_n) begin
      gather_count <= '0;
    end else if (frame_start) begin
      gather_count <= '0;
    end else if (command_advance && command_last && command_tile_end) begin
      gather_count <= gather_count + 16'd1;
    end
  end

  // Color read stage
  always_ff @(posedge gated_clk) begin
    if (!core_rst_n) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= command_advance;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (command_advance) begin
      fetch_empty <= command_empty;
      fetch_last <= command_last;
      fetch_group <= command_group;
      fetch_v <= command_v;
      fetch_b <= command_b;
      fetch_bank <= quarter_bank;
    end
  end

  // Broadcast register
  always_ff @(posedge gated_clk) begin
    if (!core_rst_n) begin
      seg_valid <= 1'b0;
      seg_last <= 1'b0;
    end else begin
      seg_valid <= fetch_valid;
      seg_last <= fetch_valid && fetch_last;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (fetch_valid) begin
      seg_group <= fetch_group;
      seg_v <= fetch_v;
      seg_b <= fetch_b;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (fetch_valid && !fetch_empty) begin
      for (int quarter = 0; quarter < 4; quarter++) begin
        seg_texels[256*quarter +: 256] <= color_ram_read_data[256*fetch_bank[2*quarter +: 2] +: 256];
      end
    end
  end

  // Pixel beats
  // Groups come back in order, 64 a tile, so the count names the group of
  // each beat, and group k = 3 of a row brings the color of its pixel 31.
  always_ff @(posedge gated_clk) begin
    if (!core_rst_n) begin
      beat_valid <= 1'b0;
      pixel_group <= '0;
    end else begin
      beat_valid <= pix_valid[0];
      if (pix_valid[0]) begin
        pixel_group <= pixel_group + 6'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (pix_valid[0]) begin
      beat_data <= pix_rgba;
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

  // Lanes answer together, and no waiting entries are overwritten
  always_ff @(posedge gated_clk) begin
    if (core_rst_n && reset_seen) begin
      assert (fp_valid == 8'h00 || fp_valid == 8'hFF);
      assert (pix_valid == 8'h00 || pix_valid == 8'hFF);
      assert (!(bank_read && data_valid && !capture));
      assert (!(fp_arrive && queue_count == 3'(QUEUE_SLOTS)));
      assert (!(beat_credit_return && credits == BEAT_SLOTS));
    end
  end

  // The registered reads equal the arrays' entries for the group register's
  // rows, and the choice for all lanes at once equals the choice lane after
  // lane, once a group has been captured after the reset. A capture in
  // reset takes the power-up state and is not counted.
  logic group_seen = 1'b0;
  logic [49:0] chain_running;
  logic [49:0] chain_left [8];

  always_ff @(posedge gated_clk) begin
    if (capture && core_rst_n && reset_seen)
      group_seen <= 1'b1;
  end

  always_comb begin
    chain_running = group_address[1:0] == 2'd0
                  ? {carry_valid[group_row] && tile_column_next != 8'd0, 1'b1,
                     carry_depth[group_row], carry_color[group_row]}
                  : running_left;
    for (int lane = 0; lane < 8; lane++) begin
      logic [49:0] candidate;
      candidate = group_candidate[lane];
      chain_left[lane] = chain_running;
      if (candidate[49]) begin
        chain_running = candidate;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (core_rst_n && reset_seen && group_seen) begin
      assert (here_valid === carry_valid[group_row]);
      assert (here_depth === carry_depth[group_row]);
      assert (here_color === carry_color[group_row]);
      assert (above_valid === carry_valid[group_above]);
      assert (above_depth === carry_depth[group_above]);
      assert (load_out === (group_valid
                            && (open_groups - {3'd0, segment_done}) < 4'(MAX_OPEN_GROUPS)));
      assert (group_first === (group_address == 6'd0));
      assert (group_top === (group_row == 4'd0));
      if (group_valid) begin
        assert (running_next === chain_running);
        for (int lane = 0; lane < 8; lane++)
          assert (left[lane] === chain_left[lane]);
      end
    end
  end
`endif

`ifndef SYNTHESIS
  // The choice among the compares registered at capture equals the choice
  // among the compares of the group register's entries with above_depth,
  // and lane 7's left candidate for the carried candidate equals its left
  // candidate, whenever the group register holds a valid group k = 3, the
  // only group whose result is written.
  logic [6:0] candidate_less_check;
  logic [7:0] lane7_sources_check;

  for (genvar source = 0; source < 7; source++) begin : g_less_check
    assign candidate_less_check[source] = group_entry[source][47:32] < above_depth;
  end
  assign lane7_sources_check = pick_source[7];

  always_ff @(posedge gated_clk) begin
    if (core_rst_n && reset_seen && group_seen && group_valid && group_address[1:0] == 2'd3) begin
      assert (lanes_less === ((lane7_sources_check[6:0] & candidate_less_check) != 7'd0));
      assert (carry_left === left[7]);
    end
  end
`endif

  always_ff @(posedge core_clk) begin
    if (core_rst_n) begin
      assert (!(beat_credit_return && !frame_active && !frame_start));
    end
  end

endmodule
