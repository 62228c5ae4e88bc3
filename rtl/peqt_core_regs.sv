// ----------------------------------------------------------------------------
// peqt_core_regs.sv    Core registers, event flags and counters
// ----------------------------------------------------------------------------

module peqt_core_regs
  import peqt_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fabric_reset_n,
  input  logic        scan_en,

  input  logic        access_request,
  input  logic        access_write,
  // The fabric end forwards word addresses below 0x8000 only
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] access_address,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0] access_write_data,
  output logic        access_acknowledge,
  output logic        access_error,
  output logic [31:0] access_read_data,

  output logic [3:0]  event_flags,
  input  logic        event_done,
  input  logic        event_failed,
  input  logic        event_rescue,
  input  logic        event_overflow,
  input  logic [10:0] status_tag,
  input  logic [3:0]  status_rescues,
  input  logic        status_failed,
  input  logic        status_busy,
  input  logic        init_busy,

  output logic [3:0]  config_lambda_shift,
  output logic [3:0]  config_rescue_limit,
  output logic [31:0] config_start_energy,

  output logic        tap_read_valid,
  output logic [7:0]  tap_read_slot,
  output logic [4:0]  tap_read_tap,
  input  logic        tap_read_done,
  input  logic [31:0] tap_read_data,
  output logic        slot_clear_valid,
  output logic [7:0]  slot_clear_slot,
  input  logic        slot_clear_done
);

  // ==========================================================================
  // Synchronizers
  // ==========================================================================

  logic request_seen;
  logic fabric_running;

  // The request counts as high after a core reset, so one that was already
  // up before the reset is not taken until it has been seen low.
  peqt_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (access_request),
    .data_out (request_seen)
  );

  peqt_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_fabric_reset_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (fabric_reset_n),
    .data_out (fabric_running)
  );

  // ==========================================================================
  // Access decode
  // ==========================================================================

  logic       armed;
  logic       abandoned;
  logic       respond;
  logic       idle;
  logic       start;
  logic       withdrawn;
  logic [3:0] register;
  logic       tap_start;
  logic       event_clear;
  logic       config_write;
  logic       energy_write;
  logic       clear_write;
  logic       slot_in_range;
  logic       clear_start;
  logic       tap_finish;
  logic       clear_finish;

  assign idle      = ~tap_read_valid & ~slot_clear_valid & ~respond & ~access_acknowledge;
  assign start     = idle & armed & request_seen & fabric_running;
  assign withdrawn = ~request_seen | ~fabric_running;

  // Register word index, with the tap window from 0x1000 up
  assign register      = access_address[5:2];
  assign tap_start     = start & ~access_write & (access_address[14:12] != 3'd0);
  assign event_clear   = start & access_write & (register == ADDR_EVENT_CLEAR[5:2]);
  assign config_write  = start & access_write & (register == ADDR_CONFIG[5:2]);
  assign energy_write  = start & access_write & (register == ADDR_START_ENERGY[5:2]);
  assign clear_write   = start & access_write & (register == ADDR_SLOT_CLEAR[5:2]);
  assign slot_in_range = access_write_data[7:0] < 8'(SLOTS);
  assign clear_start   = clear_write & slot_in_range;
  assign tap_finish    = tap_read_valid & tap_read_done;
  assign clear_finish  = slot_clear_valid & slot_clear_done;

  // ==========================================================================
  // Access sequencing
  // ==========================================================================

  // An access runs to its end even when the fabric withdraws the request.
  // Its acknowledge is then dropped, and the next access waits for the
  // request to be seen low.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed              <= 1'b0;
      abandoned          <= 1'b0;
      tap_read_valid     <= 1'b0;
      slot_clear_valid   <= 1'b0;
      respond            <= 1'b0;
      access_acknowledge <= 1'b0;
      access_error       <= 1'b0;
    end else begin
      if (start) begin
        armed <= 1'b0;
      end else if (~request_seen) begin
        armed <= 1'b1;
      end

      if (start) begin
        abandoned <= 1'b0;
      end else if (withdrawn) begin
        abandoned <= 1'b1;
      end

      if (tap_start) begin
        tap_read_valid <= 1'b1;
      end else if (tap_finish) begin
        tap_read_valid <= 1'b0;
      end

      if (clear_start) begin
        slot_clear_valid <= 1'b1;
      end else if (clear_finish) begin
        slot_clear_valid <= 1'b0;
      end

      respond <= (start & ~tap_start & ~clear_start) | tap_finish | clear_finish;

      if (respond) begin
        access_acknowledge <= ~abandoned & ~withdrawn;
      end else if (withdrawn) begin
        access_acknowledge <= 1'b0;
      end

      if (start) begin
        access_error <= clear_write & ~slot_in_range;
      end
    end
  end

  // ==========================================================================
  // Tap store operands
  // ==========================================================================

  // The operands are copied, because after a fabric reset the holding
  // registers can change while a tap read or slot clear is still running.
  logic       operand_clk;
  logic [7:0] operand_slot;

  peqt_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (tap_start | clear_start),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_slot <= '0;
      tap_read_tap <= '0;
    end else begin
      operand_slot <= access_write ? access_write_data[7:0] : access_address[14:7] - 8'd32;
      tap_read_tap <= access_address[6:2];
    end
  end

  assign tap_read_slot   = operand_slot;
  assign slot_clear_slot = operand_slot;

  // ==========================================================================
  // Training configuration
  // ==========================================================================

  logic config_clk;
  logic energy_clk;
  logic config_open;
  logic energy_open;

  // The gates stay open in reset, so that the non-zero defaults are loaded
  // even where the reset net never shows an edge (a two-state start at zero)
  assign config_open = config_write | ~rst_n;
  assign energy_open = energy_write | ~rst_n;

  peqt_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_open),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      config_lambda_shift <= DEFAULT_LAMBDA_SHIFT;
      config_rescue_limit <= DEFAULT_RESCUE_LIMIT;
    end else begin
      config_lambda_shift <= access_write_data[3:0];
      config_rescue_limit <= access_write_data[11:8];
    end
  end

  peqt_clock_gate u_energy_gate (
    .clk         (clk),
    .enable      (energy_open),
    .test_enable (scan_en),
    .gated_clk   (energy_clk)
  );

  always_ff @(posedge energy_clk or negedge rst_n) begin
    if (!rst_n) begin
      config_start_energy <= DEFAULT_START_ENERGY;
    end else begin
      config_start_energy <= access_write_data;
    end
  end

  // ==========================================================================
  // Event flags
  // ==========================================================================

  logic [3:0] raised;
  logic [3:0] cleared;

  always_comb begin
    raised                 = '0;
    raised[EVENT_DONE]     = event_done;
    raised[EVENT_FAILED]   = event_failed;
    raised[EVENT_RESCUE]   = event_rescue;
    raised[EVENT_OVERFLOW] = event_overflow;
  end

  assign cleared = event_clear ? access_write_data[3:0] : 4'd0;

  // An event in the cycle of the clear keeps its flag set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_flags <= '0;
    end else begin
      event_flags <= (event_flags & ~cleared) | raised;
    end
  end

  // ==========================================================================
  // Last burst
  // ==========================================================================

  logic        last_clk;
  logic        last_valid;
  logic        last_failed;
  logic [3:0]  last_rescues;
  logic [10:0] last_tag;

  peqt_clock_gate u_last_gate (
    .clk         (clk),
    .enable      (event_done | event_failed),
    .test_enable (scan_en),
    .gated_clk   (last_clk)
  );

  always_ff @(posedge last_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_valid   <= 1'b0;
      last_failed  <= 1'b0;
      last_rescues <= '0;
      last_tag     <= '0;
    end else begin
      last_valid   <= 1'b1;
      last_failed  <= status_failed;
      last_rescues <= status_rescues;
      last_tag     <= status_tag;
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  logic [15:0] result_count;
  logic [15:0] failed_count;
  logic [15:0] rescue_count;
  logic [15:0] overflow_count;

  peqt_event_counter u_result_counter (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .count   (event_done),
    .value   (result_count)
  );

  peqt_event_counter u_failed_counter (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .count   (event_failed),
    .value   (failed_count)
  );

  peqt_event_counter u_rescue_counter (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .count   (event_rescue),
    .value   (rescue_count)
  );

  peqt_event_counter u_overflow_counter (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .count   (event_overflow),
    .value   (overflow_count)
  );

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic [31:0] register_read_data;
  logic        read_clk;

  always_comb begin
    case (register)
      ADDR_CONFIG[5:2]:       register_read_data = {20'd0, config_rescue_limit, 4'd0, config_lambda_shift};
      ADDR_START_ENERGY[5:2]: register_read_data = config_start_energy;
      ADDR_LAST_BURST[5:2]:   register_read_data = {last_valid, 6'd0, last_failed, 4'd0, last_rescues, 5'd0, last_tag};
      ADDR_BURST_COUNTS[5:2]: register_read_data = {failed_count, result_count};
      ADDR_EVENT_COUNTS[5:2]: register_read_data = {overflow_count, rescue_count};
      ADDR_CORE_STATUS[5:2]:  register_read_data = {30'd0, init_busy, status_busy};
      default:                register_read_data = '0;
    endcase
  end

  peqt_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (start | tap_finish),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_read_data <= '0;
    end else if (tap_read_valid) begin
      access_read_data <= tap_read_data;
    end else begin
      access_read_data <= register_read_data;
    end
  end

endmodule
