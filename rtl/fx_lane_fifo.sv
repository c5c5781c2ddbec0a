// Splat request FIFO of one lane, 8 entries, with the head's bank request registered
module fx_lane_fifo #(
  parameter int LOW_FREE = 3
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        push,
  input  logic [8:0]  push_pixel,
  input  logic [47:0] push_entry,
  input  logic        push_set,

  input  logic        pop,
  output logic [7:0]  head_request,
  output logic [5:0]  head_address,
  output logic [47:0] head_entry,
  output logic        head_set,

  output logic        low,
  output logic [1:0]  set_busy
);

  logic [7:0][8:0]  slot_pixel;
  logic [7:0][47:0] slot_entry;
  logic [7:0]  slot_set;
  logic [7:0]  slot_valid;
  logic [7:0]  write_slot;
  logic [7:0]  read_slot;
  logic [7:0]  next_slot;
  logic [3:0]  count;
  logic [3:0]  count_next;
  logic [8:0]  head_pixel;
  logic [2:0]  second_bank;
  logic [7:0]  request_next;

  // Storage
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 8; slot++) begin
      if (push && write_slot[slot]) begin
        slot_pixel[slot] <= push_pixel;
        slot_entry[slot] <= push_entry;
        slot_set[slot] <= push_set;
      end
    end
  end

  // Pointers and occupancy
  assign next_slot = {read_slot[6:0], read_slot[7]};

  assign count_next = count + {3'd0, push} - {3'd0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= 8'd1;
      read_slot <= 8'd1;
      count <= '0;
      slot_valid <= '0;
    end else begin
      if (push) begin
        write_slot <= {write_slot[6:0], write_slot[7]};
      end
      if (pop) begin
        read_slot <= next_slot;
      end
      count <= count_next;
      slot_valid <= (slot_valid & ~(pop ? read_slot : 8'd0)) | (push ? write_slot : 8'd0);
    end
  end

  // Fewer than LOW_FREE entries free
  // The flag is registered from the next count, so it always equals the
  // compare on the count register, and the splat issue's hold decision
  // across the band starts from a flop (run top-25: the compare and the
  // OR of the lanes ahead of 400 um of wire missed by 26.9 ps at the
  // global route).
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low <= 1'b0;
    end else begin
      low <= 4'd8 - count_next < 4'(LOW_FREE);
    end
  end

  // Head and the entry behind it
  always_comb begin
    head_pixel = '0;
    head_entry = '0;
    head_set = 1'b0;
    second_bank = '0;
    for (int slot = 0; slot < 8; slot++) begin
      logic [8:0] pixel;
      pixel = slot_pixel[slot];
      head_pixel = head_pixel | (read_slot[slot] ? pixel : 9'd0);
      head_entry = head_entry | (read_slot[slot] ? slot_entry[slot] : 48'd0);
      head_set = head_set | (read_slot[slot] && slot_set[slot]);
      second_bank = second_bank | (next_slot[slot] ? pixel[2:0] : 3'd0);
    end
  end

  assign head_address = head_pixel[8:3];

  // The bank request of the head is registered so that arbitration starts
  // from a flop. It follows the pop and the push of this cycle.
  always_comb begin
    request_next = head_request;
    if (pop && count > 4'd1) begin
      request_next = 8'd1 << second_bank;
    end else if ((pop || count == 4'd0) && push) begin
      request_next = 8'd1 << push_pixel[2:0];
    end else if (pop) begin
      request_next = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_request <= '0;
    end else begin
      head_request <= request_next;
    end
  end

  // Sets still waiting
  assign set_busy[0] = |(slot_valid & ~slot_set);
  assign set_busy[1] = |(slot_valid & slot_set);

`ifndef SYNTHESIS
  // Checks start once the reset has reached this unit, because a random
  // start state breaks them on the edges before it does.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  // A push into a full FIFO means the hold round trip was exceeded
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(push && count == 4'd8));
      assert (!(pop && count == 4'd0));
      assert (low === (4'd8 - count < 4'(LOW_FREE)));
    end
  end
`endif

endmodule
