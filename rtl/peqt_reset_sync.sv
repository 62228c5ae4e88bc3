// ----------------------------------------------------------------------------
// peqt_reset_sync.sv    Reset synchronizer with scan bypass
// ----------------------------------------------------------------------------

module peqt_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic stage;
  logic synced;

  // Assert asynchronously, release on the second clock edge
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage  <= 1'b0;
      synced <= 1'b0;
    end else begin
      stage  <= 1'b1;
      synced <= stage;
    end
  end

  // Test mode holds the reset inactive so that scan shift is not disturbed
  assign reset_out_n = synced | test_mode;

endmodule
