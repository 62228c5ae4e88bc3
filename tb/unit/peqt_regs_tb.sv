// ----------------------------------------------------------------------------
// peqt_regs_tb.sv    Unit bench of the AHB slave and core registers
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module peqt_regs_tb;
  import peqt_pkg::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  localparam real HCLK_HALF = 5.0;
  localparam real CORE_HALF = 4.237;

  int unsigned seed;
  real         core_phase;

  logic hclk     = 1'b0;
  logic core_clk = 1'b0;
  logic hresetn;
  logic core_rst_n;
  logic fabric_reset_n;
  logic core_reset_n;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    core_phase = real'($urandom_range(8473)) / 1000.0;
    $display("seed %0d, core clock phase %0.3f ns", seed, core_phase);
    #(core_phase);
    forever begin
      #(CORE_HALF);
      core_clk = ~core_clk;
    end
  end

  always begin
    #(HCLK_HALF);
    hclk = ~hclk;
  end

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

  logic        hsel;
  logic [15:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hready;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        irq;
  logic        other_busy;

  logic        access_request;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_write_data;
  logic        access_acknowledge;
  logic        access_error;
  logic [31:0] access_read_data;
  logic [3:0]  event_flags;

  logic        event_done;
  logic        event_failed;
  logic        event_rescue;
  logic        event_overflow;
  logic [10:0] status_tag;
  logic [3:0]  status_rescues;
  logic        status_failed;
  logic        status_busy;
  logic        init_busy;
  logic [3:0]  config_lambda_shift;
  logic [3:0]  config_rescue_limit;
  logic [31:0] config_start_energy;
  logic        tap_read_valid;
  logic [7:0]  tap_read_slot;
  logic [4:0]  tap_read_tap;
  logic        tap_read_done;
  logic [31:0] tap_read_data;
  logic        slot_clear_valid;
  logic [7:0]  slot_clear_slot;
  logic        slot_clear_done;

  // A second slave on the bus can hold hready low
  assign hready = hreadyout & ~other_busy;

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
    .event_done          (event_done),
    .event_failed        (event_failed),
    .event_rescue        (event_rescue),
    .event_overflow      (event_overflow),
    .status_tag          (status_tag),
    .status_rescues      (status_rescues),
    .status_failed       (status_failed),
    .status_busy         (status_busy),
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
    .hsel                (hsel),
    .haddr               (haddr),
    .htrans              (htrans),
    .hwrite              (hwrite),
    .hsize               (hsize),
    .hburst              (3'b000),
    .hprot               (4'b0011),
    .hwdata              (hwdata),
    .hready              (hready),
    .hreadyout           (hreadyout),
    .hresp               (hresp),
    .hrdata              (hrdata),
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
  // Checks
  // ==========================================================================

  int checks;
  int failures;
  bit started = 1'b0;

  function automatic void check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      failures++;
      $error("%0t: %s", $realtime, what);
    end
  endfunction

  initial begin
    #(3ms);
    $error("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  // ==========================================================================
  // Tap store model
  // ==========================================================================

  int unsigned tap_delay_min;
  int unsigned tap_delay_max;
  int          tap_wait;
  int          tap_reads;
  int unsigned clear_delay_max;
  int          clear_wait;
  int          slot_clears;
  logic [7:0]  last_cleared_slot;

  function automatic logic [31:0] tap_value(input logic [7:0] slot, input logic [4:0] tap);
    return {slot, 3'b101, tap, ~slot, slot ^ {3'b000, tap}};
  endfunction

  always @(negedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      tap_read_done   = 1'b0;
      tap_read_data   = '0;
      tap_wait        = -1;
      slot_clear_done = 1'b0;
      clear_wait      = -1;
    end else begin
      tap_read_done   = 1'b0;
      slot_clear_done = 1'b0;

      if (tap_read_valid) begin
        if (tap_wait < 0) begin
          tap_wait = int'($urandom_range(tap_delay_min, tap_delay_max));
        end
        if (tap_wait == 0) begin
          tap_read_done = 1'b1;
          tap_read_data = tap_value(tap_read_slot, tap_read_tap);
          tap_reads++;
          tap_wait      = -1;
        end else begin
          tap_wait--;
        end
      end

      if (slot_clear_valid) begin
        if (clear_wait < 0) begin
          clear_wait = int'($urandom_range(clear_delay_max));
        end
        if (clear_wait == 0) begin
          slot_clear_done   = 1'b1;
          last_cleared_slot = slot_clear_slot;
          slot_clears++;
          clear_wait        = -1;
        end else begin
          clear_wait--;
        end
      end
    end
  end

  // ==========================================================================
  // Protocol monitors
  // ==========================================================================

  logic        last_request;
  logic        last_write;
  logic [15:0] last_address;
  logic [31:0] last_write_data;
  int          requests;
  int          acknowledges;
  logic        last_acknowledge;

  // Holding registers are loaded before the request rises and stay put
  // while it is up
  always @(posedge hclk) begin
    if (started && fabric_reset_n && access_request) begin
      check(access_write == last_write, "access_write changed under request");
      check(access_address == last_address, "access_address changed under request");
      check(access_write_data == last_write_data, "access_write_data changed under request");
    end
    if (started && fabric_reset_n && access_request && !last_request) begin
      requests++;
      check(!access_acknowledge, "request raised while acknowledge high");
    end
    last_request    = access_request;
    last_write      = access_write;
    last_address    = access_address;
    last_write_data = access_write_data;
  end

  always @(posedge core_clk) begin
    if (access_acknowledge && !last_acknowledge) begin
      acknowledges++;
    end
    last_acknowledge = access_acknowledge;
  end

  // Every ERROR takes two cycles
  logic last_error_first;

  always @(negedge hclk) begin
    if (started && fabric_reset_n && last_error_first) begin
      check(hresp && hreadyout, "ERROR response without its second cycle");
    end
    if (started && !fabric_reset_n) begin
      check(hreadyout && !hresp, "bus not released in fabric reset");
    end
    last_error_first = fabric_reset_n && hresp && !hreadyout;
  end

  // Tap store requests are held until done and dropped right after
  logic       last_tap_valid;
  logic       last_tap_done;
  logic [7:0] last_tap_slot;
  logic [4:0] last_tap_tap;
  logic       last_clear_valid;
  logic       last_clear_done;
  logic [7:0] last_clear_slot;

  always @(negedge core_clk) begin
    if (started && core_reset_n) begin
      check(!(tap_read_valid && slot_clear_valid), "tap read and slot clear at once");
      if (last_tap_valid && !last_tap_done) begin
        check(tap_read_valid, "tap read dropped before done");
        check(tap_read_slot == last_tap_slot && tap_read_tap == last_tap_tap,
              "tap read operands changed");
      end
      if (last_tap_done) begin
        check(!tap_read_valid, "tap read still valid after done");
      end
      if (last_clear_valid && !last_clear_done) begin
        check(slot_clear_valid, "slot clear dropped before done");
        check(slot_clear_slot == last_clear_slot, "slot clear operand changed");
      end
      if (last_clear_done) begin
        check(!slot_clear_valid, "slot clear still valid after done");
      end
    end
    last_tap_valid   = tap_read_valid && core_reset_n;
    last_tap_done    = tap_read_done;
    last_tap_slot    = tap_read_slot;
    last_tap_tap     = tap_read_tap;
    last_clear_valid = slot_clear_valid && core_reset_n;
    last_clear_done  = slot_clear_done;
    last_clear_slot  = slot_clear_slot;
  end

  // Writes applied by the core
  int energy_writes;
  int event_clears;

  always @(posedge core_clk) begin
    if (u_core_regs.energy_write) begin
      energy_writes++;
    end
    if (u_core_regs.event_clear) begin
      event_clears++;
    end
  end

  // ==========================================================================
  // Register model
  // ==========================================================================

  logic [3:0]  model_irq_enable;
  logic [3:0]  model_lambda;
  logic [3:0]  model_rescue_limit;
  logic [31:0] model_energy;
  logic [3:0]  model_flags;
  logic [15:0] model_counts [4];
  logic [31:0] model_last_burst;
  bit          model_core_down;

  task automatic model_core_reset();
    model_lambda       = DEFAULT_LAMBDA_SHIFT;
    model_rescue_limit = DEFAULT_RESCUE_LIMIT;
    model_energy       = DEFAULT_START_ENERGY;
    model_flags        = '0;
    model_last_burst   = '0;
    for (int index = 0; index < 4; index++) begin
      model_counts[index] = '0;
    end
  endtask

  function automatic bit tap_address(input logic [15:0] address);
    return address >= 16'h1000 && address < 16'h6000 && address[6:2] < 5'd24;
  endfunction

  function automatic bit core_address(input logic [15:0] address);
    return tap_address(address) || (address >= 16'h0010 && address <= 16'h002C);
  endfunction

  // Errors that the fabric end decides without a core access
  function automatic bit fabric_error(input logic write, input logic [15:0] address,
                                      input logic [2:0] size);
    if (size != 3'b010 || address[1:0] != 2'b00) begin
      return 1'b1;
    end
    if (tap_address(address)) begin
      return write;
    end
    case (address)
      ADDR_ID, ADDR_STATUS, ADDR_LAST_BURST, ADDR_BURST_COUNTS, ADDR_EVENT_COUNTS,
      ADDR_CORE_STATUS:
        return write;
      ADDR_IRQ_ENABLE, ADDR_EVENT_CLEAR, ADDR_CONFIG, ADDR_START_ENERGY, ADDR_SLOT_CLEAR:
        return 1'b0;
      default:
        return 1'b1;
    endcase
  endfunction

  // Errors that need no core access, including all core accesses while the
  // core is seen in reset
  function automatic bit decided_error(input logic write, input logic [15:0] address,
                                       input logic [2:0] size);
    return fabric_error(write, address, size) || (model_core_down && core_address(address));
  endfunction

  function automatic bit expected_error(input logic write, input logic [15:0] address,
                                        input logic [2:0] size, input logic [31:0] data);
    if (decided_error(write, address, size)) begin
      return 1'b1;
    end
    return write && address == ADDR_SLOT_CLEAR && data[7:0] >= 8'd160;
  endfunction

  function automatic logic [31:0] expected_read(input logic [15:0] address);
    if (tap_address(address)) begin
      return tap_value(8'(address[14:7] - 8'd32), address[6:2]);
    end
    case (address)
      ADDR_ID:           return ID_VALUE;
      ADDR_STATUS:       return {23'd0, model_core_down, 4'd0, model_flags};
      ADDR_IRQ_ENABLE:   return {28'd0, model_irq_enable};
      ADDR_CONFIG:       return {20'd0, model_rescue_limit, 4'd0, model_lambda};
      ADDR_START_ENERGY: return model_energy;
      ADDR_LAST_BURST:   return model_last_burst;
      ADDR_BURST_COUNTS: return {model_counts[EVENT_FAILED], model_counts[EVENT_DONE]};
      ADDR_EVENT_COUNTS: return {model_counts[EVENT_OVERFLOW], model_counts[EVENT_RESCUE]};
      ADDR_CORE_STATUS:  return {30'd0, init_busy, status_busy};
      default:           return '0;
    endcase
  endfunction

  // ==========================================================================
  // Event driver
  // ==========================================================================

  // Raise the events in mask for one core cycle, with trainer status
  task automatic pulse_events(input logic [3:0] mask, input logic [10:0] tag,
                              input logic [3:0] rescues, input logic failed);
    @(negedge core_clk);
    event_done     = mask[EVENT_DONE];
    event_failed   = mask[EVENT_FAILED];
    event_rescue   = mask[EVENT_RESCUE];
    event_overflow = mask[EVENT_OVERFLOW];
    status_tag     = tag;
    status_rescues = rescues;
    status_failed  = failed;
    for (int index = 0; index < 4; index++) begin
      if (mask[index]) begin
        model_counts[index]++;
      end
    end
    model_flags = model_flags | mask;
    if (mask[EVENT_DONE] || mask[EVENT_FAILED]) begin
      model_last_burst = {1'b1, 6'd0, failed, 4'd0, rescues, 5'd0, tag};
    end
    @(negedge core_clk);
    event_done     = 1'b0;
    event_failed   = 1'b0;
    event_rescue   = 1'b0;
    event_overflow = 1'b0;
    status_tag     = 11'h7FF;
    status_rescues = 4'hF;
    status_failed  = 1'b1;
  endtask

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] BUSY   = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam int         DEPTH  = 32;

  int          sequence_count;
  logic [1:0]  sequence_trans   [DEPTH];
  logic        sequence_write   [DEPTH];
  logic [15:0] sequence_address [DEPTH];
  logic [31:0] sequence_data    [DEPTH];
  logic [2:0]  sequence_size    [DEPTH];
  logic        sequence_resp    [DEPTH];
  logic [31:0] sequence_rdata   [DEPTH];
  int          sequence_waits   [DEPTH];
  bit          sequence_done    [DEPTH];
  bit          sequence_aborted;

  task automatic queue_transfer(input logic [1:0] trans, input logic write,
                                input logic [15:0] address, input logic [31:0] data,
                                input logic [2:0] size);
    sequence_trans[sequence_count]   = trans;
    sequence_write[sequence_count]   = write;
    sequence_address[sequence_count] = address;
    sequence_data[sequence_count]    = data;
    sequence_size[sequence_count]    = size;
    sequence_done[sequence_count]    = 1'b0;
    sequence_count++;
  endtask

  task automatic bus_idle();
    hsel   = 1'b0;
    htrans = IDLE;
    haddr  = 16'hDEAD;
    hwrite = 1'b0;
    hsize  = 3'b010;
  endtask

  task automatic drive_address(input int index);
    if (index < sequence_count) begin
      hsel   = 1'b1;
      htrans = sequence_trans[index];
      haddr  = sequence_address[index];
      hwrite = sequence_write[index];
      hsize  = sequence_size[index];
    end else begin
      bus_idle();
    end
  endtask

  // Run the queued transfers back to back. Bus signals change at the falling
  // edge, and the response is sampled there too.
  task automatic run_sequence();
    int  address_index;
    int  data_index;
    int  waits;
    bit  ready;
    address_index    = 0;
    data_index       = -1;
    waits            = 0;
    sequence_aborted = 1'b0;
    @(negedge hclk);
    drive_address(address_index);
    while (data_index >= 0 || address_index < sequence_count) begin
      if (!hresetn || !fabric_reset_n) begin
        sequence_aborted = 1'b1;
        bus_idle();
        break;
      end
      ready = hready;
      if (data_index >= 0) begin
        if (hreadyout) begin
          sequence_resp[data_index]  = hresp;
          sequence_rdata[data_index] = hrdata;
          sequence_waits[data_index] = waits;
          sequence_done[data_index]  = 1'b1;
        end else begin
          waits++;
        end
      end
      @(negedge hclk);
      if (ready) begin
        data_index = address_index < sequence_count ? address_index : -1;
        if (address_index < sequence_count) begin
          address_index++;
        end
        if (data_index >= 0) begin
          hwdata = sequence_write[data_index] ? sequence_data[data_index] : 32'hBAD0_DA7A;
        end
        waits = 0;
        drive_address(address_index);
      end
    end
    sequence_count = 0;
  endtask

  // Check a finished sequence against the model and update the model
  int fabric_errors_checked;
  int extra_waits;
  int register_waits_min;
  int register_waits_max;

  task automatic check_sequence(input int count, input int requests_before);
    int    core_accesses;
    bit    error;
    string name;
    core_accesses = 0;
    for (int index = 0; index < count; index++) begin
      name = $sformatf("transfer %0d (%s 0x%04h size %0d)", index,
                       sequence_write[index] ? "write" : "read",
                       sequence_address[index], sequence_size[index]);
      check(sequence_done[index], {name, " did not finish"});
      if (sequence_trans[index] != NONSEQ) begin
        check(!sequence_resp[index] && sequence_waits[index] == 0,
              $sformatf("transfer %0d: IDLE or BUSY not a zero-wait OKAY", index));
        continue;
      end
      error = expected_error(sequence_write[index], sequence_address[index],
                             sequence_size[index], sequence_data[index]);
      check(sequence_resp[index] == error,
            $sformatf("%s: response %0d, expected %0d", name, sequence_resp[index], error));
      if (decided_error(sequence_write[index], sequence_address[index], sequence_size[index])) begin
        check(sequence_waits[index] == 1, {name, ": fabric ERROR not in two cycles"});
        fabric_errors_checked++;
      end else if (core_address(sequence_address[index])) begin
        core_accesses++;
        check(sequence_waits[index] >= 3 &&
              sequence_waits[index] <= 16 + 2 * (tap_delay_max + clear_delay_max) + extra_waits,
              $sformatf("%s: %0d wait states", name, sequence_waits[index]));
        if (extra_waits == 0 && !tap_address(sequence_address[index]) &&
            sequence_address[index] != ADDR_SLOT_CLEAR) begin
          register_waits_min = sequence_waits[index] < register_waits_min ?
                               sequence_waits[index] : register_waits_min;
          register_waits_max = sequence_waits[index] > register_waits_max ?
                               sequence_waits[index] : register_waits_max;
        end
      end else begin
        check(sequence_waits[index] == 0, {name, ": fabric register not zero wait"});
      end
      if (sequence_write[index] || error) begin
        check(sequence_rdata[index] == '0, {name, ": hrdata not zero"});
      end else begin
        check(sequence_rdata[index] == expected_read(sequence_address[index]),
              $sformatf("%s: read 0x%08h, expected 0x%08h", name, sequence_rdata[index],
                        expected_read(sequence_address[index])));
      end
      if (sequence_write[index] && !error) begin
        case (sequence_address[index])
          ADDR_IRQ_ENABLE: model_irq_enable = sequence_data[index][3:0];
          ADDR_CONFIG: begin
            model_lambda       = sequence_data[index][3:0];
            model_rescue_limit = sequence_data[index][11:8];
          end
          ADDR_START_ENERGY: model_energy = sequence_data[index];
          ADDR_EVENT_CLEAR:  model_flags  = model_flags & ~sequence_data[index][3:0];
          ADDR_SLOT_CLEAR: begin
            check(last_cleared_slot == sequence_data[index][7:0],
                  $sformatf("%s: cleared slot %0d", name, last_cleared_slot));
          end
          default: ;
        endcase
      end
    end
    check(requests - requests_before == core_accesses,
          $sformatf("%0d core requests for %0d core accesses", requests - requests_before,
                    core_accesses));
  endtask

  task automatic transfer(input logic write, input logic [15:0] address, input logic [31:0] data,
                          input logic [2:0] size = 3'b010);
    int requests_before;
    requests_before = requests;
    queue_transfer(NONSEQ, write, address, data, size);
    run_sequence();
    check_sequence(1, requests_before);
  endtask

  task automatic read_all();
    int requests_before;
    requests_before = requests;
    queue_transfer(NONSEQ, 1'b0, ADDR_ID, '0, 3'b010);
    queue_transfer(NONSEQ, 1'b0, ADDR_STATUS, '0, 3'b010);
    queue_transfer(NONSEQ, 1'b0, ADDR_IRQ_ENABLE, '0, 3'b010);
    queue_transfer(NONSEQ, 1'b0, ADDR_EVENT_CLEAR, '0, 3'b010);
    queue_transfer(NONSEQ, 1'b0, ADDR_CONFIG, '0, 3'b010);
    queue_transfer(NONSEQ, 1'b0, ADDR_START_ENERGY, '0, 3'b010);
    queue_transfer(NONSEQ, 1'b0, ADDR_SLOT_CLEAR, '0, 3'b010);
    queue_transfer(NONSEQ, 1'b0, ADDR_LAST_BURST, '0, 3'b010);
    queue_transfer(NONSEQ, 1'b0, ADDR_BURST_COUNTS, '0, 3'b010);
    queue_transfer(NONSEQ, 1'b0, ADDR_EVENT_COUNTS, '0, 3'b010);
    queue_transfer(NONSEQ, 1'b0, ADDR_CORE_STATUS, '0, 3'b010);
    run_sequence();
    check_sequence(11, requests_before);
  endtask

  task automatic wait_hclk(input int cycles);
    repeat (cycles) @(negedge hclk);
  endtask

  task automatic wait_core_seen();
    while (u_ahb.core_in_reset) begin
      @(negedge hclk);
    end
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic test_reset_values();
    $display("test: reset values");
    status_busy = 1'b1;
    init_busy   = 1'b0;
    read_all();
    status_busy = 1'b0;
    init_busy   = 1'b1;
    transfer(1'b0, ADDR_CORE_STATUS, '0);
    init_busy = 1'b0;
    check(config_lambda_shift == DEFAULT_LAMBDA_SHIFT, "lambda shift default");
    check(config_rescue_limit == DEFAULT_RESCUE_LIMIT, "rescue limit default");
    check(config_start_energy == DEFAULT_START_ENERGY, "start energy default");
  endtask

  task automatic test_write_read();
    int requests_before;
    $display("test: register write and read");
    requests_before = requests;
    // Write then read back to back, so the read overlaps the write data phase
    queue_transfer(NONSEQ, 1'b1, ADDR_IRQ_ENABLE, 32'hFFFF_FFF5, 3'b010);
    queue_transfer(NONSEQ, 1'b0, ADDR_IRQ_ENABLE, '0, 3'b010);
    queue_transfer(NONSEQ, 1'b1, ADDR_CONFIG, 32'hFFFF_F5FA, 3'b010);
    queue_transfer(NONSEQ, 1'b0, ADDR_CONFIG, '0, 3'b010);
    queue_transfer(NONSEQ, 1'b1, ADDR_START_ENERGY, 32'h8765_4321, 3'b010);
    queue_transfer(NONSEQ, 1'b0, ADDR_START_ENERGY, '0, 3'b010);
    queue_transfer(NONSEQ, 1'b1, ADDR_IRQ_ENABLE, 32'h0000_000A, 3'b010);
    queue_transfer(NONSEQ, 1'b1, ADDR_CONFIG, 32'h0000_0A01, 3'b010);
    queue_transfer(NONSEQ, 1'b0, ADDR_IRQ_ENABLE, '0, 3'b010);
    run_sequence();
    check_sequence(9, requests_before);
    check(config_lambda_shift == 4'h1 && config_rescue_limit == 4'hA, "configuration outputs");
    check(config_start_energy == 32'h8765_4321, "start energy output");
    transfer(1'b1, ADDR_START_ENERGY, 32'h0000_0000);
    transfer(1'b0, ADDR_START_ENERGY, '0);
    check(config_start_energy == '0, "start energy zero stored as zero");
    for (int round = 0; round < 8; round++) begin
      transfer(1'b1, ADDR_START_ENERGY, $urandom);
      transfer(1'b1, ADDR_CONFIG, $urandom);
      transfer(1'b1, ADDR_IRQ_ENABLE, $urandom);
      read_all();
    end
    check(config_lambda_shift == model_lambda && config_rescue_limit == model_rescue_limit &&
          config_start_energy == model_energy, "configuration outputs follow the registers");
  endtask

  task automatic test_idle_busy();
    int requests_before;
    $display("test: IDLE and BUSY transfers");
    requests_before = requests;
    queue_transfer(NONSEQ, 1'b0, ADDR_ID, '0, 3'b010);
    queue_transfer(BUSY, 1'b0, ADDR_CONFIG, '0, 3'b010);
    queue_transfer(IDLE, 1'b1, ADDR_CONFIG, '0, 3'b010);
    queue_transfer(NONSEQ, 1'b0, ADDR_CONFIG, '0, 3'b010);
    queue_transfer(BUSY, 1'b1, 16'h0003, '0, 3'b000);
    queue_transfer(IDLE, 1'b0, 16'h7777, '0, 3'b111);
    queue_transfer(NONSEQ, 1'b0, ADDR_STATUS, '0, 3'b010);
    queue_transfer(IDLE, 1'b0, ADDR_ID, '0, 3'b010);
    run_sequence();
    check_sequence(8, requests_before);

    // A transfer held while another slave stalls the bus is not taken
    requests_before = requests;
    @(negedge hclk);
    other_busy = 1'b1;
    hsel       = 1'b1;
    htrans     = NONSEQ;
    hwrite     = 1'b1;
    haddr      = ADDR_START_ENERGY;
    hsize      = 3'b010;
    wait_hclk(4);
    check(hreadyout && !hresp, "transfer taken while hready low");
    bus_idle();
    other_busy = 1'b0;
    wait_hclk(2);
    check(requests == requests_before && hreadyout, "core access started while hready low");
  endtask

  task automatic test_errors();
    int requests_before;
    int clears_before;
    $display("test: ERROR responses");
    clears_before   = slot_clears;
    requests_before = requests;
    queue_transfer(NONSEQ, 1'b0, ADDR_ID, '0, 3'b000);
    queue_transfer(NONSEQ, 1'b0, ADDR_CONFIG, '0, 3'b001);
    queue_transfer(NONSEQ, 1'b1, ADDR_CONFIG, 32'h0000_0F0F, 3'b011);
    queue_transfer(NONSEQ, 1'b0, 16'h0002, '0, 3'b010);
    queue_transfer(NONSEQ, 1'b0, ADDR_ID, '0, 3'b010);
    queue_transfer(NONSEQ, 1'b1, 16'h0015, '0, 3'b010);
    queue_transfer(NONSEQ, 1'b0, 16'h000C, '0, 3'b010);
    queue_transfer(NONSEQ, 1'b0, 16'h0030, '0, 3'b010);
    queue_transfer(NONSEQ, 1'b0, 16'h003C, '0, 3'b010);
    queue_transfer(NONSEQ, 1'b0, 16'h0040, '0, 3'b010);
    queue_transfer(NONSEQ, 1'b0, 16'h0100, '0, 3'b010);
    queue_transfer(NONSEQ, 1'b0, 16'h0FFC, '0, 3'b010);
    queue_transfer(NONSEQ, 1'b0, 16'h6000, '0, 3'b010);
    queue_transfer(NONSEQ, 1'b0, 16'h8000, '0, 3'b010);
    queue_transfer(NONSEQ, 1'b0, 16'h9004, '0, 3'b010);
    queue_transfer(NONSEQ, 1'b0, 16'hFFFC, '0, 3'b010);
    queue_transfer(NONSEQ, 1'b0, 16'h1060, '0, 3'b010);
    queue_transfer(NONSEQ, 1'b0, 16'h107C, '0, 3'b010);
    queue_transfer(NONSEQ, 1'b0, 16'h5FE0, '0, 3'b010);
    queue_transfer(NONSEQ, 1'b1, ADDR_ID, 32'h1234_5678, 3'b010);
    queue_transfer(NONSEQ, 1'b1, ADDR_STATUS, 32'hFFFF_FFFF, 3'b010);
    queue_transfer(NONSEQ, 1'b1, ADDR_LAST_BURST, 32'hFFFF_FFFF, 3'b010);
    queue_transfer(NONSEQ, 1'b1, ADDR_BURST_COUNTS, 32'hFFFF_FFFF, 3'b010);
    queue_transfer(NONSEQ, 1'b1, ADDR_EVENT_COUNTS, 32'hFFFF_FFFF, 3'b010);
    queue_transfer(NONSEQ, 1'b1, ADDR_CORE_STATUS, 32'hFFFF_FFFF, 3'b010);
    queue_transfer(NONSEQ, 1'b1, 16'h1000, 32'hFFFF_FFFF, 3'b010);
    queue_transfer(NONSEQ, 1'b1, 16'h5F80, 32'hFFFF_FFFF, 3'b010);
    queue_transfer(NONSEQ, 1'b0, ADDR_CONFIG, '0, 3'b010);
    run_sequence();
    check_sequence(28, requests_before);

    // Slot range errors come from the core and change nothing
    requests_before = requests;
    queue_transfer(NONSEQ, 1'b1, ADDR_SLOT_CLEAR, 32'd160, 3'b010);
    queue_transfer(NONSEQ, 1'b1, ADDR_SLOT_CLEAR, 32'h0000_00FF, 3'b010);
    queue_transfer(NONSEQ, 1'b0, ADDR_START_ENERGY, '0, 3'b010);
    queue_transfer(NONSEQ, 1'b1, ADDR_SLOT_CLEAR, 32'h0000_01A0, 3'b010);
    queue_transfer(NONSEQ, 1'b1, ADDR_ID, '0, 3'b010);
    run_sequence();
    check_sequence(5, requests_before);
    check(slot_clears == clears_before, "slot clear issued for an ERROR write");
    read_all();
  endtask

  task automatic test_tap_reads();
    int          reads_before;
    logic [7:0]  slot;
    logic [4:0]  tap;
    logic [15:0] address;
    $display("test: tap reads");
    reads_before = tap_reads;
    for (int round = 0; round < 40; round++) begin
      case (round)
        0:       begin slot = 8'd0;   tap = 5'd0;  end
        1:       begin slot = 8'd159; tap = 5'd23; end
        2:       begin slot = 8'd31;  tap = 5'd7;  end
        3:       begin slot = 8'd128; tap = 5'd16; end
        default: begin slot = 8'($urandom_range(159)); tap = 5'($urandom_range(23)); end
      endcase
      tap_delay_max = round < 20 ? 3 : 40;
      address = 16'h1000 + 16'(slot) * 16'h80 + 16'(tap) * 16'd4;
      transfer(1'b0, address, '0);
    end
    check(tap_reads - reads_before == 40, $sformatf("%0d tap store reads for 40 tap reads",
                                                  tap_reads - reads_before));
    tap_delay_max = 3;
  endtask

  task automatic test_slot_clear();
    int clears_before;
    $display("test: slot clear");
    clears_before   = slot_clears;
    clear_delay_max = 30;
    transfer(1'b1, ADDR_SLOT_CLEAR, 32'd0);
    transfer(1'b1, ADDR_SLOT_CLEAR, 32'd159);
    transfer(1'b1, ADDR_SLOT_CLEAR, 32'hFFFF_FF00 | 32'd77);
    for (int round = 0; round < 10; round++) begin
      transfer(1'b1, ADDR_SLOT_CLEAR, 32'($urandom_range(159)));
      transfer(1'b0, ADDR_SLOT_CLEAR, '0);
    end
    check(slot_clears - clears_before == 13, "one slot clear per write");
    clear_delay_max = 3;
  endtask

  task automatic test_events();
    int requests_before;
    int clears_before;
    $display("test: events and EVENT_CLEAR");
    transfer(1'b1, ADDR_IRQ_ENABLE, 32'h0000_0001);
    transfer(1'b1, ADDR_EVENT_CLEAR, 32'h0000_000F);
    wait_hclk(4);
    check(!irq, "irq with no flag");

    // Adjacent events each count and set their flag once
    @(negedge core_clk);
    event_done     = 1'b1;
    status_tag     = 11'h123;
    status_rescues = 4'd2;
    status_failed  = 1'b0;
    @(negedge core_clk);
    status_tag     = 11'h456;
    event_rescue   = 1'b1;
    @(negedge core_clk);
    event_done     = 1'b0;
    event_failed   = 1'b1;
    status_tag     = 11'h789;
    status_rescues = 4'd3;
    status_failed  = 1'b1;
    @(negedge core_clk);
    event_overflow = 1'b1;
    @(negedge core_clk);
    event_failed   = 1'b0;
    event_rescue   = 1'b0;
    @(negedge core_clk);
    event_overflow = 1'b0;
    model_counts[EVENT_DONE]     += 2;
    model_counts[EVENT_RESCUE]   += 3;
    model_counts[EVENT_FAILED]   += 2;
    model_counts[EVENT_OVERFLOW] += 2;
    model_flags      = 4'hF;
    model_last_burst = {1'b1, 6'd0, 1'b1, 4'd0, 4'd3, 5'd0, 11'h789};
    wait_hclk(4);
    check(irq, "irq for an enabled flag");
    read_all();

    // A clear takes effect on the bus within three cycles
    requests_before = requests;
    queue_transfer(NONSEQ, 1'b1, ADDR_EVENT_CLEAR, 32'h0000_0005, 3'b010);
    queue_transfer(NONSEQ, 1'b0, ADDR_STATUS, '0, 3'b010);
    run_sequence();
    check_sequence(2, requests_before);
    wait_hclk(2);
    check(!irq, "irq after the clear");
    transfer(1'b1, ADDR_IRQ_ENABLE, 32'h0000_0008);
    wait_hclk(2);
    check(irq, "irq for the overflow flag");
    transfer(1'b1, ADDR_IRQ_ENABLE, 32'h0000_0005);
    wait_hclk(2);
    check(!irq, "irq after the enable changed");

    // An event in the cycle of the clear keeps its flag set
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      pulse_events(4'b0001 << bit_index, 11'(bit_index), 4'(bit_index), 1'b0);
      wait_hclk(4);
      clears_before = event_clears;
      fork
        transfer(1'b1, ADDR_EVENT_CLEAR, 32'h0000_000F);
        begin
          @(negedge core_clk iff u_core_regs.event_clear);
          event_done     = bit_index == EVENT_DONE;
          event_failed   = bit_index == EVENT_FAILED;
          event_rescue   = bit_index == EVENT_RESCUE;
          event_overflow = bit_index == EVENT_OVERFLOW;
          @(negedge core_clk);
          event_done     = 1'b0;
          event_failed   = 1'b0;
          event_rescue   = 1'b0;
          event_overflow = 1'b0;
        end
      join
      check(event_clears - clears_before == 1, "one clear applied");
      model_counts[bit_index]++;
      if (bit_index == EVENT_DONE || bit_index == EVENT_FAILED) begin
        model_last_burst = {1'b1, 6'd0, 1'b1, 4'd0, 4'hF, 5'd0, 11'h7FF};
      end
      model_flags = 4'b0001 << bit_index;
      wait_hclk(4);
      read_all();
      transfer(1'b1, ADDR_EVENT_CLEAR, 32'h0000_000F);
      wait_hclk(4);
      read_all();
    end

    // A clear of one flag leaves an event on another
    pulse_events(4'b0011, 11'h055, 4'd1, 1'b0);
    wait_hclk(4);
    fork
      transfer(1'b1, ADDR_EVENT_CLEAR, 32'h0000_0001);
      begin
        @(negedge core_clk iff u_core_regs.event_clear);
        event_rescue = 1'b1;
        @(negedge core_clk);
        event_rescue = 1'b0;
      end
    join
    model_counts[EVENT_RESCUE]++;
    model_flags = 4'b0110;
    wait_hclk(4);
    read_all();
  endtask

  // Hold core_rst_n low for a random time of at least two hclk cycles
  task automatic core_reset_pulse();
    #($urandom_range(20000, 60000) * 1ps);
    core_rst_n = 1'b0;
    #($urandom_range(20000, 60000) * 1ps);
    core_rst_n = 1'b1;
  endtask

  task automatic test_core_reset();
    int requests_before;
    $display("test: core reset");
    for (int round = 0; round < 6; round++) begin
      transfer(1'b1, ADDR_CONFIG, 32'h0000_0C05);
      transfer(1'b1, ADDR_START_ENERGY, 32'h0000_1234);
      pulse_events(4'b1111, 11'h3AA, 4'd5, 1'b1);
      wait_hclk(4);
      read_all();

      // Reset during a tap read, during a core write, or beside a fabric read
      tap_delay_min = 20;
      tap_delay_max = 200;
      fork
        begin
          if (round % 3 == 0) begin
            queue_transfer(NONSEQ, 1'b0, 16'h1000 + 16'h80 * 16'(round) + 16'd8, '0, 3'b010);
          end else if (round % 3 == 1) begin
            queue_transfer(NONSEQ, 1'b1, ADDR_START_ENERGY, 32'h0000_5678, 3'b010);
          end else begin
            queue_transfer(NONSEQ, 1'b0, ADDR_ID, '0, 3'b010);
          end
          run_sequence();
        end
        begin
          if (round % 3 == 0) begin
            @(negedge core_clk iff tap_read_valid);
          end else if (round % 3 == 1) begin
            @(negedge hclk iff access_request);
          end
          @(negedge core_clk);
          core_rst_n = 1'b0;
          wait_hclk(3);
          check(u_ahb.event_seen == 4'h0, "flags seen three cycles after the core reset");
        end
      join
      check(sequence_done[0] && sequence_resp[0] == (round % 3 != 2), "access during a core reset");
      tap_delay_min = 0;
      tap_delay_max = 3;
      model_core_reset();
      model_core_down = 1'b1;
      check(!tap_read_valid && !slot_clear_valid, "tap store requests after core reset");
      transfer(1'b0, ADDR_CONFIG, '0);
      transfer(1'b0, ADDR_STATUS, '0);
      transfer(1'b1, ADDR_EVENT_CLEAR, 32'h0000_000F);

      // An access in the first cycle after the release ends with ERROR
      #($urandom_range(1000, 40000) * 1ps);
      @(posedge hclk);
      #($urandom_range(100, 9900) * 1ps);
      core_rst_n = 1'b1;
      if (round % 2 == 0) begin
        @(posedge hclk);
      end
      queue_transfer(NONSEQ, 1'b0, ADDR_START_ENERGY, '0, 3'b010);
      run_sequence();
      check(sequence_resp[0] && sequence_waits[0] == 1,
            "core access in the first cycle after the core reset");
      wait_core_seen();
      model_core_down = 1'b0;
      read_all();
      check(config_lambda_shift == DEFAULT_LAMBDA_SHIFT &&
            config_start_energy == DEFAULT_START_ENERGY, "configuration reset");
    end

    // Short resets at random times under a stream of accesses
    for (int round = 0; round < 12; round++) begin
      fork
        begin
          for (int index = 0; index < 6; index++) begin
            queue_transfer(NONSEQ, 1'b0, ADDR_CONFIG, '0, 3'b010);
            queue_transfer(NONSEQ, 1'b1, ADDR_START_ENERGY, 32'(index), 3'b010);
            queue_transfer(NONSEQ, 1'b0, 16'h1204, '0, 3'b010);
          end
          run_sequence();
        end
        core_reset_pulse();
      join
      for (int index = 0; index < 18; index++) begin
        check(sequence_done[index], "transfer lost around a core reset");
        if (!sequence_resp[index] && !sequence_write[index]) begin
          check(sequence_rdata[index] == expected_read(sequence_address[index]),
                $sformatf("read 0x%04h returned 0x%08h around a core reset",
                          sequence_address[index], sequence_rdata[index]));
        end
      end
      model_core_reset();
      wait_core_seen();
      transfer(1'b1, ADDR_START_ENERGY, 32'hCAFE_0000 + 32'(round));
      read_all();
    end
  endtask

  task automatic test_fabric_reset();
    int acknowledges_before;
    int reads_before;
    int writes_before;
    int requests_before;
    int delay;
    $display("test: fabric reset");
    for (int round = 0; round < 12; round++) begin
      // Reset during a slow tap read, which the core still finishes
      tap_delay_min = 40;
      tap_delay_max = 60 + 10 * round;
      reads_before  = tap_reads;
      fork
        begin
          queue_transfer(NONSEQ, 1'b0, 16'h1000 + 16'h80 * 16'(round * 13) + 16'd4 * 16'(round), '0,
                         3'b010);
          run_sequence();
        end
        begin
          @(negedge core_clk iff tap_read_valid);
          acknowledges_before = acknowledges;
          wait_hclk(round % 4);
          #($urandom_range(0, 9900) * 1ps);
          hresetn = 1'b0;
          #($urandom_range(20000, 50000) * 1ps);
          hresetn = 1'b1;
        end
      join
      check(sequence_aborted, "transfer not abandoned by the fabric reset");
      bus_idle();
      model_irq_enable = '0;
      @(posedge fabric_reset_n);
      tap_delay_min = 0;

      // The first transfer after the release is served normally
      requests_before = requests;
      if (round % 2 == 0) begin
        queue_transfer(NONSEQ, 1'b0, ADDR_CONFIG, '0, 3'b010);
        queue_transfer(NONSEQ, 1'b0, ADDR_IRQ_ENABLE, '0, 3'b010);
      end else begin
        queue_transfer(NONSEQ, 1'b0, ADDR_ID, '0, 3'b010);
        queue_transfer(NONSEQ, 1'b0, 16'h1000 + 16'h80 * 16'(round) + 16'd4, '0, 3'b010);
      end
      extra_waits = 300;
      run_sequence();
      check_sequence(2, requests_before);
      extra_waits   = 0;
      tap_delay_max = 3;
      check(acknowledges - acknowledges_before == 1, "acknowledge of the abandoned access kept");
      check(tap_reads - reads_before == 1 + round % 2, "abandoned tap read not finished once");
    end

    // A write cut by a reset lands only if the core has taken it
    for (int round = 0; round < 24; round++) begin
      writes_before = energy_writes;
      delay         = $urandom_range(0, 60000);
      fork
        begin
          queue_transfer(NONSEQ, 1'b1, ADDR_START_ENERGY, 32'h0BAD_0000 + 32'(round), 3'b010);
          run_sequence();
        end
        begin
          @(negedge hclk);
          #(delay * 1ps);
          hresetn = 1'b0;
          #($urandom_range(20000, 30000) * 1ps);
          hresetn = 1'b1;
        end
      join
      bus_idle();
      model_irq_enable = '0;
      @(posedge fabric_reset_n);
      queue_transfer(NONSEQ, 1'b0, ADDR_START_ENERGY, '0, 3'b010);
      run_sequence();
      if (energy_writes != writes_before) begin
        model_energy = 32'h0BAD_0000 + 32'(round);
      end
      check(!sequence_resp[0] && sequence_rdata[0] == model_energy,
            $sformatf("START_ENERGY 0x%08h after a fabric reset, expected 0x%08h",
                      sequence_rdata[0], model_energy));
    end

    // The acknowledge of a read cut by a reset must not answer the next read.
    // Some of these resets last a single hclk cycle.
    for (int round = 0; round < 60; round++) begin
      delay = $urandom_range(0, 120000);
      fork
        begin
          queue_transfer(NONSEQ, 1'b0, ADDR_BURST_COUNTS, '0, 3'b010);
          run_sequence();
        end
        begin
          @(negedge hclk);
          #(delay * 1ps);
          hresetn = 1'b0;
          #($urandom_range(10000, 30000) * 1ps);
          hresetn = 1'b1;
        end
      join
      bus_idle();
      model_irq_enable = '0;
      @(posedge fabric_reset_n);
      requests_before = requests;
      queue_transfer(NONSEQ, 1'b0, ADDR_START_ENERGY, '0, 3'b010);
      queue_transfer(NONSEQ, 1'b0, ADDR_CONFIG, '0, 3'b010);
      run_sequence();
      check_sequence(2, requests_before);
    end

    // Short reset just as the core answers, so that its acknowledge is
    // still on the way when the fabric comes out of reset
    for (int round = 0; round < 40; round++) begin
      fork
        begin
          queue_transfer(NONSEQ, 1'b0, ADDR_BURST_COUNTS, '0, 3'b010);
          run_sequence();
        end
        begin
          @(negedge core_clk iff u_core_regs.respond);
          #($urandom_range(0, 4000) * 1ps);
          hresetn = 1'b0;
          #($urandom_range(10000, 14000) * 1ps);
          hresetn = 1'b1;
        end
      join
      bus_idle();
      model_irq_enable = '0;
      @(posedge fabric_reset_n);
      requests_before = requests;
      queue_transfer(NONSEQ, 1'b0, ADDR_START_ENERGY, '0, 3'b010);
      queue_transfer(NONSEQ, 1'b0, ADDR_CONFIG, '0, 3'b010);
      run_sequence();
      check_sequence(2, requests_before);
    end
  endtask

  task automatic test_random();
    int          count;
    int          requests_before;
    int          pick;
    logic        write;
    logic [15:0] address;
    logic [31:0] data;
    logic [2:0]  size;
    $display("test: random transfers");
    for (int round = 0; round < 60; round++) begin
      count           = $urandom_range(1, 8);
      requests_before = requests;
      tap_delay_max   = $urandom_range(0, 12);
      clear_delay_max = $urandom_range(0, 12);
      status_busy     = 1'($urandom);
      init_busy       = 1'($urandom);
      for (int index = 0; index < count; index++) begin
        pick  = $urandom_range(0, 15);
        write = 1'($urandom);
        data  = $urandom;
        size  = $urandom_range(0, 9) == 0 ? 3'($urandom) : 3'b010;
        case (pick)
          0:       address = 16'h1000 + 16'h80 * 16'($urandom_range(159)) + 16'd4 * 16'($urandom_range(23));
          1:       address = 16'($urandom);
          2:       address = 16'h1000 + 16'h80 * 16'($urandom_range(200)) + 16'd4 * 16'($urandom_range(31));
          3:       address = 16'(4 * $urandom_range(0, 15)) | 16'($urandom_range(0, 9) == 0);
          default: address = 16'(4 * $urandom_range(0, 11));
        endcase
        if (address == ADDR_SLOT_CLEAR && $urandom_range(0, 1) == 1) begin
          data = 32'($urandom_range(170));
        end
        if (address == ADDR_EVENT_CLEAR) begin
          write = 1'b1;
        end
        queue_transfer($urandom_range(0, 7) == 0 ? IDLE : NONSEQ, write, address, data, size);
        if (sequence_write[index] && address == ADDR_SLOT_CLEAR) begin
          count = index + 1;
          break;
        end
      end
      run_sequence();
      check_sequence(count, requests_before);
    end
    tap_delay_max   = 3;
    clear_delay_max = 3;
    status_busy     = 1'b0;
    init_busy       = 1'b0;
    read_all();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    checks          = 0;
    failures        = 0;
    tap_reads       = 0;
    slot_clears     = 0;
    requests        = 0;
    acknowledges    = 0;
    energy_writes   = 0;
    event_clears    = 0;
    sequence_count  = 0;
    tap_delay_max   = 3;
    clear_delay_max = 3;
    other_busy      = 1'b0;
    hwdata          = '0;
    event_done      = 1'b0;
    event_failed    = 1'b0;
    event_rescue    = 1'b0;
    event_overflow  = 1'b0;
    status_tag      = '0;
    status_rescues  = '0;
    status_failed   = 1'b0;
    status_busy     = 1'b0;
    init_busy       = 1'b0;
    last_cleared_slot = '0;
    fabric_errors_checked = 0;
    extra_waits           = 0;
    register_waits_min    = 1000;
    register_waits_max    = 0;
    tap_delay_min         = 0;
    model_core_down       = 1'b0;
    model_irq_enable      = '0;
    model_core_reset();
    bus_idle();

    // Start with the resets high so that their assertion is an edge
    hresetn    = 1'b1;
    core_rst_n = 1'b1;
    #(40ns);
    hresetn    = 1'b0;
    core_rst_n = 1'b0;
    started    = 1'b1;
    #($urandom_range(30000, 60000) * 1ps);
    core_rst_n = 1'b1;
    #($urandom_range(0, 20000) * 1ps);
    hresetn = 1'b1;
    @(posedge fabric_reset_n);
    wait_core_seen();

    test_reset_values();
    test_write_read();
    test_idle_busy();
    test_errors();
    test_tap_reads();
    test_slot_clear();
    test_events();
    test_core_reset();
    test_fabric_reset();
    test_random();

    $display("core register accesses took %0d to %0d wait states", register_waits_min,
             register_waits_max);
    $display("%0d checks, %0d failures, %0d fabric errors, %0d core requests", checks,
             failures, fabric_errors_checked, requests);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
