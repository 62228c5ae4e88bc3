// ----------------------------------------------------------------------------
// peqt_result_port.sv    Result port output register
// ----------------------------------------------------------------------------

module peqt_result_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        load,
  input  logic [63:0] load_data,
  input  logic [10:0] load_tag,
  input  logic        load_last,
  output logic        space,

  output logic        result_valid,
  input  logic        result_ready,
  output logic [63:0] result_data,
  output logic [10:0] result_tag,
  output logic        result_last
);

  logic beat_clk;

  assign space = ~result_valid | result_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= load | (result_valid & ~result_ready);
    end
  end

  // Beat register
  peqt_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_data <= '0;
      result_tag  <= '0;
      result_last <= 1'b0;
    end else begin
      result_data <= load_data;
      result_tag  <= load_tag;
      result_last <= load_last;
    end
  end

endmodule
