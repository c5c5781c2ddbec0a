// Carry-save reduction of partial-product rows to a sum and a carry row
module lane_carry_save_tree #(
  parameter int ROWS  = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // The rows always add up to less than 2^WIDTH, so the carry that leaves
  // the top bit of a level is zero and we drop it.
  if (ROWS == 1) begin : g_single
    assign sum   = rows[0];
    assign carry = '0;
  end else if (ROWS == 2) begin : g_pair
    assign sum   = rows[0];
    assign carry = rows[1];
  end else begin : g_level
    localparam int GROUPS    = ROWS / 3;
    localparam int NEXT_ROWS = ROWS - GROUPS;

    logic [NEXT_ROWS-1:0][WIDTH-1:0] next_rows;

    // Full adders on each group of three rows
    for (genvar group = 0; group < GROUPS; group++) begin : g_adder
      logic [WIDTH-1:0] first;
      logic [WIDTH-1:0] second;
      logic [WIDTH-1:0] third;
      logic [WIDTH-1:0] majority;

      assign first    = rows[3 * group];
      assign second   = rows[3 * group + 1];
      assign third    = rows[3 * group + 2];
      assign majority = (first & second) | (first & third) | (second & third);

      assign next_rows[2 * group]     = first ^ second ^ third;
      assign next_rows[2 * group + 1] = {majority[WIDTH-2:0], 1'b0};
    end

    // Leftover rows
    for (genvar row = 3 * GROUPS; row < ROWS; row++) begin : g_pass
      assign next_rows[row - GROUPS] = rows[row];
    end

    lane_carry_save_tree #(
      .ROWS  (NEXT_ROWS),
      .WIDTH (WIDTH)
    ) u_next (
      .rows  (next_rows),
      .sum   (sum),
      .carry (carry)
    );
  end

endmodule
