// Reciprocal seed table, indexed by the six bits below the leading one of Wn
module lane_reciprocal_seed (
  input  logic [5:0]  index,
  output logic [12:0] seed
);

  function automatic logic [12:0] seed_entry(input int entry);
    return 13'(((2 ** 21) / (129 + 2 * entry) + 1) >> 1);
  endfunction

  // The loop unrolls into a 64-entry constant table
  always_comb begin
    seed = '0;
    for (int entry = 0; entry < 64; entry++) begin
      if (index == 6'(entry)) begin
        seed = seed_entry(entry);
      end
    end
  end

endmodule
