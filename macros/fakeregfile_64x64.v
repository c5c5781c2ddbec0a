// Simulation model of the fakeregfile_64x64 macro: bit-masked write, registered read
module fakeregfile_64x64 (
  input             rclk,
  input             ren_in,
  input      [5:0]  raddr_in,
  output reg [63:0] rdata_out,
  input             wclk,
  input             wen_in,
  input      [5:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in
);

  reg [63:0] mem [0:63];

  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // A read of the address written on the same edge returns the old entry
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in];
  end

endmodule
