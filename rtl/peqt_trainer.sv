// ----------------------------------------------------------------------------
// peqt_trainer.sv    Fast transversal filter trainer
// ----------------------------------------------------------------------------

module peqt_trainer #(
  parameter int LANES = 2
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            full_valid,
  input  logic            full_index,
  input  logic [9:0]      full_length,
  input  logic [10:0]     full_tag,
  output logic            full_take,
  output logic            full_release,

  output logic [1:0]      buffer_read,
  output logic [8:0]      buffer_address,
  input  logic [1:0][31:0] buffer_data,

  input  logic [3:0]      config_lambda_shift,
  input  logic [3:0]      config_rescue_limit,
  input  logic [31:0]     config_start_energy,

  output logic            event_done,
  output logic            event_failed,
  output logic            event_rescue,
  output logic [10:0]     status_tag,
  output logic [3:0]      status_rescues,
  output logic            status_failed,
  output logic            status_busy,

  output logic            previous_request,
  output logic [7:0]      previous_slot,
  input  logic            previous_accept,
  input  logic            previous_valid,
  input  logic [63:0]     previous_data,

  output logic            writeback_valid,
  input  logic            writeback_ready,
  output logic [63:0]     writeback_data,
  output logic [10:0]     writeback_tag
);

  localparam logic [1:0] PASS_COMPOUND = 2'd3;

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic        buffer_index;
  logic [3:0]  lambda_shift;
  logic [31:0] start_energy;
  logic        update;
  logic        sequencer_lane_start;
  logic [1:0]  sequencer_lane_pass;
  logic        lane_fresh;
  logic        lane_zero;
  logic        lane_restore;
  logic        lane_checkpoint;
  logic        sequencer_clear;
  logic        regressor_fetch;
  logic [8:0]  regressor_symbol;
  logic        regressor_shift;
  logic        sequencer_scalar_start;
  logic [2:0]  sequencer_program;
  logic        sequencer_capture;
  logic [2:0]  sequencer_capture_kind;
  logic        sequencer_scalar_clear;
  logic        scalar_busy;
  logic        scalar_diverged;
  logic        compound_start;
  logic        compound_done;
  logic        compound_failed;

  peqt_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk                 (clk),
    .rst_n               (rst_n),
    .full_valid          (full_valid),
    .full_index          (full_index),
    .full_length         (full_length),
    .full_tag            (full_tag),
    .full_take           (full_take),
    .full_release        (full_release),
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
    .buffer_index        (buffer_index),
    .lambda_shift        (lambda_shift),
    .start_energy        (start_energy),
    .update              (update),
    .lane_start          (sequencer_lane_start),
    .lane_pass           (sequencer_lane_pass),
    .lane_fresh          (lane_fresh),
    .lane_zero           (lane_zero),
    .lane_restore        (lane_restore),
    .lane_checkpoint     (lane_checkpoint),
    .regressor_clear     (sequencer_clear),
    .regressor_fetch     (regressor_fetch),
    .regressor_symbol    (regressor_symbol),
    .regressor_shift     (regressor_shift),
    .scalar_start        (sequencer_scalar_start),
    .scalar_program      (sequencer_program),
    .scalar_capture      (sequencer_capture),
    .scalar_capture_kind (sequencer_capture_kind),
    .scalar_clear        (sequencer_scalar_clear),
    .scalar_busy         (scalar_busy),
    .scalar_diverged     (scalar_diverged),
    .compound_start      (compound_start),
    .compound_done       (compound_done),
    .compound_failed     (compound_failed)
  );

  assign writeback_tag = status_tag;

  // ==========================================================================
  // Compounding
  // ==========================================================================

  logic        compound_lane_start;
  logic [4:0]  output_index;
  logic        rotate;
  logic        compound_scalar_start;
  logic [2:0]  compound_program;
  logic        compound_capture;
  logic [2:0]  compound_capture_kind;
  logic        compound_scalar_clear;
  logic        main_tap_low;
  logic        tap_valid;
  logic        tap_imaginary;
  logic [15:0] tap_value;

  peqt_compound #(
    .LANES (LANES)
  ) u_compound (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .start               (compound_start),
    .slot                (status_tag[7:0]),
    .previous_request    (previous_request),
    .previous_slot       (previous_slot),
    .previous_accept     (previous_accept),
    .previous_valid      (previous_valid),
    .lane_start          (compound_lane_start),
    .output_index        (output_index),
    .rotate              (rotate),
    .scalar_start        (compound_scalar_start),
    .scalar_program      (compound_program),
    .scalar_capture      (compound_capture),
    .scalar_capture_kind (compound_capture_kind),
    .scalar_clear        (compound_scalar_clear),
    .scalar_busy         (scalar_busy),
    .main_tap_low        (main_tap_low),
    .tap_valid           (tap_valid),
    .tap_imaginary       (tap_imaginary),
    .tap_value           (tap_value),
    .writeback_valid     (writeback_valid),
    .writeback_ready     (writeback_ready),
    .writeback_data      (writeback_data),
    .done                (compound_done),
    .failed              (compound_failed)
  );

  // ==========================================================================
  // Commands shared by training and compounding
  // ==========================================================================

  logic       lane_start;
  logic [1:0] lane_pass;
  logic       scalar_start;
  logic [2:0] scalar_program;
  logic       scalar_capture;
  logic [2:0] scalar_capture_kind;

  assign lane_start          = sequencer_lane_start | compound_lane_start;
  assign lane_pass           = compound_lane_start ? PASS_COMPOUND : sequencer_lane_pass;
  assign scalar_start        = sequencer_scalar_start | compound_scalar_start;
  assign scalar_program      = compound_scalar_start ? compound_program : sequencer_program;
  assign scalar_capture      = sequencer_capture | compound_capture;
  assign scalar_capture_kind = compound_capture ? compound_capture_kind : sequencer_capture_kind;

  // ==========================================================================
  // Regressor
  // ==========================================================================

  logic [LANES-1:0][31:0] lane_data;
  logic [31:0]            newest;
  logic [31:0]            oldest;
  logic [1:0]             desired;

  peqt_regressor #(
    .LANES (LANES)
  ) u_regressor (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .buffer_index   (buffer_index),
    .buffer_read    (buffer_read),
    .buffer_address (buffer_address),
    .buffer_data    (buffer_data),
    .clear          (sequencer_clear),
    .fetch          (regressor_fetch),
    .fetch_symbol   (regressor_symbol),
    .shift          (regressor_shift),
    .rotate         (rotate),
    .start          (lane_start),
    .compound       (compound_lane_start),
    .output_index   (output_index),
    .previous_valid (previous_valid),
    .previous_data  (previous_data),
    .lane_data      (lane_data),
    .newest         (newest),
    .oldest         (oldest),
    .desired        (desired)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================

  logic [LANES-1:0][63:0] accumulators;
  logic [LANES:0][63:0]   carries;
  logic [2:0][35:0]       operands;

  assign carries[0] = '0;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    peqt_lane #(
      .LANES (LANES),
      .INDEX (lane)
    ) u_lane (
      .clk               (clk),
      .rst_n             (rst_n),
      .scan_en           (scan_en),
      .start             (lane_start),
      .pass              (lane_pass),
      .fresh             (lane_fresh),
      .equalizer_zero    (lane_zero),
      .equalizer_restore (lane_restore),
      .checkpoint        (lane_checkpoint),
      .data_in           (lane_data[lane]),
      .operands          (operands),
      .carry_in          (carries[lane]),
      .carry_out         (carries[lane + 1]),
      .accumulator       (accumulators[lane])
    );
  end

  // ==========================================================================
  // Scalar unit
  // ==========================================================================

  peqt_scalar #(
    .LANES (LANES)
  ) u_scalar (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .start          (scalar_start),
    .program_select (scalar_program),
    .capture        (scalar_capture),
    .capture_kind   (scalar_capture_kind),
    .clear_flags    (sequencer_scalar_clear | compound_scalar_clear),
    .accumulators   (accumulators),
    .last           (carries[LANES]),
    .newest         (newest),
    .oldest         (oldest),
    .desired        (desired),
    .lambda_shift   (lambda_shift),
    .start_energy   (start_energy),
    .rescues        (status_rescues),
    .update         (update),
    .operands       (operands),
    .diverged       (scalar_diverged),
    .main_tap_low   (main_tap_low),
    .tap_valid      (tap_valid),
    .tap_imaginary  (tap_imaginary),
    .tap_value      (tap_value),
    .busy           (scalar_busy)
  );

endmodule
