// The checks of the gather sequencer are sampled on gated clock edges out of
// reset, so an induction trace that holds the clock or the reset for its
// first steps starts from any state. These state the same equalities on
// every step, which the checks' own step then inherits.
module fx_gather_seq_invariants (
  input logic              reset_seen,
  input logic              group_seen,
  input logic              here_valid,
  input logic [15:0]       here_depth,
  input logic [31:0]       here_color,
  input logic              above_valid,
  input logic [15:0]       above_depth,
  input logic [15:0]       carry_valid,
  input logic [15:0][15:0] carry_depth,
  input logic [15:0][31:0] carry_color,
  input logic [5:0]        group_address,
  input logic [3:0]        group_row,
  input logic [3:0]        group_above,
  input logic              group_first,
  input logic              group_top,
  input logic              load_out,
  input logic              group_valid,
  input logic [3:0]        open_groups,
  input logic              segment_done,
  input logic [7:0][48:0]  group_entry,
  input logic [8:0][7:0]   pick_source,
  input logic [8:0]        pick_found
);

  // Registered reads of the group register's rows
  always_comb begin
    if (group_seen) begin
      assert (here_valid == carry_valid[group_row]);
      assert (here_depth == carry_depth[group_row]);
      assert (here_color == carry_color[group_row]);
      assert (above_valid == carry_valid[group_above]);
      assert (above_depth == carry_depth[group_above]);
      assert (group_first == (group_address == 6'd0));
      assert (group_top == (group_row == 4'd0));
    end
  end

  // Lane choices captured with the group
  always_comb begin
    if (group_seen) begin
      for (int lane = 0; lane <= 8; lane++) begin
        logic [7:0] sources;
        sources = '0;
        for (int source = 0; source < lane; source++) begin
          logic [7:0] valid;
          logic [7:0] between;
          for (int bit_index = 0; bit_index < 8; bit_index++) begin
            valid[bit_index] = group_entry[bit_index][48];
          end
          between = 8'((9'h1FF << (source + 1)) & ~(9'h1FF << lane));
          sources[source] = valid[source] && (valid & between) == 8'd0;
        end
        assert (pick_source[lane] == sources);
        assert (pick_found[lane] == (sources != 8'd0));
      end
    end
  end

  // Registered load
  always_comb begin
    if (reset_seen) begin
      assert (load_out == (group_valid && (open_groups - {3'd0, segment_done}) < 4'd8));
    end
  end

endmodule

bind fx_gather_seq fx_gather_seq_invariants invariants (.*);
