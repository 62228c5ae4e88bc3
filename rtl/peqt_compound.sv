// ----------------------------------------------------------------------------
// peqt_compound.sv    Compounding with the previous taps and write-back
// ----------------------------------------------------------------------------

module peqt_compound #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start,
  input  logic [7:0]  slot,

  output logic        previous_request,
  output logic [7:0]  previous_slot,
  input  logic        previous_accept,
  input  logic        previous_valid,

  output logic        lane_start,
  output logic [4:0]  output_index,
  output logic        rotate,

  output logic        scalar_start,
  output logic [2:0]  scalar_program,
  output logic        scalar_capture,
  output logic [2:0]  scalar_capture_kind,
  output logic        scalar_clear,
  input  logic        scalar_busy,
  input  logic        main_tap_low,
  input  logic        tap_valid,
  input  logic        tap_imaginary,
  input  logic [15:0] tap_value,

  output logic        writeback_valid,
  input  logic        writeback_ready,
  output logic [63:0] writeback_data,

  output logic        done,
  output logic        failed
);

  // ==========================================================================
  // Schedule
  // ==========================================================================

  // Ticks count as in the symbol schedule: a lane pass started at tick 0
  // leaves its sum at tick E + 8. The line rotates by one position after the
  // feed of each output, by 16 after loading to reach the main tap and by 18
  // after it to come round to output 0.
  localparam int ELEMENTS_PER_LANE = 24 / LANES;
  localparam logic [5:0] TICK_SECOND         = 6'(ELEMENTS_PER_LANE + 1);
  localparam logic [5:0] TICK_FIRST_ROTATE   = 6'(ELEMENTS_PER_LANE + 4);
  localparam logic [5:0] TICK_FIRST_CAPTURE  = 6'(ELEMENTS_PER_LANE + 8);
  localparam logic [5:0] TICK_SECOND_ROTATE  = 6'(2 * ELEMENTS_PER_LANE + 5);
  localparam logic [5:0] TICK_SECOND_CAPTURE = 6'(2 * ELEMENTS_PER_LANE + 9);
  localparam logic [5:0] TICK_ALIGNED        = 6'd15;
  localparam logic [5:0] TICK_MAIN_DONE      = 6'(ELEMENTS_PER_LANE + 21);

  localparam logic [2:0] PROGRAM_MAIN = 3'd3;
  localparam logic [2:0] PROGRAM_TAP  = 3'd4;

  localparam logic [2:0] CAPTURE_VALUE = 3'd3;
  localparam logic [2:0] CAPTURE_MAIN  = 3'd4;

  localparam logic [4:0] MAIN_TAP    = 5'd7;
  localparam logic [3:0] LAST_WORD   = 4'd11;
  localparam logic [3:0] MAIN_WORD   = 4'd3;
  localparam logic [15:0] UNIT_REAL  = 16'h4000;

  typedef enum logic [2:0] {
    IDLE,
    REQUEST,
    LOAD,
    ALIGN,
    MAIN,
    MAIN_WAIT,
    PAIR,
    WRITE
  } state_t;

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  logic   compound_clk;
  logic   compound_enable;
  state_t state;

  peqt_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (compound_enable),
    .test_enable (scan_en),
    .gated_clk   (compound_clk)
  );

  // ==========================================================================
  // Control
  // ==========================================================================

  logic [5:0] tick;
  logic [3:0] word;
  logic       high_half;
  logic       tick_done;
  logic       accepted;

  // The slot comes from the burst's tag register, stable through the burst
  assign previous_slot = slot;
  assign accepted      = writeback_valid && writeback_ready;
  assign tick_done     = &tick;

  always_ff @(posedge compound_clk or negedge rst_n) begin
    if (!rst_n) begin
      state            <= IDLE;
      tick             <= '0;
      word             <= '0;
      high_half        <= 1'b0;
      previous_request <= 1'b0;
      writeback_valid  <= 1'b0;
      done             <= 1'b0;
      failed           <= 1'b0;
    end else begin
      done   <= 1'b0;
      failed <= 1'b0;
      if (!tick_done) begin
        tick <= tick + 6'd1;
      end
      case (state)
        IDLE: begin
          if (start) begin
            state            <= REQUEST;
            previous_request <= 1'b1;
          end
        end

        REQUEST: begin
          if (previous_accept) begin
            state            <= LOAD;
            previous_request <= 1'b0;
            word             <= '0;
          end
        end

        // The last word is in the delay line the cycle after ALIGN starts
        LOAD: begin
          if (previous_valid) begin
            word <= word + 4'd1;
            if (word == LAST_WORD) begin
              state <= ALIGN;
              tick  <= '0;
            end
          end
        end

        ALIGN: begin
          if (tick == TICK_ALIGNED) begin
            state <= MAIN;
            tick  <= '0;
          end
        end

        // The main-tap program, started at the capture, is still running when
        // the last rotation has been sent
        MAIN: begin
          if (tick == TICK_MAIN_DONE) begin
            state <= MAIN_WAIT;
          end
        end

        MAIN_WAIT: begin
          if (!scalar_busy) begin
            word <= '0;
            tick <= '0;
            if (main_tap_low) begin
              state  <= IDLE;
              failed <= 1'b1;
            end else begin
              state     <= PAIR;
              high_half <= 1'b0;
            end
          end
        end

        PAIR: begin
          if (tap_valid) begin
            high_half <= high_half ^ tap_imaginary;
            if (tap_imaginary && high_half) begin
              state           <= WRITE;
              writeback_valid <= 1'b1;
            end
          end
        end

        WRITE: begin
          if (accepted) begin
            writeback_valid <= 1'b0;
            word            <= word + 4'd1;
            tick            <= '0;
            if (word == LAST_WORD) begin
              state <= IDLE;
              done  <= 1'b1;
            end else begin
              state <= PAIR;
            end
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Tap assembly: tap 2k in the low half, tap 2k+1 in the high half
  // ==========================================================================

  always_ff @(posedge compound_clk or negedge rst_n) begin
    if (!rst_n) begin
      writeback_data <= '0;
    end else if (state == PAIR && tap_valid) begin
      case ({high_half, tap_imaginary})
        2'b00:   writeback_data[15:0]  <= tap_value;
        2'b01:   writeback_data[31:16] <= tap_value;
        2'b10:   writeback_data[47:32] <= (word == MAIN_WORD) ? UNIT_REAL : tap_value;
        default: writeback_data[63:48] <= (word == MAIN_WORD) ? 16'd0 : tap_value;
      endcase
    end
  end

  // ==========================================================================
  // Commands
  // ==========================================================================

  always_ff @(posedge compound_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_start          <= 1'b0;
      output_index        <= '0;
      rotate              <= 1'b0;
      scalar_start        <= 1'b0;
      scalar_program      <= PROGRAM_MAIN;
      scalar_capture      <= 1'b0;
      scalar_capture_kind <= CAPTURE_MAIN;
      scalar_clear        <= 1'b0;
    end else begin
      scalar_clear <= state == IDLE && start;
      case (state)
        ALIGN:   rotate <= 1'b1;
        MAIN:    rotate <= tick >= TICK_FIRST_ROTATE && tick <= TICK_MAIN_DONE;
        PAIR:    rotate <= tick == TICK_FIRST_ROTATE || tick == TICK_SECOND_ROTATE;
        default: rotate <= 1'b0;
      endcase
      if (state == MAIN) begin
        lane_start          <= tick == 6'd0;
        output_index        <= MAIN_TAP;
        scalar_start        <= tick == TICK_FIRST_CAPTURE;
        scalar_program      <= PROGRAM_MAIN;
        scalar_capture      <= tick == TICK_FIRST_CAPTURE;
        scalar_capture_kind <= CAPTURE_MAIN;
      end else if (state == PAIR) begin
        lane_start          <= tick == 6'd0 || tick == TICK_SECOND;
        output_index        <= {word, tick == TICK_SECOND};
        scalar_start        <= tick == TICK_FIRST_CAPTURE || tick == TICK_SECOND_CAPTURE;
        scalar_program      <= PROGRAM_TAP;
        scalar_capture      <= tick == TICK_FIRST_CAPTURE || tick == TICK_SECOND_CAPTURE;
        scalar_capture_kind <= CAPTURE_VALUE;
      end else begin
        lane_start     <= 1'b0;
        scalar_start   <= 1'b0;
        scalar_capture <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Clock enable
  // ==========================================================================

  // Every command register is back at zero by the time the state is idle
  assign compound_enable = start | (state != IDLE) | done | failed;

endmodule
