// Pose coefficients of the lane, loaded one at a time from the pose bus
module lane_pose_registers (
  input  logic              clk,
  input  logic              gated_clk,
  input  logic              rst_n,
  input  logic              pose_valid,
  input  logic [3:0]        pose_index,
  input  logic [23:0]       pose_value,
  output logic              loading,
  output logic [11:0][23:0] coefficient
);

  // Bus register
  // The pose bus crosses the band from frame control, so we take it into a
  // register before the magnitude logic.
  logic        load_valid;
  logic [3:0]  load_index;
  logic [23:0] load_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= pose_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (pose_valid) begin
      load_index <= pose_index;
      load_value <= pose_value;
    end
  end

  assign loading = load_valid;

  // The depth coefficients (m02, m12, m22) are stored as sign and 23-bit
  // magnitude, because the depth products work on magnitudes and we keep
  // the negation out of the product stage. The magnitude of -2^23 is
  // limited to 2^23 - 1.
  logic [23:0] magnitude;
  logic [22:0] limited;

  assign magnitude = load_value[23] ? -load_value : load_value;
  assign limited   = magnitude[23] ? 23'h7f_ffff : magnitude[22:0];

  for (genvar index = 0; index < 12; index++) begin : g_coefficient
    localparam bit DEPTH_COLUMN = (index % 4) == 2;

    always_ff @(posedge gated_clk) begin
      if (load_valid && load_index == 4'(index)) begin
        coefficient[index] <= DEPTH_COLUMN ? {load_value[23], limited} : load_value;
      end
    end
  end

endmodule
