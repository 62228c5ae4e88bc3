// ----------------------------------------------------------------------------
// trainer_tb.sv    Trainer bench against the model's committed cases
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module trainer_tb;

  parameter int LANES = 2;

  // ==========================================================================
  // Case files
  // ==========================================================================

  localparam int MAX_WORDS   = 4096;
  localparam int MAX_BURSTS  = 64;
  localparam int MAX_RESULTS = 1024;

  logic [42:0]  burst_words [MAX_WORDS];
  logic [127:0] plan        [MAX_BURSTS];
  logic [74:0]  results     [MAX_RESULTS];
  logic [31:0]  summary     [7];

  string case_folder;
  string case_files [4] = '{"bursts.hex", "plan.hex", "results.hex", "summary.hex"};
  int    bursts;
  int    result_words;
  int    seed;
  int    stall_percent;

  // ==========================================================================
  // Clock, reset and the design
  // ==========================================================================

  real  period_ns = 8.474;
  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #(period_ns / 2.0) clk = ~clk;

  logic            full_valid;
  logic            full_index;
  logic [9:0]      full_length;
  logic [10:0]     full_tag;
  logic            full_take;
  logic            full_release;
  logic [1:0]      buffer_read;
  logic [8:0]      buffer_address;
  logic [1:0][31:0] buffer_data;
  logic [3:0]      config_lambda_shift;
  logic [3:0]      config_rescue_limit;
  logic [31:0]     config_start_energy;
  logic            event_done;
  logic            event_failed;
  logic            event_rescue;
  logic [10:0]     status_tag;
  logic [3:0]      status_rescues;
  logic            status_failed;
  logic            status_busy;
  logic            previous_request;
  logic [7:0]      previous_slot;
  logic            previous_accept;
  logic            previous_valid;
  logic [63:0]     previous_data;
  logic            writeback_valid;
  logic            writeback_ready;
  logic [63:0]     writeback_data;
  logic [10:0]     writeback_tag;

  logic [1:0]      capture_write;
  logic [8:0]      capture_address;
  logic [31:0]     capture_data;

  peqt_trainer #(
    .LANES (LANES)
  ) dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .full_valid          (full_valid),
    .full_index          (full_index),
    .full_length         (full_length),
    .full_tag            (full_tag),
    .full_take           (full_take),
    .full_release        (full_release),
    .buffer_read         (buffer_read),
    .buffer_address      (buffer_address),
    .buffer_data         (buffer_data),
    .config_lambda_shift (config_lambda_shift),
    .config_rescue_limit (config_rescue_limit),
    .config_start_energy (config_start_energy),
    .event_done          (event_done),
    .event_failed        (event_failed),
    .event_rescue        (event_rescue),
    .status_tag          (status_tag),
    .status_rescues      (status_rescues),
    .status_failed       (status_failed),
    .status_busy         (status_busy),
    .previous_request    (previous_request),
    .previous_slot       (previous_slot),
    .previous_accept     (previous_accept),
    .previous_valid      (previous_valid),
    .previous_data       (previous_data),
    .writeback_valid     (writeback_valid),
    .writeback_ready     (writeback_ready),
    .writeback_data      (writeback_data),
    .writeback_tag       (writeback_tag)
  );

  for (genvar index = 0; index < 2; index++) begin : g_buffer
    peqt_burst_buffer u_burst_buffer (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (1'b0),
      .write_enable  (capture_write[index]),
      .write_address (capture_address),
      .write_data    (capture_data),
      .read_enable   (buffer_read[index]),
      .read_address  (buffer_address),
      .read_data     (buffer_data[index])
    );
  end

  // ==========================================================================
  // Plan fields
  // ==========================================================================

  function automatic int plan_first(input int burst);
    return int'(plan[burst][127:112]);
  endfunction

  function automatic int plan_length(input int burst);
    return int'(plan[burst][111:96]);
  endfunction

  function automatic int plan_stored(input int burst);
    return (plan_length(burst) > 512) ? 512 : plan_length(burst);
  endfunction

  function automatic logic plan_failed(input int burst);
    return plan[burst][28];
  endfunction

  function automatic logic [3:0] plan_rescues(input int burst);
    return plan[burst][27:24];
  endfunction

  function automatic logic [10:0] plan_tag(input int burst);
    return burst_words[plan_first(burst)][42:32];
  endfunction

  // ==========================================================================
  // Capture stand-in: bursts fill free buffers in order and queue for training
  // ==========================================================================

  int   buffer_burst [2];
  int   buffer_state [2];
  int   queue [$];
  int   captured;
  int   errors;

  localparam int FREE     = 0;
  localparam int FILLING  = 1;
  localparam int FULL     = 2;
  localparam int TRAINING = 3;

  // Offer the oldest waiting burst, updated between edges
  always @(negedge clk) begin
    full_valid          = queue.size() != 0;
    full_index          = 1'b0;
    full_length         = '0;
    full_tag            = '0;
    config_lambda_shift = 4'd7;
    config_rescue_limit = 4'd3;
    config_start_energy = 32'h0040_0000;
    if (queue.size() != 0) begin
      full_index          = queue[0][0];
      full_length         = 10'(plan_stored(buffer_burst[queue[0]]));
      full_tag            = plan_tag(buffer_burst[queue[0]]);
      config_lambda_shift = plan[buffer_burst[queue[0]]][67:64];
      config_rescue_limit = plan[buffer_burst[queue[0]]][75:72];
      config_start_energy = plan[buffer_burst[queue[0]]][63:32];
    end
  end

  // Stimulus changes on the falling edge so that the design samples it cleanly
  task automatic capture_burst(input int burst, input int buffer);
    buffer_state[buffer] = FILLING;
    buffer_burst[buffer] = burst;
    for (int word = 0; word < plan_stored(burst); word++) begin
      @(negedge clk);
      capture_write[buffer] = 1'b1;
      capture_address       = 9'(word);
      capture_data          = burst_words[plan_first(burst) + word][31:0];
    end
    @(negedge clk);
    capture_write = '0;
    @(negedge clk);
    buffer_state[buffer] = FULL;
    queue.push_back(buffer);
  endtask

  initial begin
    capture_write   = '0;
    capture_address = '0;
    capture_data    = '0;
    captured        = 0;
    buffer_state[0] = FREE;
    buffer_state[1] = FREE;
    wait (!rst_n);
    wait (rst_n);
    while (captured < bursts) begin
      if (buffer_state[0] == FREE) begin
        capture_burst(captured, 0);
        captured++;
      end else if (buffer_state[1] == FREE) begin
        capture_burst(captured, 1);
        captured++;
      end else begin
        @(negedge clk);
      end
    end
  end

  always @(posedge clk) begin
    if (full_take) begin
      if (queue.size() == 0) begin
        $display("ERROR take with no burst waiting");
        errors++;
      end else begin
        buffer_state[queue[0]] = TRAINING;
        void'(queue.pop_front());
      end
    end
    if (full_release) begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (buffer_state[buffer] == TRAINING) begin
          buffer_state[buffer] = FREE;
        end
      end
    end
  end

  // ==========================================================================
  // Tap store stand-in
  // ==========================================================================

  logic [31:0] taps [160][24];
  int          result_index;
  int          write_word;

  initial begin
    for (int slot = 0; slot < 160; slot++) begin
      for (int tap = 0; tap < 24; tap++) begin
        taps[slot][tap] = (tap == 7) ? 32'h0000_4000 : 32'd0;
      end
    end
  end

  initial begin
    previous_accept = 1'b0;
    previous_valid  = 1'b0;
    previous_data   = '0;
    forever begin
      @(negedge clk);
      if (previous_request) begin
        repeat ($urandom_range(2, 0)) @(negedge clk);
        previous_accept = 1'b1;
        @(negedge clk);
        previous_accept = 1'b0;
        for (int word = 0; word < 12; word++) begin
          if ($urandom_range(99, 0) < stall_percent) begin
            repeat ($urandom_range(3, 1)) @(negedge clk);
          end
          previous_valid = 1'b1;
          previous_data  = {taps[previous_slot][2 * word + 1], taps[previous_slot][2 * word]};
          @(negedge clk);
          previous_valid = 1'b0;
        end
      end
    end
  end

  always @(negedge clk) begin
    writeback_ready = $urandom_range(99, 0) >= stall_percent;
  end

  always @(posedge clk) begin
    if (writeback_valid && writeback_ready) begin
      if (result_index >= result_words) begin
        $display("ERROR unexpected write-back word %016x", writeback_data);
        errors++;
      end else if (writeback_data !== results[result_index][63:0]
                   || writeback_tag !== results[result_index][74:64]) begin
        $display("ERROR result word %0d: tag %03x data %016x, expected tag %03x data %016x", result_index,
                 writeback_tag, writeback_data, results[result_index][74:64], results[result_index][63:0]);
        errors++;
      end
      taps[writeback_tag[7:0]][2 * write_word]     = writeback_data[31:0];
      taps[writeback_tag[7:0]][2 * write_word + 1] = writeback_data[63:32];
      write_word   = (write_word + 1) % 12;
      result_index = result_index + 1;
    end
  end

  // ==========================================================================
  // Burst outcomes and timing
  // ==========================================================================

  int      finished;
  int      rescue_events;
  longint  take_cycle;
  longint  cycle;
  longint  first_take;
  longint  training_cycles;
  longint  training_symbols;
  int      training_bursts;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  logic take_seen;

  always @(posedge clk) begin
    if (take_seen && !status_busy) begin
      $display("ERROR not busy after a take");
      errors++;
    end
    take_seen <= full_take;
    if (full_take) begin
      take_cycle = cycle;
      if (first_take < 0) begin
        first_take = cycle;
      end
    end
    if (full_release && finished < bursts && plan_rescues(finished) == 4'd0 && !plan_failed(finished)) begin
      training_cycles  = training_cycles + (cycle - take_cycle);
      training_symbols = training_symbols + plan_stored(finished);
      training_bursts  = training_bursts + 1;
    end
    if (event_rescue) begin
      rescue_events++;
    end
    if (event_done || event_failed) begin
      if (finished >= bursts) begin
        $display("ERROR outcome after the last burst");
        errors++;
      end else begin
        if (event_done && event_failed) begin
          $display("ERROR burst %0d: done and failed together", finished);
          errors++;
        end
        if (status_busy) begin
          $display("ERROR burst %0d: still busy at its outcome", finished);
          errors++;
        end
        if (event_failed !== plan_failed(finished) || status_failed !== plan_failed(finished)) begin
          $display("ERROR burst %0d: failed %0b, expected %0b", finished, event_failed, plan_failed(finished));
          errors++;
        end
        if (status_rescues !== plan_rescues(finished)) begin
          $display("ERROR burst %0d: %0d rescues, expected %0d", finished, status_rescues, plan_rescues(finished));
          errors++;
        end
        if (status_tag !== plan_tag(finished)) begin
          $display("ERROR burst %0d: tag %03x, expected %03x", finished, status_tag, plan_tag(finished));
          errors++;
        end
        $display("burst %0d: %s, %0d rescues, cycle %0d", finished, event_failed ? "failed" : "done",
                 status_rescues, cycle);
        finished++;
      end
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    if (!$value$plusargs("case=%s", case_folder)) begin
      case_folder = "tests/cases/workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 20;
    end
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));
    errors   = 0;
    foreach (case_files[index]) begin
      int handle;
      handle = $fopen({case_folder, "/", case_files[index]}, "r");
      if (handle == 0) begin
        $display("ERROR cannot read %s/%s", case_folder, case_files[index]);
        errors++;
      end else begin
        $fclose(handle);
      end
    end
    $readmemh({case_folder, "/bursts.hex"}, burst_words);
    $readmemh({case_folder, "/plan.hex"}, plan);
    $readmemh({case_folder, "/results.hex"}, results);
    $readmemh({case_folder, "/summary.hex"}, summary);
    bursts           = int'(summary[0]);
    result_words     = int'(summary[2]);
    if (errors != 0 || bursts == 0) begin
      $display("ERROR no bursts to run");
      $display("BENCH FAIL");
      $finish;
    end
    finished         = 0;
    take_seen        = 1'b0;
    rescue_events    = 0;
    result_index     = 0;
    write_word       = 0;
    cycle            = 0;
    first_take       = -1;
    training_cycles  = 0;
    training_symbols = 0;
    training_bursts  = 0;
    $display("case %s: %0d bursts, %0d result words, %0d lanes", case_folder, bursts, result_words, LANES);

    // A falling reset edge, so that the asynchronous resets act in every
    // clock domain, gated or not
    #1 rst_n = 1'b0;
    repeat (5) @(posedge clk);
    rst_n = 1'b1;

    fork
      wait (finished == bursts);
      begin
        repeat (2000000) @(posedge clk);
        $display("ERROR watchdog: %0d of %0d bursts finished", finished, bursts);
        errors++;
      end
    join_any
    repeat (20) @(posedge clk);

    if (result_index != result_words) begin
      $display("ERROR %0d result words written, expected %0d", result_index, result_words);
      errors++;
    end
    if (rescue_events != int'(summary[4])) begin
      $display("ERROR %0d rescue events, expected %0d", rescue_events, summary[4]);
      errors++;
    end
    if (training_bursts != 0) begin
      $display("training: %0d cycles for %0d symbols in %0d bursts without rescue, %0.1f cycles a symbol",
               training_cycles, training_symbols, training_bursts,
               real'(training_cycles) / real'(training_symbols));
    end
    $display("total: %0d cycles from the first take for %0d symbols, %0.1f cycles a symbol", cycle - first_take,
             summary[6], real'(cycle - first_take) / real'(summary[6]));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
