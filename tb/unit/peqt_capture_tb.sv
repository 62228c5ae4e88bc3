// ----------------------------------------------------------------------------
// peqt_capture_tb.sv    Unit testbench for burst capture
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module peqt_capture_tb;

  localparam real PERIOD_NS = 8.474;

  // ==========================================================================
  // Clock, reset and random numbers
  // ==========================================================================

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return random32() % limit;
  endfunction

  // ==========================================================================
  // Design under test and burst buffers
  // ==========================================================================

  logic             enable = 1'b0;
  logic             burst_valid = 1'b0;
  logic             burst_ready;
  logic [31:0]      burst_data = '0;
  logic [10:0]      burst_tag = '0;
  logic [1:0]       buffer_write;
  logic [8:0]       buffer_address;
  logic [31:0]      buffer_data;
  logic             full_valid;
  logic             full_index;
  logic [9:0]       full_length;
  logic [10:0]      full_tag;
  logic             full_take = 1'b0;
  logic             full_release = 1'b0;
  logic             event_overflow;
  logic [1:0]       read_enable = '0;
  logic [8:0]       read_address = '0;
  logic [1:0][31:0] read_data;

  peqt_capture dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .enable         (enable),
    .burst_valid    (burst_valid),
    .burst_ready    (burst_ready),
    .burst_data     (burst_data),
    .burst_tag      (burst_tag),
    .buffer_write   (buffer_write),
    .buffer_address (buffer_address),
    .buffer_data    (buffer_data),
    .full_valid     (full_valid),
    .full_index     (full_index),
    .full_length    (full_length),
    .full_tag       (full_tag),
    .full_take      (full_take),
    .full_release   (full_release),
    .event_overflow (event_overflow)
  );

  for (genvar index = 0; index < 2; index++) begin : g_buffer
    peqt_burst_buffer u_burst_buffer (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (1'b0),
      .write_enable  (buffer_write[index]),
      .write_address (buffer_address),
      .write_data    (buffer_data),
      .read_enable   (read_enable[index]),
      .read_address  (read_address),
      .read_data     (read_data[index])
    );
  end

  // ==========================================================================
  // Reference model of the capture rules
  // ==========================================================================

  typedef struct {
    logic [10:0] tag;
    logic [31:0] words[$];
    int          buffer;
  } burst_t;

  int          errors;
  int          model_events;
  int          dut_events;
  logic        model_open;
  logic        model_discard;
  int          model_held;
  burst_t      model_current;
  burst_t      expected[$];
  int          expected_buffer = -1;

  task automatic fail(input string message);
    errors++;
    $display("%0t ERROR %s", $time, message);
  endtask

  task automatic model_reset();
    model_events  = 0;
    dut_events    = 0;
    model_open    = 1'b0;
    model_discard = 1'b0;
    model_held    = 0;
    expected.delete();
  endtask

  task automatic model_accept(input logic [31:0] data, input logic [10:0] tag);
    logic first;
    logic last;
    first = data[30];
    last  = data[31];
    if (!first && !model_open) begin
      model_events++;
      return;
    end
    if (first) begin
      if (model_open) begin
        if (!model_discard) begin
          model_events++;
        end
      end else begin
        model_held++;
      end
      model_open          = 1'b1;
      model_discard       = tag[7:0] >= 8'd160;
      model_current.tag   = tag;
      model_current.words.delete();
      model_current.buffer = expected_buffer;
      if (model_discard) begin
        model_events++;
      end
    end
    if (!model_discard) begin
      if (model_current.words.size() < 512) begin
        model_current.words.push_back(data);
      end else begin
        model_events++;
      end
    end
    if (last) begin
      model_open = 1'b0;
      if (model_discard) begin
        model_held--;
      end else begin
        expected.push_back(model_current);
      end
    end
  endtask

  // ==========================================================================
  // Burst source
  // ==========================================================================

  logic [31:0] stream_data[$];
  logic [10:0] stream_tag[$];
  int          valid_percent = 100;
  logic        enable_seen;
  int          last_write_index;

  function automatic logic [31:0] make_word(input logic first, input logic last);
    logic [31:0] word;
    word     = random32();
    word[30] = first;
    word[31] = last;
    return word;
  endfunction

  task automatic queue_word(input logic [31:0] data, input logic [10:0] tag);
    stream_data.push_back(data);
    stream_tag.push_back(tag);
  endtask

  // Words of one burst; closed adds the last flag to the final word
  task automatic queue_burst(input logic [10:0] tag, input int words, input logic closed);
    for (int index = 0; index < words; index++) begin
      queue_word(make_word(index == 0, closed && index == words - 1), tag);
    end
  endtask

  function automatic logic [10:0] good_tag();
    return {3'(random32()), 8'(random_below(160))};
  endfunction

  function automatic logic [10:0] rejected_tag();
    return {3'(random32()), 8'(160 + random_below(96))};
  endfunction

  // Acceptance, events and the ready rule, sampled at the clock edge
  always @(posedge clk) begin
    if (rst_n) begin
      if (!enable_seen && burst_ready) begin
        fail("burst_ready high after enable was low");
      end
      if (!model_open && model_held == 2 && burst_ready) begin
        fail("burst_ready high with no burst open and no buffer free");
      end
      if (burst_valid && burst_ready) begin
        model_accept(burst_data, burst_tag);
        void'(stream_data.pop_front());
        void'(stream_tag.pop_front());
      end
      if (full_release) begin
        model_held--;
      end
      if (event_overflow) begin
        dut_events++;
      end
      if (|buffer_write) begin
        last_write_index = int'(buffer_write[1]);
      end
    end else if (burst_ready) begin
      fail("burst_ready high in reset");
    end
    enable_seen <= enable;
  end

  always @(negedge clk) begin
    if (rst_n && stream_data.size() != 0 && random_below(100) < valid_percent) begin
      burst_valid <= 1'b1;
      burst_data  <= stream_data[0];
      burst_tag   <= stream_tag[0];
    end else begin
      burst_valid <= 1'b0;
      burst_data  <= random32();
      burst_tag   <= 11'(random32());
    end
  end

  // ==========================================================================
  // Trainer model: take, read back, release
  // ==========================================================================

  typedef enum logic [1:0] {TRAIN_IDLE, TRAIN_READ, TRAIN_RELEASE} train_state_t;

  train_state_t train_state;
  logic         trainer_on;
  int           take_percent = 30;
  logic         train_index;
  int           train_length;
  int           train_step;
  int           train_delay;
  burst_t       train_burst;
  int           bursts_checked;

  always @(negedge clk) begin
    full_take    <= 1'b0;
    full_release <= 1'b0;
    read_enable  <= '0;
    if (!rst_n) begin
      train_state <= TRAIN_IDLE;
    end else begin
      case (train_state)
        TRAIN_IDLE: begin
          if (trainer_on && full_valid && !full_take && random_below(100) < take_percent) begin
            if (expected.size() == 0) begin
              fail("full_valid with no burst expected");
            end else begin
              train_burst = expected.pop_front();
              if (full_tag != train_burst.tag) begin
                fail($sformatf("full_tag %h, expected %h", full_tag, train_burst.tag));
              end
              if (int'(full_length) != train_burst.words.size()) begin
                fail($sformatf("full_length %0d, expected %0d", full_length, train_burst.words.size()));
              end
              if (train_burst.buffer >= 0 && int'(full_index) != train_burst.buffer) begin
                fail($sformatf("burst in buffer %0d, expected %0d", full_index, train_burst.buffer));
              end
            end
            full_take    <= 1'b1;
            train_index  = full_index;
            train_length = int'(full_length);
            train_step   = 0;
            train_state  <= TRAIN_READ;
          end
        end
        TRAIN_READ: begin
          if (train_step < train_length) begin
            read_enable[train_index] <= 1'b1;
            read_address             <= 9'(train_step);
          end
          if (train_step >= 2 && train_step - 2 < train_burst.words.size()) begin
            if (read_data[train_index] != train_burst.words[train_step - 2]) begin
              fail($sformatf("word %0d of tag %h read %h, expected %h", train_step - 2, train_burst.tag,
                             read_data[train_index], train_burst.words[train_step - 2]));
            end
          end
          train_step++;
          if (train_step == train_length + 2) begin
            train_delay = int'(random_below(20));
            train_state <= TRAIN_RELEASE;
            bursts_checked++;
          end
        end
        default: begin
          if (train_delay == 0) begin
            full_release <= 1'b1;
            train_state  <= TRAIN_IDLE;
          end
          train_delay--;
        end
      endcase
    end
  end

  // ==========================================================================
  // Test steps
  // ==========================================================================

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_stream();
    while (stream_data.size() != 0) begin
      @(posedge clk);
    end
    wait_cycles(6);
  endtask

  task automatic wait_drained();
    wait_stream();
    while (expected.size() != 0 || train_state != TRAIN_IDLE || full_valid) begin
      @(posedge clk);
    end
    wait_cycles(4);
  endtask

  task automatic check_events(input string step, input int added);
    if (dut_events != model_events) begin
      fail($sformatf("%s: %0d overflow events, expected %0d", step, dut_events, model_events));
    end
    if (model_events != added) begin
      fail($sformatf("%s: model counted %0d events, rule gives %0d", step, model_events, added));
    end
    $display("%0t %s: %0d events, %0d bursts checked", $time, step, dut_events, bursts_checked);
    dut_events   = 0;
    model_events = 0;
  endtask

  task automatic start_up();
    enable = 1'b0;
    wait_cycles(3);
    rst_n = 1'b1;
    wait_cycles(40);
    if (burst_ready) begin
      fail("burst_ready high before enable");
    end
    @(negedge clk);
    enable = 1'b1;
    wait_cycles(2);
  endtask

  // Each row of the capture rules on its own
  task automatic test_rules();
    trainer_on = 1'b1;

    // Word without the first flag and no burst open
    queue_word(make_word(1'b0, 1'b0), good_tag());
    queue_word(make_word(1'b0, 1'b1), good_tag());
    wait_drained();
    check_events("orphan words", 2);

    // Rejected slots, the boundary slot 159 and a one-word burst
    queue_burst({3'd1, 8'd160}, 5, 1'b1);
    queue_burst({3'd2, 8'd255}, 1, 1'b1);
    queue_burst({3'd3, 8'd159}, 4, 1'b1);
    queue_burst({3'd4, 8'd0}, 1, 1'b1);
    wait_drained();
    check_events("rejected slots", 2);

    // First word while a stored burst is open, in the same buffer
    trainer_on = 1'b0;
    queue_burst({3'd5, 8'd10}, 3, 1'b1);
    wait_stream();
    queue_burst({3'd5, 8'd11}, 9, 1'b0);
    wait_stream();
    trainer_on = 1'b1;
    wait_drained();
    expected_buffer = last_write_index;
    if (expected_buffer != 1) begin
      fail("cut burst expected in buffer 1 with buffer 0 free");
    end
    queue_burst({3'd5, 8'd12}, 7, 1'b1);
    wait_drained();
    expected_buffer = -1;
    check_events("burst cut by a first word", 1);

    // Stored burst cut by a rejected slot, rejected burst cut by a stored one
    queue_burst({3'd6, 8'd20}, 6, 1'b0);
    queue_burst({3'd6, 8'd170}, 4, 1'b0);
    queue_burst({3'd6, 8'd21}, 5, 1'b1);
    queue_burst({3'd6, 8'd22}, 6, 1'b0);
    queue_burst({3'd6, 8'd200}, 1, 1'b1);
    wait_drained();
    check_events("cut bursts with rejected slots", 4);

    // Cuts in close succession hold the skid buffer full
    for (int index = 0; index < 4; index++) begin
      queue_burst({3'd6, 8'(23 + index)}, 3, 1'b0);
      queue_burst({3'd6, 8'(240 + index)}, 2, 1'b0);
    end
    queue_burst({3'd6, 8'd27}, 2, 1'b1);
    wait_drained();
    check_events("repeated cuts", 8);

    // Word 513 and later: 512, 513 and 600 words
    queue_burst({3'd7, 8'd30}, 512, 1'b1);
    queue_burst({3'd7, 8'd31}, 513, 1'b1);
    queue_burst({3'd7, 8'd32}, 600, 1'b1);
    wait_drained();
    check_events("long bursts", 1 + 88);

    // Last word closes a burst of one
    queue_burst({3'd0, 8'd159}, 1, 1'b1);
    wait_drained();
    check_events("burst of one", 0);
  endtask

  // Both buffers full: burst_ready must stay low until a release
  task automatic test_backpressure();
    int waited;
    trainer_on = 1'b0;
    queue_burst({3'd1, 8'd40}, 20, 1'b1);
    queue_burst({3'd1, 8'd41}, 30, 1'b1);
    queue_burst({3'd1, 8'd42}, 10, 1'b1);
    waited = 0;
    while (stream_data.size() != 10 || waited < 200) begin
      @(posedge clk);
      waited++;
      if (waited > 1000) begin
        fail("two bursts not accepted");
        break;
      end
    end
    if (burst_ready || stream_data.size() != 10) begin
      fail("third burst accepted with both buffers full");
    end
    take_percent = 100;
    trainer_on   = 1'b1;
    wait_drained();
    take_percent = 30;
    check_events("both buffers full", 0);
  endtask

  // Random bursts with every kind of error, random gaps on both sides
  task automatic queue_random(input int bursts);
    int kind;
    for (int index = 0; index < bursts; index++) begin
      kind = int'(random_below(100));
      if (kind < 5) begin
        queue_word(make_word(1'b0, random_below(2) == 0), good_tag());
      end else if (kind < 12) begin
        queue_burst(rejected_tag(), 1 + int'(random_below(8)), 1'b1);
      end else if (kind < 20) begin
        queue_burst(good_tag(), 1 + int'(random_below(20)), 1'b0);
      end else if (kind < 25) begin
        queue_burst(good_tag(), 500 + int'(random_below(40)), 1'b1);
      end else begin
        queue_burst(good_tag(), 1 + int'(random_below(40)), 1'b1);
      end
    end
  endtask

  task automatic test_random(input int bursts);
    trainer_on    = 1'b1;
    valid_percent = 70;
    queue_random(bursts);
    wait_drained();
    queue_burst(good_tag(), 3, 1'b1);
    wait_drained();
    valid_percent = 100;
    if (dut_events != model_events) begin
      fail($sformatf("random traffic: %0d overflow events, expected %0d", dut_events, model_events));
    end
    $display("%0t random traffic: %0d events, %0d bursts checked", $time, dut_events, bursts_checked);
    dut_events   = 0;
    model_events = 0;
  endtask

  // Core reset in the middle of traffic, then normal operation again
  task automatic test_reset();
    trainer_on    = 1'b1;
    valid_percent = 80;
    queue_random(30);
    wait_cycles(300 + int'(random_below(300)));
    @(negedge clk);
    #1;
    rst_n = 1'b0;
    stream_data.delete();
    stream_tag.delete();
    model_reset();
    wait_cycles(1);
    if (burst_ready || full_valid || |buffer_write) begin
      fail("outputs active in reset");
    end
    start_up();
    test_rules();
    test_random(20);
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin
    int unsigned seed;
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = seed * 32'h9E37_79B9 + 32'h1234_5678;
    end
    errors         = 0;
    bursts_checked = 0;
    trainer_on     = 1'b0;
    model_reset();
    start_up();
    test_rules();
    test_backpressure();
    test_random(150);
    test_reset();
    if (errors == 0 && bursts_checked > 100) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors, %0d bursts checked", errors, bursts_checked);
    end
    $finish;
  end

  initial begin
    #(PERIOD_NS * 400000);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
