// Lane-to-bank crossbar: each lane's splats queue in an 8-entry FIFO and each
// bank takes one FIFO head a cycle into a registered request, round robin over
// the lanes whose head targets it. Each FIFO tells the splat issue when it has
// fewer than R + 1 = 3 entries free.
// We also count the windows whose splats have all reached the splat buffers,
// which is after the lanes' window end, once the window's set has no FIFO
// entry left, and late enough to cover the bank pipeline. The FIFOs and bank
// requests of each band column take that column's reset and clock gate, and
// the window count those of the east end.
module fx_crossbar (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [3:0]   column_rst_n,
  input  logic         scan_en,

  input  logic         frame_start,
  input  logic         frame_active,

  input  logic [7:0]   splat_valid,
  input  logic [71:0]  splat_pixel,
  input  logic [383:0] splat_entry,
  input  logic [7:0]   splat_set,
  input  logic         splat_end,

  output logic [7:0]   lane_low,

  output logic [7:0]   request_valid,
  output logic [47:0]  request_address,
  output logic [383:0] request_entry,
  output logic [7:0]   request_set,

  output logic [15:0]  splat_count
);

  logic        gated_clk;
  logic [3:0]  column_clk;
  logic [7:0]  head_request [8];
  logic [5:0]  head_address [8];
  logic [47:0] head_entry [8];
  logic [7:0]  head_set;
  logic [7:0]  lane_pop;
  logic [1:0]  lane_busy [8];
  logic [63:0]     bank_lanes;
  logic [7:0][7:0] priority_mask;
  logic [7:0]  masked [8];
  logic [7:0]  grant [8];
  logic [1:0]  set_busy;
  logic [1:0]  set_busy_q;
  logic        window_end;
  logic        settled;
  logic [1:0]  ends_pending;
  logic        window_done;

  // Root clock gates, one for the window count and one per band column
  fx_clock_gate u_gate (
    .clk         (core_clk),
    .enable      (!core_rst_n || frame_start || frame_active),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  for (genvar column = 0; column < 4; column++) begin : g_column
    fx_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (!column_rst_n[column] || frame_start || frame_active),
      .test_enable (scan_en),
      .gated_clk   (column_clk[column])
    );
  end

  // Lane FIFOs
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    fx_lane_fifo #(
      .LOW_FREE (3)
    ) u_fifo (
      .clk          (column_clk[lane/2]),
      .rst_n        (column_rst_n[lane/2]),
      .push         (splat_valid[lane]),
      .push_pixel   (splat_pixel[9*lane +: 9]),
      .push_entry   (splat_entry[48*lane +: 48]),
      .push_set     (splat_set[lane]),
      .pop          (lane_pop[lane]),
      .head_request (head_request[lane]),
      .head_address (head_address[lane]),
      .head_entry   (head_entry[lane]),
      .head_set     (head_set[lane]),
      .low          (lane_low[lane]),
      .set_busy     (lane_busy[lane])
    );
  end

  // Round robin per bank
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      for (int lane = 0; lane < 8; lane++) begin
        bank_lanes[8*bank + lane] = head_request[lane][bank];
      end
      masked[bank] = bank_lanes[8*bank +: 8] & priority_mask[bank];
      if (masked[bank] != 8'd0) begin
        grant[bank] = masked[bank] & (~masked[bank] + 8'd1);
      end else begin
        grant[bank] = bank_lanes[8*bank +: 8] & (~bank_lanes[8*bank +: 8] + 8'd1);
      end
    end
  end

  always_comb begin
    lane_pop = '0;
    for (int bank = 0; bank < 8; bank++) begin
      lane_pop = lane_pop | grant[bank];
    end
  end

  // Per bank, in the bank's column
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic [7:0]  mask;
    logic        valid;
    logic [5:0]  address;
    logic [47:0] entry;
    logic        set;

    // The pointer moves to the lane after the one granted
    always_ff @(posedge column_clk[bank/2]) begin
      if (!column_rst_n[bank/2]) begin
        mask <= 8'hFF;
      end else if (grant[bank] != 8'd0) begin
        mask <= ~(grant[bank] | (grant[bank] - 8'd1));
      end
    end

    // Granted request
    always_ff @(posedge column_clk[bank/2]) begin
      if (!column_rst_n[bank/2]) begin
        valid <= 1'b0;
      end else begin
        valid <= grant[bank] != 8'd0;
      end
    end

    always_ff @(posedge column_clk[bank/2]) begin
      if (grant[bank] != 8'd0) begin
        address <= granted_address(grant[bank]);
        entry <= granted_entry(grant[bank]);
        set <= |(grant[bank] & head_set);
      end
    end

    assign priority_mask[bank] = mask;
    assign request_valid[bank] = valid;
    assign request_address[6*bank +: 6] = address;
    assign request_entry[48*bank +: 48] = entry;
    assign request_set[bank] = set;
  end

  function automatic logic [5:0] granted_address(input logic [7:0] select);
    granted_address = '0;
    for (int lane = 0; lane < 8; lane++) begin
      granted_address = granted_address | (select[lane] ? head_address[lane] : 6'd0);
    end
  endfunction

  function automatic logic [47:0] granted_entry(input logic [7:0] select);
    granted_entry = '0;
    for (int lane = 0; lane < 8; lane++) begin
      granted_entry = granted_entry | (select[lane] ? head_entry[lane] : 48'd0);
    end
  endfunction

  // Splats of each set still queued
  always_comb begin
    set_busy = '0;
    for (int lane = 0; lane < 8; lane++) begin
      set_busy = set_busy | lane_busy[lane];
    end
  end

  // Window drain count
  // All lanes end a window in the same cycle (the top's simulation checks it
  // on every edge), so the count takes the end of one lane, the one beside
  // it in band column 3. The OR of all eight brought the far tiles' outputs
  // across the band on the count's one-cycle path (run top-23: -42.0 ps
  // at the global route, 300 ps in two OR gates and their wires).
  assign window_end = splat_end;

  // The busy flags are registered, so they miss the window's last push for
  // one cycle, and we accept a drain only after a cycle without a window end.
  // The same lag covers the bank request and test stages: an entry that
  // leaves its FIFO is written on the edge where the count can first move.
  assign window_done = ends_pending != 2'd0 && settled && !set_busy_q[splat_count[0]];

  always_ff @(posedge gated_clk) begin
    if (!core_rst_n) begin
      set_busy_q <= '0;
      settled <= 1'b0;
      ends_pending <= '0;
      splat_count <= '0;
    end else begin
      set_busy_q <= set_busy;
      settled <= !window_end;
      ends_pending <= ends_pending + {1'b0, window_end} - {1'b0, window_done};
      if (frame_start) begin
        splat_count <= '0;
      end else if (window_done) begin
        splat_count <= splat_count + 16'd1;
      end
    end
  end

endmodule
