// ----------------------------------------------------------------------------
// peqt_event_counter.sv    Wrapping 16-bit event counter
// ----------------------------------------------------------------------------

module peqt_event_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        count,
  output logic [15:0] value
);

  logic count_clk;

  peqt_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      value <= '0;
    end else begin
      value <= value + 16'd1;
    end
  end

endmodule
