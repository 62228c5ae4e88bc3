// ----------------------------------------------------------------------------
// peqt_scalar_multiplier.sv    Two-stage 32x32 signed multiplier
// ----------------------------------------------------------------------------

module peqt_scalar_multiplier (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [31:0] multiplicand,
  input  logic signed [31:0] multiplier,
  output logic signed [63:0] product
);

  // Stage one forms the two 32x16 partial products, stage two adds them, so
  // neither stage holds a full 32x32 array.
  logic signed [16:0] low_half;
  logic signed [15:0] high_half;
  logic signed [48:0] partial_low;
  logic signed [47:0] partial_high;

  assign low_half  = {1'b0, multiplier[15:0]};
  assign high_half = multiplier[31:16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_low  <= '0;
      partial_high <= '0;
      product      <= '0;
    end else begin
      partial_low  <= multiplicand * low_half;
      partial_high <= multiplicand * high_half;
      product      <= (64'(partial_high) <<< 16) + 64'(partial_low);
    end
  end

endmodule
