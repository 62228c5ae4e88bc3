// ----------------------------------------------------------------------------
// peqt_access_tb.sv    Tap bank access through the register handshake
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module peqt_access_tb;
  import peqt_pkg::*;

  localparam real         CORE_PERIOD  = 8.474;
  localparam real         CORE_HALF    = CORE_PERIOD / 2.0;
  localparam real         HCLK_PERIOD  = 10.0;
  localparam real         HCLK_HALF    = HCLK_PERIOD / 2.0;
  localparam logic [63:0] UNIT_WORD    = 64'h0000_4000_0000_0000;
  localparam int          WORDS        = 12;
  localparam int          ERRORS_SHOWN = 40;

`ifdef ECO_REVISION
  localparam bit    ECO      = 1'b1;
  localparam string REVISION = "ECO";
`else
  localparam bit    ECO      = 1'b0;
  localparam string REVISION = "base";
`endif

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  int unsigned seed;
  int unsigned random_state;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return random32() % limit;
  endfunction

  function automatic logic [63:0] random64();
    return {random32(), random32()};
  endfunction

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic hclk     = 1'b0;
  logic core_clk = 1'b0;
  real  core_stretch = 0.0;

  // hclk rises at 5 ns and every 10 ns after
  always #(HCLK_HALF) hclk = ~hclk;

  // The low phase of core_clk can be stretched once, to set its phase
  // against hclk between trials
  initial begin
    int unsigned start_seed;
    if (!$value$plusargs("seed=%d", start_seed)) begin
      start_seed = 1;
    end
    #(real'((start_seed * 32'd2654435761) % 32'd8474) / 1000.0);
    forever begin
      #(CORE_HALF);
      core_clk = 1'b1;
      #(CORE_HALF);
      core_clk = 1'b0;
      if (core_stretch > 0.0) begin
        #(core_stretch);
        core_stretch = 0.0;
      end
    end
  end

  logic hresetn    = 1'b1;
  logic core_rst_n = 1'b1;
  logic core_reset_n;
  logic fabric_reset_n;

  peqt_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .reset_in_n  (core_rst_n),
    .test_mode   (1'b0),
    .reset_out_n (core_reset_n)
  );

  peqt_reset_sync u_fabric_reset_sync (
    .clk         (hclk),
    .reset_in_n  (hresetn),
    .test_mode   (1'b0),
    .reset_out_n (fabric_reset_n)
  );

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        ahb_hsel   = 1'b0;
  logic [15:0] ahb_haddr  = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize  = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        irq;

  logic        access_request;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_write_data;
  logic        access_acknowledge;
  logic        access_error;
  logic [31:0] access_read_data;
  logic [3:0]  event_flags;
  logic [3:0]  config_lambda_shift;
  logic [3:0]  config_rescue_limit;
  logic [31:0] config_start_energy;

  logic        init_busy;
  logic        previous_request = 1'b0;
  logic [7:0]  previous_slot    = '0;
  logic        previous_accept;
  logic        previous_valid;
  logic [63:0] previous_data;
  logic        writeback_valid  = 1'b0;
  logic        writeback_ready;
  logic [63:0] writeback_data   = '0;
  logic [10:0] writeback_tag    = '0;
  logic        tap_read_valid;
  logic [7:0]  tap_read_slot;
  logic [4:0]  tap_read_tap;
  logic        tap_read_done;
  logic [31:0] tap_read_data;
  logic        slot_clear_valid;
  logic [7:0]  slot_clear_slot;
  logic        slot_clear_done;
  logic        result_valid;
  logic        result_ready     = 1'b1;
  logic [63:0] result_data;
  logic [10:0] result_tag;
  logic        result_last;

  peqt_tapstore u_tapstore (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (1'b0),
    .init_busy        (init_busy),
    .previous_request (previous_request),
    .previous_slot    (previous_slot),
    .previous_accept  (previous_accept),
    .previous_valid   (previous_valid),
    .previous_data    (previous_data),
    .writeback_valid  (writeback_valid),
    .writeback_ready  (writeback_ready),
    .writeback_data   (writeback_data),
    .writeback_tag    (writeback_tag),
    .tap_read_valid   (tap_read_valid),
    .tap_read_slot    (tap_read_slot),
    .tap_read_tap     (tap_read_tap),
    .tap_read_done    (tap_read_done),
    .tap_read_data    (tap_read_data),
    .slot_clear_valid (slot_clear_valid),
    .slot_clear_slot  (slot_clear_slot),
    .slot_clear_done  (slot_clear_done),
    .result_valid     (result_valid),
    .result_ready     (result_ready),
    .result_data      (result_data),
    .result_tag       (result_tag),
    .result_last      (result_last)
  );

  peqt_core_regs u_core_regs (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .fabric_reset_n      (fabric_reset_n),
    .scan_en             (1'b0),
    .access_request      (access_request),
    .access_write        (access_write),
    .access_address      (access_address),
    .access_write_data   (access_write_data),
    .access_acknowledge  (access_acknowledge),
    .access_error        (access_error),
    .access_read_data    (access_read_data),
    .event_flags         (event_flags),
    .event_done          (1'b0),
    .event_failed        (1'b0),
    .event_rescue        (1'b0),
    .event_overflow      (1'b0),
    .status_tag          (11'd0),
    .status_rescues      (4'd0),
    .status_failed       (1'b0),
    .status_busy         (1'b0),
    .init_busy           (init_busy),
    .config_lambda_shift (config_lambda_shift),
    .config_rescue_limit (config_rescue_limit),
    .config_start_energy (config_start_energy),
    .tap_read_valid      (tap_read_valid),
    .tap_read_slot       (tap_read_slot),
    .tap_read_tap        (tap_read_tap),
    .tap_read_done       (tap_read_done),
    .tap_read_data       (tap_read_data),
    .slot_clear_valid    (slot_clear_valid),
    .slot_clear_slot     (slot_clear_slot),
    .slot_clear_done     (slot_clear_done)
  );

  peqt_ahb u_ahb (
    .clk                 (hclk),
    .rst_n               (fabric_reset_n),
    .core_reset_n        (core_reset_n),
    .scan_en             (1'b0),
    .hsel                (ahb_hsel),
    .haddr               (ahb_haddr),
    .htrans              (ahb_htrans),
    .hwrite              (ahb_hwrite),
    .hsize               (ahb_hsize),
    .hburst              (3'b000),
    .hprot               (4'b0011),
    .hwdata              (ahb_hwdata),
    .hready              (ahb_hreadyout),
    .hreadyout           (ahb_hreadyout),
    .hresp               (ahb_hresp),
    .hrdata              (ahb_hrdata),
    .irq                 (irq),
    .access_request      (access_request),
    .access_write        (access_write),
    .access_address      (access_address),
    .access_write_data   (access_write_data),
    .access_acknowledge  (access_acknowledge),
    .access_error        (access_error),
    .access_read_data    (access_read_data),
    .event_flags         (event_flags)
  );

  // ==========================================================================
  // Reporting
  // ==========================================================================

  int    errors = 0;
  int    checks = 0;
  string case_name = "setup";

  function automatic void fail(input string message);
    errors++;
    if (errors <= ERRORS_SHOWN) begin
      $display("%0.3f ns ERROR %s: %s", $realtime, case_name, message);
    end
  endfunction

  function automatic void check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      fail(message);
    end
  endfunction

  initial begin
    #(40ms);
    fail("watchdog expired");
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // ==========================================================================
  // Cycle trace
  // ==========================================================================

  // Cycle n runs from rising edge n to rising edge n + 1. The monitor
  // samples at the rising edge that ends it, and stimulus changes at the
  // falling edge.
  typedef enum int {
    T_START, T_TAP_START, T_CONFIG_WRITE, T_RESPOND, T_ABANDONED, T_WITHDRAWN,
    T_REQUEST_SEEN, T_ACKNOWLEDGE, T_TAP_VALID, T_CLEAR_VALID, T_TAP_DONE, T_CLEAR_DONE,
    T_TAP_GRANT, T_CLEAR_GRANT, T_CLEAR_PREEMPTED, T_WRITEBACK_VALID, T_WRITEBACK_READY,
    T_WRITEBACK_ACCEPT, T_PREVIOUS_ACCEPT, T_PREVIOUS_ACTIVE
  } trace_flag_t;

  typedef struct packed {
    logic [31:0] flags;
    logic [3:0]  clear_word;
    logic [3:0]  writeback_word;
    logic [1:0]  writeback_bank;
    logic [1:0]  clear_bank;
    logic [1:0]  previous_bank;
  } trace_t;

  int     cycle = 0;
  trace_t trace[int];
  real    edge_time[int];

  function automatic bit at(input int c, input trace_flag_t flag);
    return trace.exists(c) && trace[c].flags[flag];
  endfunction

  function automatic int first(input trace_flag_t flag, input int from, input int to);
    for (int c = from; c <= to; c++) begin
      if (at(c, flag)) begin
        return c;
      end
    end
    return -1;
  endfunction

  function automatic int first_low(input trace_flag_t flag, input int from, input int to);
    for (int c = from; c <= to; c++) begin
      if (trace.exists(c) && !trace[c].flags[flag]) begin
        return c;
      end
    end
    return -1;
  endfunction

  function automatic int count(input trace_flag_t flag, input int from, input int to);
    int total = 0;
    for (int c = from; c <= to; c++) begin
      total += int'(at(c, flag));
    end
    return total;
  endfunction

  // Forget earlier cycles; every trial starts here
  function automatic int begin_trial();
    trace.delete();
    edge_time.delete();
    return cycle;
  endfunction

  // ==========================================================================
  // Tap store model
  // ==========================================================================

  logic [63:0] store_model [160][WORDS];
  logic [63:0] previous_beats[$];
  int          previous_beat_cycles[$];

  function automatic logic [63:0] unit_word(input int word);
    return (word == MAIN_TAP / 2) ? UNIT_WORD : 64'd0;
  endfunction

  function automatic void model_core_reset();
    for (int slot = 0; slot < 160; slot++) begin
      for (int word = 0; word < WORDS; word++) begin
        store_model[slot][word] = unit_word(word);
      end
    end
  endfunction

  function automatic logic [31:0] stored_tap(input int slot, input int tap);
    logic [63:0] word;
    word = store_model[slot][tap / 2];
    return (tap % 2 == 1) ? word[63:32] : word[31:0];
  endfunction

  function automatic logic [15:0] tap_address(input int slot, input int tap);
    return ADDR_TAP_WINDOW + 16'(slot * 128 + tap * 4);
  endfunction

  // ==========================================================================
  // Core clock monitor and rules that hold in every cycle
  // ==========================================================================

  // Core end bookkeeping for the access rules of the interface document
  bit  request_low;
  bit  access_open;
  bit  access_withdrawn;
  bit  acknowledge_barred;
  bit  last_acknowledge;
  int  tap_grant_cycle;
  int  last_clear_grant;
  int  answer_due;
  real last_start_time;
  real last_acknowledge_rise;

  // A core reset can clear the acknowledge within the cycle it rose in
  always @(posedge access_acknowledge) begin
    last_acknowledge_rise = $realtime;
  end

  always @(posedge core_clk) begin
    trace_t sample;
    sample.flags                     = '0;
    sample.flags[T_START]            = u_core_regs.start;
    sample.flags[T_TAP_START]        = u_core_regs.tap_start;
    sample.flags[T_CONFIG_WRITE]     = u_core_regs.config_write;
    sample.flags[T_RESPOND]          = u_core_regs.respond;
    sample.flags[T_ABANDONED]        = u_core_regs.abandoned;
    sample.flags[T_WITHDRAWN]        = u_core_regs.withdrawn;
    sample.flags[T_REQUEST_SEEN]     = u_core_regs.request_seen;
    sample.flags[T_ACKNOWLEDGE]      = access_acknowledge;
    sample.flags[T_TAP_VALID]        = tap_read_valid;
    sample.flags[T_CLEAR_VALID]      = slot_clear_valid;
    sample.flags[T_TAP_DONE]         = tap_read_done;
    sample.flags[T_CLEAR_DONE]       = slot_clear_done;
    sample.flags[T_TAP_GRANT]        = u_tapstore.tap_grant;
    sample.flags[T_CLEAR_GRANT]      = u_tapstore.clear_grant;
    sample.flags[T_CLEAR_PREEMPTED]  = u_tapstore.clear_preempted;
    sample.flags[T_WRITEBACK_VALID]  = writeback_valid;
    sample.flags[T_WRITEBACK_READY]  = writeback_ready;
    sample.flags[T_WRITEBACK_ACCEPT] = u_tapstore.writeback_accept;
    sample.flags[T_PREVIOUS_ACCEPT]  = previous_accept;
    sample.flags[T_PREVIOUS_ACTIVE]  = u_tapstore.previous_active;
    sample.clear_word                = u_tapstore.clear_word;
    sample.writeback_word            = u_tapstore.writeback_word;
    sample.writeback_bank            = writeback_tag[1:0];
    sample.clear_bank                = slot_clear_slot[1:0];
    sample.previous_bank             = u_tapstore.previous_slot_held[1:0];
    trace[cycle] = sample;

    if (!core_reset_n) begin
      request_low        = 1'b0;
      access_open        = 1'b0;
      acknowledge_barred = 1'b0;
      last_acknowledge   = 1'b0;
      tap_grant_cycle    = -100;
      last_clear_grant   = -100;
      answer_due         = -1;
      model_core_reset();
    end else begin
      check_cycle(sample);
      if (u_tapstore.writeback_accept) begin
        store_model[writeback_tag[7:0]][u_tapstore.writeback_word] = writeback_data;
      end
      if (slot_clear_done) begin
        for (int word = 0; word < WORDS; word++) begin
          store_model[slot_clear_slot][word] = unit_word(word);
        end
      end
      if (previous_valid) begin
        previous_beats.push_back(previous_data);
        previous_beat_cycles.push_back(cycle);
      end
    end

    edge_time[cycle + 1] = $realtime;
    cycle++;
  end

  function automatic void check_cycle(input trace_t sample);
    logic acknowledge;
    logic claimed;
    acknowledge = sample.flags[T_ACKNOWLEDGE];

    // Acknowledge of an access seen withdrawn before or in its answering cycle
    if (acknowledge && !last_acknowledge) begin
      if (acknowledge_barred) begin
        fail("acknowledge rose for an access seen withdrawn");
      end
    end
    acknowledge_barred = 1'b0;
    last_acknowledge   = acknowledge;

    if (sample.flags[T_START]) begin
      if (!request_low) begin
        fail("access started before its request was seen low");
      end
      if (sample.flags[T_TAP_VALID] || sample.flags[T_CLEAR_VALID] || sample.flags[T_RESPOND] ||
          acknowledge) begin
        fail("access started while the core end was busy");
      end
      access_open      = 1'b1;
      access_withdrawn = 1'b0;
      last_start_time  = $realtime;
    end else if (access_open) begin
      if (sample.flags[T_RESPOND]) begin
        if (access_withdrawn && !sample.flags[T_ABANDONED]) begin
          fail("answering cycle without abandoned after the access was withdrawn");
        end
        acknowledge_barred = access_withdrawn || sample.flags[T_WITHDRAWN];
        access_open        = 1'b0;
      end else if (sample.flags[T_WITHDRAWN]) begin
        access_withdrawn = 1'b1;
      end
    end
    if (sample.flags[T_START]) begin
      request_low = 1'b0;
    end else if (!sample.flags[T_REQUEST_SEEN]) begin
      request_low = 1'b1;
    end

    if (sample.flags[T_TAP_VALID] && sample.flags[T_CLEAR_VALID]) begin
      fail("tap read and slot clear at once");
    end

    // Bank users
    claimed = (sample.flags[T_WRITEBACK_VALID] || sample.writeback_word != 0)
            && sample.writeback_bank == sample.clear_bank;
    if (sample.flags[T_CLEAR_GRANT] && claimed) begin
      fail("clear granted while write-back claims its bank");
    end
    if (sample.flags[T_CLEAR_GRANT] && sample.flags[T_PREVIOUS_ACTIVE]
        && sample.previous_bank == sample.clear_bank) begin
      fail("clear granted while compounding reads its bank");
    end
    if (sample.flags[T_PREVIOUS_ACCEPT] && sample.clear_word != 0) begin
      fail("compounding accepted while a clear is part-way through its slot");
    end

    // Tap read and clear ends, and their answers
    if (cycle == answer_due && !sample.flags[T_RESPOND]) begin
      fail("no answer in the cycle after a tap read or clear ended");
    end
    if (sample.flags[T_TAP_GRANT]) begin
      tap_grant_cycle = cycle;
    end
    if (sample.flags[T_TAP_DONE]) begin
      if (cycle != tap_grant_cycle + 4) begin
        fail($sformatf("tap read done %0d cycles after its grant, not 4", cycle - tap_grant_cycle));
      end
      answer_due = cycle + 1;
    end
    if (sample.flags[T_CLEAR_GRANT] && sample.clear_word == 4'(WORDS - 1)) begin
      last_clear_grant = cycle;
    end
    if (sample.flags[T_CLEAR_DONE]) begin
      if (cycle != last_clear_grant + 1) begin
        fail("slot_clear_done not in the cycle after the clear's last grant");
      end
      answer_due = cycle + 1;
    end
  endfunction

  // ==========================================================================
  // Fabric clock monitor
  // ==========================================================================

  bit          acknowledge_low_seen;
  bit          last_request;
  bit          error_first;
  real         request_rise_time;
  real         hclk_rise_time;
  bit          watch_on = 1'b0;
  logic [31:0] watch_value;
  int          watch_hits;

  // Values are those before the edge, as the master samples them
  always @(posedge hclk) begin
    if (!fabric_reset_n) begin
      acknowledge_low_seen = 1'b0;
      last_request         = 1'b0;
      error_first          = 1'b0;
    end else begin
      if (error_first && !(ahb_hresp && ahb_hreadyout)) begin
        fail("ERROR response without its second cycle");
      end
      if (!error_first && ahb_hresp && ahb_hreadyout) begin
        fail("ERROR response without its first cycle");
      end
      error_first = ahb_hresp && !ahb_hreadyout;

      // A request rose at the last edge, where the acknowledge must have
      // been seen low since the last answer or fabric reset
      if (access_request && !last_request) begin
        if (!acknowledge_low_seen) begin
          fail("request raised before the acknowledge was seen low");
        end
        request_rise_time = hclk_rise_time;
      end
      if (!access_request && last_request) begin
        acknowledge_low_seen = 1'b0;
      end
      if (!access_request && !u_ahb.acknowledge_seen) begin
        acknowledge_low_seen = 1'b1;
      end
      last_request = access_request;
    end
    if (watch_on && ahb_hrdata == watch_value) begin
      watch_hits++;
    end
    hclk_rise_time = $realtime;
  end

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  typedef struct {
    logic        write;
    logic [15:0] address;
    logic [31:0] data;
    bit          done;
    bit          aborted;
    logic        resp;
    logic [31:0] rdata;
    int          waits;
    real         address_time;
    real         end_time;
  } transfer_t;

  transfer_t transfers[$];

  function automatic bit core_space(input logic [15:0] address);
    return address >= ADDR_TAP_WINDOW || (address >= ADDR_EVENT_CLEAR && address <= ADDR_CORE_STATUS);
  endfunction

  function automatic void add_transfer(input logic write, input logic [15:0] address,
                                       input logic [31:0] data);
    transfer_t transfer;
    transfer.write        = write;
    transfer.address      = address;
    transfer.data         = data;
    transfer.done         = 1'b0;
    transfer.aborted      = 1'b0;
    transfer.resp         = 1'b0;
    transfer.rdata        = '0;
    transfer.waits        = 0;
    transfer.address_time = 0.0;
    transfer.end_time     = 0.0;
    transfers.push_back(transfer);
  endfunction

  task automatic bus_idle();
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr  = 16'hDEAD;
    ahb_hwrite = 1'b0;
    ahb_hsize  = 3'b010;
  endtask

  task automatic drive_address(input int index);
    if (index < transfers.size()) begin
      ahb_hsel   = 1'b1;
      ahb_htrans = 2'b10;
      ahb_haddr  = transfers[index].address;
      ahb_hwrite = transfers[index].write;
      ahb_hsize  = 3'b010;
    end else begin
      bus_idle();
    end
  endtask

  // A core access that ends OKAY must end on its own acknowledge: the core
  // started an access after the request rose, and acknowledged after that
  function automatic void check_own_acknowledge(input int index);
    if (!(last_start_time > request_rise_time && last_acknowledge_rise > last_start_time
          && request_rise_time > transfers[index].address_time)) begin
      fail($sformatf("transfer to 0x%04h ended on an acknowledge that was not its own",
                     transfers[index].address));
    end
  endfunction

  // The queued transfers run back to back. The bus is driven at the falling
  // edge of hclk and sampled at the rising edge. A fabric reset abandons the
  // transfer in its data phase and the rest.
  task automatic run_transfers();
    int address_index = 0;
    int data_index    = -1;
    int waits         = 0;
    bit ready;
    @(negedge hclk);
    drive_address(0);
    forever begin
      @(posedge hclk);
      if (!fabric_reset_n) begin
        if (data_index >= 0) begin
          transfers[data_index].aborted = 1'b1;
        end
        break;
      end
      ready = ahb_hreadyout;
      if (data_index >= 0) begin
        if (ready) begin
          transfers[data_index].done     = 1'b1;
          transfers[data_index].resp     = ahb_hresp;
          transfers[data_index].rdata    = ahb_hrdata;
          transfers[data_index].waits    = waits;
          transfers[data_index].end_time = $realtime;
          if (core_space(transfers[data_index].address) && !ahb_hresp) begin
            check_own_acknowledge(data_index);
          end
        end else begin
          waits++;
        end
      end
      if (ready) begin
        if (address_index < transfers.size()) begin
          transfers[address_index].address_time = $realtime;
          data_index = address_index;
          address_index++;
        end else begin
          data_index = -1;
        end
        waits = 0;
      end
      if (data_index < 0 && address_index >= transfers.size()) begin
        break;
      end
      @(negedge hclk);
      if (ready) begin
        if (data_index >= 0) begin
          ahb_hwdata = transfers[data_index].write ? transfers[data_index].data : 32'hBAD0_DA7A;
        end
        drive_address(address_index);
      end
    end
    @(negedge hclk);
    bus_idle();
  endtask

  task automatic single(input logic write, input logic [15:0] address, input logic [31:0] data,
                        output transfer_t result);
    transfers.delete();
    add_transfer(write, address, data);
    run_transfers();
    result = transfers[0];
  endtask

  // ==========================================================================
  // Tap store requesters
  // ==========================================================================

  // Stimulus helpers are called and return at a falling edge of core_clk
  task automatic to_cycle(input int target);
    if (cycle >= target) begin
      fail($sformatf("bench: cycle %0d has passed", target));
    end
    do begin
      @(negedge core_clk);
    end while (cycle < target);
  endtask

  event word_offered;
  int   offered_word;

  // Word k + 1 is offered spacing cycles after word k is accepted
  task automatic write_back(input int slot, input logic [63:0] words[WORDS], input int spacing,
                            output int accepted[WORDS]);
    logic [10:0] tag;
    tag = {3'(random32()), 8'(slot)};
    @(negedge core_clk);
    for (int word = 0; word < WORDS; word++) begin
      writeback_valid = 1'b1;
      writeback_data  = words[word];
      writeback_tag   = tag;
      offered_word    = word;
      ->word_offered;
      do begin
        @(negedge core_clk);
      end while (!at(cycle - 1, T_WRITEBACK_ACCEPT));
      accepted[word]  = cycle - 1;
      writeback_valid = 1'b0;
      writeback_data  = random64();
      if (word < WORDS - 1) begin
        repeat (spacing - 1) @(negedge core_clk);
      end
    end
  endtask

  // Words that are not unit taps, with a nonzero word 0
  function automatic void random_words(output logic [63:0] words[WORDS]);
    for (int word = 0; word < WORDS; word++) begin
      do begin
        words[word] = random64();
      end while (words[word] == unit_word(word) || words[word][31:0] == 0 || words[word][63:32] == 0);
    end
  endfunction

  task automatic fill_slot(input int slot);
    logic [63:0] words[WORDS];
    int          accepted[WORDS];
    random_words(words);
    result_ready = 1'b1;
    write_back(slot, words, 1, accepted);
  endtask

  task automatic raise_previous(input int slot, output int raised);
    previous_request = 1'b1;
    previous_slot    = 8'(slot);
    raised           = cycle;
  endtask

  // Every compounding read must come as 12 beats in consecutive cycles
  task automatic finish_previous(output logic [63:0] words[WORDS], output int accept);
    do begin
      @(negedge core_clk);
    end while (!at(cycle - 1, T_PREVIOUS_ACCEPT));
    accept           = cycle - 1;
    previous_request = 1'b0;
    previous_slot    = 8'(random32());
    previous_beats.delete();
    previous_beat_cycles.delete();
    while (previous_beats.size() < WORDS) begin
      @(negedge core_clk);
    end
    check(previous_beat_cycles[WORDS - 1] == previous_beat_cycles[0] + WORDS - 1,
          $sformatf("compounding read accepted in cycle %0d is not 12 consecutive beats", accept));
    for (int word = 0; word < WORDS; word++) begin
      words[word] = previous_beats[word];
    end
  endtask

  task automatic previous_read(input int slot, output logic [63:0] words[WORDS], output int accept);
    int raised;
    @(negedge core_clk);
    raise_previous(slot, raised);
    finish_previous(words, accept);
  endtask

  task automatic check_unit_slot(input int slot, input string what);
    logic [63:0] words[WORDS];
    int          accept;
    previous_read(slot, words, accept);
    for (int word = 0; word < WORDS; word++) begin
      check(words[word] == unit_word(word),
            $sformatf("%s: word %0d of slot %0d reads %h, not the unit word", what, word, slot,
                      words[word]));
    end
  endtask

  // Pattern of a compounding read: U for a unit word, O for the old word
  function automatic string word_pattern(input logic [63:0] words[WORDS], input logic [63:0] old[WORDS]);
    string pattern = "";
    for (int word = 0; word < WORDS; word++) begin
      if (words[word] == unit_word(word)) begin
        pattern = {pattern, "U"};
      end else if (words[word] == old[word]) begin
        pattern = {pattern, "O"};
      end else begin
        pattern = {pattern, "?"};
      end
    end
    return pattern;
  endfunction

  // Wait until the core is out of reset, initialized and idle on both ends
  task automatic wait_quiet();
    do begin
      @(negedge core_clk);
    end while (!core_reset_n || !fabric_reset_n || init_busy || u_ahb.core_in_reset || access_request
               || access_acknowledge || tap_read_valid || slot_clear_valid || u_core_regs.respond
               || writeback_valid || u_tapstore.writeback_word != 0 || result_valid
               || u_tapstore.previous_active || previous_request);
    repeat (4) @(negedge core_clk);
  endtask

  // Stretch the core clock so that a rising edge falls phase ns after a
  // rising edge of hclk. The trial that follows is then the same for every
  // start time.
  task automatic align_core(input real phase);
    real hclk_edge;
    real core_edge;
    real target;
    @(posedge hclk);
    hclk_edge = $realtime;
    @(posedge core_clk);
    core_edge = $realtime;
    target    = hclk_edge + phase;
    while (target < core_edge + CORE_PERIOD) begin
      target += HCLK_PERIOD;
    end
    core_stretch = target - (core_edge + CORE_PERIOD);
    @(posedge core_clk);
    @(negedge core_clk);
  endtask

  // ==========================================================================
  // Configuration
  // ==========================================================================

  logic [31:0] config_model;

  function automatic logic [31:0] new_config();
    logic [31:0] value;
    do begin
      value = {20'd0, 4'(random32()), 4'd0, 4'(random32())};
    end while (value == config_model);
    return value;
  endfunction

  // ==========================================================================
  // Case clear_ahead_of_read
  // ==========================================================================

  localparam int RESULT_SLOT  = 5;
  localparam int CLEARED_SLOT = 9;
  localparam int READ_SLOT    = 2;
  localparam int READ_TAP     = 13;

  // A clear of slot 9 meets write-back of slot 5 on bank 1 under a stalled
  // result port, and a tap read of bank 2 follows it on the bus
  task automatic clear_behind_stall();
    logic [63:0] words[WORDS];
    int          accepted[WORDS];
    logic [31:0] expected_tap;
    int          start;
    int          first_offer;
    int          release_cycle;
    int          clear_arrival;
    int          last_word;
    int          done;
    int          read_start;
    int          read_valid;
    int          grant;
    int          acknowledge_fall;
    transfer_t   result;

    fill_slot(CLEARED_SLOT);
    fill_slot(READ_SLOT);
    wait_quiet();
    expected_tap = stored_tap(READ_SLOT, READ_TAP);
    random_words(words);
    transfers.delete();
    add_transfer(1'b1, ADDR_SLOT_CLEAR, 32'(CLEARED_SLOT));
    add_transfer(1'b0, tap_address(READ_SLOT, READ_TAP), '0);
    result_ready  = 1'b1;
    release_cycle = 1000 + int'(random_below(200));
    start         = begin_trial();

    fork
      write_back(RESULT_SLOT, words, 69, accepted);
      begin
        @(negedge core_clk);
        first_offer = cycle;
        @(negedge core_clk);
        result_ready = 1'b0;
        to_cycle(first_offer + release_cycle);
        result_ready = 1'b1;
      end
      begin
        @(negedge core_clk);
        repeat (3) @(negedge core_clk);
        run_transfers();
      end
    join
    wait_quiet();

    last_word     = accepted[WORDS - 1];
    clear_arrival = first(T_CLEAR_VALID, start, last_word);
    check(accepted[0] == first_offer, "setup: word 0 not accepted in its first cycle");
    check(clear_arrival > first_offer && clear_arrival < first_offer + 30,
          $sformatf("setup: the clear reached the tap store in cycle %0d of the write-back",
                    clear_arrival - first_offer));

    // Granted only once write-back lets go of the bank
    check(count(T_CLEAR_GRANT, clear_arrival, last_word) == 0,
          "clear granted before word 11 was accepted");
    for (int word = 0; word < WORDS; word++) begin
      check(at(last_word + 1 + word, T_CLEAR_GRANT) && trace[last_word + 1 + word].clear_word == 4'(word),
            $sformatf("clear word %0d not granted in W+%0d", word, word + 1));
    end
    check(count(T_CLEAR_GRANT, last_word + 13, last_word + 60) == 0, "clear granted after W+12");

    // Answer two cycles after the last grant
    done = first(T_CLEAR_DONE, clear_arrival, last_word + 60);
    check(done == last_word + 13, $sformatf("slot_clear_done in W+%0d, not W+13", done - last_word));
    check(at(last_word + 14, T_RESPOND), "the clear is not answered in W+14");
    check(!at(last_word + 14, T_ACKNOWLEDGE) && at(last_word + 15, T_ACKNOWLEDGE),
          "acknowledge of the clear did not rise at the end of W+14");

    // The write holds the bus until then, and the read behind it waits
    check(transfers[0].done && !transfers[0].resp, "SLOT_CLEAR write did not end OKAY");
    check(transfers[0].end_time > edge_time[last_word + 15],
          "SLOT_CLEAR write ended before the acknowledge at the end of W+14");
    acknowledge_fall = first_low(T_ACKNOWLEDGE, last_word + 15, last_word + 60);
    read_start       = first(T_TAP_START, clear_arrival, last_word + 100);
    read_valid       = first(T_TAP_VALID, clear_arrival, last_word + 100);
    check(read_start > 0 && read_start >= acknowledge_fall && read_valid == read_start + 1,
          "tap read started in the core before the clear's acknowledge fell");

    // The read then finds its bank free
    grant = first(T_TAP_GRANT, read_valid, read_valid + 40);
    check(grant == read_valid, "tap read of a free bank not granted in its first cycle");
    check(at(grant + 4, T_TAP_DONE), "tap read not done in grant+4");
    check(transfers[1].done && !transfers[1].resp && transfers[1].rdata == expected_tap,
          $sformatf("tap read behind the clear returned 0x%08h (resp %0d), expected 0x%08h",
                    transfers[1].rdata, transfers[1].resp, expected_tap));
    $display("clear_ahead_of_read: result port released after %0d cycles, W = %0d, clear granted W+1 to W+12, write ended %0d hclk cycles after its address phase",
             release_cycle, last_word - first_offer,
             int'((transfers[0].end_time - transfers[0].address_time) / HCLK_PERIOD));

    // Cleared slot
    check_unit_slot(CLEARED_SLOT, "clear_ahead_of_read");
    single(1'b0, tap_address(CLEARED_SLOT, MAIN_TAP), '0, result);
    check(!result.resp && result.rdata == 32'h0000_4000, "main tap of the cleared slot over AHB");
    single(1'b0, tap_address(CLEARED_SLOT, MAIN_TAP - 1), '0, result);
    check(!result.resp && result.rdata == 32'h0, "tap 6 of the cleared slot over AHB");
  endtask

  // The clear has written 11 words when word 0 of a result is offered on its
  // bank. With S stalled offers its last word is granted in q+782+S.
  task automatic clear_worst_case(input bit stall);
    logic [63:0] words[WORDS];
    int          accepted[WORDS];
    int          start;
    int          arrival;
    int          last_word;
    int          stalled;
    int          last_grant;
    int          done;

    fill_slot(CLEARED_SLOT);
    wait_quiet();
    random_words(words);
    transfers.delete();
    add_transfer(1'b1, ADDR_SLOT_CLEAR, 32'(CLEARED_SLOT));
    result_ready = 1'b1;
    start        = begin_trial();

    fork
      run_transfers();
      begin
        do begin
          @(negedge core_clk);
        end while (!slot_clear_valid);
        arrival = cycle;
        to_cycle(arrival + 10);
        write_back(RESULT_SLOT, words, 69, accepted);
      end
      begin
        // The sink holds beats 2 and 7, so that words 3 and 8 wait
        if (stall) begin
          for (int word = 0; word < 8; word++) begin
            do begin
              @(negedge core_clk);
            end while (!at(cycle - 1, T_WRITEBACK_ACCEPT));
            if (word == 2 || word == 7) begin
              result_ready = 1'b0;
              repeat (69 + 10 + random_below(40)) @(negedge core_clk);
              result_ready = 1'b1;
            end
          end
        end
      end
    join
    wait_quiet();

    last_word = accepted[WORDS - 1];
    stalled   = 0;
    for (int c = arrival; c <= last_word; c++) begin
      stalled += int'(at(c, T_WRITEBACK_VALID) && !at(c, T_WRITEBACK_READY));
    end
    check(first(T_CLEAR_VALID, start, last_word) == arrival, "bench: clear arrival");
    check(accepted[0] == arrival + 11, "setup: word 0 not accepted in q+11");

    for (int word = 0; word < WORDS - 1; word++) begin
      check(at(arrival + word, T_CLEAR_GRANT) && trace[arrival + word].clear_word == 4'(word),
            $sformatf("clear word %0d not granted in q+%0d", word, word));
    end
    check(at(arrival + 11, T_CLEAR_PREEMPTED) && !at(arrival + 11, T_CLEAR_GRANT),
          "clear not preempted in q+11");
    check(trace[arrival + 12].clear_word == 0, "clear_word not back to 0 after the preemption");
    check(count(T_CLEAR_GRANT, arrival + 11, last_word) == 0, "clear granted during the write-back");
    for (int word = 0; word < WORDS; word++) begin
      check(at(last_word + 1 + word, T_CLEAR_GRANT) && trace[last_word + 1 + word].clear_word == 4'(word),
            $sformatf("restarted clear word %0d not granted in W+%0d", word, word + 1));
    end

    last_grant = -1;
    for (int c = arrival; c <= last_word + 40; c++) begin
      if (at(c, T_CLEAR_GRANT) && trace[c].clear_word == 4'(WORDS - 1)) begin
        last_grant = c;
      end
    end
    done = first(T_CLEAR_DONE, arrival, last_word + 40);
    check(last_grant == arrival + 782 + stalled,
          $sformatf("last clear word granted in q+%0d, expected q+782+S = q+%0d", last_grant - arrival,
                    782 + stalled));
    check(done == arrival + 783 + stalled,
          $sformatf("slot_clear_done in q+%0d, expected q+783+S = q+%0d", done - arrival, 783 + stalled));
    check(transfers[0].done && !transfers[0].resp && transfers[0].end_time > edge_time[done + 2],
          "worst-case SLOT_CLEAR write did not end OKAY after its acknowledge");
    $display("clear_ahead_of_read: worst case with S = %0d, last word granted in q+%0d, done in q+%0d",
             stalled, last_grant - arrival, done - arrival);
    check_unit_slot(CLEARED_SLOT, "worst-case clear");
  endtask

  task automatic case_clear_ahead_of_read();
    case_name = "clear_ahead_of_read";
    clear_behind_stall();
    clear_worst_case(1'b0);
    clear_worst_case(1'b1);
  endtask

  // ==========================================================================
  // Case clear_then_previous
  // ==========================================================================

  localparam int COMPOUND_SLOT = 22;
  localparam int OTHER_SLOT    = 27;

  // A clear of slot 22 and compounding's read of it, the request raised
  // target cycles before the clear reaches the tap store (after it for a
  // negative target). Returns the distance reached.
  task automatic clear_previous_trial(input int target, output int distance);
    logic [63:0] old[WORDS];
    logic [63:0] words[WORDS];
    logic [63:0] later[WORDS];
    int          start;
    int          raised;
    int          accept;
    int          later_accept;
    int          arrival;
    int          first_grant;
    int          last_grant;
    int          ahead;
    real         delay;

    fill_slot(COMPOUND_SLOT);
    wait_quiet();
    old = store_model[COMPOUND_SLOT];
    transfers.delete();
    add_transfer(1'b1, ADDR_SLOT_CLEAR, 32'(COMPOUND_SLOT));
    delay = real'(random_below(10000)) / 1000.0;
    start = begin_trial();

    fork
      begin
        #(delay);
        run_transfers();
      end
      begin
        if (target < 0) begin
          do begin
            @(negedge core_clk);
          end while (!slot_clear_valid);
          repeat (-target) @(negedge core_clk);
          raise_previous(COMPOUND_SLOT, raised);
        end else begin
          // Cycles until the clear reaches the tap store, read from the
          // core end's request synchronizer
          forever begin
            @(negedge core_clk);
            ahead = -1;
            if (u_core_regs.clear_start) begin
              ahead = 1;
            end else if (u_core_regs.idle && u_core_regs.armed && !u_core_regs.request_seen) begin
              if (u_core_regs.u_request_sync.stage) begin
                ahead = 2;
              end else if (access_request) begin
                ahead = 3;
              end
            end
            if (ahead >= 0 && ahead <= target) begin
              break;
            end
            if (target == 0 && ahead == 1) begin
              @(negedge core_clk);
              break;
            end
          end
          raise_previous(COMPOUND_SLOT, raised);
        end
        finish_previous(words, accept);
      end
    join
    wait_quiet();
    previous_read(COMPOUND_SLOT, later, later_accept);

    arrival     = first(T_CLEAR_VALID, start, cycle);
    distance    = arrival - raised;
    first_grant = first(T_CLEAR_GRANT, arrival, arrival + 100);
    last_grant  = -1;
    for (int c = arrival; c <= arrival + 100; c++) begin
      if (at(c, T_CLEAR_GRANT) && trace[c].clear_word == 4'(WORDS - 1)) begin
        last_grant = c;
      end
    end
    check(transfers[0].done && !transfers[0].resp, "SLOT_CLEAR write did not end OKAY");

    if (distance < 0) begin
      check(first_grant == arrival, "clear of a free bank not granted at once");
      check(accept == last_grant + 1,
            $sformatf("d = %0d: compounding accepted %0d cycles after the clear's last grant, not 1",
                      distance, accept - last_grant));
      for (int word = 0; word < WORDS; word++) begin
        check(words[word] == unit_word(word),
              $sformatf("d = %0d: compounding read word %0d as %h, not unit", distance, word, words[word]));
      end
    end else if (distance == 0) begin
      check(accept == arrival && first_grant == arrival && trace[arrival].clear_word == 0,
            "d = 0: clear word 0 and compounding not in the same cycle");
      check(words[0] == 64'd0, "d = 0: compounding did not read word 0 cleared");
      for (int word = 1; word < WORDS; word++) begin
        check(words[word] == old[word],
              $sformatf("d = 0: compounding read word %0d as %h, not the old word", word, words[word]));
      end
      for (int c = arrival + 1; c <= arrival + WORDS; c++) begin
        check(at(c, T_PREVIOUS_ACTIVE) && trace[c].clear_word == 1 && !at(c, T_CLEAR_GRANT),
              $sformatf("d = 0: clear moved in cycle %0d of compounding's read", c - arrival));
      end
      for (int word = 1; word < WORDS; word++) begin
        check(at(arrival + 12 + word, T_CLEAR_GRANT) && trace[arrival + 12 + word].clear_word == 4'(word),
              $sformatf("d = 0: clear word %0d not granted %0d cycles after compounding's last word",
                        word, word));
      end
    end else begin
      check(accept == raised, "d > 0: compounding not accepted in the cycle of its request");
      for (int word = 0; word < WORDS; word++) begin
        check(words[word] == old[word],
              $sformatf("d = %0d: compounding read word %0d as %h, not the old word", distance, word,
                        words[word]));
      end
      for (int c = accept + 1; c <= accept + WORDS; c++) begin
        check(at(c, T_PREVIOUS_ACTIVE) && !at(c, T_CLEAR_GRANT),
              $sformatf("d = %0d: clear granted in cycle %0d of compounding's read", distance, c - accept));
      end
      for (int word = 0; word < WORDS; word++) begin
        check(at(accept + 13 + word, T_CLEAR_GRANT) && trace[accept + 13 + word].clear_word == 4'(word),
              $sformatf("d = %0d: clear word %0d not granted after compounding's last word", distance,
                        word));
      end
    end
    for (int word = 0; word < WORDS; word++) begin
      check(later[word] == unit_word(word),
            $sformatf("d = %0d: later compounding read of word %0d is %h, not unit", distance, word,
                      later[word]));
    end
    $display("clear_then_previous: d = %2d, \"%s\" then \"%s\"", distance, word_pattern(words, old),
             word_pattern(later, old));
  endtask

  // A clear of another bank that is part-way holds compounding off too
  task automatic other_bank_trial(input int after);
    logic [63:0] old[WORDS];
    logic [63:0] words[WORDS];
    int          start;
    int          raised;
    int          accept;
    int          arrival;

    fill_slot(COMPOUND_SLOT);
    wait_quiet();
    old = store_model[COMPOUND_SLOT];
    transfers.delete();
    add_transfer(1'b1, ADDR_SLOT_CLEAR, 32'(OTHER_SLOT));
    start = begin_trial();
    fork
      run_transfers();
      begin
        do begin
          @(negedge core_clk);
        end while (!slot_clear_valid);
        arrival = cycle;
        repeat (after) @(negedge core_clk);
        raise_previous(COMPOUND_SLOT, raised);
        finish_previous(words, accept);
      end
    join
    wait_quiet();
    check(first(T_CLEAR_GRANT, start, cycle) == arrival, "clear of a free bank not granted at once");
    check(accept == arrival + 12 && accept - raised <= 11,
          $sformatf("compounding raised in q+%0d beside another bank's clear accepted in q+%0d, not q+12",
                    after, accept - arrival));
    for (int word = 0; word < WORDS; word++) begin
      check(words[word] == old[word],
            $sformatf("beside another bank's clear, compounding read word %0d as %h", word, words[word]));
    end
  endtask

  task automatic case_clear_then_previous();
    int reached[7];
    int attempts;
    int distance;
    case_name = "clear_then_previous";
    for (int index = 0; index < 7; index++) begin
      reached[index] = 0;
    end
    attempts = 0;
    for (int target = -3; target <= 3; target++) begin
      while (reached[target + 3] == 0 && attempts < 60) begin
        attempts++;
        clear_previous_trial(target, distance);
        if (distance >= -3 && distance <= 3) begin
          reached[distance + 3]++;
        end else begin
          fail($sformatf("bench: distance %0d outside -3 to 3", distance));
        end
      end
    end
    for (int index = 0; index < 7; index++) begin
      check(reached[index] > 0, $sformatf("d = %0d never reached in %0d trials", index - 3, attempts));
    end
    other_bank_trial(1);
    other_bank_trial(1 + int'(random_below(10)));
    other_bank_trial(11);
  endtask

  // ==========================================================================
  // Case abandoned_read
  // ==========================================================================

  localparam int ABANDON_SLOT = 14;
  localparam int ABANDON_TAP  = 5;
  localparam int HOLD_SLOT    = 18;
  localparam int PREV_SLOT    = 30;
  localparam int CLEAR_SLOT   = 26;
  localparam int HOLD_CYCLES  = 20;

  typedef enum int {ACCESS_HOLD, ACCESS_COMPOUND, ACCESS_CLEAR, ACCESS_WRITE} access_kind_t;

  // Outcome counts of each run kind
  int abandoned_runs[4][3];
  int bound_runs[4];
  int earliest_request[4];

  int hold_release;

  // Write-back of HOLD_SLOT stops with word 11 offered and the result port
  // full, until the sink is let go in cycle hold_release
  task automatic hold_writeback();
    logic [63:0] words[WORDS];
    int          accepted[WORDS];
    int          first_offer;
    random_words(words);
    result_ready = 1'b1;
    fork
      write_back(HOLD_SLOT, words, 1, accepted);
      begin
        @(negedge core_clk);
        first_offer = cycle;
        to_cycle(first_offer + 11);
        result_ready = 1'b0;
        wait (hold_release > 0);
        to_cycle(hold_release);
        result_ready = 1'b1;
      end
    join
  endtask

  // Fabric reset of two hclk cycles, then a CONFIG write on the third rising
  // edge after the release, read back behind it. Without write_config only
  // the read is made.
  task automatic fabric_reset_then_config(input real fall_time, input bit write_config,
                                          output real fallen, output logic [31:0] value);
    real       released;
    transfer_t written;
    transfer_t read_back;
    #(fall_time - $realtime);
    hresetn = 1'b0;
    fallen  = $realtime;
    #0.1;
    check(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0, "fabric reset: response not ready and OKAY at once");
    #(2.0 * HCLK_PERIOD - 0.1);
    hresetn  = 1'b1;
    released = $realtime;
    @(posedge hclk);
    @(posedge hclk);
    transfers.delete();
    if (write_config) begin
      value = new_config();
      add_transfer(1'b1, ADDR_CONFIG, value);
    end
    add_transfer(1'b0, ADDR_CONFIG, '0);
    run_transfers();
    read_back = transfers[transfers.size() - 1];
    check(transfers[0].address_time - released > 2.0 * HCLK_PERIOD
          && transfers[0].address_time - released <= 3.0 * HCLK_PERIOD,
          "bench: first address phase not on the third rising edge after the release");
    if (write_config) begin
      written = transfers[0];
      check(written.done && !written.resp, "CONFIG write after the fabric reset did not end OKAY");
      check(read_back.done && !read_back.resp && read_back.rdata == value,
            $sformatf("CONFIG read back 0x%08h after the fabric reset, written 0x%08h", read_back.rdata, value));
      if (written.done && !written.resp) begin
        config_model = value;
      end
    end else begin
      check(read_back.done && !read_back.resp, "CONFIG read after the fabric reset did not end OKAY");
      value = read_back.rdata;
    end
  endtask

  // One run: the access is taken by the core end in cycle a-1, and hresetn
  // falls offset ns after the rising edge that starts cycle a
  task automatic abandoned_run(input access_kind_t kind, input real offset);
    logic [31:0] tap;
    logic [31:0] value;
    logic [31:0] written_value;
    logic [63:0] words[WORDS];
    int          start;
    int          raised;
    int          accept;
    int          access_start;
    int          arrival;
    int          grant;
    int          expected_grant;
    int          answer;
    int          write_start;
    int          request_low_cycle;
    int          request_up;
    int          last_word;
    int          done;
    int          acknowledge_fall;
    int          outcome;
    bit          withdrawn_seen;
    bit          read_over;
    real         arrival_edge;
    real         fallen;
    transfer_t   access;

    fill_slot(ABANDON_SLOT);
    if (kind == ACCESS_CLEAR) begin
      fill_slot(CLEAR_SLOT);
    end
    wait_quiet();
    tap          = stored_tap(ABANDON_SLOT, ABANDON_TAP);
    hold_release = 0;
    read_over    = 1'b0;
    transfers.delete();
    case (kind)
      ACCESS_CLEAR: add_transfer(1'b1, ADDR_SLOT_CLEAR, 32'(CLEAR_SLOT));
      ACCESS_WRITE: begin
        written_value = new_config();
        add_transfer(1'b1, ADDR_CONFIG, written_value);
      end
      default:      add_transfer(1'b0, tap_address(ABANDON_SLOT, ABANDON_TAP), '0);
    endcase
    start       = begin_trial();
    watch_value = tap;
    watch_hits  = 0;
    watch_on    = kind == ACCESS_HOLD || kind == ACCESS_COMPOUND;

    fork
      if (kind == ACCESS_HOLD || kind == ACCESS_CLEAR) begin
        hold_writeback();
      end
      begin
        if (kind == ACCESS_HOLD || kind == ACCESS_CLEAR) begin
          wait (result_ready == 1'b0);
        end
        @(negedge core_clk);
        run_transfers();
        access    = transfers[0];
        read_over = 1'b1;
      end
      begin
        do begin
          @(negedge core_clk);
        end while (!u_core_regs.start);
        arrival_edge = $realtime + CORE_HALF;
        if (kind == ACCESS_COMPOUND) begin
          raise_previous(PREV_SLOT, raised);
        end
        if (kind == ACCESS_HOLD || kind == ACCESS_CLEAR) begin
          hold_release = cycle + 1 + HOLD_CYCLES;
        end
        fork
          if (kind == ACCESS_COMPOUND) begin
            finish_previous(words, accept);
          end
          begin
            fabric_reset_then_config(arrival_edge + offset, kind != ACCESS_WRITE, fallen, value);
          end
        join
      end
    join
    watch_on = 1'b0;
    wait_quiet();

    access_start      = first(T_START, start, cycle);
    arrival           = access_start + 1;
    write_start       = first(T_CONFIG_WRITE, arrival, cycle);
    request_low_cycle = first_low(T_REQUEST_SEEN, arrival, cycle);
    request_up        = first(T_REQUEST_SEEN, request_low_cycle, cycle);

    case (kind)
      ACCESS_HOLD, ACCESS_COMPOUND: begin
        if (kind == ACCESS_HOLD) begin
          last_word      = first(T_WRITEBACK_ACCEPT, arrival, cycle);
          expected_grant = ECO ? arrival + 2 : last_word + 1;
          check(at(arrival, T_WRITEBACK_VALID) && trace[arrival].writeback_word == 4'(WORDS - 1),
                "setup: word 11 not waiting when the read arrived");
          check(last_word == hold_release, "setup: word 11 not accepted when the sink was let go");
        end else begin
          expected_grant = arrival + 12;
          check(accept == access_start && at(arrival, T_PREVIOUS_ACTIVE),
                "setup: compounding not reading the bank when the read arrived");
        end
        check(at(arrival, T_TAP_VALID) && !at(access_start, T_TAP_VALID), "bench: read arrival");
        grant = first(T_TAP_GRANT, arrival, cycle);
        check(grant == expected_grant,
              $sformatf("abandoned read granted in a+%0d, expected a+%0d", grant - arrival,
                        expected_grant - arrival));
        answer = grant + 5;
        check(at(answer, T_RESPOND), "abandoned read not answered in g+5");

        // Withdrawn before or in the answering cycle, answered first, or
        // ended on the bus before the reset
        withdrawn_seen = count(T_WITHDRAWN, arrival, answer) > 0;
        if (access.done) begin
          outcome = 2;
          check(!access.resp && access.rdata == tap,
                $sformatf("read that ended before the fabric reset returned 0x%08h, expected 0x%08h",
                          access.rdata, tap));
        end else begin
          check(access.aborted, "read neither ended nor abandoned");
          check(watch_hits == 0, "the abandoned read's tap appeared on ahb_hrdata");
          if (withdrawn_seen) begin
            outcome = 0;
            check(!at(answer + 1, T_ACKNOWLEDGE), "acknowledge rose for the read seen withdrawn");
          end else begin
            outcome          = 1;
            acknowledge_fall = first_low(T_ACKNOWLEDGE, answer + 1, cycle);
            check(at(answer + 1, T_ACKNOWLEDGE) && acknowledge_fall > 0
                  && edge_time[acknowledge_fall] - fallen <= 3.0 * CORE_PERIOD + 0.01,
                  $sformatf("acknowledge of the abandoned read fell %0.1f ns after hresetn fell",
                            edge_time[acknowledge_fall] - fallen));
          end
        end
        abandoned_runs[int'(kind)][outcome]++;

        // The next access waits for the abandoned read to end, and no longer
        check(write_start >= grant + 6,
              $sformatf("CONFIG write started in g+%0d, before the abandoned read ended", write_start - grant));
        if (!access.done) begin
          if (request_up - arrival < earliest_request[int'(kind)]) begin
            earliest_request[int'(kind)] = request_up - arrival;
          end
          if (request_up <= grant + 6) begin
            bound_runs[int'(kind)]++;
            check(write_start == grant + 6,
                  $sformatf("CONFIG write with its request up started in g+%0d, not g+6", write_start - grant));
            if (kind == ACCESS_COMPOUND || ECO) begin
              check(write_start - arrival <= (kind == ACCESS_COMPOUND ? 18 : 8),
                    $sformatf("CONFIG write started %0d cycles after the read arrived", write_start - arrival));
            end else begin
              last_word = first(T_WRITEBACK_ACCEPT, arrival, cycle);
              check(grant == last_word + 1 && write_start == last_word + 7,
                    $sformatf("base: read granted in W+%0d and CONFIG write started in W+%0d, not W+1 and W+7",
                              grant - last_word, write_start - last_word));
            end
          end else begin
            check(write_start == request_up,
                  $sformatf("CONFIG write started %0d cycles after its request was seen", write_start - request_up));
          end
        end
      end

      ACCESS_CLEAR: begin
        last_word = first(T_WRITEBACK_ACCEPT, arrival, cycle);
        done      = first(T_CLEAR_DONE, arrival, cycle);
        check(done == last_word + 13, "abandoned clear not done in W+13");
        check(!at(done + 2, T_ACKNOWLEDGE), "acknowledge rose for the abandoned clear");
        check(write_start >= done + 2,
              $sformatf("next access started %0d cycles after slot_clear_done, fewer than 2", write_start - done));
        if (request_up <= done + 2) begin
          bound_runs[int'(kind)]++;
          check(write_start == done + 2,
                "next access with its request up not started two cycles after slot_clear_done");
        end
        abandoned_runs[int'(kind)][0]++;
        check_unit_slot(CLEAR_SLOT, "abandoned clear");
      end

      ACCESS_WRITE: begin
        check(value == written_value && config_lambda_shift == written_value[3:0]
              && config_rescue_limit == written_value[11:8],
              $sformatf("CONFIG write abandoned %0.1f ns after its start cycle: read 0x%08h, written 0x%08h",
                        offset, value, written_value));
        config_model = value;
        abandoned_runs[int'(kind)][0]++;
      end
      default: ;
    endcase
  endtask

  task automatic case_abandoned_read();
    real grant_offset;
    real offset;
    int  steps;
    case_name = "abandoned_read";
    for (int kind = 0; kind < 4; kind++) begin
      bound_runs[kind]       = 0;
      earliest_request[kind] = 1000000;
      for (int outcome = 0; outcome < 3; outcome++) begin
        abandoned_runs[kind][outcome] = 0;
      end
    end

    // Read held by write-back: the base revision grants it in W+1 = a+21,
    // the ECO revision in a+2, so there the sweep starts in the refused
    // cycles. The base revision also gets falls early in the wait.
    if (ECO) begin
      grant_offset = 2.0 * CORE_PERIOD;
      steps        = int'($floor(9.0 * CORE_PERIOD));
      for (int step = 0; step <= steps; step++) begin
        abandoned_run(ACCESS_HOLD, real'(step));
      end
    end else begin
      grant_offset = real'(HOLD_CYCLES + 1) * CORE_PERIOD;
      for (int run = 0; run < 3; run++) begin
        abandoned_run(ACCESS_HOLD, real'(random_below(10 * 1000)) * CORE_PERIOD / 1000.0);
      end
      steps = int'($floor(7.0 * CORE_PERIOD));
      for (int step = 0; step <= steps; step++) begin
        abandoned_run(ACCESS_HOLD, grant_offset + real'(step));
      end
    end

    // Read refused by compounding until a+12
    grant_offset = 12.0 * CORE_PERIOD;
    for (int step = 0; 3.0 * real'(step) < grant_offset; step++) begin
      abandoned_run(ACCESS_COMPOUND, 3.0 * real'(step));
    end
    steps = int'($floor(7.0 * CORE_PERIOD));
    for (int step = 0; step <= steps; step++) begin
      abandoned_run(ACCESS_COMPOUND, grant_offset + real'(step));
    end

    // Abandoned clear held by write-back, and an abandoned register write
    for (int run = 0; run < 4; run++) begin
      abandoned_run(ACCESS_CLEAR, real'(random_below(12 * 1000)) * CORE_PERIOD / 1000.0);
    end
    for (int step = 0; step < 10; step++) begin
      offset = -3.0 + 2.5 * real'(step);
      abandoned_run(ACCESS_WRITE, offset);
    end

    $display("abandoned_read: hold runs withdrawn before the answer %0d, answered first %0d, ended first %0d; next request seen from a+%0d, up before the read ended in %0d",
             abandoned_runs[ACCESS_HOLD][0], abandoned_runs[ACCESS_HOLD][1], abandoned_runs[ACCESS_HOLD][2],
             earliest_request[ACCESS_HOLD], bound_runs[ACCESS_HOLD]);
    $display("abandoned_read: compounding runs withdrawn before the answer %0d, answered first %0d, ended first %0d; next request seen from a+%0d, up before the read ended in %0d",
             abandoned_runs[ACCESS_COMPOUND][0], abandoned_runs[ACCESS_COMPOUND][1],
             abandoned_runs[ACCESS_COMPOUND][2], earliest_request[ACCESS_COMPOUND], bound_runs[ACCESS_COMPOUND]);
    $display("abandoned_read: %0d abandoned clears (%0d with the next request up), %0d abandoned CONFIG writes",
             abandoned_runs[ACCESS_CLEAR][0], bound_runs[ACCESS_CLEAR], abandoned_runs[ACCESS_WRITE][0]);
    check(abandoned_runs[ACCESS_HOLD][0] > 0 && abandoned_runs[ACCESS_HOLD][1] > 0,
          "hold runs: none withdrawn before the answer, or none answered first");
    check(abandoned_runs[ACCESS_COMPOUND][0] > 0 && abandoned_runs[ACCESS_COMPOUND][1] > 0,
          "compounding runs: none withdrawn before the answer, or none answered first");
    check(bound_runs[ACCESS_COMPOUND] > 0 && (ECO || bound_runs[ACCESS_HOLD] > 0),
          "no run had the next request up before the abandoned read ended");
    check(bound_runs[ACCESS_CLEAR] > 0, "no abandoned clear had the next request up before it ended");
  endtask

  // ==========================================================================
  // Case late_core_reset
  // ==========================================================================

  localparam int LATE_SLOT = 37;
  localparam int LATE_TAP  = 11;
  localparam int PHASES    = 3;

  typedef enum int {OUTCOME_ERROR, OUTCOME_ZERO, OUTCOME_VALUE, OUTCOME_OTHER} outcome_t;

  // Falls in g+6 to g+9 by outcome, and offsets after the acknowledge
  string kind_names[2] = '{"tap", "CONFIG"};
  int    window_outcomes[2][3];
  real outcome_first[2][PHASES][3];
  real outcome_last[2][PHASES][3];
  real acknowledge_phase[2][PHASES];

  // Rewrite the slot after the core reset, with a tap of many set bits
  task automatic late_fill(output logic [31:0] tap);
    logic [63:0] words[WORDS];
    int          accepted[WORDS];
    logic [31:0] half;
    random_words(words);
    do begin
      half = random32();
    end while ($countones(half) < 20);
    if (LATE_TAP % 2 == 1) begin
      words[LATE_TAP / 2][63:32] = half;
    end else begin
      words[LATE_TAP / 2][31:0] = half;
    end
    result_ready = 1'b1;
    write_back(LATE_SLOT, words, 1, accepted);
    tap = half;
  endtask

  task automatic late_trial(input int kind, input int phase_index, input real phase, input real offset);
    logic [31:0] value;
    logic [15:0] address;
    real         acknowledge_edge;
    real         first_hclk_edge;
    outcome_t    outcome;
    transfer_t   result;
    string       what;

    // The first accesses after the last core reset are served normally
    wait_quiet();
    if (kind == 0) begin
      late_fill(value);
      address = tap_address(LATE_SLOT, LATE_TAP);
      single(1'b0, address, '0, result);
      check(!result.resp && result.rdata == value, "tap read after a core reset not served normally");
      what = "tap";
    end else begin
      value   = new_config() | 32'h0000_0808;
      address = ADDR_CONFIG;
      single(1'b1, address, value, result);
      check(!result.resp, "CONFIG write after a core reset not served normally");
      config_model = value;
      what = "CONFIG";
    end
    wait_quiet();
    align_core(phase);

    transfers.delete();
    add_transfer(1'b0, address, '0);
    fork
      run_transfers();
      begin
        // Tap read granted in g, acknowledge at the end of g+5; register
        // read started in s, acknowledge at the end of s+1
        do begin
          @(negedge core_clk);
        end while (!(kind == 0 ? u_tapstore.tap_grant : (u_core_regs.start && !access_write)));
        acknowledge_edge = $realtime + CORE_HALF + (kind == 0 ? 5.0 : 1.0) * CORE_PERIOD;
        if (offset > 0.2) begin
          #(acknowledge_edge + 0.1 - $realtime);
          check(access_acknowledge === 1'b1,
                $sformatf("%s read: acknowledge not raised at the end of %s", what, kind == 0 ? "g+5" : "s+1"));
        end
        #(acknowledge_edge + offset - $realtime);
        core_rst_n = 1'b0;
      end
    join
    #(2.5 * HCLK_PERIOD);
    core_rst_n = 1'b1;

    first_hclk_edge = 5.0 + HCLK_PERIOD * $floor((acknowledge_edge - 5.0) / HCLK_PERIOD + 1.0);
    acknowledge_phase[kind][phase_index] = first_hclk_edge - acknowledge_edge;

    result = transfers[0];
    check(result.done, $sformatf("%s read with a core reset %0.1f ns after the acknowledge did not end", what, offset));
    if (result.resp) begin
      outcome = OUTCOME_ERROR;
    end else if (result.rdata == 0) begin
      outcome = OUTCOME_ZERO;
    end else if (result.rdata == value) begin
      outcome = OUTCOME_VALUE;
    end else begin
      outcome = OUTCOME_OTHER;
    end

    if (offset < 0.0) begin
      check(outcome == OUTCOME_ERROR && result.rdata == 0,
            $sformatf("%s read: core reset %0.1f ns before the acknowledge ended with resp %0d, data 0x%08h",
                      what, -offset, result.resp, result.rdata));
    end else if (offset < 4.0 * CORE_PERIOD) begin
      check(result.resp ? result.rdata == 0 : (result.rdata & ~value) == 0,
            $sformatf("%s read: core reset %0.1f ns after the acknowledge gave data 0x%08h, value 0x%08h",
                      what, offset, result.rdata, value));
      check(outcome != OUTCOME_OTHER,
            $sformatf("%s read: core reset %0.1f ns after the acknowledge gave data 0x%08h, neither zero nor the value",
                      what, offset, result.rdata));
      if (outcome != OUTCOME_OTHER) begin
        window_outcomes[kind][outcome]++;
        if (outcome_first[kind][phase_index][outcome] > 1.0e6) begin
          outcome_first[kind][phase_index][outcome] = offset;
        end
        outcome_last[kind][phase_index][outcome] = offset;
      end
    end else begin
      check(outcome == OUTCOME_VALUE,
            $sformatf("%s read: core reset %0.1f ns after the acknowledge ended with resp %0d, data 0x%08h, not the value",
                      what, offset, result.resp, result.rdata));
    end
  endtask

  task automatic case_late_core_reset();
    real phases[PHASES];
    real base_phase;
    real distinct[$];
    bit  known;
    case_name  = "late_core_reset";
    base_phase = real'(random_below(3333)) / 1000.0;
    for (int index = 0; index < PHASES; index++) begin
      phases[index] = base_phase + real'(index) * HCLK_PERIOD / real'(PHASES);
    end
    for (int kind = 0; kind < 2; kind++) begin
      for (int outcome = 0; outcome < 3; outcome++) begin
        window_outcomes[kind][outcome] = 0;
        for (int index = 0; index < PHASES; index++) begin
          outcome_first[kind][index][outcome] = 1.0e9;
          outcome_last[kind][index][outcome]  = -1.0e9;
        end
      end
    end

    // Falls from the end of g+4 to the end of g+11, one ns apart
    for (int kind = 0; kind < 2; kind++) begin
      for (int index = 0; index < PHASES; index++) begin
        for (int step = 0; real'(step) < 7.0 * CORE_PERIOD; step++) begin
          late_trial(kind, index, phases[index], real'(step) - CORE_PERIOD);
        end
      end
    end
    wait_quiet();

    for (int kind = 0; kind < 2; kind++) begin
      distinct.delete();
      for (int index = 0; index < PHASES; index++) begin
        known = 1'b0;
        foreach (distinct[other]) begin
          known |= distinct[other] > acknowledge_phase[kind][index] - 0.5
                && distinct[other] < acknowledge_phase[kind][index] + 0.5;
        end
        if (!known) begin
          distinct.push_back(acknowledge_phase[kind][index]);
        end
        $display("late_core_reset: %s read, E1 %0.2f ns after the acknowledge; falls ending in error %0.1f to %0.1f ns, OKAY with zero %0.1f to %0.1f ns, OKAY with the value from %0.1f ns",
                 kind_names[kind], acknowledge_phase[kind][index],
                 outcome_first[kind][index][OUTCOME_ERROR], outcome_last[kind][index][OUTCOME_ERROR],
                 outcome_first[kind][index][OUTCOME_ZERO], outcome_last[kind][index][OUTCOME_ZERO],
                 outcome_first[kind][index][OUTCOME_VALUE]);
      end
      check(distinct.size() >= 3, $sformatf("only %0d distinct hclk phases", distinct.size()));
      check(window_outcomes[kind][OUTCOME_ERROR] > 0,
            $sformatf("%s read: no fall in g+6 to g+9 ended with ERROR", kind_names[kind]));
      check(window_outcomes[kind][OUTCOME_ZERO] > 0,
            $sformatf("%s read: no fall in g+6 to g+9 ended OKAY with zero", kind_names[kind]));
      check(window_outcomes[kind][OUTCOME_VALUE] > 0,
            $sformatf("%s read: no fall in g+6 to g+9 ended OKAY with the value", kind_names[kind]));
    end
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin
    string selected;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("case=%s", selected)) begin
      selected = "all";
    end
    random_state = seed * 32'h9E37_79B9 + 32'h5A17_C0DE;
    $display("%s revision, seed %0d, cases %s", REVISION, seed, selected);

    last_start_time       = 0.0;
    last_acknowledge_rise = 0.0;
    request_rise_time     = 0.0;
    hclk_rise_time        = 0.0;
    config_model          = {20'd0, DEFAULT_RESCUE_LIMIT, 4'd0, DEFAULT_LAMBDA_SHIFT};
    model_core_reset();
    bus_idle();

    // Both resets from high, so that their assertion is an edge
    #(20.0);
    hresetn    = 1'b0;
    core_rst_n = 1'b0;
    #(45.0);
    core_rst_n = 1'b1;
    #(7.0);
    hresetn = 1'b1;
    wait_quiet();

    if (selected == "all" || selected == "clear_ahead_of_read") begin
      case_clear_ahead_of_read();
    end
    if (selected == "all" || selected == "clear_then_previous") begin
      case_clear_then_previous();
    end
    if (selected == "all" || selected == "abandoned_read") begin
      case_abandoned_read();
    end
    if (selected == "all" || selected == "late_core_reset") begin
      case_late_core_reset();
    end

    $display("%0d checks, %0d errors, %0d core cycles", checks, errors, cycle);
    if (errors == 0 && checks > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
