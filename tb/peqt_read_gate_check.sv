// ----------------------------------------------------------------------------
// peqt_read_gate_check.sv    Read gate check of tap and lane banks
// ----------------------------------------------------------------------------

module peqt_read_gate_check (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic enable,
  input logic write,
  input logic read_clk
);

  // Two-state variables, so that the four-state simulator starts them at 0
  bit          read_seen   = 1'b0;
  bit          gate_due    = 1'b0;
  bit          scan_seen   = 1'b0;
  bit [1:0]    settled     = 2'b00;
  int unsigned pulses      = 0;
  int unsigned pulses_seen = 0;
  int unsigned reports     = 0;

  // Reads of the last two clocks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_seen <= 1'b0;
      gate_due  <= 1'b0;
      scan_seen <= 1'b0;
      settled   <= 2'b00;
    end else begin
      read_seen <= enable & ~write & ~scan_en;
      gate_due  <= read_seen;
      scan_seen <= scan_en;
      settled   <= {settled[0], 1'b1};
    end
  end

  // Gated clock pulses
  always_ff @(posedge read_clk) begin
    pulses <= pulses + 1;
  end

  // The gated clock is high only in the high phase of clk, so the pulses of
  // one clock are counted at its falling edge. The gate's latch may still
  // hold a read flag from before a reset, so checking starts at the second
  // clock after the release.
  always_ff @(negedge clk) begin
    pulses_seen <= pulses;
    if (rst_n && settled == 2'b11 && !scan_en && !scan_seen
        && (pulses - pulses_seen != {31'd0, gate_due}) && reports < 3) begin
      reports <= reports + 1;
      if (gate_due) begin
        $display("BENCH FAIL %t %m: read gate held the clock after a read", $realtime);
      end else begin
        $display("BENCH FAIL %t %m: read gate passed the clock with no read on the clock before", $realtime);
      end
      $error("read gate rule broken");
    end
  end

endmodule

// ============================================================================
// Every tap and lane bank
// ============================================================================

bind peqt_tap_bank peqt_read_gate_check u_read_gate_check (
  .clk      (clk),
  .rst_n    (rst_n),
  .scan_en  (scan_en),
  .enable   (enable),
  .write    (write),
  .read_clk (read_clk)
);

bind peqt_predictor_bank peqt_read_gate_check u_read_gate_check (
  .clk      (clk),
  .rst_n    (rst_n),
  .scan_en  (scan_en),
  .enable   (enable),
  .write    (write),
  .read_clk (read_clk)
);
