// ----------------------------------------------------------------------------
// peqt_defects_tb.sv    Port-level checks of three mended defects
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module peqt_defects_tb;

  // ==========================================================================
  // Register map and fixed values
  // ==========================================================================

  localparam logic [15:0] REG_CONFIG       = 16'h0014;
  localparam logic [15:0] REG_START_ENERGY = 16'h0018;
  localparam logic [15:0] REG_SLOT_CLEAR   = 16'h001C;
  localparam logic [15:0] REG_LAST_BURST   = 16'h0020;
  localparam logic [15:0] REG_CORE_STATUS  = 16'h002C;
  localparam logic [15:0] TAP_WINDOW       = 16'h1000;

  localparam logic [31:0] CONFIG_RESET       = 32'h0000_0307;
  localparam logic [31:0] START_ENERGY_RESET = 32'h0040_0000;
  localparam logic [31:0] UNIT_TAP           = 32'h0000_4000;

  localparam int TAPS     = 24;
  localparam int BEATS    = 12;
  localparam int MAIN_TAP = 7;

  localparam logic [1:0] TRANS_IDLE   = 2'b00;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [2:0] SIZE_WORD    = 3'b010;

  localparam real HCLK_PERIOD = 10.0;

  // ==========================================================================
  // Run settings and reporting
  // ==========================================================================

  string  test_name = "";
  real    core_period = 8.474;
  int     phase_tenths = 0;
  int     checks_run = 0;
  int     checks_failed = 0;
  int     setup_failed = 0;
  longint core_cycles = 0;
  longint watchdog_cycles = 100000;

  task automatic check_fail(input string message);
    checks_failed++;
    $display("DEFECT CHECK %s: %s", test_name, message);
  endtask

  task automatic setup_fail(input string message);
    setup_failed++;
    $display("DEFECT SETUP %s: %s", test_name, message);
  endtask

  task automatic note(input string message);
    $display("%t %s", $realtime, message);
  endtask

  // A run that checked nothing fails as well
  task automatic finish_run();
    if (checks_run == 0 && setup_failed == 0) setup_fail("no check was made");
    if (checks_failed == 0 && setup_failed == 0) begin
      $display("DEFECT PASS %s: %0d checks", test_name, checks_run);
    end else begin
      $display("DEFECT FAIL %s: %0d of %0d checks failed, %0d setup failures", test_name, checks_failed,
               checks_run, setup_failed);
      $error("defect test %s failed", test_name);
    end
    $finish;
  endtask

  // ==========================================================================
  // Clocks, resets and ports
  // ==========================================================================

  logic        core_clk = 1'b0;
  logic        hclk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        hresetn = 1'b1;

  logic        burst_valid = 1'b0;
  logic        burst_ready;
  logic [31:0] burst_data = '0;
  logic [10:0] burst_tag = '0;

  logic        result_valid;
  logic        result_ready = 1'b1;
  logic [63:0] result_data;
  logic [10:0] result_tag;
  logic        result_last;

  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = TRANS_IDLE;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = SIZE_WORD;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        irq;
  logic [9:0]  scan_out;

  // The only slave on the bus, except while the fabric reset holds it
  logic        hready_forced = 1'b0;
  wire         ahb_hready = ahb_hreadyout | hready_forced;

  initial begin
    if ($value$plusargs("period_ns=%f", core_period)) ;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    if ($value$plusargs("phase=%d", phase_tenths)) ;
    #(phase_tenths / 10.0);
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  // Inputs change a quarter period after the rising edge, outputs are sampled on the falling edge
  task automatic core_drive_point();
    @(posedge core_clk);
    #(core_period / 4.0);
  endtask

  task automatic hclk_drive_point();
    @(posedge hclk);
    #(HCLK_PERIOD / 4.0);
  endtask

`ifdef DEFECTS_PEQT2
  peqt2 dut (
`else
  peqt dut (
`endif
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (10'd0),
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
    .ahb_hburst    (3'b000),
    .ahb_hprot     (4'b0011),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (irq)
  );

  always @(negedge core_clk) begin
    core_cycles++;
    if (core_cycles > watchdog_cycles) begin
      setup_fail($sformatf("watchdog: run exceeded %0d core_clk cycles", watchdog_cycles));
      finish_run();
    end
  end

  // ==========================================================================
  // Result port monitor
  // ==========================================================================

  localparam int BEAT_MAX = 4096;

  logic [63:0] beat_data [BEAT_MAX];
  logic [10:0] beat_tag  [BEAT_MAX];
  logic        beat_last [BEAT_MAX];
  int          beats = 0;

  always @(negedge core_clk) begin
    if (result_valid === 1'b1 && result_ready === 1'b1 && beats < BEAT_MAX) begin
      beat_data[beats] = result_data;
      beat_tag[beats]  = result_tag;
      beat_last[beats] = result_last;
      beats++;
    end
  end

  task automatic wait_beats(input int count, input int limit, input string what);
    int cycles = 0;
    while (beats < count) begin
      @(negedge core_clk);
      cycles++;
      if (cycles > limit) begin
        setup_fail($sformatf("%s: %0d result beats after %0d core_clk cycles, expected %0d", what, beats,
                             limit, count));
        return;
      end
    end
  endtask

  // ==========================================================================
  // Burst input
  // ==========================================================================

  localparam int WORD_MAX = 4096;

  logic [42:0] words [WORD_MAX];
  realtime     last_word_time = 0;

  task automatic load_words(input string file);
    for (int i = 0; i < WORD_MAX; i++) words[i] = 'x;
    $readmemh(file, words);
    if (words[0] === 'x) setup_fail({"no words in ", file});
  endtask

  // Words go back to back, and the tag of every word is the burst's own
  task automatic send_words(input int first, input int count);
    bit accepted;
    core_drive_point();
    for (int i = first; i < first + count; i++) begin
      burst_valid = 1'b1;
      burst_data  = words[i][31:0];
      burst_tag   = words[i][42:32];
      do begin
        @(negedge core_clk);
        accepted = burst_ready === 1'b1;
        if (accepted) last_word_time = $realtime;
        core_drive_point();
      end while (!accepted);
    end
    burst_valid = 1'b0;
  endtask

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  realtime bus_free_time = -1.0;
  realtime address_edge = 0;

  task automatic drive_idle();
    ahb_hsel   = 1'b0;
    ahb_htrans = TRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize  = SIZE_WORD;
  endtask

  task automatic drive_address(input logic write, input logic [15:0] address);
    ahb_hsel   = 1'b1;
    ahb_htrans = TRANS_NONSEQ;
    ahb_haddr  = address;
    ahb_hwrite = write;
    ahb_hsize  = SIZE_WORD;
  endtask

  // One transfer with its address phase at the next free edge. address_edge is the edge that
  // took the address phase.
  task automatic ahb_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    logic ready;
    int   stall = 0;
    if ($realtime != bus_free_time) hclk_drive_point();
    drive_address(write, address);
    do begin
      @(negedge hclk);
      ready = ahb_hready;
      @(posedge hclk);
      address_edge = $realtime;
      #(HCLK_PERIOD / 4.0);
    end while (ready !== 1'b1);
    drive_idle();
    ahb_hwdata = write ? data : 32'h0;
    do begin
      @(negedge hclk);
      ready     = ahb_hready;
      error     = ahb_hresp;
      read_data = ahb_hrdata;
      @(posedge hclk);
      #(HCLK_PERIOD / 4.0);
      stall++;
      if (stall > 5000) begin
        setup_fail($sformatf("AHB transfer to %h hung", address));
        error = 1'b1;
        break;
      end
    end while (ready !== 1'b1);
    bus_free_time = $realtime;
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] value, input string what);
    logic error;
    ahb_access(1'b0, address, 32'h0, value, error);
    if (error !== 1'b0) setup_fail($sformatf("%s: read of %h ended with ERROR", what, address));
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] value, input string what);
    logic [31:0] unused;
    logic        error;
    ahb_access(1'b1, address, value, unused, error);
    if (error !== 1'b0) setup_fail($sformatf("%s: write of %h ended with ERROR", what, address));
  endtask

  task automatic read_slot(input int slot, output logic [31:0] taps [TAPS], input string what);
    for (int t = 0; t < TAPS; t++)
      read_register(TAP_WINDOW + 16'(slot * 'h80) + 16'(t * 4), taps[t], what);
  endtask

  function automatic bit unit_slot(input logic [31:0] taps [TAPS]);
    for (int t = 0; t < TAPS; t++)
      if (taps[t] !== ((t == MAIN_TAP) ? UNIT_TAP : 32'h0)) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit same_slot(input logic [31:0] left [TAPS], input logic [31:0] right [TAPS]);
    for (int t = 0; t < TAPS; t++)
      if (left[t] !== right[t]) return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_core_idle(input string what);
    logic [31:0] status;
    for (int polls = 0; polls < 2000; polls++) begin
      read_register(REG_CORE_STATUS, status, what);
      if (status == 32'h0) return;
    end
    setup_fail({what, ": CORE_STATUS never read zero"});
  endtask

  // ==========================================================================
  // Power-on
  // ==========================================================================

  task automatic power_on();
    int cycles = 0;
    #1;
    core_rst_n = 1'b0;
    hresetn    = 1'b0;
    repeat (6) @(posedge hclk);
    #1.3 hresetn = 1'b1;
    repeat (3) @(posedge core_clk);
    #2.1 core_rst_n = 1'b1;
    while (burst_ready !== 1'b1) begin
      @(negedge core_clk);
      cycles++;
      if (cycles > 700) begin
        setup_fail("burst_ready still low 700 core_clk cycles after core reset");
        finish_run();
      end
    end
    repeat (4) @(posedge hclk);
  endtask

  // ==========================================================================
  // Test: fabric reset during a slot clear
  // ==========================================================================

  localparam int          STEER_SLOT    = 27;
  localparam logic [31:0] STEER_CLEAR   = 32'h0000_071B;
  localparam logic [31:0] STEER_PRESENT = 32'h1234_5678;
  localparam int          STEER_OFFSETS = 21;

  int cleared_count = 0;
  int unchanged_count = 0;

  // The trained burst is compounded onto whatever slot 27 holds, so its taps are never unit taps
  task automatic train_steer_slot(output logic [31:0] taps [TAPS]);
    int expected = beats + BEATS;
    send_words(0, 16);
    wait_beats(expected, 40000, "training of slot 27");
    wait_core_idle("training of slot 27");
    read_slot(STEER_SLOT, taps, "slot 27 after training");
    if (unit_slot(taps)) setup_fail("slot 27 holds unit taps after training");
  endtask

  task automatic steer_trial(input int step, input bit write_variant, inout logic [31:0] previous [TAPS]);
    realtime     edge_a;
    realtime     fall;
    logic [31:0] energy = 32'h0051_0000 | (32'(step) << 8) | 32'(write_variant);
    logic [31:0] value;
    logic [31:0] after [TAPS];
    real         offset = 2.0 + step / 10.0;
    string       what = $sformatf("%s variant, hresetn %.1f cycles after the address phase",
                                  write_variant ? "write" : "read", offset);

    if (unit_slot(previous)) train_steer_slot(previous);
    write_register(REG_START_ENERGY, energy, what);

    // Slot clear address phase on edge A, then its data phase
    hclk_drive_point();
    drive_address(1'b1, REG_SLOT_CLEAR);
    @(negedge hclk);
    if (ahb_hready !== 1'b1) setup_fail({what, ": bus not ready for the slot clear"});
    @(posedge hclk);
    edge_a = $realtime;
    #(HCLK_PERIOD / 4.0);
    drive_idle();
    ahb_hwdata = STEER_CLEAR;

    // Fabric reset with address phases on the four edges that follow the fall
    fall = edge_a + offset * HCLK_PERIOD;
    #(fall - $realtime);
    hresetn = 1'b0;
    #0.1;
    hready_forced = 1'b1;
    drive_address(write_variant, REG_START_ENERGY);
    ahb_hwdata = STEER_PRESENT;
    repeat (4) @(posedge hclk);
    #(HCLK_PERIOD / 4.0);
    drive_idle();
    hready_forced = 1'b0;
    #(fall + 4.3 * HCLK_PERIOD - $realtime);
    hresetn = 1'b1;

    // IDLE on the first two edges after the release
    repeat (2) @(posedge hclk);
    #(HCLK_PERIOD / 4.0);
    bus_free_time = $realtime;
    read_register(REG_START_ENERGY, value, what);
    read_slot(STEER_SLOT, after, what);

    checks_run++;
    if (value !== energy)
      check_fail($sformatf("%s: START_ENERGY reads %h, expected %h", what, value, energy));
    if (unit_slot(after)) begin
      cleared_count++;
    end else if (same_slot(after, previous)) begin
      unchanged_count++;
    end else begin
      for (int t = 0; t < TAPS; t++)
        if (after[t] !== previous[t])
          check_fail($sformatf("%s: slot 27 neither cleared nor unchanged, tap %0d reads %h, was %h", what, t,
                               after[t], previous[t]));
    end
    previous = after;
  endtask

  task automatic run_reset_steer();
    logic [31:0] taps [TAPS];
    watchdog_cycles = 2000000;
    load_words("tb/defects/reset_steer_burst.hex");
    for (int t = 0; t < TAPS; t++) taps[t] = (t == MAIN_TAP) ? UNIT_TAP : 32'h0;
    for (int variant = 1; variant >= 0; variant--)
      for (int step = 0; step < STEER_OFFSETS; step++)
        steer_trial(step, variant[0], taps);
    note($sformatf("slot 27 cleared in %0d trials and unchanged in %0d", cleared_count, unchanged_count));
  endtask

  // ==========================================================================
  // Test: error operand sign
  // ==========================================================================

  localparam logic [31:0] SIGN_CONFIG = 32'h0000_0108;
  localparam logic [31:0] SIGN_ENERGY = 32'h0040_0000;
  localparam int          SIGN_WORDS  = 261;
  localparam int          SIGN_SLOT   = 42;

  logic [63:0] sign_result [BEATS];

  task automatic run_error_sign();
    logic [10:0] tag;
    logic [31:0] last_burst;
    watchdog_cycles = 200000;
    load_words("tb/defects/error_sign_words.hex");
    for (int k = 0; k < BEATS; k++) sign_result[k] = 'x;
    $readmemh("tb/defects/error_sign_result.hex", sign_result);
    if (sign_result[BEATS - 1] === 'x) setup_fail("expected result did not load");
    tag = words[0][42:32];

    write_register(REG_CONFIG, SIGN_CONFIG, "CONFIG");
    write_register(REG_START_ENERGY, SIGN_ENERGY, "START_ENERGY");
    write_register(REG_SLOT_CLEAR, 32'(SIGN_SLOT), "SLOT_CLEAR");
    send_words(0, SIGN_WORDS);
    wait_beats(BEATS, 150000, "error sign burst");
    if (beats < BEATS) finish_run();

    for (int k = 0; k < BEATS; k++) begin
      for (int half = 0; half < 2; half++) begin
        logic [31:0] seen  = half ? beat_data[k][63:32] : beat_data[k][31:0];
        logic [31:0] model = half ? sign_result[k][63:32] : sign_result[k][31:0];
        checks_run++;
        if (seen !== model)
          check_fail($sformatf("result tap %0d is %h, the model gives %h", 2 * k + half, seen, model));
      end
      if (beat_tag[k] !== tag || beat_last[k] !== (k == BEATS - 1))
        setup_fail($sformatf("beat %0d: tag %h last %b", k, beat_tag[k], beat_last[k]));
    end

    wait_core_idle("error sign burst");
    read_register(REG_LAST_BURST, last_burst, "LAST_BURST");
    checks_run++;
    if (last_burst !== {8'h80, 4'h0, 4'd1, 5'd0, tag})
      check_fail($sformatf("LAST_BURST reads %h, expected one rescue and a result", last_burst));
  endtask

  // ==========================================================================
  // Test: training busy between two bursts
  // ==========================================================================

  localparam int KIND_RESULT = 0;
  localparam int KIND_RESCUE = 3;
  localparam int GAP_TRIALS  = 90;
  localparam int GAP_MARGIN  = 10;

  localparam logic [31:0] RESCUE_CONFIG = 32'h0000_0001;
  localparam logic [31:0] RESCUE_ENERGY = 32'h0000_4000;

  string       kind_names [4] = '{"result", "one-word", "all-zero", "rescue-limit"};
  logic [79:0] gap_plan [GAP_TRIALS];
  bit          b_closed = 1'b0;
  realtime     b_close_time = 0;
  int          a_sent = 0;

  task automatic gap_trial(input int trial);
    int          first_a  = int'(gap_plan[trial][79:64]);
    int          count_a  = int'(gap_plan[trial][63:48]);
    int          first_b  = int'(gap_plan[trial][47:32]);
    int          count_b  = int'(gap_plan[trial][31:16]);
    int          kind     = int'(gap_plan[trial][15:8]);
    int          offset   = int'(gap_plan[trial][7:0]);
    logic [10:0] tag_a    = words[first_a][42:32];
    logic [10:0] tag_b    = words[first_b][42:32];
    int          start    = beats;
    int          first_b_beat;
    int          reads = 0;
    int          checked = 0;
    int          low = 0;
    longint      trial_start = core_cycles;
    logic [31:0] status;
    realtime     sampled;
    string       what = $sformatf("trial %0d (A %s, %0d words; B %0d words)", trial, kind_names[kind], count_a,
                                  count_b);

    if (kind == KIND_RESCUE) begin
      write_register(REG_CONFIG, RESCUE_CONFIG, what);
      write_register(REG_START_ENERGY, RESCUE_ENERGY, what);
    end

    b_closed = 1'b0;
    a_sent   = 0;
    fork
      begin
        send_words(first_a, count_a);
        a_sent = 1;
        send_words(first_b, count_b);
        b_close_time = last_word_time;
        b_closed = 1'b1;
      end
    join_none

    // A trains under the rescue settings, B under the defaults
    if (kind == KIND_RESCUE) begin
      wait (a_sent == 1);
      repeat (20) @(negedge core_clk);
      write_register(REG_CONFIG, CONFIG_RESET, what);
      write_register(REG_START_ENERGY, START_ENERGY_RESET, what);
    end

    repeat (offset) @(negedge core_clk);
    forever begin
      bit first_b_seen = 1'b0;
      read_register(REG_CORE_STATUS, status, what);
      sampled = address_edge;
      reads++;
      for (int b = start; b < beats; b++)
        if (beat_tag[b] === tag_b) first_b_seen = 1'b1;
      if (first_b_seen) break;
      if (b_closed && sampled > b_close_time + GAP_MARGIN * core_period) begin
        checked++;
        checks_run++;
        if (status[0] !== 1'b1) begin
          low++;
          check_fail($sformatf("%s: CORE_STATUS reads %h, bit 0 low %.0f ns after B closed", what, status,
                               sampled - b_close_time));
        end
      end
      if (core_cycles - trial_start > 60000) begin
        setup_fail({what, ": no result beat of B"});
        break;
      end
    end

    // B's result ends the trial, and the next one starts with the core idle
    first_b_beat = -1;
    for (int b = start; b < beats; b++)
      if (beat_tag[b] === tag_b && first_b_beat < 0) first_b_beat = b;
    wait_beats((first_b_beat < 0 ? beats : first_b_beat) + BEATS, 20000, what);
    wait_core_idle(what);
    if ((kind == KIND_RESULT) != (first_b_beat - start == BEATS))
      setup_fail($sformatf("%s: %0d result beats of A", what, first_b_beat - start));
    if (checked == 0) setup_fail({what, ": no CORE_STATUS read fell after B closed"});
    note($sformatf("%s: %0d reads, %0d after B closed, %0d with bit 0 low", what, reads, checked, low));
  endtask

  task automatic run_busy_gap();
    watchdog_cycles = 2000000;
    load_words("tb/defects/busy_gap_bursts.hex");
    for (int trial = 0; trial < GAP_TRIALS; trial++) gap_plan[trial] = 'x;
    $readmemh("tb/defects/busy_gap_plan.hex", gap_plan);
    if (gap_plan[GAP_TRIALS - 1] === 'x) begin
      setup_fail("trial plan did not load");
      return;
    end
    for (int trial = 0; trial < GAP_TRIALS; trial++) gap_trial(trial);
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  initial begin
    $timeformat(-9, 3, " ns", 14);
    if (!$value$plusargs("test=%s", test_name)) test_name = "none";
    power_on();
    case (test_name)
      "reset_steer": run_reset_steer();
      "error_sign":  run_error_sign();
      "busy_gap":    run_busy_gap();
      default:       setup_fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
