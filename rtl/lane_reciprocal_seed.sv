// Reciprocal seed table, a line per segment of Wn: base and slope, indexed by
// the five bits below the leading one
module lane_reciprocal_seed (
  input  logic [4:0]  index,
  output logic [13:0] base,
  output logic [8:0]  slope
);

  // Each entry is the line of least relative error over its segment,
  // rounded to the nearest integer at binary point 13.
  function automatic logic [13:0] base_entry(input int entry);
    return 14'((((2 ** 23) * (33 + entry)) / (2 * (65 + 2 * entry) ** 2 - 1) + 1) >> 1);
  endfunction

  function automatic logic [8:0] slope_entry(input int entry);
    return 9'(((2 ** 23) / (2 * (65 + 2 * entry) ** 2 - 1) + 1) >> 1);
  endfunction

  // The loop unrolls into a 32-entry constant table
  always_comb begin
    base  = '0;
    slope = '0;
    for (int entry = 0; entry < 32; entry++) begin
      if (index == 5'(entry)) begin
        base  = base_entry(entry);
        slope = slope_entry(entry);
      end
    end
  end

endmodule
