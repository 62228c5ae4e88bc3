// ----------------------------------------------------------------------------
// xcheck_tb.sv    Four-state check of outputs after reset
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module xcheck_tb;

  localparam real CORE_PERIOD = 8.474;
  localparam real HCLK_PERIOD = 10.0;

  // Initialization ends within this many core cycles of the core reset release
  localparam int INIT_CYCLES  = 600;
  localparam int CHECK_CYCLES = 400;

  // ==========================================================================
  // Clocks, resets and idle inputs
  // ==========================================================================

  logic        core_clk   = 1'b0;
  logic        hclk       = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        hresetn    = 1'b0;

  logic        burst_ready;
  logic        result_valid;
  logic [63:0] result_data;
  logic [10:0] result_tag;
  logic        result_last;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        irq;
  logic [9:0]  scan_out;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  // The fabric clock starts a fraction of a period late, so that the two
  // clocks never share an edge
  initial begin
    #1.7;
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  peqt dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (10'd0),
    .scan_out      (scan_out),
    .burst_valid   (1'b0),
    .burst_ready   (burst_ready),
    .burst_data    (32'd0),
    .burst_tag     (11'd0),
    .result_valid  (result_valid),
    .result_ready  (1'b0),
    .result_data   (result_data),
    .result_tag    (result_tag),
    .result_last   (result_last),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (16'd0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b010),
    .ahb_hburst    (3'b000),
    .ahb_hprot     (4'b0011),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (irq)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  int  failures = 0;
  int  data_notes = 0;
  bit  checking = 1'b0;

  task automatic check_known(input string name, input logic [63:0] value, input bit qualified);
    if (!$isunknown(value)) return;
    if (qualified) begin
      failures++;
      if (failures <= 20) $display("%t  FAIL %s is %0b", $realtime, name, value);
    end else begin
      data_notes++;
      if (data_notes <= 5) $display("%t  note: %s holds X or Z (%h)", $realtime, name, value);
    end
  endtask

  always @(posedge core_clk) begin
    if (checking) begin
      check_known("burst_ready", 64'(burst_ready), 1'b1);
      check_known("result_valid", 64'(result_valid), 1'b1);
      check_known("result_last", 64'(result_last), 1'b1);
      check_known("result_data", result_data, result_valid === 1'b1);
      check_known("result_tag", 64'(result_tag), result_valid === 1'b1);
    end
  end

  // Read data carries nothing outside a read's data phase, and the bus is idle
  always @(posedge hclk) begin
    if (checking) begin
      check_known("ahb_hreadyout", 64'(ahb_hreadyout), 1'b1);
      check_known("ahb_hresp", 64'(ahb_hresp), 1'b1);
      check_known("irq", 64'(irq), 1'b1);
      check_known("ahb_hrdata", 64'(ahb_hrdata), 1'b0);
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int init_cycles;

    $timeformat(-9, 1, " ns", 12);
    repeat (4) @(posedge hclk);
    #1.3 hresetn = 1'b1;
    repeat (3) @(posedge core_clk);
    #2.1 core_rst_n = 1'b1;

    // Tap store initialization, seen as burst_ready rising
    init_cycles = 0;
    while (burst_ready !== 1'b1 && init_cycles < INIT_CYCLES) begin
      @(posedge core_clk);
      init_cycles++;
    end
    if (burst_ready === 1'b1) begin
      $display("%t  initialization done %0d core cycles after reset release", $realtime, init_cycles);
    end else begin
      $display("%t  note: burst_ready is %b %0d core cycles after reset release",
               $realtime, burst_ready, init_cycles);
    end

    checking = 1'b1;
    repeat (CHECK_CYCLES) @(posedge core_clk);
    checking = 1'b0;

    if (data_notes > 0) begin
      $display("note: %0d unqualified data samples held X or Z", data_notes);
    end
    if (failures == 0) begin
      $display("XCHECK PASS");
    end else begin
      $error("%0d samples of control outputs held X or Z", failures);
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
