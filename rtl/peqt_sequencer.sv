// ----------------------------------------------------------------------------
// peqt_sequencer.sv    Burst and symbol schedule, checkpoint and rescue
// ----------------------------------------------------------------------------

module peqt_sequencer #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        full_valid,
  input  logic        full_index,
  input  logic [9:0]  full_length,
  input  logic [10:0] full_tag,
  output logic        full_take,
  output logic        full_release,

  input  logic [3:0]  config_lambda_shift,
  input  logic [3:0]  config_rescue_limit,
  input  logic [31:0] config_start_energy,

  output logic        event_done,
  output logic        event_failed,
  output logic        event_rescue,
  output logic [10:0] status_tag,
  output logic [3:0]  status_rescues,
  output logic        status_failed,
  output logic        status_busy,

  output logic        buffer_index,
  output logic [3:0]  lambda_shift,
  output logic [31:0] start_energy,
  output logic        update,

  output logic        lane_start,
  output logic [1:0]  lane_pass,
  output logic        lane_fresh,
  output logic        lane_zero,
  output logic        lane_restore,
  output logic        lane_checkpoint,

  output logic        regressor_clear,
  output logic        regressor_fetch,
  output logic [8:0]  regressor_symbol,
  output logic        regressor_shift,

  output logic        scalar_start,
  output logic [2:0]  scalar_program,
  output logic        scalar_capture,
  output logic [2:0]  scalar_capture_kind,
  output logic        scalar_clear,
  input  logic        scalar_busy,
  input  logic        scalar_diverged,

  output logic        compound_start,
  input  logic        compound_done,
  input  logic        compound_failed
);

  // ==========================================================================
  // Symbol schedule
  // ==========================================================================

  // A command decided at tick t is seen by the units at cycle t of the symbol,
  // where cycle 0 starts the lanes' inner products. A lane's first operands
  // are in its registers at cycle 7 and the sum of an E-element inner product
  // at cycle E + 8. A scalar program issues its first step two cycles after
  // its start, and its products are in the register file three cycles after
  // they issue.
  //
  // The backward program issues its first product (cycle BACKWARD_ISSUE) once
  // (a) the forward program has left the extended conversion factor, at its
  // start plus 31, (b) the last lane holds the extension element, three
  // cycles after the first result of the extend pass, and (c) its write of
  // the last-lane operand at step 26 comes after the extend pass's last use
  // of the scale operand at cycle 5E + 6. The update pass's first operands
  // (cycle UPDATE_ISSUE) follow the last-lane operand written at step 27 and
  // the read of the first extended gain element, written last by the extend
  // pass at cycle 5E + 11. The divergence checks are all done at step 33.
  localparam int ELEMENTS_PER_LANE = 24 / LANES;
  localparam int E = ELEMENTS_PER_LANE;

  function automatic int maximum(input int first, input int second);
    return (first > second) ? first : second;
  endfunction

  localparam int TICK_FORWARD    = E + 8;
  localparam int TICK_BACKWARD   = 2 * E + 8;
  localparam int TICK_EXTEND     = 3 * E;
  localparam int TICK_EQUALIZER  = 3 * E + 8;
  localparam int BACKWARD_ISSUE  = maximum(maximum(TICK_FORWARD + 2 + 29, TICK_EXTEND + 10), 5 * E + 6 - 26);
  localparam int TICK_PROGRAM_B  = BACKWARD_ISSUE - 2;
  localparam int UPDATE_ISSUE    = maximum(BACKWARD_ISSUE + 29, 5 * E + 14);
  localparam int TICK_UPDATE     = UPDATE_ISSUE - 7;
  localparam int TICK_CHECKPOINT = BACKWARD_ISSUE + 34;
  localparam int PERIOD          = TICK_UPDATE + 3 * (E + 2);
  localparam int TICK_FETCH      = 1;

  // The decision cycle after the last tick completes the period
  localparam logic [7:0] TICK_LAST = 8'(PERIOD - 2);

  localparam logic [1:0] PASS_PRODUCTS = 2'd0;
  localparam logic [1:0] PASS_EXTEND   = 2'd1;
  localparam logic [1:0] PASS_UPDATE   = 2'd2;

  localparam logic [2:0] PROGRAM_INIT     = 3'd0;
  localparam logic [2:0] PROGRAM_FORWARD  = 3'd1;
  localparam logic [2:0] PROGRAM_BACKWARD = 3'd2;

  localparam logic [2:0] CAPTURE_FORWARD   = 3'd0;
  localparam logic [2:0] CAPTURE_BACKWARD  = 3'd1;
  localparam logic [2:0] CAPTURE_EQUALIZER = 3'd2;

  localparam logic [8:0] REFILL_SYMBOLS = 9'd24;
  localparam logic [8:0] MAIN_TAP       = 9'd7;

  // ==========================================================================
  // States
  // ==========================================================================

  typedef enum logic [2:0] {
    IDLE,
    PREPARE,
    RUN,
    DECIDE,
    COMPOUND
  } state_t;

  state_t     state;
  logic [7:0] tick;
  logic [1:0] wait_count;
  logic [8:0] symbol;
  logic [8:0] last_symbol;
  logic [8:0] checkpoint_symbol;
  logic [9:0] hold_until;
  logic [3:0] rescue_limit;
  logic       symbol_diverged;
  logic       last_reached;
  logic       limit_reached;
  logic [8:0] next_symbol;

  assign next_symbol   = symbol + 9'd1;
  assign last_reached  = symbol == last_symbol;
  assign limit_reached = status_rescues == rescue_limit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state             <= IDLE;
      tick              <= '0;
      wait_count        <= '0;
      symbol            <= '0;
      last_symbol       <= '0;
      checkpoint_symbol <= '0;
      hold_until        <= '0;
      rescue_limit      <= '0;
      symbol_diverged   <= 1'b0;
      buffer_index      <= 1'b0;
      lambda_shift      <= '0;
      start_energy      <= '0;
      status_tag        <= '0;
      status_rescues    <= '0;
      status_failed     <= 1'b0;
      status_busy       <= 1'b0;
      lane_fresh        <= 1'b0;
      lane_zero         <= 1'b0;
      lane_restore      <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (full_valid) begin
            state             <= PREPARE;
            wait_count        <= '0;
            symbol            <= '0;
            last_symbol       <= 9'(full_length - 10'd1);
            checkpoint_symbol <= '0;
            hold_until        <= '0;
            rescue_limit      <= config_rescue_limit;
            buffer_index      <= full_index;
            lambda_shift      <= config_lambda_shift;
            start_energy      <= config_start_energy;
            status_tag        <= full_tag;
            status_rescues    <= '0;
            status_busy       <= 1'b1;
            lane_fresh        <= 1'b1;
            lane_zero         <= 1'b1;
            lane_restore      <= 1'b0;
          end
        end

        // Start or restart: the line is flushed and refilled from the symbol,
        // and the prediction part takes its initial state. Busy rises two
        // cycles after entry; the flush takes 12 cycles and the initial
        // program 19, so the end of busy covers both.
        PREPARE: begin
          if (wait_count != 2'd2) begin
            wait_count <= wait_count + 2'd1;
          end else if (!scalar_busy) begin
            state <= RUN;
            tick  <= '0;
          end
        end

        RUN: begin
          if (tick == TICK_LAST) begin
            state           <= DECIDE;
            symbol_diverged <= scalar_diverged;
          end else begin
            tick <= tick + 8'd1;
          end
        end

        DECIDE: begin
          tick <= '0;
          if (symbol_diverged) begin
            if (limit_reached) begin
              state         <= IDLE;
              status_failed <= 1'b1;
              status_busy   <= 1'b0;
            end else begin
              state          <= PREPARE;
              wait_count     <= '0;
              status_rescues <= status_rescues + 4'd1;
              symbol         <= checkpoint_symbol;
              hold_until     <= 10'(checkpoint_symbol) + 10'(REFILL_SYMBOLS);
              lane_fresh     <= 1'b1;
              lane_zero      <= checkpoint_symbol == 9'd0;
              lane_restore   <= checkpoint_symbol != 9'd0;
            end
          end else if (last_reached) begin
            state <= COMPOUND;
          end else begin
            state        <= RUN;
            symbol       <= next_symbol;
            lane_fresh   <= 1'b0;
            lane_zero    <= 1'b0;
            lane_restore <= 1'b0;
            if (next_symbol[3:0] == 4'd0) begin
              checkpoint_symbol <= next_symbol;
            end
          end
        end

        // Compounding and write-back
        default: begin
          if (compound_done || compound_failed) begin
            state         <= IDLE;
            status_failed <= compound_failed;
            status_busy   <= 1'b0;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Commands
  // ==========================================================================

  logic running;
  logic entering;
  logic advancing;
  logic restarting;
  logic failing;

  assign running    = state == RUN;
  assign entering   = state == PREPARE && wait_count == 2'd0;
  assign advancing  = state == DECIDE && !symbol_diverged && !last_reached;
  assign restarting = state == PREPARE && wait_count == 2'd2 && !scalar_busy;
  assign failing    = state == DECIDE && symbol_diverged && limit_reached;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full_take           <= 1'b0;
      full_release        <= 1'b0;
      event_done          <= 1'b0;
      event_failed        <= 1'b0;
      event_rescue        <= 1'b0;
      update              <= 1'b0;
      lane_start          <= 1'b0;
      lane_pass           <= PASS_PRODUCTS;
      lane_checkpoint     <= 1'b0;
      regressor_clear     <= 1'b0;
      regressor_fetch     <= 1'b0;
      regressor_symbol    <= '0;
      regressor_shift     <= 1'b0;
      scalar_start        <= 1'b0;
      scalar_program      <= PROGRAM_INIT;
      scalar_capture      <= 1'b0;
      scalar_capture_kind <= CAPTURE_FORWARD;
      scalar_clear        <= 1'b0;
      compound_start      <= 1'b0;
    end else begin
      full_take       <= state == IDLE && full_valid;
      full_release    <= (state == DECIDE && !symbol_diverged && last_reached) || failing;
      event_done      <= state == COMPOUND && compound_done;
      event_failed    <= failing || (state == COMPOUND && compound_failed);
      event_rescue    <= state == DECIDE && symbol_diverged && !limit_reached;
      compound_start  <= state == DECIDE && !symbol_diverged && last_reached;
      update          <= symbol >= MAIN_TAP && 10'(symbol) >= hold_until;

      // Outside the run the tick rests at zero, or at the last tick in the
      // decision cycle, so only the commands of tick zero look at the state
      regressor_clear  <= entering;
      regressor_fetch  <= entering || tick == 8'(TICK_FETCH);
      regressor_symbol <= entering ? symbol : next_symbol;
      regressor_shift  <= restarting || advancing;

      lane_start <= (running && tick == 8'd0) || tick == 8'(TICK_EXTEND) || tick == 8'(TICK_UPDATE);
      if (tick == 8'(TICK_EXTEND)) begin
        lane_pass <= PASS_EXTEND;
      end else if (tick == 8'(TICK_UPDATE)) begin
        lane_pass <= PASS_UPDATE;
      end else begin
        lane_pass <= PASS_PRODUCTS;
      end
      if (tick == 8'(TICK_CHECKPOINT)) begin
        lane_checkpoint <= symbol[3:0] == 4'd15 && !scalar_diverged;
      end

      scalar_clear   <= running && tick == 8'd0;
      scalar_start   <= entering || tick == 8'(TICK_FORWARD) || tick == 8'(TICK_PROGRAM_B);
      if (entering) begin
        scalar_program <= PROGRAM_INIT;
      end else if (tick == 8'(TICK_FORWARD)) begin
        scalar_program <= PROGRAM_FORWARD;
      end else begin
        scalar_program <= PROGRAM_BACKWARD;
      end
      scalar_capture <= tick == 8'(TICK_FORWARD) || tick == 8'(TICK_BACKWARD) || tick == 8'(TICK_EQUALIZER);
      if (tick == 8'(TICK_FORWARD)) begin
        scalar_capture_kind <= CAPTURE_FORWARD;
      end else if (tick == 8'(TICK_BACKWARD)) begin
        scalar_capture_kind <= CAPTURE_BACKWARD;
      end else begin
        scalar_capture_kind <= CAPTURE_EQUALIZER;
      end
    end
  end

endmodule
