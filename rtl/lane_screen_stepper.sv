// One screen term (m_r0 u + m_r1 v + constant), formed per window and stepped per sample
module lane_screen_stepper #(
  parameter int WIDTH          = 42,
  parameter int CONSTANT_SHIFT = 12
) (
  input  logic             clk,

  // Pose row
  input  logic [23:0]      coefficient_u,
  input  logic [23:0]      coefficient_v,
  input  logic [23:0]      coefficient_constant,

  // Window base, one multiplier bit pair per step, least significant first
  input  logic             base_step,
  input  logic             base_first,
  input  logic             base_last,
  input  logic             base_constant,
  input  logic             bit_u,
  input  logic             bit_v,

  // Samples
  input  logic             sample_take,
  input  logic             sample_first,
  input  logic             row_end,
  output logic [WIDTH-1:0] term
);

  logic [WIDTH-1:0] base;
  logic [WIDTH-1:0] row_term;
  logic [WIDTH-1:0] next_term;

  logic [WIDTH-1:0] step_v;
  logic [WIDTH-1:0] word_step;
  logic [WIDTH-1:0] constant_term;

  assign step_v        = WIDTH'(signed'(coefficient_v));
  assign word_step     = WIDTH'(signed'(coefficient_u)) << 3;
  assign constant_term = WIDTH'(signed'(coefficient_constant)) << CONSTANT_SHIFT;

  // Window base by shift and add, least significant multiplier bit first
  // Only the high part takes the addends, and the whole base shifts right a
  // bit each step, so the adder is 27 bits wide instead of 42. The last step
  // carries the sign bits of u and v, which weigh negative, so it subtracts.
  // Each subtraction is an inverted term plus one, and the two ones go into
  // the free low bit of the carry row and the carry input.
  localparam int HIGH_WIDTH = WIDTH - 15;

  logic [HIGH_WIDTH-1:0] high;
  logic [HIGH_WIDTH-1:0] addend_u;
  logic [HIGH_WIDTH-1:0] addend_v;
  logic [HIGH_WIDTH-1:0] partial;
  logic [HIGH_WIDTH-1:0] majority;
  logic [HIGH_WIDTH-1:0] high_sum;
  logic                  negate_u;
  logic                  negate_v;

  assign negate_u = bit_u & base_last;
  assign negate_v = bit_v & base_last;
  assign high     = base_first ? '0 : base[WIDTH-1:15];
  assign addend_u = bit_u ? (HIGH_WIDTH'(signed'(coefficient_u)) ^ {HIGH_WIDTH{base_last}}) : '0;
  assign addend_v = bit_v ? (HIGH_WIDTH'(signed'(coefficient_v)) ^ {HIGH_WIDTH{base_last}}) : '0;
  assign partial  = high ^ addend_u ^ addend_v;
  assign majority = (high & addend_u) | (high & addend_v) | (addend_u & addend_v);
  assign high_sum = partial + {majority[HIGH_WIDTH-2:0], negate_u} + HIGH_WIDTH'(negate_v);

  always_ff @(posedge clk) begin
    if (base_step) begin
      base <= {high_sum[HIGH_WIDTH-1], high_sum, base[14:1]};
    end else if (base_constant) begin
      base <= base + constant_term;
    end
  end

  // Per-sample stepping
  logic [WIDTH-1:0] row_current;
  logic [WIDTH-1:0] row_following;

  assign row_current   = sample_first ? base : row_term;
  assign row_following = row_current + step_v;
  assign term          = sample_first ? base : next_term;

  always_ff @(posedge clk) begin
    if (sample_take && (sample_first || row_end)) begin
      row_term <= row_end ? row_following : row_current;
    end
  end

  always_ff @(posedge clk) begin
    if (sample_take) begin
      next_term <= row_end ? row_following : term + word_step;
    end
  end

endmodule
