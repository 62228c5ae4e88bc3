// ----------------------------------------------------------------------------
// turnaround_tb.sv    Turnaround cycles measured on the trainer bench
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module turnaround_tb;

  parameter int LANES = 2;

  localparam int         ELEMENTS_PER_LANE = 24 / LANES;
  localparam logic [1:0] PASS_PRODUCTS     = 2'd0;
  localparam logic [1:0] PASS_COMPOUND     = 2'd3;
  localparam logic [2:0] CAPTURE_FORWARD   = 3'd0;
  localparam logic [2:0] TO_TAP_REAL       = 3'd6;
  localparam int         WATCHDOG_CYCLES   = 50000;

  trainer_tb #(
    .LANES (LANES)
  ) bench ();

  int limit;
  int wanted;
  int errors;
  int worst_ready;
  int worst_load;
  int measured [LANES];

  // Cycle n runs from edge n to edge n + 1. A process at an edge sees the
  // registers as they were in the cycle that ends there.
  longint cycle;

  always @(posedge bench.clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Scalar unit: forward capture and the first operand written after it
  // ==========================================================================

  logic        capture;
  logic        operand_write;
  logic        write_wanted;
  logic        written;
  logic        untimed;
  logic        rewritten;
  logic [2:0]  written_target;
  logic [17:0] written_value;
  int          turnaround;

  assign capture       = bench.dut.scalar_capture && bench.dut.scalar_capture_kind == CAPTURE_FORWARD;
  assign operand_write = bench.dut.u_scalar.micro.convert && bench.dut.u_scalar.micro.convert_target < TO_TAP_REAL;

  // Half of a broadcast slot
  function automatic logic [17:0] slot_half(input logic [2:0][35:0] operands, input logic [2:0] target);
    return target[0] ? operands[target >> 1][35:18] : operands[target >> 1][17:0];
  endfunction

  // The forward program converts the error of the captured sum first, so
  // the first operand written after the capture is computed from it. Its
  // arrival is read on the lanes' broadcast inputs, so an operand that
  // equals the one before it cannot be timed and is left out.
  always @(posedge bench.clk) begin
    written <= 1'b0;
    if (capture) begin
      if (write_wanted) begin
        $display("ERROR turnaround %0d: a new capture before its operand was written", turnaround);
        errors++;
      end
      write_wanted <= 1'b1;
      untimed      <= 1'b0;
      rewritten    <= 1'b0;
      turnaround   <= turnaround + 1;
    end else if (write_wanted && operand_write) begin
      write_wanted   <= 1'b0;
      written        <= 1'b1;
      written_target <= bench.dut.u_scalar.micro.convert_target;
      written_value  <= bench.dut.u_scalar.convert_value;
      if (slot_half(bench.dut.operands, bench.dut.u_scalar.micro.convert_target)
          === bench.dut.u_scalar.convert_value) begin
        $display("turnaround %0d: the operand equals the one before it, not timed", turnaround);
        untimed <= 1'b1;
      end
    end else if (!write_wanted && operand_write && bench.dut.u_scalar.micro.convert_target == written_target) begin
      rewritten <= 1'b1;
    end
  end

  // ==========================================================================
  // Lanes: finished inner product, arrival and load of its operand
  // ==========================================================================

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic        finished;
    logic [17:0] arriving;
    logic        arrival_wanted = 1'b0;
    logic        load_wanted    = 1'b0;
    logic        load_check     = 1'b0;
    logic [17:0] expected;
    longint      accumulator_cycle;
    longint      broadcast_cycle;
    int          ready;
    int          load;

    // The accumulator register holds a finished forward inner product in
    // the cycle when its stage carries the last element of slot 0
    assign finished = bench.dut.g_lane[lane].u_lane.tags[8].valid
                   && bench.dut.g_lane[lane].u_lane.tags[8].pass == PASS_PRODUCTS
                   && bench.dut.g_lane[lane].u_lane.tags[8].slot == 2'd0
                   && bench.dut.g_lane[lane].u_lane.tags[8].element == 5'(ELEMENTS_PER_LANE - 1);

    assign arriving = slot_half(bench.dut.g_lane[lane].u_lane.operands, written_target);

    always @(posedge bench.clk) begin
      load_check <= 1'b0;
      if (capture) begin
        if (!finished) begin
          $display("ERROR turnaround %0d, lane %0d: the capture in cycle %0d took no finished sum",
                   turnaround + 1, lane, cycle);
          errors++;
        end
        if (arrival_wanted || load_wanted) begin
          $display("ERROR turnaround %0d, lane %0d: its operand never reached the lane", turnaround, lane);
          errors++;
        end
        accumulator_cycle <= cycle;
        load_wanted       <= 1'b1;
      end

      // Arrival on the lane's broadcast input
      if ((written || arrival_wanted) && untimed) begin
        arrival_wanted <= 1'b0;
        load_wanted    <= 1'b0;
      end else if ((written || arrival_wanted) && arriving === written_value) begin
        arrival_wanted  <= 1'b0;
        broadcast_cycle <= cycle;
      end else if (written) begin
        arrival_wanted <= 1'b1;
      end

      // The operand register takes the broadcast outside the products and
      // compounding passes, from the slot of the stage 5 tag
      if (load_wanted && !untimed && !written && !arrival_wanted && broadcast_cycle > accumulator_cycle
          && bench.dut.g_lane[lane].u_lane.tags[5].pass != PASS_PRODUCTS
          && bench.dut.g_lane[lane].u_lane.tags[5].pass != PASS_COMPOUND
          && bench.dut.g_lane[lane].u_lane.tags[5].slot == written_target >> 1) begin
        load_wanted <= 1'b0;
        load_check  <= 1'b1;
        expected    <= arriving;

        // The turnaround ends at the first edge at which the lane register
        // can take the operand, which ends its first cycle at the lane's
        // input. The schedule loads it later, when the extend pass reaches
        // its slot.
        ready = int'(broadcast_cycle + 1 - accumulator_cycle);
        load  = int'(cycle + 1 - accumulator_cycle);
        $display("turnaround %0d, lane %0d: sum in cycle %0d, operand ready in %0d, loaded in %0d: %0d and %0d cycles",
                 turnaround, lane, accumulator_cycle, broadcast_cycle + 1, cycle + 1, ready, load);
        if (ready > limit) begin
          $display("ERROR turnaround %0d, lane %0d: %0d cycles from accumulator to operand register, over the limit of %0d",
                   turnaround, lane, ready, limit);
          errors++;
        end
        if (rewritten) begin
          $display("ERROR turnaround %0d, lane %0d: the operand was written again before the lane took it",
                   turnaround, lane);
          errors++;
        end
        if (ready > worst_ready) worst_ready = ready;
        if (load > worst_load) worst_load = load;
        measured[lane]++;
      end

      if (load_check && (written_target[0] ? bench.dut.g_lane[lane].u_lane.operand_b_imag
                                           : bench.dut.g_lane[lane].u_lane.operand_b_real) !== expected) begin
        $display("ERROR turnaround %0d, lane %0d: the operand register did not take the broadcast operand",
                 turnaround, lane);
        errors++;
      end
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  function automatic int fewest_measured();
    fewest_measured = measured[0];
    foreach (measured[lane]) begin
      if (measured[lane] < fewest_measured) fewest_measured = measured[lane];
    end
  endfunction

  initial begin
    if (!$value$plusargs("turnaround_limit=%d", limit)) begin
      limit = 7;
    end
    if (!$value$plusargs("turnarounds=%d", wanted)) begin
      wanted = 8;
    end
    cycle        = 0;
    turnaround   = 0;
    write_wanted = 1'b0;
    written      = 1'b0;
    untimed      = 1'b0;
    rewritten    = 1'b0;
    errors       = 0;
    worst_ready  = 0;
    worst_load   = 0;
    foreach (measured[lane]) measured[lane] = 0;

    for (int waited = 0; fewest_measured() < wanted; waited++) begin
      if (waited == WATCHDOG_CYCLES) begin
        $display("ERROR watchdog: %0d of %0d turnarounds measured on every lane", fewest_measured(), wanted);
        errors++;
        break;
      end
      @(posedge bench.clk);
    end
    repeat (2) @(posedge bench.clk);

    errors += bench.errors;
    $display("turnaround: %0d lanes, %0d turnarounds, limit %0d cycles", LANES, wanted, limit);
    $display("turnaround: worst %0d cycles from the accumulator register to the lane operand register", worst_ready);
    $display("turnaround: worst %0d cycles to the load of that operand in the schedule", worst_load);
    if (errors == 0) begin
      $display("TURNAROUND PASS");
    end else begin
      $display("TURNAROUND FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
