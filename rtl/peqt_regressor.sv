// ----------------------------------------------------------------------------
// peqt_regressor.sv    Delay line, desired symbol and lane data feed
// ----------------------------------------------------------------------------

module peqt_regressor #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   buffer_index,
  output logic [1:0]             buffer_read,
  output logic [8:0]             buffer_address,
  input  logic [1:0][31:0]       buffer_data,

  input  logic                   clear,
  input  logic                   fetch,
  input  logic [8:0]             fetch_symbol,
  input  logic                   shift,
  input  logic                   rotate,

  input  logic                   start,
  input  logic                   compound,
  input  logic [4:0]             output_index,

  input  logic                   previous_valid,
  input  logic [63:0]            previous_data,

  output logic [LANES-1:0][31:0] lane_data,
  output logic [31:0]            newest,
  output logic [31:0]            oldest,
  output logic [1:0]             desired
);

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int POSITIONS = 25;
  localparam int ELEMENTS_PER_LANE = 24 / LANES;
  localparam logic [4:0] LAST_ELEMENT = 5'(ELEMENTS_PER_LANE - 1);
  localparam int FEED_DELAY = 3;
  localparam logic [3:0] FLUSH_CYCLES = 4'd12;

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  logic regressor_clk;
  logic regressor_enable;
  logic line_clk;
  logic line_enable;

  peqt_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (regressor_enable),
    .test_enable (scan_en),
    .gated_clk   (regressor_clk)
  );

  peqt_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (line_enable),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  // ==========================================================================
  // Buffer reads: the symbol's sample word, then the word seven back
  // ==========================================================================

  logic [3:0]  fetch_stage;
  logic        index_held;
  logic [8:0]  symbol_held;
  logic [63:0] incoming;
  logic [1:0]  desired_next;
  logic        load_pending;
  logic [31:0] fetched_word;

  assign fetched_word = buffer_data[index_held];

  always_ff @(posedge regressor_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_stage    <= '0;
      index_held     <= 1'b0;
      symbol_held    <= '0;
      buffer_read    <= '0;
      buffer_address <= '0;
      incoming       <= '0;
      desired_next   <= '0;
      load_pending   <= 1'b0;
      desired        <= '0;
    end else begin
      fetch_stage  <= {fetch_stage[2:0], fetch};
      load_pending <= previous_valid;
      if (fetch) begin
        index_held     <= buffer_index;
        symbol_held    <= fetch_symbol;
        buffer_read    <= buffer_index ? 2'b10 : 2'b01;
        buffer_address <= fetch_symbol;
      end else if (fetch_stage[0]) begin
        buffer_address <= symbol_held - 9'd7;
      end else begin
        buffer_read <= '0;
      end
      if (previous_valid) begin
        incoming <= previous_data;
      end else if (fetch_stage[2]) begin
        incoming <= {32'd0, fetched_word};
      end
      if (fetch_stage[3]) begin
        desired_next <= fetched_word[29:28];
      end
      if (shift) begin
        desired <= desired_next;
      end
    end
  end

  // ==========================================================================
  // Delay line
  // ==========================================================================

  // Entries hold I in 15:0 and Q in 31:16 as 16-bit values whose operand is
  // the value times four: a sample sits two bits up, a previous tap as it is.
  // The line shifts by one for a new sample and for a rotation, by two for a
  // word of previous taps and for the zeros of a flush. A flush clears the
  // first 24 positions; the first sample's shift then clears the last.
  logic [POSITIONS-1:0][31:0] line;
  logic [31:0]                head;
  logic [63:0]                pair;
  logic [3:0]                 flush_count;
  logic                       flushing;
  logic                       double;

  assign flushing = flush_count != 4'd0;
  assign double   = flushing | load_pending;
  assign head     = rotate ? line[POSITIONS - 1] : {incoming[27:14], 2'b00, incoming[13:0], 2'b00};
  assign pair     = flushing ? 64'd0 : incoming;

  always_ff @(posedge regressor_clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_count <= '0;
    end else if (clear) begin
      flush_count <= FLUSH_CYCLES;
    end else if (flushing) begin
      flush_count <= flush_count - 4'd1;
    end
  end

  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      line <= '0;
    end else if (double) begin
      line <= {line[POSITIONS-3:0], pair[31:0], pair[63:32]};
    end else begin
      line <= {line[POSITIONS-2:0], head};
    end
  end

  assign newest      = line[0];
  assign oldest      = line[POSITIONS - 1];
  assign line_enable = shift | rotate | double;

  // ==========================================================================
  // Lane feed
  // ==========================================================================

  // The feed runs three cycles behind the lanes' pass start so that each
  // lane's data register sees its element one cycle before the operands load.
  // While compounding, previous tap t of output k sits at position k + 7 - t
  // of the rotated line, and positions outside k - 16 to k + 7 read as zero.
  logic [FEED_DELAY-1:0] start_stage;
  logic                  compound_held;
  logic [4:0]            output_held;
  logic                  feed_active;
  logic [1:0]            feed_slot;
  logic [4:0]            feed_offset;
  logic signed [6:0]     feed_relative;
  logic                  feed_last;
  logic                  feed_wrap;

  // Inner products run forward (one position up), backward and equalizer
  assign feed_last = feed_offset == LAST_ELEMENT && (compound_held || feed_slot == 2'd2);
  assign feed_wrap = !compound_held && (feed_slot == 2'd0 ? feed_offset == 5'(ELEMENTS_PER_LANE)
                                                          : feed_offset == LAST_ELEMENT);

  always_ff @(posedge regressor_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_stage       <= '0;
      compound_held     <= 1'b0;
      output_held <= '0;
      feed_active       <= 1'b0;
      feed_slot         <= '0;
      feed_offset       <= '0;
      feed_relative     <= '0;
    end else begin
      start_stage <= {start_stage[FEED_DELAY-2:0], start};
      if (start) begin
        compound_held     <= compound;
        output_held <= output_index;
      end
      if (start_stage[FEED_DELAY-1]) begin
        feed_active   <= 1'b1;
        feed_slot     <= 2'd0;
        feed_offset   <= compound_held ? 5'd0 : 5'd1;
        feed_relative <= -7'(output_held);
      end else if (feed_active) begin
        feed_active   <= !feed_last;
        feed_relative <= feed_relative + 7'sd1;
        if (feed_wrap) begin
          feed_slot   <= feed_slot + 2'd1;
          feed_offset <= '0;
        end else begin
          feed_offset <= feed_offset + 5'd1;
        end
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_feed
    localparam int BASE = lane * ELEMENTS_PER_LANE;

    // The window is padded to 32 entries so that every offset selects a word
    logic [31:0][31:0] window;
    logic signed [6:0] relative;
    logic              outside;
    logic [31:0]       data;

    always_comb begin
      window = '0;
      window[ELEMENTS_PER_LANE:0] = line[BASE +: ELEMENTS_PER_LANE + 1];
    end

    assign relative = feed_relative + 7'(BASE);
    assign outside  = compound_held && (relative < -7'sd16 || relative > 7'sd7);

    always_ff @(posedge regressor_clk or negedge rst_n) begin
      if (!rst_n) begin
        data <= '0;
      end else if (outside) begin
        data <= '0;
      end else begin
        data <= window[feed_offset];
      end
    end

    assign lane_data[lane] = data;
  end

  // ==========================================================================
  // Clock enable
  // ==========================================================================

  assign regressor_enable = clear | fetch | shift | start | previous_valid | load_pending | flushing | feed_active
                          | (|fetch_stage) | (|start_stage);

endmodule
