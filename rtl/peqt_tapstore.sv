// ----------------------------------------------------------------------------
// peqt_tapstore.sv    Tap store, tap bank access and result port
// ----------------------------------------------------------------------------

module peqt_tapstore
  import peqt_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        init_busy,

  input  logic        previous_request,
  input  logic [7:0]  previous_slot,
  output logic        previous_accept,
  output logic        previous_valid,
  output logic [63:0] previous_data,

  input  logic        writeback_valid,
  output logic        writeback_ready,
  input  logic [63:0] writeback_data,
  input  logic [10:0] writeback_tag,

  input  logic        tap_read_valid,
  input  logic [7:0]  tap_read_slot,
  input  logic [4:0]  tap_read_tap,
  output logic        tap_read_done,
  output logic [31:0] tap_read_data,

  input  logic        slot_clear_valid,
  input  logic [7:0]  slot_clear_slot,
  output logic        slot_clear_done,

  output logic        result_valid,
  input  logic        result_ready,
  output logic [63:0] result_data,
  output logic [10:0] result_tag,
  output logic        result_last
);

  localparam logic [3:0]  LAST_WORD      = 4'(WORDS_PER_SLOT - 1);
  localparam logic [3:0]  MAIN_WORD      = 4'(MAIN_TAP / 2);
  localparam logic [8:0]  LAST_ADDRESS   = 9'(SLOTS / 4 * WORDS_PER_SLOT - 1);
  localparam logic [63:0] UNIT_MAIN_WORD = 64'h0000_4000_0000_0000;

  // Word address in a bank, row * 12 + word, where row is slot div 4
  function automatic logic [8:0] word_address(input logic [5:0] row, input logic [3:0] word);
    logic [6:0] row_by_three;
    row_by_three = {row, 1'b0} + {1'b0, row};
    return {row_by_three + {5'd0, word[3:2]}, word[1:0]};
  endfunction

  logic [3:0]       bank_enable;
  logic [3:0]       bank_write;
  logic [3:0]       select_previous;
  logic [3:0]       select_writeback;
  logic [3:0]       select_clear;
  logic [3:0]       select_tap;
  logic             writeback_grant;
  logic             clear_grant;
  logic             clear_preempted;
  logic             tap_grant;
  logic [3:0][63:0] bank_read_data;

  // ==========================================================================
  // Initialization
  // ==========================================================================

  logic [8:0] init_address;
  logic [3:0] init_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_busy    <= 1'b1;
      init_address <= '0;
      init_word    <= '0;
    end else if (init_busy) begin
      init_busy    <= init_address != LAST_ADDRESS;
      init_address <= init_address + 9'd1;
      init_word    <= (init_word == LAST_WORD) ? '0 : init_word + 4'd1;
    end
  end

  // ==========================================================================
  // Previous taps
  // ==========================================================================

  logic       previous_active;
  logic [7:0] previous_slot_held;
  logic [3:0] previous_word;
  logic [1:0] previous_stage;
  logic [3:0] clear_word;

  // A new read waits for the last one to drain, because previous_data is
  // selected by the held slot. It also waits for a clear under way, so that
  // it never returns a half-cleared slot.
  assign previous_accept = previous_request
                         & ~init_busy
                         & ~previous_active
                         & ~|previous_stage
                         & (clear_word == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_active    <= 1'b0;
      previous_slot_held <= '0;
      previous_word      <= '0;
    end else if (previous_accept) begin
      previous_active    <= 1'b1;
      previous_slot_held <= previous_slot;
      previous_word      <= '0;
    end else if (previous_active) begin
      previous_active    <= previous_word != LAST_WORD;
      previous_word      <= previous_word + 4'd1;
    end
  end

  // A compounding read always owns its bank, so every active cycle is a
  // read. Its data reaches the wrapper pins three cycles later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_stage <= '0;
      previous_valid <= 1'b0;
    end else begin
      previous_stage <= {previous_stage[0], previous_active};
      previous_valid <= previous_stage[1];
    end
  end

  assign previous_data = bank_read_data[previous_slot_held[1:0]];

  // ==========================================================================
  // Write-back and result port
  // ==========================================================================

  logic [3:0] writeback_word;
  logic       writeback_accept;
  logic       result_space;

  assign writeback_ready  = result_space & writeback_grant;
  assign writeback_accept = writeback_valid & writeback_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writeback_word <= '0;
    end else if (writeback_accept) begin
      writeback_word <= (writeback_word == LAST_WORD) ? '0 : writeback_word + 4'd1;
    end
  end

  peqt_result_port u_result_port (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .load         (writeback_accept),
    .load_data    (writeback_data),
    .load_tag     (writeback_tag),
    .load_last    (writeback_word == LAST_WORD),
    .space        (result_space),
    .result_valid (result_valid),
    .result_ready (result_ready),
    .result_data  (result_data),
    .result_tag   (result_tag),
    .result_last  (result_last)
  );

  // ==========================================================================
  // Slot clear
  // ==========================================================================

  logic clear_served;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_word      <= '0;
      clear_served    <= 1'b0;
      slot_clear_done <= 1'b0;
    end else begin
      if (clear_grant) begin
        clear_word <= (clear_word == LAST_WORD) ? '0 : clear_word + 4'd1;
      end else if (clear_preempted) begin
        clear_word <= '0;
      end
      slot_clear_done <= clear_grant & (clear_word == LAST_WORD);
      clear_served    <= (clear_grant & (clear_word == LAST_WORD))
                       | (clear_served & slot_clear_valid);
    end
  end

  // ==========================================================================
  // AHB tap read
  // ==========================================================================

  logic        tap_taken;
  logic [2:0]  tap_stage;
  logic [63:0] tap_word;

  // The requester may hold tap_read_valid for a cycle after done, so a read
  // stays taken until valid falls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_taken     <= 1'b0;
      tap_stage     <= '0;
      tap_read_done <= 1'b0;
    end else begin
      tap_taken     <= tap_grant | (tap_taken & tap_read_valid);
      tap_stage     <= {tap_stage[1:0], tap_grant};
      tap_read_done <= tap_stage[2];
    end
  end

  assign tap_word = bank_read_data[tap_read_slot[1:0]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_read_data <= '0;
    end else if (tap_stage[2]) begin
      tap_read_data <= tap_read_tap[0] ? tap_word[63:32] : tap_word[31:0];
    end
  end

  // ==========================================================================
  // Arbiter
  // ==========================================================================

  peqt_tap_arbiter u_arbiter (
    .init_busy        (init_busy),
    .previous_active  (previous_active),
    .previous_bank    (previous_slot_held[1:0]),
    .writeback_valid  (writeback_valid),
    .writeback_hold   (writeback_word != '0),
    .writeback_bank   (writeback_tag[1:0]),
    .clear_request    (slot_clear_valid & ~clear_served),
    .clear_bank       (slot_clear_slot[1:0]),
    .tap_request      (tap_read_valid & ~tap_taken),
    .tap_bank         (tap_read_slot[1:0]),
    .bank_enable      (bank_enable),
    .bank_write       (bank_write),
    .select_previous  (select_previous),
    .select_writeback (select_writeback),
    .select_clear     (select_clear),
    .select_tap       (select_tap),
    .writeback_grant  (writeback_grant),
    .clear_grant      (clear_grant),
    .clear_preempted  (clear_preempted),
    .tap_grant        (tap_grant)
  );

  // ==========================================================================
  // Tap banks
  // ==========================================================================

  logic [8:0] previous_address;
  logic [8:0] writeback_address;
  logic [8:0] clear_address;
  logic [8:0] tap_address;

  assign previous_address  = word_address(previous_slot_held[7:2], previous_word);
  assign writeback_address = word_address(writeback_tag[7:2], writeback_word);
  assign clear_address     = word_address(slot_clear_slot[7:2], clear_word);
  assign tap_address       = word_address(tap_read_slot[7:2], tap_read_tap[4:1]);

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [8:0]  address_next;
    logic        unit_next;
    logic        pin_enable;
    logic        pin_write;
    logic [8:0]  pin_address;
    logic [63:0] pin_write_data;
    logic        data_clk;

    assign address_next = ({9{init_busy}} & init_address)
                        | ({9{select_previous[bank]}} & previous_address)
                        | ({9{select_writeback[bank]}} & writeback_address)
                        | ({9{select_clear[bank]}} & clear_address)
                        | ({9{select_tap[bank]}} & tap_address);

    assign unit_next = (init_busy & (init_word == MAIN_WORD))
                     | (select_clear[bank] & (clear_word == MAIN_WORD));

    // Pin registers
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pin_enable  <= 1'b0;
        pin_write   <= 1'b0;
        pin_address <= '0;
      end else begin
        pin_enable  <= bank_enable[bank];
        pin_write   <= bank_write[bank];
        pin_address <= address_next;
      end
    end

    peqt_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (bank_write[bank]),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk or negedge rst_n) begin
      if (!rst_n) begin
        pin_write_data <= '0;
      end else if (select_writeback[bank]) begin
        pin_write_data <= writeback_data;
      end else begin
        pin_write_data <= unit_next ? UNIT_MAIN_WORD : '0;
      end
    end

    peqt_tap_bank u_tap_bank (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .enable     (pin_enable),
      .write      (pin_write),
      .address    (pin_address),
      .write_data (pin_write_data),
      .read_data  (bank_read_data[bank])
    );
  end

endmodule
