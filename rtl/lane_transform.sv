// Sample transform and splat output of one lane.
// Each depth sample takes its screen terms from three steppers, adds the
// signed depth products and is divided by W through a seed table and one
// Newton-Raphson step. The target pixel, tile check and splat entry come out
// of stage 10, eleven cycles after the sample arrives. The registered hold
// freezes every stage but the sample register.
module lane_transform (
  input  logic              clk,
  input  logic              gated_clk,
  input  logic              rst_n,
  input  logic [2:0]        lane_index,
  input  logic [11:0][23:0] coefficient,

  input  logic              win_valid,
  input  logic [13:0]       win_x,
  input  logic [13:0]       win_y,
  input  logic [7:0]        win_tx,
  input  logic [7:0]        win_ty,

  input  logic              sample_valid,
  input  logic              sample_first,
  input  logic              sample_last,
  input  logic              sample_set,
  input  logic [15:0]       sample_depth,
  input  logic              hold,

  output logic              splat_valid,
  output logic [8:0]        splat_pixel,
  output logic [47:0]       splat_entry,
  output logic              splat_set,
  output logic              splat_end,
  output logic              busy
);

  typedef struct packed {
    logic [15:0] depth;
    logic        first;
    logic        last;
    logic        set;
  } sample_tag_t;

  // X + (sum + carry), or X - (sum + carry), in one carry-save step and one add
  function automatic logic [31:0] add_product(
    input logic [31:0] base,
    input logic [31:0] sum,
    input logic [31:0] carry,
    input logic        negative
  );
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] partial;
    logic [31:0] majority;
    first    = sum ^ {32{negative}};
    second   = carry ^ {32{negative}};
    partial  = base ^ first ^ second;
    majority = (base & first) | (base & second) | (first & second);
    return partial + {majority[30:0], negative} + 32'(negative);
  endfunction

  // Registered hold
  logic hold_q;
  logic advance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_q <= 1'b0;
    end else begin
      hold_q <= hold;
    end
  end

  assign advance = !hold_q;

  // Stage valids
  logic [10:0] stage_valid;
  logic [10:0] load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid[0] <= sample_valid;
      if (advance) begin
        stage_valid[10:1] <= stage_valid[9:0];
      end
    end
  end

  assign load[0]    = sample_valid;
  assign load[10:1] = advance ? stage_valid[9:0] : '0;

  // Window base sequence
  logic [4:0]  base_count;
  logic        base_step;
  logic        base_first;
  logic        base_last;
  logic        base_constant;
  logic [14:0] window_u;
  logic [14:0] window_v;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base_count <= '0;
    end else if (win_valid) begin
      base_count <= 5'd16;
    end else if (base_count != 0) begin
      base_count <= base_count - 5'd1;
    end
  end

  assign base_step     = base_count >= 5'd2;
  assign base_first    = base_count == 5'd16;
  assign base_last     = base_count == 5'd2;
  assign base_constant = base_count == 5'd1;

  always_ff @(posedge gated_clk) begin
    if (win_valid) begin
      window_u <= 15'(signed'(win_x)) + 15'(lane_index);
      window_v <= 15'(signed'(win_y));
    end else if (base_step) begin
      window_u <= window_u >> 1;
      window_v <= window_v >> 1;
    end
  end

  // Target tile of the pending, current and output window
  logic [7:0] pending_tx;
  logic [7:0] pending_ty;
  logic [7:0] front_tx;
  logic [7:0] front_ty;
  logic [7:0] back_tx;
  logic [7:0] back_ty;

  always_ff @(posedge gated_clk) begin
    if (win_valid) begin
      pending_tx <= win_tx;
      pending_ty <= win_ty;
    end
  end

  // Stage 0: sample register, never frozen
  sample_tag_t s0_tag;

  always_ff @(posedge gated_clk) begin
    if (load[0]) begin
      s0_tag.depth <= sample_depth;
      s0_tag.first <= sample_first;
      s0_tag.last  <= sample_last;
      s0_tag.set   <= sample_set;
    end
  end

  // Word in the row of the sample in stage 0
  logic [2:0] word;
  logic [2:0] word_current;
  logic       row_end;

  assign word_current = s0_tag.first ? 3'd0 : word;
  assign row_end      = word_current == 3'd4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word <= '0;
    end else if (load[1]) begin
      word <= row_end ? 3'd0 : word_current + 3'd1;
    end
  end

  // The next window's win_valid may arrive while this window's first sample
  // sits in stage 0. The sample always leaves stage 0 on that same edge, so
  // the tile and the stepper bases are taken before the new window replaces
  // them.
  always_ff @(posedge gated_clk) begin
    if (load[1] && s0_tag.first) begin
      front_tx <= pending_tx;
      front_ty <= pending_ty;
    end
  end

  // Screen term steppers, advancing as samples enter stage 1
  logic [41:0] term_x;
  logic [41:0] term_y;
  logic [40:0] term_w;

  lane_screen_stepper #(
    .WIDTH          (42),
    .CONSTANT_SHIFT (12)
  ) u_stepper_x (
    .clk                  (gated_clk),
    .coefficient_u        (coefficient[0]),
    .coefficient_v        (coefficient[1]),
    .coefficient_constant (coefficient[3]),
    .base_step            (base_step),
    .base_first           (base_first),
    .base_last            (base_last),
    .base_constant        (base_constant),
    .bit_u                (window_u[0]),
    .bit_v                (window_v[0]),
    .sample_take          (load[1]),
    .sample_first         (s0_tag.first),
    .row_end              (row_end),
    .term                 (term_x)
  );

  lane_screen_stepper #(
    .WIDTH          (42),
    .CONSTANT_SHIFT (12)
  ) u_stepper_y (
    .clk                  (gated_clk),
    .coefficient_u        (coefficient[4]),
    .coefficient_v        (coefficient[5]),
    .coefficient_constant (coefficient[7]),
    .base_step            (base_step),
    .base_first           (base_first),
    .base_last            (base_last),
    .base_constant        (base_constant),
    .bit_u                (window_u[0]),
    .bit_v                (window_v[0]),
    .sample_take          (load[1]),
    .sample_first         (s0_tag.first),
    .row_end              (row_end),
    .term                 (term_y)
  );

  lane_screen_stepper #(
    .WIDTH          (41),
    .CONSTANT_SHIFT (10)
  ) u_stepper_w (
    .clk                  (gated_clk),
    .coefficient_u        (coefficient[8]),
    .coefficient_v        (coefficient[9]),
    .coefficient_constant (coefficient[11]),
    .base_step            (base_step),
    .base_first           (base_first),
    .base_last            (base_last),
    .base_constant        (base_constant),
    .bit_u                (window_u[0]),
    .bit_v                (window_v[0]),
    .sample_take          (load[1]),
    .sample_first         (s0_tag.first),
    .row_end              (row_end),
    .term                 (term_w)
  );

  // Stage 1: depth products in carry-save form
  // The depth coefficients are held as sign and magnitude.
  logic [20:0] product_x_sum;
  logic [20:0] product_x_carry;
  logic [20:0] product_y_sum;
  logic [20:0] product_y_carry;
  logic [22:0] product_w_sum;
  logic [22:0] product_w_carry;

  lane_truncated_multiplier #(
    .A_WIDTH    (23),
    .B_WIDTH    (16),
    .CUT        (18),
    .CORRECTION (4)
  ) u_depth_x (
    .a     (coefficient[2][22:0]),
    .b     (s0_tag.depth),
    .sum   (product_x_sum),
    .carry (product_x_carry)
  );

  lane_truncated_multiplier #(
    .A_WIDTH    (23),
    .B_WIDTH    (16),
    .CUT        (18),
    .CORRECTION (4)
  ) u_depth_y (
    .a     (coefficient[6][22:0]),
    .b     (s0_tag.depth),
    .sum   (product_y_sum),
    .carry (product_y_carry)
  );

  lane_truncated_multiplier #(
    .A_WIDTH    (23),
    .B_WIDTH    (16),
    .CUT        (16),
    .CORRECTION (4)
  ) u_depth_w (
    .a     (coefficient[10][22:0]),
    .b     (s0_tag.depth),
    .sum   (product_w_sum),
    .carry (product_w_carry)
  );

  sample_tag_t s1_tag;
  logic [31:0] s1_screen_x;
  logic [31:0] s1_screen_y;
  logic [31:0] s1_screen_w;
  logic [20:0] s1_x_sum;
  logic [20:0] s1_x_carry;
  logic [20:0] s1_y_sum;
  logic [20:0] s1_y_carry;
  logic [22:0] s1_w_sum;
  logic [22:0] s1_w_carry;

  always_ff @(posedge gated_clk) begin
    if (load[1]) begin
      s1_tag      <= s0_tag;
      s1_screen_x <= term_x[41:10];
      s1_screen_y <= term_y[41:10];
      s1_screen_w <= term_w[39:8];
      s1_x_sum    <= product_x_sum;
      s1_x_carry  <= product_x_carry;
      s1_y_sum    <= product_y_sum;
      s1_y_carry  <= product_y_carry;
      s1_w_sum    <= product_w_sum;
      s1_w_carry  <= product_w_carry;
    end
  end

  // Stage 2: X, Y and W
  sample_tag_t s2_tag;
  logic [31:0] s2_x;
  logic [31:0] s2_y;
  logic [31:0] s2_w;

  always_ff @(posedge gated_clk) begin
    if (load[2]) begin
      s2_tag <= s1_tag;
      s2_x   <= add_product(s1_screen_x, 32'(s1_x_sum), 32'(s1_x_carry), coefficient[2][23]);
      s2_y   <= add_product(s1_screen_y, 32'(s1_y_sum), 32'(s1_y_carry), coefficient[6][23]);
      s2_w   <= add_product(s1_screen_w, 32'(s1_w_sum), 32'(s1_w_carry), coefficient[10][23]);
    end
  end

  // Stage 3: range check, normalization and seed
  logic        in_range;
  logic        w_shift;
  logic [23:0] w_normal;
  logic [13:0] seed_base;
  logic [8:0]  seed_slope;
  logic [12:0] seed_step_sum;
  logic [12:0] seed_step_carry;
  logic [31:0] seed_wide;

  assign in_range = (s2_w[31:25] == 0) && (s2_w[24:23] != 0)
                 && (s2_x[31:25] == 0) && (s2_y[31:25] == 0);
  assign w_shift  = s2_w[24];
  assign w_normal = w_shift ? s2_w[24:1] : s2_w[23:0];

  lane_reciprocal_seed u_seed (
    .index (w_normal[22:18]),
    .base  (seed_base),
    .slope (seed_slope)
  );

  lane_truncated_multiplier #(
    .A_WIDTH    (9),
    .B_WIDTH    (8),
    .CUT        (4),
    .CORRECTION (1)
  ) u_seed_step (
    .a     (seed_slope),
    .b     (w_normal[17:10]),
    .sum   (seed_step_sum),
    .carry (seed_step_carry)
  );

  // R0 = base - (step >> 4); the 15 below the base makes the shift a floor
  assign seed_wide = add_product({14'd0, seed_base, 4'hf}, 32'(seed_step_sum), 32'(seed_step_carry), 1'b1);

  sample_tag_t s3_tag;
  logic        s3_keep;
  logic        s3_shift;
  logic [23:0] s3_w_normal;
  logic [13:0] s3_seed;
  logic [24:0] s3_x;
  logic [24:0] s3_y;

  always_ff @(posedge gated_clk) begin
    if (load[3]) begin
      s3_tag      <= s2_tag;
      s3_keep     <= in_range;
      s3_shift    <= w_shift;
      s3_w_normal <= w_normal;
      s3_seed     <= seed_wide[17:4];
      s3_x        <= s2_x[24:0];
      s3_y        <= s2_y[24:0];
    end
  end

  // Stage 4: Wn * R0 in carry-save form, its low 14 columns only
  // T lies within 2^12 of 2^23, so its low 13 bits give E, and the columns
  // above are never formed.
  logic [13:0] check_sum;
  logic [13:0] check_carry;

  lane_truncated_multiplier #(
    .A_WIDTH    (24),
    .B_WIDTH    (14),
    .CUT        (13),
    .CORRECTION (3),
    .WIDTH      (14)
  ) u_refine_check (
    .a     (s3_w_normal),
    .b     (s3_seed),
    .sum   (check_sum),
    .carry (check_carry)
  );

  sample_tag_t s4_tag;
  logic        s4_keep;
  logic        s4_shift;
  logic [13:0] s4_seed;
  logic [13:0] s4_check_sum;
  logic [13:0] s4_check_carry;
  logic [24:0] s4_x;
  logic [24:0] s4_y;

  always_ff @(posedge gated_clk) begin
    if (load[4]) begin
      s4_tag         <= s3_tag;
      s4_keep        <= s3_keep;
      s4_shift       <= s3_shift;
      s4_seed        <= s3_seed;
      s4_check_sum   <= check_sum;
      s4_check_carry <= check_carry;
      s4_x           <= s3_x;
      s4_y           <= s3_y;
    end
  end

  // Stage 5: E - 2^23 + 2^12 = (2^12 - T) mod 2^13, where T is the check
  // product >> 1
  logic [31:0] error_wide;

  assign error_wide = add_product(32'h0000_2001, 32'(s4_check_sum), 32'(s4_check_carry), 1'b1);

  sample_tag_t s5_tag;
  logic        s5_keep;
  logic        s5_shift;
  logic [13:0] s5_seed;
  logic [12:0] s5_error;
  logic [24:0] s5_x;
  logic [24:0] s5_y;

  always_ff @(posedge gated_clk) begin
    if (load[5]) begin
      s5_tag   <= s4_tag;
      s5_keep  <= s4_keep;
      s5_shift <= s4_shift;
      s5_seed  <= s4_seed;
      s5_error <= error_wide[13:1];
      s5_x     <= s4_x;
      s5_y     <= s4_y;
    end
  end

  // Stage 6: R0 * E as R0 * (2^23 - 2^12) plus R0 times the stage 5 offset
  // E's bits 22 to 12 are all ones below 2^23 and all zeros above, and the
  // cut columns take only bits 11 to 0, so this is the truncated product of
  // R0 and E bit for bit.
  logic [14:0] refine_sum;
  logic [14:0] refine_carry;
  logic [24:0] seed_term;

  lane_truncated_multiplier #(
    .A_WIDTH    (13),
    .B_WIDTH    (14),
    .CUT        (12),
    .CORRECTION (3)
  ) u_refine (
    .a     (s5_error),
    .b     (s5_seed),
    .sum   (refine_sum),
    .carry (refine_carry)
  );

  assign seed_term = {s5_seed, 11'd0} - 25'(s5_seed);

  sample_tag_t s6_tag;
  logic        s6_keep;
  logic        s6_shift;
  logic [14:0] s6_refine_sum;
  logic [14:0] s6_refine_carry;
  logic [24:0] s6_seed_term;
  logic [24:0] s6_x;
  logic [24:0] s6_y;

  always_ff @(posedge gated_clk) begin
    if (load[6]) begin
      s6_tag          <= s5_tag;
      s6_keep         <= s5_keep;
      s6_shift        <= s5_shift;
      s6_refine_sum   <= refine_sum;
      s6_refine_carry <= refine_carry;
      s6_seed_term    <= seed_term;
      s6_x            <= s5_x;
      s6_y            <= s5_y;
    end
  end

  // Stage 7: R1, the sum >> 1
  logic [31:0] reciprocal_wide;

  assign reciprocal_wide = add_product(32'(s6_seed_term), 32'(s6_refine_sum), 32'(s6_refine_carry), 1'b0);

  sample_tag_t s7_tag;
  logic        s7_keep;
  logic        s7_shift;
  logic [23:0] s7_reciprocal;
  logic [24:0] s7_x;
  logic [24:0] s7_y;

  always_ff @(posedge gated_clk) begin
    if (load[7]) begin
      s7_tag        <= s6_tag;
      s7_keep       <= s6_keep;
      s7_shift      <= s6_shift;
      s7_reciprocal <= reciprocal_wide[24:1];
      s7_x          <= s6_x;
      s7_y          <= s6_y;
    end
  end

  // Stage 8: X * R1 and Y * R1 in carry-save form
  logic [23:0] position_x_sum;
  logic [23:0] position_x_carry;
  logic [23:0] position_y_sum;
  logic [23:0] position_y_carry;

  lane_truncated_multiplier #(
    .A_WIDTH    (25),
    .B_WIDTH    (24),
    .CUT        (25),
    .CORRECTION (6)
  ) u_position_x (
    .a     (s7_x),
    .b     (s7_reciprocal),
    .sum   (position_x_sum),
    .carry (position_x_carry)
  );

  lane_truncated_multiplier #(
    .A_WIDTH    (25),
    .B_WIDTH    (24),
    .CUT        (25),
    .CORRECTION (6)
  ) u_position_y (
    .a     (s7_y),
    .b     (s7_reciprocal),
    .sum   (position_y_sum),
    .carry (position_y_carry)
  );

  sample_tag_t s8_tag;
  logic        s8_keep;
  logic        s8_shift;
  logic [23:0] s8_x_sum;
  logic [23:0] s8_x_carry;
  logic [23:0] s8_y_sum;
  logic [23:0] s8_y_carry;

  always_ff @(posedge gated_clk) begin
    if (load[8]) begin
      s8_tag     <= s7_tag;
      s8_keep    <= s7_keep;
      s8_shift   <= s7_shift;
      s8_x_sum   <= position_x_sum;
      s8_x_carry <= position_x_carry;
      s8_y_sum   <= position_y_sum;
      s8_y_carry <= position_y_carry;
    end
  end

  // Stage 9: positions in 1/32 pixel, or 1/64 pixel when W was halved
  logic [23:0] position_x;
  logic [23:0] position_y;

  assign position_x = s8_x_sum + s8_x_carry;
  assign position_y = s8_y_sum + s8_y_carry;

  sample_tag_t s9_tag;
  logic        s9_keep;
  logic        s9_shift;
  logic [19:0] s9_x;
  logic [19:0] s9_y;

  always_ff @(posedge gated_clk) begin
    if (load[9]) begin
      s9_tag   <= s8_tag;
      s9_keep  <= s8_keep;
      s9_shift <= s8_shift;
      s9_x     <= {1'b0, position_x[23:5]};
      s9_y     <= {1'b0, position_y[23:5]};
    end
  end

  // The output stage checks against the tile of the sample's own window, so
  // the tile moves back when a window's first sample enters stage 9.
  always_ff @(posedge gated_clk) begin
    if (load[9] && s8_tag.first) begin
      back_tx <= front_tx;
      back_ty <= front_ty;
    end
  end

  // Source row and column of the sample in stage 9
  // Every sample passes the output stage in order, dropped or not, so we
  // count words here instead of carrying the row and column down the pipe.
  logic [2:0] output_word;
  logic [4:0] output_row;
  logic [2:0] output_word_current;
  logic [4:0] row;
  logic [5:0] column;

  assign output_word_current = s9_tag.first ? 3'd0 : output_word;
  assign row                 = s9_tag.first ? 5'd0 : output_row;
  assign column              = {output_word_current, lane_index};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_word <= '0;
      output_row  <= '0;
    end else if (load[10]) begin
      output_word <= (output_word_current == 3'd4) ? 3'd0 : output_word_current + 3'd1;
      output_row  <= row + 5'(output_word_current == 3'd4);
    end
  end

  // Stage 10: target pixel, tile check and splat register
  logic [19:0] x_scaled;
  logic [19:0] y_scaled;
  logic [20:0] x_rounded;
  logic [20:0] y_rounded;
  logic [19:0] x16;
  logic [19:0] y16;
  logic        in_tile;
  logic [10:0] source_x;
  logic [9:0]  source_y;

  assign x_scaled  = s9_shift ? {1'b0, s9_x[19:1]} : s9_x;
  assign y_scaled  = s9_shift ? {1'b0, s9_y[19:1]} : s9_y;
  assign x_rounded = x_scaled + 21'd1;
  assign y_rounded = y_scaled + 21'd1;
  assign x16       = x_rounded[20:1];
  assign y16       = y_rounded[20:1];
  assign in_tile   = (x16[19:9] == {3'b000, back_tx}) && (y16[19:8] == {4'b0000, back_ty});
  assign source_x  = {1'b0, column, 4'b1000} - {7'b0, x16[3:0]};
  assign source_y  = {1'b0, row, 4'b1000} - {6'b0, y16[3:0]};

  logic s10_keep;
  logic s10_last;

  always_ff @(posedge gated_clk) begin
    if (load[10]) begin
      s10_keep    <= s9_keep && in_tile;
      s10_last    <= s9_tag.last;
      splat_set   <= s9_tag.set;
      splat_pixel <= {y16[7:4], x16[8:4]};
      splat_entry <= {s9_tag.depth, row, column, source_x, source_y};
    end
  end

  // Each splat shows in exactly one cycle with the registered hold low
  assign splat_valid = stage_valid[10] && s10_keep && advance;
  assign splat_end   = stage_valid[10] && s10_last && advance;

  assign busy = (stage_valid != 0) || (base_count != 0);

endmodule
