// ----------------------------------------------------------------------------
// peqt_tapstore_tb.sv    Unit testbench for the tap store and result port
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module peqt_tapstore_tb;

  localparam real         PERIOD_NS = 8.474;
  localparam logic [63:0] UNIT_TAPS = 64'h0000_4000_0000_0000;

  // ==========================================================================
  // Clock, reset and random numbers
  // ==========================================================================

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  int unsigned random_state = 32'h8765_4321;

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
  // Design under test
  // ==========================================================================

  logic        init_busy;
  logic        previous_request = 1'b0;
  logic [7:0]  previous_slot = '0;
  logic        previous_accept;
  logic        previous_valid;
  logic [63:0] previous_data;
  logic        writeback_valid = 1'b0;
  logic        writeback_ready;
  logic [63:0] writeback_data = '0;
  logic [10:0] writeback_tag = '0;
  logic        tap_read_valid = 1'b0;
  logic [7:0]  tap_read_slot = '0;
  logic [4:0]  tap_read_tap = '0;
  logic        tap_read_done;
  logic [31:0] tap_read_data;
  logic        slot_clear_valid = 1'b0;
  logic [7:0]  slot_clear_slot = '0;
  logic        slot_clear_done;
  logic        result_valid;
  logic        result_ready = 1'b0;
  logic [63:0] result_data;
  logic [10:0] result_tag;
  logic        result_last;

  peqt_tapstore dut (
    .clk              (clk),
    .rst_n            (rst_n),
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

  // ==========================================================================
  // Reference store and bookkeeping
  // ==========================================================================

  typedef struct packed {
    logic [63:0] data;
    logic [10:0] tag;
    logic        last;
  } beat_t;

  logic [63:0] store_model[160][12];
  beat_t       beats_expected[$];
  int          errors;
  int          cycle;
  int          results_seen;
  int          tap_reads_checked;
  int          clears_done;

  // Write-back progress as seen at the ports
  int          writeback_count;
  int          writeback_bank;
  int          accept_cycle;
  int          hold_history[int];

  // Pending AHB tap read: values the word may legally return
  logic        tap_pending;
  logic [7:0]  tap_pending_slot;
  logic [4:0]  tap_pending_tap;
  logic [31:0] tap_allowed[$];
  int          tap_done_count;
  int          tap_done_cycle;

  // Pending slot clear
  logic        clear_pending;
  int          clear_done_cycle;

  // Previous-tap beats
  logic [63:0] previous_beats[$];
  int          previous_beat_cycles[$];

  // Slots in use by the trainer or the clear thread
  logic        slot_locked[160];

  task automatic fail(input string message);
    errors++;
    $display("%0t ERROR %s", $time, message);
  endtask

  function automatic logic [31:0] tap_half(input logic [63:0] word, input logic [4:0] tap);
    return tap[0] ? word[63:32] : word[31:0];
  endfunction

  // A word of the store changes: a pending tap read of it may see either value
  task automatic note_write(input int slot, input int word, input logic [63:0] value);
    store_model[slot][word] = value;
    if (tap_pending && int'(tap_pending_slot) == slot && int'(tap_pending_tap[4:1]) == word) begin
      tap_allowed.push_back(tap_half(value, tap_pending_tap));
    end
  endtask

  task automatic model_reset();
    for (int slot = 0; slot < 160; slot++) begin
      for (int word = 0; word < 12; word++) begin
        store_model[slot][word] = (word == 3) ? UNIT_TAPS : '0;
      end
      slot_locked[slot] = 1'b0;
    end
    beats_expected.delete();
    previous_beats.delete();
    previous_beat_cycles.delete();
    writeback_count = 0;
    tap_pending     = 1'b0;
    clear_pending   = 1'b0;
    tap_allowed.delete();
  endtask

  // ==========================================================================
  // Monitors at the clock edge
  // ==========================================================================

  logic        result_held;
  beat_t       result_previous;

  always @(posedge clk) begin
    if (!rst_n) begin
      if (result_valid) begin
        fail("result_valid high in reset");
      end
      result_held = 1'b0;
    end else begin

      // Write-back words enter the store and the result queue together
      hold_history[cycle] = (writeback_count != 0) ? writeback_bank : -1;
      if (writeback_valid && writeback_ready) begin
        if (init_busy) begin
          fail("write-back accepted during initialization");
        end
        beats_expected.push_back({writeback_data, writeback_tag, writeback_count == 11});
        note_write(int'(writeback_tag[7:0]), writeback_count, writeback_data);
        writeback_bank  = int'(writeback_tag[1:0]);
        writeback_count = (writeback_count == 11) ? 0 : writeback_count + 1;
        accept_cycle    = cycle;
      end

      // Result port: order, content and stability under backpressure
      if (result_held) begin
        if (!result_valid || {result_data, result_tag, result_last} != result_previous) begin
          fail("result beat changed while not ready");
        end
      end
      if (result_valid && beats_expected.size() == 0) begin
        fail("result_valid with no beat expected");
      end
      if (result_valid && result_ready && beats_expected.size() != 0) begin
        if ({result_data, result_tag, result_last} != beats_expected[0]) begin
          fail($sformatf("result beat %h %h %b, expected %h %h %b", result_data, result_tag,
                         result_last, beats_expected[0].data, beats_expected[0].tag,
                         beats_expected[0].last));
        end
        if (result_last) begin
          results_seen++;
        end
        void'(beats_expected.pop_front());
      end
      result_held     = result_valid && !result_ready;
      result_previous = {result_data, result_tag, result_last};

      // Previous-tap beats
      if (previous_valid) begin
        previous_beats.push_back(previous_data);
        previous_beat_cycles.push_back(cycle);
      end

      // Nothing is served during initialization
      if (init_busy && (previous_accept || writeback_ready || tap_read_done || slot_clear_done)) begin
        fail("request served during initialization");
      end

      // AHB tap read: one done per request, after any write-back hold on its bank
      if (tap_read_done) begin
        tap_done_count++;
        tap_done_cycle = cycle;
        if (!tap_pending) begin
          fail("tap_read_done with no read pending");
        end else begin
          if (hold_history.exists(cycle - 4) && hold_history[cycle - 4] == int'(tap_pending_slot[1:0])) begin
            fail($sformatf("tap read of slot %0d granted while write-back held its bank", tap_pending_slot));
          end
          if (!(tap_read_data inside {tap_allowed})) begin
            fail($sformatf("tap %0d of slot %0d read %h", tap_pending_tap, tap_pending_slot, tap_read_data));
          end
          tap_reads_checked++;
        end
      end

      // Slot clear completes as one change of the whole slot
      if (slot_clear_done) begin
        if (!clear_pending) begin
          fail("slot_clear_done with no clear pending");
        end
        clear_done_cycle = cycle;
        for (int word = 0; word < 12; word++) begin
          note_write(int'(slot_clear_slot), word, (word == 3) ? UNIT_TAPS : '0);
        end
        clears_done++;
      end
    end
    cycle++;
  end

  // ==========================================================================
  // Result sink
  // ==========================================================================

  typedef enum logic [1:0] {SINK_ALWAYS, SINK_TOGGLE, SINK_RANDOM, SINK_STOP} sink_mode_t;

  sink_mode_t sink_mode = SINK_ALWAYS;

  always @(negedge clk) begin
    case (sink_mode)
      SINK_ALWAYS: result_ready <= 1'b1;
      SINK_TOGGLE: result_ready <= ~result_ready;
      SINK_RANDOM: result_ready <= random_below(3) != 0;
      default:     result_ready <= 1'b0;
    endcase
  end

  // ==========================================================================
  // Requester tasks
  // ==========================================================================

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // Compounding read: returns the 12 words and the cycles they arrived in
  task automatic previous_read(input int slot, output logic [63:0] words[12], output logic gapless);
    int first_cycle;
    @(negedge clk);
    previous_request = 1'b1;
    previous_slot    = 8'(slot);
    do begin
      @(posedge clk);
    end while (!previous_accept);
    previous_beats.delete();
    previous_beat_cycles.delete();
    @(negedge clk);
    previous_request = 1'b0;
    previous_slot    = 8'(random32());
    while (previous_beats.size() < 12) begin
      @(posedge clk);
    end
    first_cycle = previous_beat_cycles[0];
    gapless     = previous_beat_cycles[11] == first_cycle + 11;
    for (int word = 0; word < 12; word++) begin
      words[word] = previous_beats[word];
    end
  endtask

  task automatic check_previous(input int slot);
    logic [63:0] words[12];
    logic        gapless;
    previous_read(slot, words, gapless);
    if (!gapless) begin
      fail($sformatf("previous taps of slot %0d not back to back", slot));
    end
    for (int word = 0; word < 12; word++) begin
      if (words[word] != store_model[slot][word]) begin
        fail($sformatf("previous word %0d of slot %0d is %h, expected %h", word, slot, words[word],
                       store_model[slot][word]));
      end
    end
  endtask

  // Write-back of one result; gap_percent inserts idle cycles between words,
  // pause holds valid low for that many cycles after the first word
  task automatic write_back(input int slot, input logic [63:0] words[12], input int gap_percent,
                            input int pause = 0);
    logic [10:0] tag;
    tag = {3'(random32()), 8'(slot)};
    for (int word = 0; word < 12; word++) begin
      @(negedge clk);
      if (word == 1) begin
        repeat (pause) begin
          writeback_valid = 1'b0;
          writeback_data  = random64();
          @(negedge clk);
        end
      end
      while (int'(random_below(100)) < gap_percent) begin
        writeback_valid = 1'b0;
        writeback_data  = random64();
        @(negedge clk);
      end
      writeback_valid = 1'b1;
      writeback_data  = words[word];
      writeback_tag   = tag;
      do begin
        @(posedge clk);
      end while (!writeback_ready);
    end
    @(negedge clk);
    writeback_valid = 1'b0;
    writeback_data  = random64();
    writeback_tag   = 11'(random32());
  endtask

  task automatic random_words(output logic [63:0] words[12]);
    for (int word = 0; word < 12; word++) begin
      words[word] = random64();
    end
  endtask

  // AHB tap read; the requester drops valid at once or one cycle after done
  task automatic tap_read(input int slot, input int tap, output int done_cycle);
    @(negedge clk);
    tap_read_valid   = 1'b1;
    tap_read_slot    = 8'(slot);
    tap_read_tap     = 5'(tap);
    tap_pending_slot = 8'(slot);
    tap_pending_tap  = 5'(tap);
    tap_allowed.delete();
    tap_allowed.push_back(tap_half(store_model[slot][tap / 2], 5'(tap)));
    if (clear_pending && slot_clear_slot == 8'(slot)) begin
      tap_allowed.push_back(tap_half((tap / 2 == 3) ? UNIT_TAPS : '0, 5'(tap)));
    end
    tap_pending    = 1'b1;
    tap_done_count = 0;
    do begin
      @(posedge clk);
    end while (!tap_read_done);
    @(negedge clk);
    done_cycle = tap_done_cycle;
    if (random_below(2) == 0) begin
      @(negedge clk);
    end
    tap_read_valid = 1'b0;
    tap_read_slot  = 8'(random32());
    tap_read_tap   = 5'(random32());
    wait_cycles(6);
    tap_pending = 1'b0;
    if (tap_done_count != 1) begin
      fail($sformatf("tap read of slot %0d done %0d times", slot, tap_done_count));
    end
  endtask

  task automatic slot_clear(input int slot, output int done_cycle);
    @(negedge clk);
    slot_clear_valid = 1'b1;
    slot_clear_slot  = 8'(slot);
    clear_pending    = 1'b1;
    if (tap_pending && int'(tap_pending_slot) == slot) begin
      tap_allowed.push_back(tap_half((tap_pending_tap[4:1] == 3) ? UNIT_TAPS : '0, tap_pending_tap));
    end
    do begin
      @(posedge clk);
    end while (!slot_clear_done);
    @(negedge clk);
    done_cycle = clear_done_cycle;
    if (random_below(2) == 0) begin
      @(negedge clk);
    end
    slot_clear_valid = 1'b0;
    clear_pending    = 1'b0;
    wait_cycles(2);
  endtask

  // ==========================================================================
  // Test steps
  // ==========================================================================

  task automatic reset_and_init(input logic busy_requests);
    int start;
    int done_cycle;
    rst_n = 1'b0;
    model_reset();
    wait_cycles(3);
    @(negedge clk);
    rst_n = 1'b1;
    start = cycle;
    if (!init_busy) begin
      fail("init_busy low after reset");
    end

    // Requests raised during initialization wait for its end
    if (busy_requests) begin
      previous_request = 1'b1;
      previous_slot    = 8'd77;
      writeback_valid  = 1'b1;
      writeback_tag    = 11'd78;
      slot_clear_valid = 1'b1;
      slot_clear_slot  = 8'd79;
      tap_read_valid   = 1'b1;
      tap_read_slot    = 8'd80;
      tap_read_tap     = 5'd15;
      wait_cycles(400);
      previous_request = 1'b0;
      writeback_valid  = 1'b0;
      slot_clear_valid = 1'b0;
      tap_read_valid   = 1'b0;
    end
    while (init_busy) begin
      @(posedge clk);
      if (cycle - start > 600) begin
        fail("initialization longer than 600 cycles");
        break;
      end
    end
    $display("%0t initialization took %0d cycles", $time, cycle - start);
    if (busy_requests) begin
      tap_read(80, 15, done_cycle);
      tap_read(81, 14, done_cycle);
    end
  endtask

  task automatic test_init_content();
    for (int slot = 0; slot < 160; slot++) begin
      check_previous(slot);
    end
    for (int tap = 0; tap < 24; tap++) begin
      int done_cycle;
      tap_read(159, tap, done_cycle);
    end
    $display("%0t initialization content checked", $time);
  endtask

  // One result per sink mode, each read back as previous taps
  task automatic test_result_port();
    logic [63:0] words[12];
    sink_mode_t  modes[3] = '{SINK_ALWAYS, SINK_TOGGLE, SINK_RANDOM};
    for (int index = 0; index < 3; index++) begin
      for (int gap = 0; gap <= 40; gap += 40) begin
        sink_mode = modes[index];
        random_words(words);
        write_back(100 + index, words, gap);
        wait_cycles(20);
        if (beats_expected.size() != 0) begin
          fail("result beats left over");
        end
        check_previous(100 + index);
      end
    end
    sink_mode = SINK_ALWAYS;
    $display("%0t result port checked, %0d results", $time, results_seen);
  endtask

  // Tap reads while write-back holds bank 0 with the result port stalled
  task automatic test_hold();
    logic [63:0] words[12];
    int          other_done;
    int          same_done;
    random_words(words);
    sink_mode = SINK_STOP;
    fork
      write_back(8, words, 0, 60);
      begin
        while (writeback_count == 0) begin
          @(posedge clk);
        end
        wait_cycles(3);
        tap_read(9, 4, other_done);
        if (writeback_count == 0) begin
          fail("write-back finished before the other-bank read");
        end
        tap_read(12, 6, same_done);
      end
      begin
        wait_cycles(120);
        sink_mode = SINK_TOGGLE;
      end
    join
    wait_cycles(10);
    if (same_done <= accept_cycle) begin
      fail("same-bank tap read finished before the twelfth word");
    end
    tap_read(8, 17, same_done);
    if (tap_read_data != words[8][63:32]) begin
      fail("tap read after write-back does not return the new tap");
    end
    sink_mode = SINK_ALWAYS;
    $display("%0t tap reads against write-back checked", $time);
  endtask

  // Slot clear alone, against write-back of the same slot, and against a
  // compounding read of the same slot
  task automatic test_clear();
    logic [63:0] words[12];
    logic        gapless;
    int          done_cycle;
    int          tap_done;

    random_words(words);
    write_back(40, words, 0);
    wait_cycles(5);
    slot_clear(40, done_cycle);
    check_previous(40);

    // Clear raised while write-back of the slot is under way
    random_words(words);
    sink_mode = SINK_RANDOM;
    fork
      write_back(44, words, 30);
      begin
        while (writeback_count < 3) begin
          @(posedge clk);
        end
        slot_clear(44, done_cycle);
        if (done_cycle <= accept_cycle) begin
          fail("clear finished before the write-back of its slot");
        end
      end
    join
    check_previous(44);

    // Clear and write-back of one slot starting in the same cycle
    random_words(words);
    fork
      write_back(48, words, 0);
      slot_clear(48, done_cycle);
    join
    check_previous(48);

    // Write-back arriving while the clear of its slot is under way
    random_words(words);
    fork
      slot_clear(64, done_cycle);
      begin
        wait_cycles(3);
        write_back(64, words, 0);
      end
    join
    if (done_cycle <= accept_cycle) begin
      fail("clear under way finished before the write-back of its slot");
    end
    check_previous(64);

    // Clear under way, then a compounding read of the slot: all new taps
    random_words(words);
    sink_mode = SINK_ALWAYS;
    write_back(52, words, 0);
    wait_cycles(5);
    fork
      slot_clear(52, done_cycle);
      begin
        wait_cycles(3);
        previous_read(52, words, gapless);
      end
      tap_read(56, 1, tap_done);
    join
    for (int word = 0; word < 12; word++) begin
      if (words[word] != ((word == 3) ? UNIT_TAPS : '0)) begin
        fail($sformatf("compounding read after clear: word %0d is %h", word, words[word]));
      end
    end
    check_previous(52);
    $display("%0t slot clears checked", $time);
  endtask

  // Trainer, clears and tap reads at random on shared slots
  task automatic lock_slot(output int slot);
    do begin
      slot = int'(random_below(160));
      if (random_below(2) == 0) begin
        slot = slot & 8'hFC;
      end
    end while (slot_locked[slot]);
    slot_locked[slot] = 1'b1;
  endtask

  task automatic test_random(input int results);
    logic finished;
    finished = 1'b0;
    sink_mode = SINK_RANDOM;
    fork
      begin
        logic [63:0] words[12];
        int          slot;
        int          next_slot;

        // The compounding read of the next result overlaps the write-back
        lock_slot(slot);
        check_previous(slot);
        for (int index = 0; index < results; index++) begin
          lock_slot(next_slot);
          random_words(words);
          fork
            write_back(slot, words, 20);
            begin
              wait_cycles(int'(random_below(12)));
              check_previous(next_slot);
            end
          join
          slot_locked[slot] = 1'b0;
          slot = next_slot;
        end
        slot_locked[slot] = 1'b0;
        finished = 1'b1;
      end
      begin
        int slot;
        int done_cycle;
        while (!finished) begin
          wait_cycles(int'(random_below(60)));
          lock_slot(slot);
          slot_clear(slot, done_cycle);
          slot_locked[slot] = 1'b0;
        end
      end
      begin
        int done_cycle;
        while (!finished) begin
          tap_read(int'(random_below(160)) & 8'hFC, int'(random_below(24)), done_cycle);
        end
      end
    join
    wait_cycles(30);
    sink_mode = SINK_ALWAYS;
    $display("%0t random traffic: %0d results, %0d tap reads, %0d clears", $time, results_seen,
             tap_reads_checked, clears_done);
  endtask

  // Core reset in the middle of a result
  task automatic test_reset();
    logic [63:0] words[12];
    random_words(words);
    sink_mode = SINK_RANDOM;
    fork
      begin
        write_back(60, words, 0);
      end
      begin
        while (writeback_count < 5 || !result_valid) begin
          @(posedge clk);
        end
        @(negedge clk);
        #1;
        rst_n = 1'b0;
        #1;
        if (result_valid) begin
          fail("result_valid not low at once in reset");
        end
      end
    join_any
    disable fork;
    writeback_valid  = 1'b0;
    previous_request = 1'b0;
    slot_clear_valid = 1'b0;
    tap_read_valid   = 1'b0;
    reset_and_init(1'b0);
    sink_mode = SINK_ALWAYS;
    check_previous(60);
    check_previous(0);
    wait_cycles(5);
    if (result_valid) begin
      fail("result_valid after reset");
    end
    $display("%0t reset in mid-traffic checked", $time);
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin
    int unsigned seed;
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = seed * 32'h9E37_79B9 + 32'h8765_4321;
    end
    errors            = 0;
    cycle             = 0;
    results_seen      = 0;
    tap_reads_checked = 0;
    clears_done       = 0;
    reset_and_init(1'b1);
    test_init_content();
    test_result_port();
    test_hold();
    test_clear();
    test_random(150);
    test_reset();
    test_random(20);
    if (errors == 0 && results_seen > 150) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors, %0d results", errors, results_seen);
    end
    $finish;
  end

  initial begin
    #(PERIOD_NS * 400000);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
