// ----------------------------------------------------------------------------
// peqt.sv    Pre-equalizer trainer top level
// ----------------------------------------------------------------------------

module peqt #(
  parameter int LANES = 1
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out,

  input  logic        burst_valid,
  output logic        burst_ready,
  input  logic [31:0] burst_data,
  input  logic [10:0] burst_tag,

  output logic        result_valid,
  input  logic        result_ready,
  output logic [63:0] result_data,
  output logic [10:0] result_tag,
  output logic        result_last,

  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        irq
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_reset_n;
  logic fabric_reset_n;

  peqt_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .reset_in_n  (core_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_reset_n)
  );

  peqt_reset_sync u_fabric_reset_sync (
    .clk         (hclk),
    .reset_in_n  (hresetn),
    .test_mode   (test_mode),
    .reset_out_n (fabric_reset_n)
  );

  // Scan chains are stitched after placement; the outputs are driven there
  assign scan_out = '0;

  // ==========================================================================
  // Burst buffers
  // ==========================================================================

  logic [1:0]        capture_write;
  logic [8:0]        capture_address;
  logic [31:0]       capture_data;
  logic [1:0]        train_read;
  logic [8:0]        train_address;
  logic [1:0][31:0]  train_data;

  for (genvar index = 0; index < 2; index++) begin : g_buffer
    peqt_burst_buffer u_burst_buffer (
      .clk           (core_clk),
      .rst_n         (core_reset_n),
      .scan_en       (scan_en),
      .write_enable  (capture_write[index]),
      .write_address (capture_address),
      .write_data    (capture_data),
      .read_enable   (train_read[index]),
      .read_address  (train_address),
      .read_data     (train_data[index])
    );
  end

  // ==========================================================================
  // Capture
  // ==========================================================================

  logic        capture_enable;
  logic        full_valid;
  logic        full_index;
  logic [9:0]  full_length;
  logic [10:0] full_tag;
  logic        full_take;
  logic        full_release;
  logic        event_overflow;

  peqt_capture u_capture (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .enable          (capture_enable),
    .burst_valid     (burst_valid),
    .burst_ready     (burst_ready),
    .burst_data      (burst_data),
    .burst_tag       (burst_tag),
    .buffer_write    (capture_write),
    .buffer_address  (capture_address),
    .buffer_data     (capture_data),
    .full_valid      (full_valid),
    .full_index      (full_index),
    .full_length     (full_length),
    .full_tag        (full_tag),
    .full_take       (full_take),
    .full_release    (full_release),
    .event_overflow  (event_overflow)
  );

  // ==========================================================================
  // Trainer: regressor, lanes, scalar unit, sequencer, compounding
  // ==========================================================================

  logic [3:0]  config_lambda_shift;
  logic [3:0]  config_rescue_limit;
  logic [31:0] config_start_energy;
  logic        event_done;
  logic        event_failed;
  logic        event_rescue;
  logic [10:0] status_tag;
  logic [3:0]  status_rescues;
  logic        status_failed;
  logic        status_busy;
  logic        core_busy;
  logic        previous_request;
  logic [7:0]  previous_slot;
  logic        previous_accept;
  logic        previous_valid;
  logic [63:0] previous_data;
  logic        writeback_valid;
  logic        writeback_ready;
  logic [63:0] writeback_data;
  logic [10:0] writeback_tag;

  peqt_trainer #(
    .LANES (LANES)
  ) u_trainer (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .full_valid          (full_valid),
    .full_index          (full_index),
    .full_length         (full_length),
    .full_tag            (full_tag),
    .full_take           (full_take),
    .full_release        (full_release),
    .buffer_read         (train_read),
    .buffer_address      (train_address),
    .buffer_data         (train_data),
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

  // ==========================================================================
  // Tap store and result port
  // ==========================================================================

  logic        tap_read_valid;
  logic [7:0]  tap_read_slot;
  logic [4:0]  tap_read_tap;
  logic        tap_read_done;
  logic [31:0] tap_read_data;
  logic        slot_clear_valid;
  logic [7:0]  slot_clear_slot;
  logic        slot_clear_done;
  logic        init_busy;

  peqt_tapstore u_tapstore (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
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

  assign capture_enable = ~init_busy;

  // ==========================================================================
  // Registers: core end and fabric end of the access handshake
  // ==========================================================================

  logic        access_request;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_write_data;
  logic        access_acknowledge;
  logic        access_error;
  logic [31:0] access_read_data;
  logic [3:0]  event_flags;

  // CORE_STATUS busy also counts a closed burst that waits in a capture
  // buffer, so that it stays high from each burst's close to its outcome
  assign core_busy = status_busy | full_valid;

  peqt_core_regs u_core_regs (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .fabric_reset_n      (fabric_reset_n),
    .scan_en             (scan_en),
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
    .status_busy         (core_busy),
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
    .scan_en             (scan_en),
    .hsel                (ahb_hsel),
    .haddr               (ahb_haddr),
    .htrans              (ahb_htrans),
    .hwrite              (ahb_hwrite),
    .hsize               (ahb_hsize),
    .hburst              (ahb_hburst),
    .hprot               (ahb_hprot),
    .hwdata              (ahb_hwdata),
    .hready              (ahb_hready),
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

endmodule
