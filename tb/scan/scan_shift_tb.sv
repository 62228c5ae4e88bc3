// ----------------------------------------------------------------------------
// scan_shift_tb.sv    Shift test of every scan chain in the netlist
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  // CHAINS, CHAIN_LENGTH and CHAIN_CLOCK, made from the stitch report
  `include "scan_chains.svh"

  localparam realtime CORE_PERIOD = 40ns;
  localparam realtime HCLK_PERIOD = 52ns;

  // Each clock shifts twice its longest chain and this many cycles more
  localparam int EXTRA_CYCLES = 64;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        core_clk = 1'b0;
  logic        hclk     = 1'b0;
  logic        core_rst_n;
  logic        hresetn;
  logic        scan_en;
  logic        test_mode;
  logic [9:0]  scan_in;
  logic [9:0]  scan_out;

  logic        burst_valid;
  logic        burst_ready;
  logic [31:0] burst_data;
  logic [10:0] burst_tag;
  logic        result_valid;
  logic        result_ready;
  logic [63:0] result_data;
  logic [10:0] result_tag;
  logic        result_last;

  logic        ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [2:0]  ahb_hburst;
  logic [3:0]  ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        irq;

  peqt dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .burst_valid   (burst_valid),
    .burst_ready   (burst_ready),
    .burst_data    (burst_data),
    .burst_tag     (burst_tag),
    .result_valid  (result_valid),
    .result_ready  (result_ready),
    .result_data   (result_data),
    .result_tag    (result_tag),
    .result_last   (result_last),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (irq)
  );

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(HCLK_PERIOD / 2) hclk     = ~hclk;

  // ==========================================================================
  // Shift
  // ==========================================================================

  // Bits driven into each chain, by cycle, and the first failure found
  bit   pattern     [CHAINS][$];
  int   first_fail  [CHAINS];
  logic fail_value  [CHAINS];
  int   compared    [CHAINS];
  int   setup_error;
  int   failures;

  function automatic bit on_clock(int chain, string clock);
    return CHAIN_CLOCK[chain] == clock;
  endfunction

  task automatic wait_falling(string clock);
    if (clock == "core_clk") @(negedge core_clk);
    else                     @(negedge hclk);
  endtask

  // scan_out is sampled before scan_in changes on each falling edge, so the
  // bit driven in cycle n is expected at scan_out in cycle n + length
  task automatic shift_domain(string clock);
    int cycles = 0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (on_clock(chain, clock) && 2 * CHAIN_LENGTH[chain] + EXTRA_CYCLES > cycles) begin
        cycles = 2 * CHAIN_LENGTH[chain] + EXTRA_CYCLES;
      end
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      wait_falling(clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (!on_clock(chain, clock)) continue;

        if (cycle >= CHAIN_LENGTH[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== pattern[chain][cycle - CHAIN_LENGTH[chain]] && first_fail[chain] < 0) begin
            first_fail[chain] = cycle;
            fail_value[chain] = scan_out[chain];
          end
        end

        pattern[chain].push_back($urandom_range(1, 0));
        scan_in[chain] = pattern[chain][cycle];
      end
    end
  endtask

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  realtime watchdog_limit;

  initial begin
    automatic int longest = 0;

    foreach (CHAIN_LENGTH[chain]) begin
      if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
    end
    watchdog_limit = 4 * (2 * longest + EXTRA_CYCLES) * (CORE_PERIOD > HCLK_PERIOD ? CORE_PERIOD : HCLK_PERIOD);

    #(watchdog_limit);
    $display("SCAN FAIL watchdog: shift not finished after %0t", $realtime);
    $fatal(1, "scan shift stalled");
  end

  // ==========================================================================
  // Test
  // ==========================================================================

  initial begin
    // Resets released, functional inputs at rest
    $timeformat(-9, 0, " ns", 0);
    core_rst_n   = 1'b1;
    hresetn      = 1'b1;
    test_mode    = 1'b1;
    scan_en      = 1'b1;
    scan_in      = '0;
    burst_valid  = 1'b0;
    burst_data   = '0;
    burst_tag    = '0;
    result_ready = 1'b0;
    ahb_hsel     = 1'b0;
    ahb_haddr    = '0;
    ahb_htrans   = '0;
    ahb_hwrite   = 1'b0;
    ahb_hsize    = 3'b010;
    ahb_hburst   = '0;
    ahb_hprot    = '0;
    ahb_hwdata   = '0;
    ahb_hready   = 1'b1;

    // Chain list against the ports
    setup_error = 0;
    if (CHAINS != $bits(scan_in)) begin
      $display("SCAN FAIL setup: %0d chains listed for %0d scan inputs", CHAINS, $bits(scan_in));
      setup_error = 1;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      first_fail[chain] = -1;
      compared[chain]   = 0;
      if (CHAIN_LENGTH[chain] < 1) begin
        $display("SCAN FAIL setup: chain %0d has length %0d", chain, CHAIN_LENGTH[chain]);
        setup_error = 1;
      end
      if (!on_clock(chain, "core_clk") && !on_clock(chain, "hclk")) begin
        $display("SCAN FAIL setup: chain %0d is on unknown clock '%s'", chain, CHAIN_CLOCK[chain]);
        setup_error = 1;
      end
    end
    if (setup_error) $fatal(1, "scan chain list does not fit the design");

    fork
      shift_domain("core_clk");
      shift_domain("hclk");
    join

    // Results by chain
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (first_fail[chain] >= 0) begin
        failures++;
        $display("SCAN FAIL chain %0d cycle %0d: scan_out[%0d] is %b, expected %b from cycle %0d (%s, %0d flops)",
                 chain, first_fail[chain], chain, fail_value[chain],
                 pattern[chain][first_fail[chain] - CHAIN_LENGTH[chain]],
                 first_fail[chain] - CHAIN_LENGTH[chain], CHAIN_CLOCK[chain], CHAIN_LENGTH[chain]);
      end else if (compared[chain] < CHAIN_LENGTH[chain]) begin
        failures++;
        $display("SCAN FAIL chain %0d cycle %0d: only %0d bits compared", chain, compared[chain] + CHAIN_LENGTH[chain],
                 compared[chain]);
      end else begin
        $display("chain %0d: %0d flops on %s, %0d bits compared after the flush", chain, CHAIN_LENGTH[chain],
                 CHAIN_CLOCK[chain], compared[chain]);
      end
    end

    if (failures > 0) begin
      $display("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
      $error("scan shift mismatch");
    end else begin
      $display("SCAN PASS: %0d chains shifted at %0t", CHAINS, $realtime);
    end
    $finish;
  end

endmodule
