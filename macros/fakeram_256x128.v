// Simulation model of the fakeram_256x128 macro: registered read, write without read-through
module fakeram_256x128 (
  input              clk,
  input              ce_in,
  input              we_in,
  input      [7:0]   addr_in,
  input      [127:0] wd_in,
  output reg [127:0] rd_out
);

  reg [127:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;
    if (ce_in && !we_in)
      rd_out <= mem[addr_in];
  end

endmodule
