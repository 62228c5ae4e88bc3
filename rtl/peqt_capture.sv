// ----------------------------------------------------------------------------
// peqt_capture.sv    Burst input skid buffer and capture control
// ----------------------------------------------------------------------------

module peqt_capture
  import peqt_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,

  input  logic        burst_valid,
  output logic        burst_ready,
  input  logic [31:0] burst_data,
  input  logic [10:0] burst_tag,

  output logic [1:0]  buffer_write,
  output logic [8:0]  buffer_address,
  output logic [31:0] buffer_data,

  output logic        full_valid,
  output logic        full_index,
  output logic [9:0]  full_length,
  output logic [10:0] full_tag,
  input  logic        full_take,
  input  logic        full_release,

  output logic        event_overflow
);

  localparam logic [8:0] LAST_ADDRESS = 9'(BUFFER_WORDS - 1);

  // ==========================================================================
  // Input side
  // ==========================================================================

  logic       push;
  logic       input_first;
  logic       input_last;
  logic       input_open;
  logic       input_open_next;
  logic       input_claim;
  logic [1:0] available;
  logic [1:0] available_next;
  logic       freed;

  assign push        = burst_valid & burst_ready;
  assign input_first = burst_data[WORD_FIRST];
  assign input_last  = burst_data[WORD_LAST];

  // A first word with no burst open claims a buffer as soon as it is accepted.
  // Counting claims here, ahead of the skid buffer, keeps burst_ready exact.
  assign input_claim = push & input_first & ~input_open;

  assign available_next = available
                        + {1'b0, full_release}
                        + {1'b0, freed}
                        - {1'b0, input_claim};

  assign input_open_next = push ? (input_open | input_first) & ~input_last : input_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_open <= 1'b0;
    end else begin
      input_open <= input_open_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      available <= 2'd2;
    end else begin
      available <= available_next;
    end
  end

  // ==========================================================================
  // Skid buffer
  // ==========================================================================

  logic [1:0][31:0] skid_data;
  logic [1:0][10:0] skid_tag;
  logic             write_pointer;
  logic             read_pointer;
  logic [1:0]       skid_count;
  logic [1:0]       skid_count_next;
  logic             pop;

  // The entry under the write pointer is free whenever burst_ready is high,
  // so it loads without waiting for burst_valid, which arrives late
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_data <= '0;
      skid_tag  <= '0;
    end else if (burst_ready) begin
      skid_data[write_pointer] <= burst_data;
      skid_tag[write_pointer]  <= burst_tag;
    end
  end

  assign skid_count_next = skid_count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      skid_count    <= '0;
    end else begin
      write_pointer <= write_pointer ^ push;
      read_pointer  <= read_pointer ^ pop;
      skid_count    <= skid_count_next;
    end
  end

  // Ready needs room for one word whatever the drain does next cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_ready <= 1'b0;
    end else begin
      burst_ready <= enable
                   & ~skid_count_next[1]
                   & (input_open_next | (available_next != 2'd0));
    end
  end

  // ==========================================================================
  // Drain: capture rules
  // ==========================================================================

  logic [31:0] head_data;
  logic [10:0] head_tag;
  logic        head_valid;
  logic        head_first;
  logic        head_last;
  logic        head_rejected;
  logic        open;
  logic        discard;
  logic        fill_index;
  logic        fill_target;
  logic        orphan;
  logic        split;
  logic        dropping;
  logic        buffer_end;
  logic        store;
  logic        claim;
  logic        close;
  logic        keep;
  logic        overflow;
  logic [8:0]  store_address;
  logic [8:0]  last_address;

  assign head_data     = skid_data[read_pointer];
  assign head_tag      = skid_tag[read_pointer];
  assign head_valid    = skid_count != 2'd0;
  assign head_first    = head_data[WORD_FIRST];
  assign head_last     = head_data[WORD_LAST];
  assign head_rejected = head_tag[7:0] >= 8'(SLOTS);

  assign orphan     = ~head_first & ~open;
  assign buffer_end = buffer_address == LAST_ADDRESS;
  assign dropping   = head_first ? head_rejected : discard;

  // A stored burst cut short by a first word with a rejected slot costs two
  // events. The head is held for one cycle so that each gets its own pulse.
  assign split = head_valid & head_first & open & ~discard & head_rejected;

  assign pop   = head_valid & ~split;
  assign claim = pop & head_first & ~open;
  assign store = pop & ~orphan & ~dropping & (head_first | ~buffer_end);
  assign close = pop & ~orphan & head_last;
  assign keep  = close & ~dropping;
  assign freed = close & dropping;

  assign overflow = head_valid
                  & (head_first ? head_rejected | (open & ~discard)
                                : ~open | (~discard & buffer_end));

  assign store_address = head_first ? '0 : buffer_address + 9'd1;
  assign last_address  = store ? store_address : buffer_address;

  // Buffer states
  logic [1:0]       full;
  logic [1:0]       full_next;
  logic             training;
  logic             training_index;
  logic [1:0][9:0]  length;
  logic [1:0][10:0] tag;

  // A claim takes buffer 0 unless it is full or in training
  assign fill_target = claim ? (full[0] | (training & ~training_index)) : fill_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open       <= 1'b0;
      discard    <= 1'b0;
      fill_index <= 1'b0;
    end else begin
      if (pop) begin
        open <= (open | head_first) & ~head_last;
      end
      if (split) begin
        discard <= 1'b1;
      end else if (pop & head_first) begin
        discard <= head_rejected;
      end
      fill_index <= fill_target;
    end
  end

  always_comb begin
    full_next = full;
    if (full_take) begin
      full_next[full_index] = 1'b0;
    end
    if (keep) begin
      full_next[fill_target] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full           <= '0;
      full_index     <= 1'b0;
      training       <= 1'b0;
      training_index <= 1'b0;
    end else begin
      full <= full_next;
      if (~full_next[full_index] & full_next[~full_index]) begin
        full_index <= ~full_index;
      end
      training <= full_take | (training & ~full_release);
      if (full_take) begin
        training_index <= full_index;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      length <= '0;
      tag    <= '0;
    end else begin
      if (keep) begin
        length[fill_target] <= {1'b0, last_address} + 10'd1;
      end
      if (store & head_first) begin
        tag[fill_target] <= head_tag;
      end
    end
  end

  assign full_valid  = |full;
  assign full_length = length[full_index];
  assign full_tag    = tag[full_index];

  // ==========================================================================
  // Buffer port and event
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_write   <= '0;
      buffer_address <= '0;
      buffer_data    <= '0;
      event_overflow <= 1'b0;
    end else begin
      buffer_write[0] <= store & ~fill_target;
      buffer_write[1] <= store & fill_target;
      if (store) begin
        buffer_address <= store_address;
        buffer_data    <= head_data;
      end
      event_overflow <= overflow;
    end
  end

endmodule
