// Truncated product as a sum and carry row, taken from the columns at and above CUT
// A WIDTH below A_WIDTH + B_WIDTH - CUT keeps only the product's low WIDTH
// columns from CUT on, that is the product modulo 2^(CUT + WIDTH).
module lane_truncated_multiplier #(
  parameter int A_WIDTH    = 23,
  parameter int B_WIDTH    = 16,
  parameter int CUT        = 18,
  parameter int CORRECTION = 4,
  parameter int WIDTH      = A_WIDTH + B_WIDTH - CUT
) (
  input  logic [A_WIDTH-1:0] a,
  input  logic [B_WIDTH-1:0] b,
  output logic [WIDTH-1:0]   sum,
  output logic [WIDTH-1:0]   carry
);

  logic [B_WIDTH:0][WIDTH-1:0] rows;

  // Kept partial products, column CUT at bit 0, and the correction row
  for (genvar j = 0; j < B_WIDTH; j++) begin : g_row
    for (genvar position = 0; position < WIDTH; position++) begin : g_bit
      localparam int I = position + CUT - j;

      if (I >= 0 && I < A_WIDTH) begin : g_product
        assign rows[j][position] = a[I] & b[j];
      end else begin : g_empty
        assign rows[j][position] = 1'b0;
      end
    end
  end

  assign rows[B_WIDTH] = WIDTH'(CORRECTION);

  lane_carry_save_tree #(
    .ROWS  (B_WIDTH + 1),
    .WIDTH (WIDTH)
  ) u_tree (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

endmodule
