// ----------------------------------------------------------------------------
// peqt_tb.sv    Self-checking top-level testbench of the trainer
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module peqt_tb;

  // ==========================================================================
  // Register map and fixed values
  // ==========================================================================

  localparam logic [15:0] REG_ID           = 16'h0000;
  localparam logic [15:0] REG_STATUS       = 16'h0004;
  localparam logic [15:0] REG_IRQ_ENABLE   = 16'h0008;
  localparam logic [15:0] REG_EVENT_CLEAR  = 16'h0010;
  localparam logic [15:0] REG_CONFIG       = 16'h0014;
  localparam logic [15:0] REG_START_ENERGY = 16'h0018;
  localparam logic [15:0] REG_SLOT_CLEAR   = 16'h001C;
  localparam logic [15:0] REG_LAST_BURST   = 16'h0020;
  localparam logic [15:0] REG_BURST_COUNTS = 16'h0024;
  localparam logic [15:0] REG_EVENT_COUNTS = 16'h0028;
  localparam logic [15:0] REG_CORE_STATUS  = 16'h002C;
  localparam logic [15:0] TAP_WINDOW       = 16'h1000;

  localparam logic [31:0] ID_VALUE           = 32'h5045_0100;
  localparam logic [31:0] CONFIG_RESET       = 32'h0000_0307;
  localparam logic [31:0] START_ENERGY_RESET = 32'h0040_0000;
  localparam logic [31:0] UNIT_TAP           = 32'h0000_4000;

  localparam int EVENT_DONE     = 0;
  localparam int EVENT_FAILED   = 1;
  localparam int EVENT_RESCUE   = 2;
  localparam int EVENT_OVERFLOW = 3;

  localparam int TAPS     = 24;
  localparam int BEATS    = 12;
  localparam int SLOTS    = 160;
  localparam int MAIN_TAP = 7;

  localparam logic [1:0] TRANS_IDLE   = 2'b00;
  localparam logic [1:0] TRANS_BUSY   = 2'b01;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [2:0] SIZE_BYTE    = 3'b000;
  localparam logic [2:0] SIZE_HALF    = 3'b001;
  localparam logic [2:0] SIZE_WORD    = 3'b010;
  localparam logic [2:0] SIZE_DOUBLE  = 3'b011;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  string       test_name = "workload";
  int          seed = 1;
  int          phase_tenths = 0;
  int          wrap_counters = 0;
  real         core_period = 8.474;
  localparam real HCLK_PERIOD = 10.0;

  int          failures = 0;
  bit          checks_on = 0;
  longint      watchdog_cycles = 400000;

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
  logic        result_ready = 1'b0;
  logic [63:0] result_data;
  logic [10:0] result_tag;
  logic        result_last;

  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = TRANS_IDLE;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = SIZE_WORD;
  logic [2:0]  ahb_hburst = 3'b000;
  logic [3:0]  ahb_hprot = 4'b0011;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        irq;

  // Another slave's wait state, used only while this slave is idle
  logic        hready_hold = 1'b0;
  wire         ahb_hready = ahb_hreadyout & ~hready_hold;

  logic [9:0]  scan_out;

  initial begin
    if ($value$plusargs("period_ns=%f", core_period)) ;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    if ($value$plusargs("phase=%d", phase_tenths)) ;
    #(phase_tenths / 10.0);
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  // The bench drives inputs a quarter period after the rising edge and samples outputs on the
  // falling edge. Verilator lets a process woken by the rising edge see values from either side
  // of it, so nothing in the bench may act on that edge.
  task automatic core_drive_point();
    @(posedge core_clk);
    #(core_period / 4.0);
  endtask

  task automatic hclk_drive_point();
    @(posedge hclk);
    #(HCLK_PERIOD / 4.0);
  endtask

  peqt dut (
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
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (irq)
  );

  // ==========================================================================
  // Reporting
  // ==========================================================================

  task automatic finish_run();
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d failures", test_name, failures);
      $error("%0d checks failed", failures);
    end
    $finish;
  endtask

  task automatic fail(input string message);
    failures++;
    $display("BENCH FAIL %t %s", $realtime, message);
  endtask

  initial begin
    wait (failures >= 25);
    finish_run();
  end

  task automatic note(input string message);
    $display("%t %s", $realtime, message);
  endtask

  // ==========================================================================
  // Pseudo-random sources
  // ==========================================================================

  // Separate generators keep each stream independent of process order
  logic [31:0] ready_random = 32'h1234_5679;
  logic [31:0] gap_random   = 32'h8765_4321;
  logic [31:0] data_random  = 32'h0F1E_2D3C;
  logic [31:0] bus_random   = 32'h5A5A_1234;

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    logic [31:0] next = value;
    next ^= next << 13;
    next ^= next >> 17;
    next ^= next << 5;
    return next;
  endfunction

  // ==========================================================================
  // Bench cases
  // ==========================================================================

  localparam int CASE_WORKLOAD = 0;
  localparam int CASE_RESCUE   = 1;
  localparam int CASE_LONG     = 2;

  localparam int CASE_WORDS   = 1024;
  localparam int CASE_PLAN    = 16;
  localparam int CASE_BEATS   = 256;
  localparam int CASE_TAPS    = 512;
  localparam int CASE_SUMMARY = 8;

  logic [42:0]  case_words   [0:3 * CASE_WORDS - 1];
  logic [127:0] case_plan    [0:3 * CASE_PLAN - 1];
  logic [74:0]  case_results [0:3 * CASE_BEATS - 1];
  logic [47:0]  case_taps    [0:3 * CASE_TAPS - 1];
  logic [31:0]  case_summary [0:3 * CASE_SUMMARY - 1];

  task automatic load_case(input int index, input string name);
    string folder = {"tests/cases/", name, "/"};
    $readmemh({folder, "bursts.hex"},  case_words,   index * CASE_WORDS);
    $readmemh({folder, "plan.hex"},    case_plan,    index * CASE_PLAN);
    $readmemh({folder, "results.hex"}, case_results, index * CASE_BEATS);
    $readmemh({folder, "taps.hex"},    case_taps,    index * CASE_TAPS);
    $readmemh({folder, "summary.hex"}, case_summary, index * CASE_SUMMARY);
    if (case_summary[index * CASE_SUMMARY] === 'x || case_summary[index * CASE_SUMMARY] == 0)
      fail({"case ", name, " did not load"});
  endtask

  function automatic logic [127:0] plan_line(input int c, input int b);
    return case_plan[c * CASE_PLAN + b];
  endfunction

  function automatic int plan_first(input int c, input int b);
    return int'(plan_line(c, b)[127:112]);
  endfunction

  function automatic int plan_count(input int c, input int b);
    return int'(plan_line(c, b)[111:96]);
  endfunction

  function automatic logic [31:0] plan_config(input int c, input int b);
    return plan_line(c, b)[95:64];
  endfunction

  function automatic logic [31:0] plan_energy(input int c, input int b);
    return plan_line(c, b)[63:32];
  endfunction

  function automatic bit plan_failed(input int c, input int b);
    return plan_line(c, b)[28];
  endfunction

  function automatic int plan_rescues(input int c, input int b);
    return int'(plan_line(c, b)[27:24]);
  endfunction

  function automatic int plan_result(input int c, input int b);
    return int'(plan_line(c, b)[15:0]);
  endfunction

  function automatic logic [10:0] plan_tag(input int c, input int b);
    return case_words[c * CASE_WORDS + plan_first(c, b)][42:32];
  endfunction

  function automatic logic [31:0] plan_word(input int c, input int b, input int index);
    return case_words[c * CASE_WORDS + plan_first(c, b) + index][31:0];
  endfunction

  function automatic logic [74:0] result_beat(input int c, input int r, input int k);
    return case_results[c * CASE_BEATS + r * BEATS + k];
  endfunction

  function automatic logic [31:0] result_tap(input int c, input int r, input int t);
    logic [63:0] data = result_beat(c, r, t / 2)[63:0];
    return (t % 2 == 1) ? data[63:32] : data[31:0];
  endfunction

  function automatic int summary(input int c, input int field);
    return int'(case_summary[c * CASE_SUMMARY + field]);
  endfunction

  // ==========================================================================
  // Expected results and tap store
  // ==========================================================================

  localparam int EXPECT_MAX = 1024;

  logic [10:0] expect_tag  [EXPECT_MAX];
  logic [63:0] expect_data [EXPECT_MAX];
  bit          expect_any  [EXPECT_MAX];
  int          expect_head = 0;
  int          expect_tail = 0;

  logic [31:0] tap_model [SLOTS][TAPS];

  task automatic expect_result(input int c, input int r);
    for (int k = 0; k < BEATS; k++) begin
      logic [74:0] beat = result_beat(c, r, k);
      expect_tag[expect_tail % EXPECT_MAX]  = beat[74:64];
      expect_data[expect_tail % EXPECT_MAX] = beat[63:0];
      expect_any[expect_tail % EXPECT_MAX]  = 1'b0;
      expect_tail++;
    end
  endtask

  // A result whose taps no case gives: its tag is checked and its data is kept
  task automatic expect_unknown(input logic [10:0] tag);
    for (int k = 0; k < BEATS; k++) begin
      expect_tag[expect_tail % EXPECT_MAX]  = tag;
      expect_data[expect_tail % EXPECT_MAX] = 'x;
      expect_any[expect_tail % EXPECT_MAX]  = 1'b1;
      expect_tail++;
    end
  endtask

  task automatic flush_expected();
    expect_head = expect_tail;
  endtask

  task automatic unit_model_slot(input int slot);
    for (int t = 0; t < TAPS; t++) tap_model[slot][t] = (t == MAIN_TAP) ? UNIT_TAP : 32'h0;
  endtask

  task automatic unit_model();
    for (int s = 0; s < SLOTS; s++) unit_model_slot(s);
  endtask

  // ==========================================================================
  // Result port monitor and sink
  // ==========================================================================

  localparam int READY_ALWAYS = 0;
  localparam int READY_TOGGLE = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_MOSTLY = 3;
  localparam int READY_LOW    = 4;
  localparam int READY_BUDGET = 5;

  int          ready_mode = READY_ALWAYS;
  longint      ready_budget = 0;

  longint      core_cycles = 0;
  longint      burst_cycles = 0;
  longint      beats_accepted = 0;
  longint      results_accepted = 0;
  longint      last_beat_cycle = 0;
  realtime     last_beat_loaded = 0;
  int          beat_index = 0;
  bit          hold_pending = 1'b0;
  logic [63:0] hold_data;
  logic [10:0] hold_tag;
  logic        hold_last;
  logic [63:0] frame_data [BEATS];
  bit          last_seen = 1'b0;
  logic        next_ready = 1'b0;

  // The last results as delivered, for checks that compare results with each other
  localparam int DELIVERED_MAX = 4;
  logic [63:0] delivered [DELIVERED_MAX][BEATS];

  always @(posedge core_clk) begin
    #(core_period / 4.0);
    result_ready = next_ready;
  end

  always @(negedge core_clk) begin
    int slot;
    core_cycles++;
    if (core_cycles > watchdog_cycles) begin
      fail($sformatf("watchdog: run exceeded %0d core_clk cycles", watchdog_cycles));
      finish_run();
    end

    if (checks_on && core_rst_n === 1'b0) begin
      if (result_valid !== 1'b0) fail("result_valid high in core reset");
      beat_index   = 0;
      hold_pending = 1'b0;
      last_seen    = 1'b0;
    end else if (checks_on) begin
      if (hold_pending && !(result_valid === 1'b1 && result_data === hold_data && result_tag === hold_tag &&
                            result_last === hold_last))
        fail($sformatf("result beat %0d changed while stalled: valid %b tag %h data %h", beat_index,
                       result_valid, result_tag, result_data));
      if (result_valid !== 1'b0 && result_valid !== 1'b1) fail("result_valid unknown");

      if (result_valid === 1'b1) begin
        if (expect_head == expect_tail) begin
          fail($sformatf("result beat with none expected: tag %h data %h", result_tag, result_data));
        end else begin
          if (result_tag !== expect_tag[expect_head % EXPECT_MAX] ||
              (!expect_any[expect_head % EXPECT_MAX] && result_data !== expect_data[expect_head % EXPECT_MAX]))
            fail($sformatf("result %0d beat %0d: tag %h data %h, expected tag %h data %h", results_accepted,
                           beat_index, result_tag, result_data, expect_tag[expect_head % EXPECT_MAX],
                           expect_data[expect_head % EXPECT_MAX]));
          if (result_last !== (beat_index == BEATS - 1))
            fail($sformatf("result_last %b on beat %0d", result_last, beat_index));
        end
        if (beat_index == BEATS - 1 && !last_seen) begin
          last_seen = 1'b1;
          last_beat_loaded = $realtime - core_period / 2.0;
        end
      end

      hold_pending = result_valid === 1'b1 && result_ready === 1'b0;
      hold_data    = result_data;
      hold_tag     = result_tag;
      hold_last    = result_last;

      if (result_valid === 1'b1 && result_ready === 1'b1) begin
        frame_data[beat_index] = expect_any[expect_head % EXPECT_MAX] ? result_data
                                                                      : expect_data[expect_head % EXPECT_MAX];
        delivered[results_accepted % DELIVERED_MAX][beat_index] = result_data;
        if (expect_head != expect_tail) expect_head++;
        beats_accepted++;
        if (beat_index == BEATS - 1) begin
          slot = int'(result_tag[7:0]);
          if (slot < SLOTS) begin
            for (int k = 0; k < BEATS; k++) begin
              tap_model[slot][2 * k]     = frame_data[k][31:0];
              tap_model[slot][2 * k + 1] = frame_data[k][63:32];
            end
          end
          results_accepted++;
          last_beat_cycle = burst_cycles;
          beat_index = 0;
          last_seen  = 1'b0;
        end else begin
          beat_index++;
        end
      end
    end

    case (ready_mode)
      READY_TOGGLE: next_ready = ~result_ready;
      READY_RANDOM: begin
        ready_random = xorshift(ready_random);
        next_ready = ready_random[7];
      end
      READY_MOSTLY: begin
        ready_random = xorshift(ready_random);
        next_ready = ready_random[10:8] != 3'd0;
      end
      READY_LOW:    next_ready = 1'b0;
      READY_BUDGET: next_ready = beats_accepted < ready_budget;
      default:      next_ready = 1'b1;
    endcase
  end

  task automatic wait_drained(input string what);
    longint start = core_cycles;
    while (expect_head != expect_tail) begin
      @(negedge core_clk);
      if (core_cycles - start > 300000) begin
        fail({"results not delivered: ", what});
        return;
      end
    end
  endtask

  // ==========================================================================
  // Burst input driver and monitor
  // ==========================================================================

  // Stamps and windows count this block's own cycles, so they never race the other monitors
  bit          gap_mode = 1'b0;
  longint      words_accepted = 0;
  longint      first_word_cycle = 0;
  longint      last_word_cycle = 0;
  longint      open_cycle = 0;
  longint      close_cycle = 0;
  longint      ready_low_from = 0;
  longint      ready_low_until = 0;

  always @(negedge core_clk) begin
    burst_cycles++;
    if (checks_on) begin
      if (burst_ready !== 1'b0 && burst_ready !== 1'b1) fail("burst_ready unknown");
      if (core_rst_n === 1'b0 && burst_ready !== 1'b0) fail("burst_ready high in core reset");
      if (burst_cycles >= ready_low_from && burst_cycles <= ready_low_until && burst_ready !== 1'b0)
        fail($sformatf("burst_ready high with no buffer free (%0d cycles into the window)",
                       burst_cycles - ready_low_from));
      if (burst_valid === 1'b1 && burst_ready === 1'b1) begin
        if (words_accepted == 0) first_word_cycle = burst_cycles;
        words_accepted++;
        last_word_cycle = burst_cycles;
        if (burst_data[30]) open_cycle = burst_cycles;
        if (burst_data[31]) close_cycle = burst_cycles;
      end
    end
  end

  // Opens a window in which burst_ready must stay low, counted from the last closed burst
  task automatic expect_ready_low(input int first, input int last);
    @(negedge core_clk);
    ready_low_from  = close_cycle + first;
    ready_low_until = close_cycle + last;
  endtask

  realtime     burst_drive_time = -1.0;

  task automatic drive_burst_idle();
    data_random = xorshift(data_random);
    burst_valid = 1'b0;
    burst_data  = data_random;
    burst_tag   = data_random[26:16];
  endtask

  // One process drives every word, so the driving loop is compiled once. Words queued while it
  // is busy follow without a gap.
  localparam int WORD_QUEUE = 4096;

  logic [31:0] queue_word [WORD_QUEUE];
  logic [10:0] queue_tag  [WORD_QUEUE];
  int          words_queued = 0;
  int          words_sent = 0;

  initial begin
    bit accepted;
    forever begin
      wait (words_queued != words_sent);
      if ($realtime != burst_drive_time) core_drive_point();
      while (words_queued != words_sent) begin
        if (gap_mode) begin
          gap_random = xorshift(gap_random);
          if (gap_random[1:0] == 2'd0) begin
            drive_burst_idle();
            repeat (1 + int'(gap_random[3:2])) core_drive_point();
          end
        end
        burst_valid = 1'b1;
        burst_data  = queue_word[words_sent % WORD_QUEUE];
        burst_tag   = queue_tag[words_sent % WORD_QUEUE];
        do begin
          @(negedge core_clk);
          accepted = burst_ready === 1'b1;
          core_drive_point();
        end while (!accepted);
        drive_burst_idle();
        words_sent++;
      end
      burst_drive_time = $realtime;
    end
  end

  task automatic queue_word_only(input logic [31:0] word, input logic [10:0] tag);
    queue_word[words_queued % WORD_QUEUE] = word;
    queue_tag[words_queued % WORD_QUEUE]  = tag;
    words_queued++;
  endtask

  task automatic send_word(input logic [31:0] word, input logic [10:0] tag);
    queue_word_only(word, tag);
    wait (words_sent == words_queued);
  endtask

  // Tags of words after the first are not sampled, so they carry noise
  task automatic send_words(input int c, input int b, input int count, input bit keep_open, input bit new_tag,
                            input logic [10:0] tag);
    for (int i = 0; i < count; i++) begin
      logic [31:0] word = plan_word(c, b, i);
      logic [10:0] word_tag;
      data_random = xorshift(data_random);
      word_tag = data_random[10:0];
      if (i == 0) word_tag = new_tag ? tag : plan_tag(c, b);
      if (keep_open) word[31] = 1'b0;
      queue_word_only(word, word_tag);
    end
    wait (words_sent == words_queued);
  endtask

  task automatic send_burst(input int c, input int b);
    send_words(c, b, plan_count(c, b), 1'b0, 1'b0, 11'd0);
  endtask

  task automatic send_stray(input bit last);
    data_random = xorshift(data_random);
    send_word({last, 1'b0, data_random[29:0]}, data_random[10:0]);
  endtask

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  localparam int XFER_MAX = 32;

  int          xfer_count = 0;
  logic [15:0] xfer_addr  [XFER_MAX];
  logic        xfer_write [XFER_MAX];
  logic [2:0]  xfer_size  [XFER_MAX];
  logic [31:0] xfer_wdata [XFER_MAX];
  logic [31:0] xfer_rdata [XFER_MAX];
  logic        xfer_error [XFER_MAX];
  int          xfer_waits [XFER_MAX];
  realtime     xfer_end   [XFER_MAX];
  int          xfer_check [XFER_MAX];
  logic [31:0] xfer_expect [XFER_MAX];
  string       xfer_what = "";
  bit          xfer_abandoned = 1'b0;
  bit          ahb_now = 1'b0;
  realtime     ahb_drive_time = -1.0;
  longint      hclk_cycles = 0;

  bit          side_done = 1'b0;
  logic        side_error = 1'b0;
  bit          side_abandoned = 1'b0;
  realtime     side_end = 0;

  logic [3:0]  irq_enable_model = 4'h0;
  longint      irq_enable_cycle = 0;

  task automatic xfer_clear();
    xfer_count = 0;
  endtask

  // Responses are checked by the bus process, so each call site stays small
  localparam int CHECK_NONE  = 0;
  localparam int CHECK_OKAY  = 1;
  localparam int CHECK_DATA  = 2;
  localparam int CHECK_ERROR = 3;

  task automatic xfer_add_check(input logic write, input logic [15:0] addr, input logic [31:0] data,
                                input logic [2:0] size, input int check, input logic [31:0] expected);
    xfer_write[xfer_count]  = write;
    xfer_addr[xfer_count]   = addr;
    xfer_wdata[xfer_count]  = data;
    xfer_size[xfer_count]   = size;
    xfer_check[xfer_count]  = check;
    xfer_expect[xfer_count] = expected;
    xfer_count++;
  endtask

  task automatic xfer_add(input logic write, input logic [15:0] addr, input logic [31:0] data,
                          input logic [2:0] size);
    xfer_add_check(write, addr, data, size, CHECK_NONE, 32'h0);
  endtask

  task automatic drive_address(input int index);
    ahb_hsel   = 1'b1;
    ahb_htrans = TRANS_NONSEQ;
    ahb_haddr  = xfer_addr[index];
    ahb_hwrite = xfer_write[index];
    ahb_hsize  = xfer_size[index];
  endtask

  // The idle bus carries noise that the slave must ignore
  task automatic drive_idle();
    bus_random = xorshift(bus_random);
    ahb_hsel   = bus_random[0];
    ahb_htrans = TRANS_IDLE;
    ahb_haddr  = bus_random[23:8];
    ahb_hwrite = bus_random[1];
    ahb_hsize  = SIZE_WORD;
  endtask

  function automatic bit fabric_register(input logic [15:0] addr);
    return addr == REG_ID || addr == REG_STATUS || addr == REG_IRQ_ENABLE;
  endfunction

  // One process runs every transfer list, so the bus loop is compiled once
  int          ahb_requests = 0;
  int          ahb_served = 0;

  initial begin
    int          address_index;
    int          data_index;
    int          stall;
    logic        ready;
    logic        response;
    logic [31:0] read_data;
    realtime     edge_time;
    string       access;
    forever begin
      wait (ahb_requests != ahb_served);
      address_index  = 0;
      data_index     = -1;
      stall          = 0;
      xfer_abandoned = 1'b0;
      for (int i = 0; i < xfer_count; i++) begin
        xfer_waits[i] = 0;
        xfer_error[i] = 1'b0;
        xfer_rdata[i] = 'x;
      end
      if (!ahb_now && $realtime != ahb_drive_time) hclk_drive_point();
      ahb_now = 1'b0;
      drive_address(0);
      forever begin
        @(negedge hclk or negedge hresetn);
        if (hresetn === 1'b1) begin
          ready     = ahb_hready;
          response  = ahb_hresp;
          read_data = ahb_hrdata;
          @(posedge hclk or negedge hresetn);
          edge_time = $realtime;
        end
        if (hresetn !== 1'b1) begin
          xfer_abandoned = 1'b1;
          ahb_hsel   = 1'b0;
          ahb_htrans = TRANS_IDLE;
          break;
        end
        #(HCLK_PERIOD / 4.0);
        if (ready === 1'b1) begin
          if (data_index >= 0) begin
            xfer_rdata[data_index] = read_data;
            xfer_error[data_index] = response;
            xfer_end[data_index]   = edge_time;
            if (fabric_register(xfer_addr[data_index]) && xfer_size[data_index] == SIZE_WORD &&
                response === 1'b0 && xfer_waits[data_index] != 0)
              fail($sformatf("fabric register %h answered after %0d wait states", xfer_addr[data_index],
                             xfer_waits[data_index]));
            if (xfer_addr[data_index] == REG_IRQ_ENABLE && xfer_write[data_index] && response === 1'b0) begin
              irq_enable_model = xfer_wdata[data_index][3:0];
              irq_enable_cycle = hclk_cycles;
            end
          end
          data_index = -1;
          if (address_index < xfer_count) begin
            data_index = address_index;
            bus_random = xorshift(bus_random);
            ahb_hwdata = xfer_write[data_index] ? xfer_wdata[data_index] : bus_random;
            address_index++;
            if (address_index < xfer_count) drive_address(address_index);
            else drive_idle();
          end
          if (data_index < 0) break;
          stall = 0;
        end else begin
          if (data_index >= 0) xfer_waits[data_index]++;
          stall++;
          if (stall > 20000) begin
            fail($sformatf("AHB transfer to %h hung", xfer_addr[data_index]));
            drive_idle();
            break;
          end
        end
      end
      ahb_drive_time = $realtime;
      for (int i = 0; i < xfer_count && !xfer_abandoned; i++) begin
        access = $sformatf("%s: %s of %h (size %0d)", xfer_what, xfer_write[i] ? "write" : "read", xfer_addr[i],
                           xfer_size[i]);
        case (xfer_check[i])
          CHECK_OKAY, CHECK_DATA: begin
            if (xfer_error[i] !== 1'b0) fail({access, " ended with ERROR"});
            else if (xfer_check[i] == CHECK_DATA && xfer_rdata[i] !== xfer_expect[i])
              fail($sformatf("%s returned %h, expected %h", access, xfer_rdata[i], xfer_expect[i]));
          end
          CHECK_ERROR: if (xfer_error[i] !== 1'b1) fail({access, " was not answered with ERROR"});
          default: ;
        endcase
      end
      ahb_served++;
    end
  end

  task automatic ahb_run();
    if (ahb_requests != ahb_served) fail("AHB master used by two threads");
    ahb_requests++;
    wait (ahb_served == ahb_requests);
  endtask

  task automatic ahb_check(input string what);
    xfer_what = what;
    ahb_run();
  endtask

  task automatic read_value(input logic [15:0] addr, output logic [31:0] data);
    xfer_clear();
    xfer_add_check(1'b0, addr, 32'h0, SIZE_WORD, CHECK_OKAY, 32'h0);
    ahb_check("poll");
    data = xfer_rdata[0];
  endtask

  task automatic read_check(input logic [15:0] addr, input logic [31:0] expected, input string what);
    xfer_clear();
    xfer_add_check(1'b0, addr, 32'h0, SIZE_WORD, CHECK_DATA, expected);
    ahb_check(what);
  endtask

  task automatic write_check(input logic [15:0] addr, input logic [31:0] data, input string what);
    xfer_clear();
    xfer_add_check(1'b1, addr, data, SIZE_WORD, CHECK_OKAY, 32'h0);
    ahb_check(what);
  endtask

  task automatic error_check(input logic write, input logic [15:0] addr, input logic [2:0] size, input string what);
    xfer_clear();
    xfer_add_check(write, addr, 32'hFFFF_FFFF, size, CHECK_ERROR, 32'h0);
    ahb_check(what);
  endtask

  function automatic logic [15:0] tap_address(input int slot, input int t);
    return TAP_WINDOW + 16'(slot * 'h80) + 16'(t * 4);
  endfunction

  task automatic hclk_wait(input int cycles);
    repeat (cycles) @(posedge hclk);
  endtask

  // ==========================================================================
  // AHB-Lite protocol checks
  // ==========================================================================

  bit phase_active = 1'b0;
  bit phase_write = 1'b0;
  bit error_first = 1'b0;

  always @(negedge hclk) begin
    hclk_cycles++;
    if (checks_on) begin
      if (hresetn === 1'b0) begin
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) fail("fabric reset: response is not ready and OKAY");
        if (irq !== 1'b0) fail("irq high in fabric reset");
        phase_active = 1'b0;
        error_first  = 1'b0;
      end else begin
        if (irq !== 1'b0 && irq !== 1'b1) fail("irq unknown");
        if (irq_enable_model == 4'h0 && hclk_cycles > irq_enable_cycle + 3 && irq !== 1'b0)
          fail("irq high with every interrupt disabled");
        if (!phase_active) begin
          if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
            fail($sformatf("response without a transfer: hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
        end else begin
          case ({ahb_hreadyout, ahb_hresp})
            2'b00: if (error_first) fail("ERROR response not completed in its second cycle");
            2'b01: begin
              if (error_first) fail("ERROR first cycle repeated");
              if (ahb_hrdata !== 32'h0) fail($sformatf("hrdata %h in an ERROR response", ahb_hrdata));
              error_first = 1'b1;
            end
            2'b11: begin
              if (!error_first) fail("one-cycle ERROR response");
              if (ahb_hrdata !== 32'h0) fail($sformatf("hrdata %h in an ERROR response", ahb_hrdata));
              error_first = 1'b0;
            end
            2'b10: begin
              if (error_first) fail("ERROR response ended as OKAY");
              if (phase_write && ahb_hrdata !== 32'h0) fail($sformatf("hrdata %h on a write", ahb_hrdata));
            end
            default: fail("response signals unknown");
          endcase
        end
        if (ahb_hready === 1'b1) begin
          phase_active = ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1;
          phase_write  = ahb_hwrite === 1'b1;
        end
      end
    end
  end

  always @(negedge hresetn) begin
    irq_enable_model = 4'h0;
    irq_enable_cycle = hclk_cycles;
  end

  // ==========================================================================
  // Register helpers
  // ==========================================================================

  logic [31:0] current_config = CONFIG_RESET;
  logic [31:0] current_energy = START_ENERGY_RESET;
  int          bursts_expected = 0;
  int          results_expected = 0;
  int          failed_expected = 0;
  int          rescues_expected = 0;
  int          overflows_expected = 0;

  task automatic apply_config(input logic [31:0] config_value, input logic [31:0] energy);
    xfer_clear();
    xfer_add_check(1'b1, REG_CONFIG, config_value, SIZE_WORD, CHECK_OKAY, 32'h0);
    xfer_add_check(1'b1, REG_START_ENERGY, energy, SIZE_WORD, CHECK_OKAY, 32'h0);
    ahb_check("configuration");
    current_config = config_value;
    current_energy = energy;
  endtask

  task automatic check_counts(input string what);
    read_check(REG_BURST_COUNTS, {16'(failed_expected), 16'(results_expected)}, {what, ": BURST_COUNTS"});
    read_check(REG_EVENT_COUNTS, {16'(overflows_expected), 16'(rescues_expected)}, {what, ": EVENT_COUNTS"});
  endtask

  task automatic check_last_burst(input logic [10:0] tag, input int rescues, input bit failed, input string what);
    read_check(REG_LAST_BURST, {1'b1, 6'd0, failed, 4'd0, 4'(rescues), 5'd0, tag}, {what, ": LAST_BURST"});
  endtask

  task automatic check_status(input logic [3:0] flags, input string what);
    read_check(REG_STATUS, {28'd0, flags}, {what, ": STATUS"});
  endtask

  task automatic check_irq(input bit expected, input string what);
    hclk_wait(3);
    @(negedge hclk);
    if (irq !== expected) fail($sformatf("%s: irq %b, expected %b", what, irq, expected));
  endtask

  // Polls BURST_COUNTS until the given number of bursts has ended
  task automatic wait_ended(input int count, input string what);
    logic [31:0] value;
    longint      start = core_cycles;
    forever begin
      read_value(REG_BURST_COUNTS, value);
      if (int'(value[15:0]) + int'(value[31:16]) >= count) break;
      if (core_cycles - start > 300000) begin
        fail({what, ": bursts did not end"});
        return;
      end
      hclk_wait(20);
    end
    if (int'(value[15:0]) + int'(value[31:16]) != count)
      fail($sformatf("%s: %0d bursts ended, expected %0d", what, int'(value[15:0]) + int'(value[31:16]), count));
  endtask

  // Polls CORE_STATUS until the trainer has taken a burst
  task automatic wait_training(input string what);
    logic [31:0] value = 32'h0;
    for (int i = 0; i < 40 && value[0] !== 1'b1; i++) read_value(REG_CORE_STATUS, value);
    if (value[0] !== 1'b1) fail({what, ": CORE_STATUS never showed training busy"});
  endtask

  // Queues a planned burst, waiting first if it needs a new configuration
  task automatic queue_burst(input int c, input int b);
    if (plan_config(c, b) != current_config || plan_energy(c, b) != current_energy) begin
      if (bursts_expected > 0) wait_ended(bursts_expected, "configuration change");
      apply_config(plan_config(c, b), plan_energy(c, b));
    end
    if (!plan_failed(c, b)) begin
      expect_result(c, plan_result(c, b));
      results_expected++;
    end else begin
      failed_expected++;
    end
    rescues_expected += plan_rescues(c, b);
    bursts_expected++;
    send_burst(c, b);
  endtask

  // Reads one slot with 24 back-to-back transfers and compares with the model
  task automatic check_slot(input int slot, input string what);
    xfer_clear();
    for (int t = 0; t < TAPS; t++)
      xfer_add_check(1'b0, tap_address(slot, t), 32'h0, SIZE_WORD, CHECK_DATA, tap_model[slot][t]);
    ahb_check($sformatf("%s, slot %0d", what, slot));
  endtask

  // Compares the model with the case's final taps, then reads those slots
  task automatic check_case_taps(input int c, input string what);
    int lines = summary(c, 5);
    for (int i = 0; i < lines; i++) begin
      logic [47:0] line = case_taps[c * CASE_TAPS + i];
      int slot = int'(line[47:40]);
      int t = int'(line[39:32]);
      if (tap_model[slot][t] !== line[31:0])
        fail($sformatf("%s: slot %0d tap %0d delivered as %h, case taps give %h", what, slot, t,
                       tap_model[slot][t], line[31:0]));
      if (t == TAPS - 1) check_slot(slot, what);
    end
  endtask

  task automatic check_unit_slot(input int slot, input string what);
    for (int t = 0; t < TAPS; t++)
      if (tap_model[slot][t] !== ((t == MAIN_TAP) ? UNIT_TAP : 32'h0))
        fail($sformatf("%s: model of slot %0d is not unit taps", what, slot));
    check_slot(slot, what);
  endtask

  // ==========================================================================
  // Reset sequences
  // ==========================================================================

  realtime core_release_time = 0;

  task automatic wait_tap_init(input string what);
    int cycles = 0;
    while (burst_ready !== 1'b1) begin
      @(negedge core_clk);
      cycles++;
      if (cycles > 601) begin
        fail({what, ": burst_ready still low 600 core_clk cycles after core reset release"});
        return;
      end
    end
  endtask

  task automatic power_on();
    // Resets start high and fall after time zero, so that every asynchronous
    // reset sees an edge, behind clock gates too
    #1;
    core_rst_n = 1'b0;
    hresetn    = 1'b0;
    drive_burst_idle();
    drive_idle();
    hclk_wait(3);
    checks_on = 1'b1;
    hclk_wait(3);
    #1.3 hresetn = 1'b1;
    repeat (3) @(posedge core_clk);
    #2.1 core_rst_n = 1'b1;
    core_release_time = $realtime;
    unit_model();
    wait_tap_init("power-on");
    hclk_wait(4);
  endtask

  task automatic reset_expectations();
    current_config     = CONFIG_RESET;
    current_energy     = START_ENERGY_RESET;
    bursts_expected    = 0;
    results_expected   = 0;
    failed_expected    = 0;
    rescues_expected   = 0;
    overflows_expected = 0;
    flush_expected();
    unit_model();
  endtask

  task automatic check_idle_ready(input string what);
    repeat (4) @(negedge core_clk);
    if (burst_ready !== 1'b1) fail({what, ": burst_ready low with both buffers free"});
    read_check(REG_CORE_STATUS, 32'h0, {what, ": CORE_STATUS"});
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  task automatic run_workload();
    longint span;
    int     symbols = summary(CASE_WORKLOAD, 6);
    int     figure;
    watchdog_cycles = 250000;
    ready_mode = READY_MOSTLY;
    write_check(REG_IRQ_ENABLE, 32'h1, "enable done interrupt");
    check_status(4'h0, "before traffic");
    check_irq(1'b0, "before traffic");
    apply_config(plan_config(CASE_WORKLOAD, 0), plan_energy(CASE_WORKLOAD, 0));

    words_accepted = 0;
    for (int b = 0; b < summary(CASE_WORKLOAD, 0); b++) queue_burst(CASE_WORKLOAD, b);
    wait_drained("workload");
    span = last_beat_cycle - first_word_cycle;
    figure = int'((span + symbols - 1) / symbols);
    $display("FIGURE symbol_cycles %0d", figure);
    note($sformatf("workload: %0d cycles for %0d symbols", span, symbols));

    if (results_accepted != summary(CASE_WORKLOAD, 2) / BEATS)
      fail($sformatf("workload: %0d results, expected %0d", results_accepted, summary(CASE_WORKLOAD, 2) / BEATS));
    wait_ended(bursts_expected, "workload");
    check_counts("workload");
    check_last_burst(plan_tag(CASE_WORKLOAD, 7), 0, 1'b0, "workload");
    hclk_wait(6);
    check_status(4'h1, "workload");
    check_irq(1'b1, "workload");
    check_case_taps(CASE_WORKLOAD, "workload taps");
    check_unit_slot(1, "untouched slot");
    read_check(tap_address(158, MAIN_TAP), UNIT_TAP, "untouched slot 158");
    check_idle_ready("workload");
  endtask

  // ==========================================================================
  // Run: rescue
  // ==========================================================================

  // A burst that diverges after symbol 16 is rescued from the checkpoint taken before symbol 16,
  // and its equalizer is then held for 24 symbols (specification, section 4). One that ends
  // inside the hold therefore compounds the checkpoint's equalizer, which is exactly what a
  // burst of its first 16 words ends with. No case gives these taps, so the two results are
  // compared with each other. Under this configuration the first 40 words of workload burst 0
  // diverge after symbol 16.
  localparam logic [31:0] RESTORE_CONFIG    = 32'h0000_0302;
  localparam logic [31:0] RESTORE_ENERGY    = 32'h0001_0000;
  localparam int          RESTORE_WORDS     = 40;
  localparam int          CHECKPOINT_SYMBOL = 16;

  // The first words of a planned burst, the last of them with the last flag
  task automatic send_prefix(input int c, input int b, input int count, input logic [10:0] tag);
    for (int i = 0; i < count; i++) begin
      logic [31:0] word = plan_word(c, b, i);
      data_random = xorshift(data_random);
      word[31] = i == count - 1;
      queue_word_only(word, (i == 0) ? tag : data_random[10:0]);
    end
    wait (words_sent == words_queued);
  endtask

  task automatic check_checkpoint_restore();
    logic [10:0] prefix_tag  = 11'h109;
    logic [10:0] rescued_tag = 11'h20A;
    logic [31:0] value;
    longint      prefix_frame;
    apply_config(RESTORE_CONFIG, RESTORE_ENERGY);

    expect_unknown(prefix_tag);
    results_expected++;
    bursts_expected++;
    send_prefix(CASE_WORKLOAD, 0, CHECKPOINT_SYMBOL, prefix_tag);
    wait_ended(bursts_expected, "checkpoint prefix");
    wait_drained("checkpoint prefix");
    check_last_burst(prefix_tag, 0, 1'b0, "checkpoint prefix");
    prefix_frame = results_accepted - 1;

    expect_unknown(rescued_tag);
    results_expected++;
    bursts_expected++;
    send_prefix(CASE_WORKLOAD, 0, RESTORE_WORDS, rescued_tag);
    wait_ended(bursts_expected, "rescue from a checkpoint");
    wait_drained("rescue from a checkpoint");
    read_value(REG_LAST_BURST, value);
    if (value !== {1'b1, 6'd0, 1'b0, 4'd0, value[19:16], 5'd0, rescued_tag})
      fail($sformatf("rescue from a checkpoint: LAST_BURST %h", value));
    else if (value[19:16] == 4'd0)
      fail("rescue from a checkpoint: the burst was not rescued, so nothing was restored");
    rescues_expected += int'(value[19:16]);

    for (int k = 0; k < BEATS; k++)
      if (delivered[(prefix_frame + 1) % DELIVERED_MAX][k] !== delivered[prefix_frame % DELIVERED_MAX][k])
        fail($sformatf("rescue from a checkpoint: beat %0d is %h, the first %0d words gave %h", k,
                       delivered[(prefix_frame + 1) % DELIVERED_MAX][k], CHECKPOINT_SYMBOL,
                       delivered[prefix_frame % DELIVERED_MAX][k]));
    check_counts("rescue from a checkpoint");
    check_slot(int'(prefix_tag[7:0]), "checkpoint prefix");
    check_slot(int'(rescued_tag[7:0]), "rescue from a checkpoint");
  endtask

  task automatic run_rescue();
    logic [3:0] masks [5] = '{4'h2, 4'h2, 4'h4, 4'h4, 4'h1};
    watchdog_cycles = 250000;
    ready_mode = READY_MOSTLY;
    for (int b = 0; b < summary(CASE_RESCUE, 0); b++) begin
      string      what = $sformatf("rescue burst %0d", b);
      logic [3:0] flags;
      write_check(REG_IRQ_ENABLE, {28'd0, masks[b]}, what);
      queue_burst(CASE_RESCUE, b);
      wait_ended(bursts_expected, what);
      wait_drained(what);
      check_last_burst(plan_tag(CASE_RESCUE, b), plan_rescues(CASE_RESCUE, b), plan_failed(CASE_RESCUE, b), what);
      check_counts(what);
      flags = 4'h0;
      flags[EVENT_DONE]   = !plan_failed(CASE_RESCUE, b);
      flags[EVENT_FAILED] = plan_failed(CASE_RESCUE, b);
      flags[EVENT_RESCUE] = plan_rescues(CASE_RESCUE, b) != 0;
      hclk_wait(6);
      check_status(flags, what);
      check_irq((flags & masks[b]) != 4'h0, what);
      write_check(REG_EVENT_CLEAR, {28'd0, flags}, what);
      hclk_wait(3);
      check_status(4'h0, {what, " after clear"});
      check_irq(1'b0, {what, " after clear"});
    end
    if (failed_expected != summary(CASE_RESCUE, 3) || rescues_expected != summary(CASE_RESCUE, 4))
      fail("rescue: plan and summary disagree");
    check_case_taps(CASE_RESCUE, "rescue taps");
    check_unit_slot(7, "slot of a failed burst");
    check_unit_slot(8, "slot of a failed burst");
    check_checkpoint_restore();
    check_idle_ready("rescue");
  endtask

  // ==========================================================================
  // Run: long burst and full buffers
  // ==========================================================================

  task automatic run_long();
    longint closed;
    longint taken;
    watchdog_cycles = 300000;
    ready_mode = READY_ALWAYS;
    write_check(REG_IRQ_ENABLE, 32'h8, "enable overflow interrupt");

    // Long burst, then a short one that fills the second buffer
    queue_burst(CASE_LONG, 0);
    overflows_expected += plan_count(CASE_LONG, 0) - 512;
    queue_burst(CASE_LONG, 1);
    expect_ready_low(2, 500);
    closed = close_cycle;
    repeat (100) @(posedge core_clk);

    // A third burst waits for the buffer of the long one
    expect_result(CASE_WORKLOAD, 0);
    results_expected++;
    bursts_expected++;
    send_burst(CASE_WORKLOAD, 0);
    taken = open_cycle;
    note($sformatf("long: third burst taken %0d cycles after the buffers filled", taken - closed));
    read_check(REG_EVENT_COUNTS, {16'(overflows_expected), 16'(0)}, "overflow per discarded word");
    hclk_wait(6);
    if (irq !== 1'b1) fail("long: irq low after overflow events");

    wait_drained("long");
    wait_ended(bursts_expected, "long");
    check_counts("long");
    check_last_burst(plan_tag(CASE_WORKLOAD, 0), 0, 1'b0, "long");
    check_status(4'h9, "long");
    check_case_taps(CASE_LONG, "long taps");
    check_slot(3, "third burst taps");
    check_idle_ready("long");
  endtask

  // ==========================================================================
  // Runs: result port backpressure
  // ==========================================================================

  task automatic run_backpressure(input int mode);
    int bursts [4] = '{0, 1, 2, 5};
    watchdog_cycles = 200000;
    ready_mode = mode;
    gap_mode = mode == READY_RANDOM;
    apply_config(plan_config(CASE_WORKLOAD, 0), plan_energy(CASE_WORKLOAD, 0));
    for (int i = 0; i < 4; i++) queue_burst(CASE_WORKLOAD, bursts[i]);
    wait_drained("backpressure");
    if (beats_accepted != 4 * BEATS) fail($sformatf("backpressure: %0d beats accepted", beats_accepted));
    gap_mode = 1'b0;
    wait_ended(bursts_expected, "backpressure");
    check_counts("backpressure");
    check_slot(3, "backpressure taps");
    check_slot(17, "backpressure taps");
    check_idle_ready("backpressure");
  endtask

  // ==========================================================================
  // Run: capture rules
  // ==========================================================================

  task automatic run_capture_rules();
    watchdog_cycles = 200000;
    ready_mode = READY_ALWAYS;
    apply_config(plan_config(CASE_WORKLOAD, 0), plan_energy(CASE_WORKLOAD, 0));
    write_check(REG_IRQ_ENABLE, 32'h8, "enable overflow interrupt");

    // Words with no burst open
    words_accepted = 0;
    send_stray(1'b0);
    send_stray(1'b1);
    send_stray(1'b0);
    if (last_word_cycle - first_word_cycle != 2) fail("stray words were not accepted back to back");
    overflows_expected += 3;
    check_counts("stray words");
    hclk_wait(6);
    check_status(4'h8, "stray words");
    check_irq(1'b1, "stray words");
    write_check(REG_EVENT_CLEAR, 32'h8, "clear overflow");

    // Bursts of slots 160 and 255
    send_words(CASE_WORKLOAD, 3, plan_count(CASE_WORKLOAD, 3), 1'b0, 1'b1, 11'h0A0);
    send_words(CASE_WORKLOAD, 4, plan_count(CASE_WORKLOAD, 4), 1'b0, 1'b1, 11'h7FF);
    overflows_expected += 2;
    repeat (200) @(posedge core_clk);
    check_counts("slot out of range");
    read_check(REG_CORE_STATUS, 32'h0, "discarded bursts are not trained");
    read_check(REG_LAST_BURST, 32'h0, "discarded bursts do not end");

    // Open bursts cut by a first word, one past 512 words
    send_words(CASE_LONG, 0, 519, 1'b1, 1'b0, 11'd0);
    overflows_expected += 519 - 512;
    send_words(CASE_WORKLOAD, 1, 30, 1'b1, 1'b0, 11'd0);
    overflows_expected += 1;
    check_counts("open burst past 512 words");
    queue_burst(CASE_WORKLOAD, 0);
    overflows_expected += 1;

    // Second buffer full while the first trains
    queue_burst(CASE_WORKLOAD, 1);
    expect_ready_low(2, 200);
    queue_burst(CASE_WORKLOAD, 2);
    if (open_cycle <= ready_low_until) fail("first word taken with no buffer free");
    wait_ended(bursts_expected, "capture rules");
    wait_drained("capture rules");
    check_counts("open burst cut");

    // A burst captured into the free buffer while the other one trains
    queue_burst(CASE_WORKLOAD, 3);
    wait_training("capture during training");
    queue_burst(CASE_WORKLOAD, 4);
    read_check(REG_CORE_STATUS, 32'h1, "second burst captured during training");
    wait_ended(bursts_expected, "capture during training");
    wait_drained("capture during training");
    check_counts("capture during training");

    // One-word burst, then a lone last word
    send_word(plan_word(CASE_WORKLOAD, 6, 0) | 32'hC000_0000, 11'h064);
    send_stray(1'b1);
    bursts_expected++;
    failed_expected++;
    overflows_expected += 1;
    wait_ended(bursts_expected, "one-word burst");
    check_last_burst(11'h064, 0, 1'b1, "one-word burst");
    check_counts("one-word burst");
    hclk_wait(6);
    check_status(4'hB, "capture rules");
    check_slot(3, "capture rules taps");
    check_slot(17, "capture rules taps");
    check_slot(42, "capture rules taps");
    check_slot(159, "capture rules taps");
    check_unit_slot(100, "one-word burst slot");
    check_idle_ready("capture rules");
  endtask

  // ==========================================================================
  // Run: AHB-Lite slave and registers
  // ==========================================================================

  task automatic check_reset_values(input string what);
    read_check(REG_ID, ID_VALUE, what);
    read_check(REG_STATUS, 32'h0, what);
    read_check(REG_EVENT_CLEAR, 32'h0, what);
    read_check(REG_CONFIG, CONFIG_RESET, what);
    read_check(REG_START_ENERGY, START_ENERGY_RESET, what);
    read_check(REG_SLOT_CLEAR, 32'h0, what);
    read_check(REG_LAST_BURST, 32'h0, what);
    read_check(REG_BURST_COUNTS, 32'h0, what);
    read_check(REG_EVENT_COUNTS, 32'h0, what);
  endtask

  task automatic run_ahb();
    logic [15:0] unmapped [16] = '{16'h000C, 16'h0030, 16'h0034, 16'h003C, 16'h0100, 16'h0FFC, 16'h1060,
                                   16'h107C, 16'h10E0, 16'h5FE0, 16'h6000, 16'h6004, 16'h7FFC, 16'h8000,
                                   16'hC02C, 16'hFFFC};
    logic [15:0] read_only [8] = '{REG_ID, REG_STATUS, REG_LAST_BURST, REG_BURST_COUNTS, REG_EVENT_COUNTS,
                                   REG_CORE_STATUS, tap_address(0, 0), tap_address(159, 23)};
    int          changed;
    watchdog_cycles = 250000;
    ready_mode = READY_ALWAYS;

    // Reset values
    check_reset_values("reset value");
    read_check(REG_IRQ_ENABLE, 32'h0, "reset value");
    read_check(REG_CORE_STATUS, 32'h0, "reset value");
    check_unit_slot(0, "tap reset value");
    check_unit_slot(159, "tap reset value");
    read_check(tap_address(81, 7), UNIT_TAP, "tap reset value");
    read_check(tap_address(81, 6), 32'h0, "tap reset value");

    // Access types and unused bits
    write_check(REG_IRQ_ENABLE, 32'hFFFF_FFFF, "IRQ_ENABLE");
    read_check(REG_IRQ_ENABLE, 32'h0000_000F, "IRQ_ENABLE unused bits");
    write_check(REG_IRQ_ENABLE, 32'h0000_0005, "IRQ_ENABLE");
    read_check(REG_IRQ_ENABLE, 32'h0000_0005, "IRQ_ENABLE");
    write_check(REG_IRQ_ENABLE, 32'h0000_000A, "IRQ_ENABLE");
    read_check(REG_IRQ_ENABLE, 32'h0000_000A, "IRQ_ENABLE");
    write_check(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE");
    write_check(REG_CONFIG, 32'hFFFF_FFFF, "CONFIG");
    read_check(REG_CONFIG, 32'h0000_0F0F, "CONFIG unused bits");
    write_check(REG_CONFIG, 32'h0000_0A05, "CONFIG");
    read_check(REG_CONFIG, 32'h0000_0A05, "CONFIG");
    write_check(REG_START_ENERGY, 32'hFFFF_FFFF, "START_ENERGY");
    read_check(REG_START_ENERGY, 32'hFFFF_FFFF, "START_ENERGY");
    write_check(REG_START_ENERGY, 32'h0, "START_ENERGY");
    read_check(REG_START_ENERGY, 32'h0, "START_ENERGY");
    write_check(REG_EVENT_CLEAR, 32'hFFFF_FFFF, "EVENT_CLEAR");
    read_check(REG_EVENT_CLEAR, 32'h0, "EVENT_CLEAR reads zero");
    write_check(REG_SLOT_CLEAR, 32'd159, "SLOT_CLEAR");
    write_check(REG_SLOT_CLEAR, 32'h0000_0100, "SLOT_CLEAR unused bits");
    read_check(REG_SLOT_CLEAR, 32'h0, "SLOT_CLEAR reads zero");
    foreach (read_only[i]) error_check(1'b1, read_only[i], SIZE_WORD, "write to a read-only address");
    read_check(REG_ID, ID_VALUE, "after writes to read-only registers");
    read_check(REG_STATUS, 32'h0, "after writes to read-only registers");
    read_check(REG_LAST_BURST, 32'h0, "after writes to read-only registers");
    read_check(REG_BURST_COUNTS, 32'h0, "after writes to read-only registers");
    read_check(REG_EVENT_COUNTS, 32'h0, "after writes to read-only registers");
    read_check(REG_CORE_STATUS, 32'h0, "after writes to read-only registers");
    read_check(tap_address(0, 0), 32'h0, "after a write to the tap window");
    read_check(tap_address(159, 23), 32'h0, "after a write to the tap window");

    // Causes of ERROR
    write_check(REG_CONFIG, CONFIG_RESET, "CONFIG");
    write_check(REG_IRQ_ENABLE, 32'h3, "IRQ_ENABLE");
    error_check(1'b1, REG_SLOT_CLEAR, SIZE_WORD, "SLOT_CLEAR of slot 255");
    xfer_clear();
    xfer_add_check(1'b1, REG_SLOT_CLEAR, 32'd160, SIZE_WORD, CHECK_ERROR, 32'h0);
    xfer_add_check(1'b1, REG_SLOT_CLEAR, 32'h0000_01A0, SIZE_WORD, CHECK_ERROR, 32'h0);
    ahb_check("SLOT_CLEAR of slot 160");
    foreach (unmapped[i]) begin
      error_check(1'b0, unmapped[i], SIZE_WORD, "unmapped address");
      error_check(1'b1, unmapped[i], SIZE_WORD, "unmapped address");
    end
    error_check(1'b0, REG_ID, SIZE_BYTE, "byte read");
    error_check(1'b0, REG_IRQ_ENABLE, SIZE_HALF, "halfword read");
    error_check(1'b0, REG_CONFIG, SIZE_DOUBLE, "doubleword read");
    error_check(1'b0, tap_address(3, 7), SIZE_BYTE, "byte tap read");
    error_check(1'b1, REG_IRQ_ENABLE, SIZE_BYTE, "byte write");
    error_check(1'b1, REG_CONFIG, SIZE_HALF, "halfword write");
    error_check(1'b1, REG_START_ENERGY, 3'b100, "wide write");
    error_check(1'b0, REG_ID + 16'd2, SIZE_WORD, "misaligned read");
    error_check(1'b0, REG_CONFIG + 16'd1, SIZE_WORD, "misaligned read");
    error_check(1'b0, tap_address(5, 3) + 16'd3, SIZE_WORD, "misaligned tap read");
    error_check(1'b1, REG_IRQ_ENABLE + 16'd1, SIZE_WORD, "misaligned write");
    error_check(1'b1, REG_CONFIG + 16'd2, SIZE_WORD, "misaligned write");
    error_check(1'b1, REG_START_ENERGY + 16'd3, SIZE_WORD, "misaligned write");
    read_check(REG_IRQ_ENABLE, 32'h3, "after erroneous writes");
    read_check(REG_CONFIG, CONFIG_RESET, "after erroneous writes");
    read_check(REG_START_ENERGY, 32'h0, "after erroneous writes");

    // IDLE, BUSY, deselected and stretched transfers
    hclk_drive_point();
    ahb_hsel   = 1'b1;
    ahb_htrans = TRANS_IDLE;
    ahb_hwrite = 1'b1;
    ahb_haddr  = REG_IRQ_ENABLE;
    hclk_drive_point();
    ahb_hwdata = 32'hF;
    ahb_htrans = TRANS_BUSY;
    hclk_drive_point();
    ahb_hsel   = 1'b0;
    ahb_htrans = TRANS_NONSEQ;
    hclk_drive_point();
    ahb_hsel    = 1'b1;
    hready_hold = 1'b1;
    repeat (3) hclk_drive_point();
    hready_hold = 1'b0;
    drive_idle();
    read_check(REG_IRQ_ENABLE, 32'h3, "IDLE, BUSY, deselected and stretched writes are ignored");

    // Back-to-back transfers
    xfer_clear();
    xfer_add_check(1'b1, REG_CONFIG, 32'h0000_030F, SIZE_WORD, CHECK_OKAY, 32'h0);
    xfer_add_check(1'b1, REG_START_ENERGY, 32'h1234_5678, SIZE_WORD, CHECK_OKAY, 32'h0);
    xfer_add_check(1'b1, REG_CONFIG, 32'h0000_0105, SIZE_WORD, CHECK_OKAY, 32'h0);
    xfer_add_check(1'b0, REG_CONFIG, 32'h0, SIZE_WORD, CHECK_DATA, 32'h0000_0105);
    xfer_add_check(1'b0, REG_START_ENERGY, 32'h0, SIZE_WORD, CHECK_DATA, 32'h1234_5678);
    xfer_add_check(1'b1, REG_IRQ_ENABLE, 32'h0000_0006, SIZE_WORD, CHECK_OKAY, 32'h0);
    xfer_add_check(1'b0, REG_IRQ_ENABLE, 32'h0, SIZE_WORD, CHECK_DATA, 32'h0000_0006);
    xfer_add_check(1'b1, REG_ID, 32'h0, SIZE_WORD, CHECK_ERROR, 32'h0);
    xfer_add_check(1'b0, REG_ID, 32'h0, SIZE_WORD, CHECK_DATA, ID_VALUE);
    xfer_add_check(1'b1, 16'h0040, 32'h0, SIZE_WORD, CHECK_ERROR, 32'h0);
    xfer_add_check(1'b0, REG_CONFIG, 32'h0, SIZE_WORD, CHECK_DATA, 32'h0000_0105);
    xfer_add_check(1'b1, REG_START_ENERGY, 32'h0040_0000, SIZE_WORD, CHECK_OKAY, 32'h0);
    xfer_add_check(1'b0, REG_START_ENERGY, 32'h0, SIZE_WORD, CHECK_DATA, 32'h0040_0000);
    xfer_add_check(1'b1, REG_IRQ_ENABLE, 32'h0, SIZE_WORD, CHECK_OKAY, 32'h0);
    ahb_check("back-to-back transfers");

    // Start energy written during training applies to the next burst
    apply_config(plan_config(CASE_RESCUE, 0), plan_energy(CASE_RESCUE, 0));
    write_check(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE");
    queue_burst(CASE_RESCUE, 0);
    wait_training("first rescue burst");
    write_check(REG_START_ENERGY, plan_energy(CASE_RESCUE, 1), "START_ENERGY during training");
    current_energy = plan_energy(CASE_RESCUE, 1);
    read_check(tap_address(6, MAIN_TAP), UNIT_TAP, "tap read during training");
    read_check(tap_address(5, 0), 32'h0, "tap read of the training slot");
    wait_ended(bursts_expected, "start energy during training");
    check_last_burst(plan_tag(CASE_RESCUE, 0), plan_rescues(CASE_RESCUE, 0), 1'b1, "old start energy kept");

    // CONFIG written during training, and tap reads during backpressure
    ready_mode = READY_LOW;
    queue_burst(CASE_RESCUE, 1);
    wait_training("second rescue burst");
    write_check(REG_CONFIG, plan_config(CASE_RESCUE, 4), "CONFIG during training");
    current_config = plan_config(CASE_RESCUE, 4);
    while (result_valid !== 1'b1) @(negedge core_clk);
    read_check(tap_address(4, MAIN_TAP), UNIT_TAP, "tap read of another bank during backpressure");
    changed = TAPS - 1;
    while (changed > 0 && result_tap(CASE_RESCUE, 0, changed) == 32'h0) changed--;
    side_done = 1'b0;
    fork
      begin
        read_check(tap_address(6, changed), result_tap(CASE_RESCUE, 0, changed), "tap read after write-back");
        side_end = xfer_end[0];
        side_done = 1'b1;
      end
    join_none
    hclk_wait(300);
    if (side_done) fail("tap read of the bank being written finished during backpressure");
    ready_mode = READY_TOGGLE;
    wait (side_done);
    if (side_end <= last_beat_loaded) fail("tap read finished before the last word was written");
    wait_drained("config during training");
    wait_ended(bursts_expected, "config during training");
    check_last_burst(plan_tag(CASE_RESCUE, 1), plan_rescues(CASE_RESCUE, 1), 1'b0, "old config kept");
    check_slot(6, "written slot");

    // SLOT_CLEAR waits for the write-back of its slot
    ready_mode = READY_LOW;
    queue_burst(CASE_RESCUE, 4);
    while (result_valid !== 1'b1) @(negedge core_clk);
    side_done = 1'b0;
    fork
      begin
        write_check(REG_SLOT_CLEAR, 32'd5, "SLOT_CLEAR during backpressure");
        side_end = xfer_end[0];
        side_done = 1'b1;
      end
    join_none
    hclk_wait(300);
    if (side_done) fail("SLOT_CLEAR of the slot being written finished during backpressure");
    ready_mode = READY_ALWAYS;
    wait (side_done);
    if (side_end <= last_beat_loaded) fail("SLOT_CLEAR finished before the last word was written");
    wait_drained("slot clear");
    wait_ended(bursts_expected, "slot clear");
    check_last_burst(plan_tag(CASE_RESCUE, 4), 0, 1'b0, "new config applied");
    unit_model_slot(5);
    check_unit_slot(5, "SLOT_CLEAR after write-back");

    // The next burst to a cleared slot compounds on unit taps
    write_check(REG_SLOT_CLEAR, 32'd6, "SLOT_CLEAR");
    unit_model_slot(6);
    check_unit_slot(6, "SLOT_CLEAR");
    queue_burst(CASE_RESCUE, 4);
    wait_drained("cleared slot");
    wait_ended(bursts_expected, "cleared slot");
    check_slot(5, "cleared slot retrained");
    check_counts("ahb");
    check_idle_ready("ahb");
  endtask

  // ==========================================================================
  // Run: core reset alone
  // ==========================================================================

  task automatic run_core_reset();
    realtime fall;
    watchdog_cycles = 150000;
    write_check(REG_IRQ_ENABLE, 32'hF, "IRQ_ENABLE");
    apply_config(plan_config(CASE_WORKLOAD, 0), plan_energy(CASE_WORKLOAD, 0));

    // Stall a result frame after three beats
    ready_mode = READY_BUDGET;
    ready_budget = 3;
    send_stray(1'b0);
    queue_burst(CASE_WORKLOAD, 0);
    queue_burst(CASE_WORKLOAD, 1);
    while (beats_accepted < 3) @(negedge core_clk);
    hclk_wait(20);
    check_status(4'h8, "before core reset");

    // A tap read waits for the stalled write-back
    side_done = 1'b0;
    fork
      begin
        xfer_clear();
        xfer_add(1'b0, tap_address(7, TAPS - 1), 32'h0, SIZE_WORD);
        ahb_run();
        side_error = xfer_error[0];
        side_done = 1'b1;
      end
    join_none

    // Open a burst and hold its next word
    send_words(CASE_WORKLOAD, 2, 20, 1'b1, 1'b0, 11'd0);
    burst_valid = 1'b1;
    burst_data  = plan_word(CASE_WORKLOAD, 2, 20);
    hclk_wait(10);
    if (side_done) fail("tap read finished while the write-back was stalled");

    // Core reset alone
    #3.3 core_rst_n = 1'b0;
    fall = $realtime;
    #0.1;
    if (result_valid !== 1'b0) fail("result_valid not low at once in core reset");
    reset_expectations();
    for (int i = 0; i < 40 && !side_done; i++) @(posedge hclk);
    if (!side_done) fail("waiting tap read did not end in core reset");
    else if (side_error !== 1'b1) fail("waiting tap read did not end with ERROR");
    while ($realtime < fall + 4 * HCLK_PERIOD) @(posedge hclk);
    read_check(REG_STATUS, 32'h0000_0100, "core seen in reset, flags cleared");
    check_irq(1'b0, "core in reset");
    error_check(1'b0, REG_CONFIG, SIZE_WORD, "core register read in core reset");
    error_check(1'b0, tap_address(0, MAIN_TAP), SIZE_WORD, "tap read in core reset");
    error_check(1'b1, REG_START_ENERGY, SIZE_WORD, "core register write in core reset");
    read_check(REG_IRQ_ENABLE, 32'hF, "IRQ_ENABLE kept in core reset");
    read_check(REG_ID, ID_VALUE, "fabric register in core reset");
    repeat (10) @(posedge core_clk);
    drive_burst_idle();

    // An access in the first hclk cycle after release
    @(posedge hclk);
    #1 core_rst_n = 1'b1;
    core_release_time = $realtime;
    #1;
    xfer_clear();
    xfer_add_check(1'b1, REG_CONFIG, 32'h0000_0F05, SIZE_WORD, CHECK_ERROR, 32'h0);
    ahb_now = 1'b1;
    ahb_check("core access in the first hclk cycle after release");

    // Accesses succeed once the release has crossed
    while ($realtime < core_release_time + 2 * core_period + 3 * HCLK_PERIOD) @(posedge hclk);
    @(posedge hclk);
    read_check(REG_STATUS, 32'h0, "core seen out of reset");
    read_check(REG_CORE_STATUS, 32'h2, "tap initialization busy");
    check_reset_values("after core reset");
    read_check(REG_IRQ_ENABLE, 32'hF, "IRQ_ENABLE after core reset");
    while (burst_ready !== 1'b1) begin
      @(negedge core_clk);
      if ($realtime > core_release_time + 601 * core_period) begin
        fail("burst_ready still low 600 core_clk cycles after core reset release");
        break;
      end
    end
    read_check(REG_CORE_STATUS, 32'h0, "tap initialization finished");
    check_unit_slot(3, "taps after core reset");
    check_unit_slot(17, "taps after core reset");
    read_check(tap_address(159, MAIN_TAP), UNIT_TAP, "taps after core reset");

    // Training restarts
    ready_mode = READY_ALWAYS;
    apply_config(plan_config(CASE_WORKLOAD, 0), plan_energy(CASE_WORKLOAD, 0));
    queue_burst(CASE_WORKLOAD, 0);
    queue_burst(CASE_WORKLOAD, 2);
    wait_drained("after core reset");
    wait_ended(bursts_expected, "after core reset");
    check_counts("after core reset");
    check_last_burst(plan_tag(CASE_WORKLOAD, 2), 0, 1'b0, "after core reset");
    check_slot(3, "after core reset");
    check_idle_ready("core reset");
  endtask

  // ==========================================================================
  // Run: fabric reset alone
  // ==========================================================================

  task automatic run_fabric_reset();
    watchdog_cycles = 150000;
    write_check(REG_IRQ_ENABLE, 32'hF, "IRQ_ENABLE");
    apply_config(plan_config(CASE_WORKLOAD, 0), plan_energy(CASE_WORKLOAD, 0));

    // Hold the first result so that a tap read waits in the core
    ready_mode = READY_LOW;
    queue_burst(CASE_WORKLOAD, 0);
    while (result_valid !== 1'b1) @(negedge core_clk);
    side_done = 1'b0;
    fork
      begin
        xfer_clear();
        xfer_add(1'b0, tap_address(7, MAIN_TAP), 32'h0, SIZE_WORD);
        ahb_run();
        side_abandoned = xfer_abandoned;
        side_done = 1'b1;
      end
    join_none
    fork
      queue_burst(CASE_WORKLOAD, 1);
    join_none
    hclk_wait(30);
    if (side_done) fail("tap read finished while the write-back was stalled");

    // Fabric reset alone
    #2.7 hresetn = 1'b0;
    #0.1;
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) fail("fabric reset: response not ready and OKAY at once");
    if (irq !== 1'b0) fail("fabric reset: irq not low at once");
    wait (side_done);
    if (!side_abandoned) fail("waiting transfer was not abandoned");
    hclk_wait(5);
    #1.1 hresetn = 1'b1;
    hclk_wait(3);

    // The first transfer follows the old access and returns its own data
    side_done = 1'b0;
    fork
      begin
        read_check(REG_START_ENERGY, plan_energy(CASE_WORKLOAD, 0), "first read after fabric reset");
        side_done = 1'b1;
      end
    join_none
    hclk_wait(40);
    ready_mode = READY_ALWAYS;
    wait (side_done);
    read_check(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after fabric reset");
    read_check(REG_CONFIG, plan_config(CASE_WORKLOAD, 0), "CONFIG kept in fabric reset");

    wait_drained("fabric reset");
    wait_ended(bursts_expected, "fabric reset");
    check_counts("fabric reset");
    check_last_burst(plan_tag(CASE_WORKLOAD, 1), 0, 1'b0, "fabric reset");
    check_status(4'h1, "fabric reset");
    check_irq(1'b0, "fabric reset");
    write_check(REG_IRQ_ENABLE, 32'h1, "IRQ_ENABLE");
    check_irq(1'b1, "fabric reset");
    check_slot(3, "fabric reset");
    check_slot(17, "fabric reset");
    check_idle_ready("fabric reset");
  endtask

  // ==========================================================================
  // Run: events, flags and interrupt
  // ==========================================================================

  // STATUS and irq must show the clear from the fourth hclk edge after the write completes
  task automatic clear_flags(input logic [3:0] clear, input logic [3:0] remaining, input string what);
    write_check(REG_EVENT_CLEAR, {28'd0, clear}, what);
    hclk_wait(3);
    @(negedge hclk);
    if (irq !== ((remaining & irq_enable_model) != 4'h0))
      fail($sformatf("%s: irq %b four cycles after EVENT_CLEAR", what, irq));
    check_status(remaining, what);
  endtask

  int branches_done;

  // ==========================================================================
  // Burst end as read from LAST_BURST and BURST_COUNTS
  // ==========================================================================

  // Both registers are written when a burst ends (interface document, section 5.2), so reads of
  // the two started at the same moment after the same burst must agree on whether it has ended.
  // Trials start on a grid of the clocks' common period, where both clocks repeat their phase,
  // and each sends a one-word burst. Its equalizer is still zero, so it always fails at
  // compounding, the same number of cycles after its word. Moving the word one core cycle at a
  // time against a read at a fixed time finds the last word time whose end the read still sees.
  localparam int END_SEARCH_CYCLES = 64;

  longint      grid_ps = 0;
  realtime     grid_time = 0;
  int          end_trials = 0;
  logic [31:0] last_burst_seen = 32'h0;

  function automatic longint common_multiple(input longint a, input longint b);
    longint x = a;
    longint y = b;
    while (y != 0) begin
      longint r = x % y;
      x = y;
      y = r;
    end
    return a / x * b;
  endfunction

  // Waits for the next grid point and returns the trial's tag and its LAST_BURST value
  task automatic end_trial_start(output logic [10:0] tag, output logic [31:0] finished);
    realtime now = $realtime;
    longint  now_ps;
    longint  next_ps;
    // Taken through a variable: inside an expression the simulator gives whole nanoseconds
    now_ps  = longint'(now * 1000.0);
    next_ps = (now_ps / grid_ps + 1) * grid_ps;
    #((next_ps - now_ps) / 1000.0);
    grid_time = $realtime;
    end_trials++;
    tag = {3'(end_trials % 8), 8'(end_trials % SLOTS)};
    finished = {1'b1, 6'd0, 1'b1, 4'd0, 4'd0, 5'd0, tag};
  endtask

  // The grid point lies on a core_clk edge. The word is queued a third of a cycle after one and
  // the read starts halfway between hclk edges, so that neither acts on a clock edge.
  task automatic end_trial_word(input int delay, input logic [10:0] tag);
    #(delay * core_period + core_period / 3.0);
    queue_word_only(plan_word(CASE_WORKLOAD, 0, 0) | 32'hC000_0000, tag);
    wait (words_sent == words_queued);
  endtask

  function automatic realtime hclk_midway();
    real edge_offset = phase_tenths / 10.0;
    while (edge_offset >= HCLK_PERIOD / 2.0) edge_offset -= HCLK_PERIOD / 2.0;
    return edge_offset + HCLK_PERIOD / 4.0;
  endfunction

  task automatic end_trial_close(input string what);
    bursts_expected++;
    failed_expected++;
    wait_ended(bursts_expected, what);
  endtask

  // Polls LAST_BURST from the grid point and returns the hclk delay of a read that sees the end
  task automatic end_calibrate(output int read_delay);
    logic [10:0] tag;
    logic [31:0] finished;
    logic [31:0] data = 32'h0;
    realtime     started = 0;
    end_trial_start(tag, finished);
    branches_done = 0;
    fork
      begin
        end_trial_word(0, tag);
        branches_done++;
      end
      begin
        #(hclk_midway());
        while (data !== finished && $realtime < grid_time + grid_ps / 1000.0) begin
          started = $realtime;
          read_value(REG_LAST_BURST, data);
        end
        branches_done++;
      end
    join_none
    wait (branches_done == 2);
    if (data !== finished) fail("burst end: the one-word burst did not end within the common period");
    read_delay = int'((started - grid_time) / HCLK_PERIOD) + 2;
    end_trial_close("burst end calibration");
    last_burst_seen = finished;
  endtask

  // One trial: returns whether a read of the register saw the end of the trial's burst
  task automatic end_trial(input logic [15:0] register, input int word_delay, input int read_delay,
                           output bit ended);
    logic [10:0] tag;
    logic [31:0] finished;
    logic [31:0] data;
    logic [31:0] open_value;
    logic [31:0] ended_value;
    end_trial_start(tag, finished);
    branches_done = 0;
    fork
      begin
        end_trial_word(word_delay, tag);
        branches_done++;
      end
      begin
        #(read_delay * HCLK_PERIOD + hclk_midway());
        read_value(register, data);
        branches_done++;
      end
    join_none
    wait (branches_done == 2);
    if (register == REG_LAST_BURST) begin
      open_value  = last_burst_seen;
      ended_value = finished;
    end else begin
      open_value  = {16'(failed_expected), 16'(results_expected)};
      ended_value = {16'(failed_expected + 1), 16'(results_expected)};
    end
    ended = data === ended_value;
    if (data !== open_value && data !== ended_value)
      fail($sformatf("burst end: register %h read %h, expected %h before the end or %h after it", register,
                     data, open_value, ended_value));
    end_trial_close("burst end trial");
    last_burst_seen = finished;
  endtask

  task automatic check_burst_end();
    int read_delay;
    int early = 0;
    int late = END_SEARCH_CYCLES;
    bit ended;
    grid_ps = common_multiple(longint'(core_period * 1000.0), longint'(HCLK_PERIOD * 1000.0));
    if (grid_ps > 64'd100_000_000)
      fail($sformatf("burst end: the clocks' common period of %0d ps is too long for the trials", grid_ps));
    else begin
      end_calibrate(read_delay);
      end_trial(REG_LAST_BURST, early, read_delay, ended);
      if (!ended) fail("burst end: LAST_BURST read after the calibrated delay did not show the burst");
      end_trial(REG_LAST_BURST, late, read_delay, ended);
      if (ended) fail("burst end: LAST_BURST showed a burst that ended after the read");
      while (late - early > 1) begin
        int middle = (early + late) / 2;
        end_trial(REG_LAST_BURST, middle, read_delay, ended);
        if (ended) early = middle;
        else late = middle;
      end

      // The counter must change on the same edge
      end_trial(REG_BURST_COUNTS, early, read_delay, ended);
      if (!ended)
        fail($sformatf("burst end: BURST_COUNTS missed a failed burst that LAST_BURST showed (word at %0d)", early));
      end_trial(REG_BURST_COUNTS, late, read_delay, ended);
      if (ended)
        fail($sformatf("burst end: BURST_COUNTS counted a failed burst before LAST_BURST showed it (word at %0d)",
                       late));
      note($sformatf("burst end: a read at hclk %0d sees a word sent up to core cycle %0d", read_delay, early));
    end
  endtask

  task automatic run_events();
    localparam int SWEEP = 40;
    int          outcome [SWEEP];
    int          switched;
    logic [31:0] data;
    longint      base;
    watchdog_cycles = (wrap_counters != 0) ? 270000 : 130000;
    write_check(REG_IRQ_ENABLE, 32'h8, "IRQ_ENABLE");
    check_status(4'h0, "events");

    // Overflow events in adjacent cycles
    words_accepted = 0;
    repeat (5) send_stray(1'b0);
    if (last_word_cycle - first_word_cycle != 4) fail("stray words were not accepted back to back");
    overflows_expected += 5;
    check_counts("adjacent overflow events");
    check_status(4'h8, "adjacent overflow events");
    check_irq(1'b1, "adjacent overflow events");
    clear_flags(4'h8, 4'h0, "overflow clear");
    check_counts("counters survive EVENT_CLEAR");

    // Clearing one flag keeps the others
    send_word(plan_word(CASE_WORKLOAD, 0, 0) | 32'hC000_0000, 11'h364);
    bursts_expected++;
    failed_expected++;
    wait_ended(bursts_expected, "one-word burst");
    check_last_burst(11'h364, 0, 1'b1, "one-word burst");
    send_stray(1'b1);
    overflows_expected++;
    hclk_wait(8);
    check_status(4'hA, "failed and overflow");
    write_check(REG_IRQ_ENABLE, 32'h2, "IRQ_ENABLE");
    check_irq(1'b1, "failed enabled");
    clear_flags(4'h8, 4'h2, "overflow cleared alone");
    clear_flags(4'h5, 4'h2, "clear of flags not set");
    write_check(REG_IRQ_ENABLE, 32'hD, "IRQ_ENABLE");
    check_irq(1'b0, "failed disabled");
    write_check(REG_IRQ_ENABLE, 32'h2, "IRQ_ENABLE");
    clear_flags(4'h2, 4'h0, "failed cleared");
    check_counts("flags");

    // A stream of events across the clear leaves the flag set, so irq never drops
    write_check(REG_IRQ_ENABLE, 32'h8, "IRQ_ENABLE");
    base = words_queued + 150;
    // A blocking join is compiled wrongly once split across files, so the branches
    // count themselves out and the task waits for all of them
    branches_done = 0;
    fork
      begin
        repeat (150) send_stray(1'b0);
        branches_done++;
      end
      begin
        repeat (40) @(posedge core_clk);
        write_check(REG_EVENT_CLEAR, 32'h8, "clear during events");
        branches_done++;
      end
      begin
        repeat (25) @(posedge core_clk);
        while (words_sent < base) begin
          @(negedge hclk);
          if (irq !== 1'b1) fail("irq dropped while events raced the clear");
        end
        branches_done++;
      end
    join_none
    wait (branches_done == 3);
    overflows_expected += 150;
    hclk_wait(6);
    check_status(4'h8, "events racing the clear");
    check_irq(1'b1, "events racing the clear");
    check_counts("events racing the clear");

    // One event swept across the clear: cleared while early, set from some offset on
    switched = -1;
    for (int offset = 0; offset < SWEEP; offset++) begin
      read_value(REG_STATUS, data);
      if (data[EVENT_OVERFLOW] !== 1'b1) begin
        send_stray(1'b0);
        overflows_expected++;
        hclk_wait(6);
      end
      @(posedge core_clk);
      base = burst_cycles;
      branches_done = 0;
      fork
        begin
          while (burst_cycles < base + offset) @(posedge core_clk);
          send_stray(1'b0);
          branches_done++;
        end
        begin
          while (burst_cycles < base + 6) @(posedge core_clk);
          write_check(REG_EVENT_CLEAR, 32'h8, "swept clear");
          branches_done++;
        end
      join_none
      wait (branches_done == 2);
      overflows_expected++;
      hclk_wait(6);
      read_value(REG_STATUS, data);
      outcome[offset] = int'(data[EVENT_OVERFLOW]);
      if (outcome[offset] == 1 && switched < 0) switched = offset;
      if (outcome[offset] == 0 && switched >= 0)
        fail($sformatf("event at sweep offset %0d was cleared, one at %0d stayed set", offset, switched));
    end
    if (outcome[0] != 0) fail("an event well before EVENT_CLEAR survived the clear");
    if (outcome[SWEEP - 1] != 1) fail("an event well after EVENT_CLEAR was lost");
    note($sformatf("events: flag survives from sweep offset %0d", switched));
    check_counts("swept events");

    // LAST_BURST and the failed count change on the same edge
    check_burst_end();
    check_counts("burst end");

    // Overflow counter wrap
    if (wrap_counters != 0) begin
      int count = 65536 - overflows_expected + 3;
      repeat (count) send_stray(1'b0);
      overflows_expected = (overflows_expected + count) % 65536;
      check_counts("overflow counter wrap");
    end
    check_idle_ready("events");
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  // Each run is a process of its own, which keeps the compiled code of each one small
  int selected = -1;

  task automatic end_run();
    note($sformatf("%s: %0d core_clk cycles", test_name, core_cycles));
    finish_run();
  endtask

  initial begin wait (selected == 0); run_workload();                 end_run(); end
  initial begin wait (selected == 1); run_rescue();                   end_run(); end
  initial begin wait (selected == 2); run_long();                     end_run(); end
  initial begin wait (selected == 3); run_backpressure(READY_TOGGLE); end_run(); end
  initial begin wait (selected == 4); run_backpressure(READY_RANDOM); end_run(); end
  initial begin wait (selected == 5); run_capture_rules();            end_run(); end
  initial begin wait (selected == 6); run_ahb();                      end_run(); end
  initial begin wait (selected == 7); run_core_reset();               end_run(); end
  initial begin wait (selected == 8); run_fabric_reset();             end_run(); end
  initial begin wait (selected == 9); run_events();                   end_run(); end

  initial begin
    $timeformat(-9, 3, " ns", 14);
    if ($value$plusargs("test=%s", test_name)) ;
    if ($value$plusargs("seed=%d", seed)) ;
    if ($value$plusargs("wrap=%d", wrap_counters)) ;
    ready_random = xorshift(ready_random ^ 32'(seed));
    gap_random   = xorshift(gap_random ^ (32'(seed) << 8));
    data_random  = xorshift(data_random ^ (32'(seed) << 16));

    load_case(CASE_WORKLOAD, "workload");
    load_case(CASE_RESCUE, "rescue");
    load_case(CASE_LONG, "long");
    reset_expectations();
    power_on();

    case (test_name)
      "workload":      selected = 0;
      "rescue":        selected = 1;
      "long":          selected = 2;
      "result_toggle": selected = 3;
      "result_random": selected = 4;
      "capture_rules": selected = 5;
      "ahb":           selected = 6;
      "core_reset":    selected = 7;
      "fabric_reset":  selected = 8;
      "events":        selected = 9;
      default: begin
        fail({"unknown test ", test_name});
        finish_run();
      end
    endcase
  end

endmodule
