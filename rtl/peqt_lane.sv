// ----------------------------------------------------------------------------
// peqt_lane.sv    Complex multiply-accumulate lane with four predictor banks
// ----------------------------------------------------------------------------

module peqt_lane #(
  parameter int LANES = 2,
  parameter int INDEX = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             start,
  input  logic [1:0]       pass,
  input  logic             fresh,
  input  logic             equalizer_zero,
  input  logic             equalizer_restore,
  input  logic             checkpoint,

  input  logic [31:0]      data_in,
  input  logic [2:0][35:0] operands,
  input  logic [63:0]      carry_in,
  output logic [63:0]      carry_out,
  output logic [63:0]      accumulator
);

  // ==========================================================================
  // Sizes and codes
  // ==========================================================================

  localparam int ELEMENTS_PER_LANE = 24 / LANES;
  localparam logic [4:0] LAST_ELEMENT = 5'(ELEMENTS_PER_LANE - 1);
  localparam logic [4:0] END_ELEMENT  = 5'(ELEMENTS_PER_LANE);
  localparam logic [4:0] TAIL_ELEMENT = 5'(ELEMENTS_PER_LANE + 1);
  localparam int STAGES = 8;

  localparam logic [1:0] PASS_PRODUCTS = 2'd0;
  localparam logic [1:0] PASS_EXTEND   = 2'd1;
  localparam logic [1:0] PASS_UPDATE   = 2'd2;
  localparam logic [1:0] PASS_COMPOUND = 2'd3;

  localparam int BANK_FORWARD   = 0;
  localparam int BANK_BACKWARD  = 1;
  localparam int BANK_GAIN      = 2;
  localparam int BANK_EQUALIZER = 3;

  localparam logic [1:0] SHIFT_GAIN    = 2'd0;
  localparam logic [1:0] SHIFT_UPDATE  = 2'd1;
  localparam logic [1:0] SHIFT_PRODUCT = 2'd2;

  localparam logic [5:0] CHECKPOINT_BASE = 6'd32;

  // Operand of the extended gain's first element: -1.0 on lane 0, so that the
  // element becomes the scale times 2^10, and zero on the others, which pass
  // the carry from the lane before
  localparam logic signed [17:0] INJECT_REAL = (INDEX == 0) ? -18'sd16384 : 18'sd0;

  typedef struct packed {
    logic       valid;
    logic [1:0] pass;
    logic [4:0] element;
    logic [1:0] slot;
  } tag_t;

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  logic lane_clk;
  logic lane_enable;

  peqt_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // ==========================================================================
  // Issue: element and slot counters of the current pass
  // ==========================================================================

  logic       issue_active;
  logic [1:0] issue_pass;
  logic [4:0] issue_element;
  logic [1:0] issue_slot;
  logic       issue_last;
  logic       flag_fresh;
  logic       flag_zero;
  logic       flag_restore;

  always_comb begin
    case (issue_pass)
      PASS_PRODUCTS: issue_last = issue_slot == 2'd2 && issue_element == LAST_ELEMENT;
      PASS_EXTEND:   issue_last = issue_slot == 2'd1 && issue_element == 5'd0;
      PASS_UPDATE:   issue_last = issue_slot == 2'd2 && issue_element == TAIL_ELEMENT;
      default:       issue_last = issue_element == LAST_ELEMENT;
    endcase
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_active   <= 1'b0;
      issue_pass     <= PASS_PRODUCTS;
      issue_element  <= '0;
      issue_slot     <= '0;
      flag_fresh   <= 1'b0;
      flag_zero    <= 1'b0;
      flag_restore <= 1'b0;
    end else if (start) begin
      issue_active   <= 1'b1;
      issue_pass     <= pass;
      issue_element  <= (pass == PASS_EXTEND) ? END_ELEMENT : 5'd0;
      issue_slot     <= (pass == PASS_COMPOUND) ? 2'd2 : 2'd0;
      flag_fresh   <= fresh;
      flag_zero    <= equalizer_zero;
      flag_restore <= equalizer_restore;
    end else if (issue_active) begin
      issue_active <= !issue_last;
      case (issue_pass)
        PASS_EXTEND: begin
          issue_slot <= issue_slot ^ 2'd1;
          if (issue_slot == 2'd1) begin
            issue_element <= issue_element - 5'd1;
          end
        end
        PASS_UPDATE: begin
          if (issue_slot == 2'd2) begin
            issue_slot    <= 2'd0;
            issue_element <= issue_element + 5'd1;
          end else begin
            issue_slot <= issue_slot + 2'd1;
          end
        end
        default: begin
          if (issue_element == LAST_ELEMENT) begin
            issue_element <= 5'd0;
            issue_slot    <= issue_slot + 2'd1;
          end else begin
            issue_element <= issue_element + 5'd1;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Read decode
  // ==========================================================================

  logic       read_wanted;
  logic       read_zero;
  logic [1:0] read_bank;
  logic [5:0] read_address;
  logic [5:0] equalizer_base;

  assign equalizer_base = flag_restore ? CHECKPOINT_BASE : 6'd0;

  always_comb begin
    read_wanted  = 1'b0;
    read_zero    = 1'b0;
    read_bank    = 2'(BANK_FORWARD);
    read_address = 6'(issue_element);
    case (issue_pass)
      PASS_EXTEND: begin
        read_wanted  = issue_element != 5'd0;
        read_zero    = flag_fresh;
        read_bank    = (issue_slot == 2'd0) ? 2'(BANK_FORWARD) : 2'(BANK_GAIN);
        read_address = 6'(issue_element - 5'd1);
      end
      PASS_UPDATE: begin
        case (issue_slot)
          2'd0: begin
            read_wanted = issue_element < END_ELEMENT;
            read_zero   = flag_fresh;
            read_bank   = 2'(BANK_BACKWARD);
          end
          2'd1: begin
            read_wanted  = issue_element >= 5'd2;
            read_zero    = flag_zero;
            read_bank    = 2'(BANK_EQUALIZER);
            read_address = equalizer_base + 6'(issue_element - 5'd2);
          end
          default: begin
            read_wanted = issue_element < END_ELEMENT;
            read_bank   = 2'(BANK_GAIN);
          end
        endcase
      end
      default: begin
        read_wanted = 1'b1;
        case (issue_slot)
          2'd0: begin
            read_zero = flag_fresh;
            read_bank = 2'(BANK_FORWARD);
          end
          2'd1: begin
            read_zero = flag_fresh;
            read_bank = 2'(BANK_BACKWARD);
          end
          default: begin
            read_zero    = flag_zero;
            read_bank    = 2'(BANK_EQUALIZER);
            read_address = equalizer_base + 6'(issue_element);
          end
        endcase
      end
    endcase
  end

  // ==========================================================================
  // Tag pipeline
  // ==========================================================================

  // Stage 1 holds the bank requests, 4 the read data at the bank pins, 5 the
  // read register, 6 the operands, 7 the products and 8 the result.
  tag_t       tags [1:STAGES];
  logic [4:1] reads;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= STAGES; stage++) begin
        tags[stage] <= '0;
      end
      reads <= '0;
    end else begin
      tags[1].valid   <= issue_active;
      tags[1].pass    <= issue_pass;
      tags[1].element <= issue_element;
      tags[1].slot    <= issue_slot;
      for (int stage = 2; stage <= STAGES; stage++) begin
        tags[stage] <= tags[stage - 1];
      end
      reads <= {reads[3:1], issue_active & read_wanted & ~read_zero};
    end
  end

  // ==========================================================================
  // Stage decode
  // ==========================================================================

  // Read data bank at stage 4 and result banks at stages 7 and 8. The
  // extended gain goes to the gain bank (the last lane's last one only to the
  // carry register), the forward update to the forward bank, and the update
  // pass writes gain, backward and equalizer by slot.
  logic [1:0] data_bank;
  logic [3:0] targets [7:8];

  always_comb begin
    case (tags[4].pass)
      PASS_EXTEND: data_bank = (tags[4].slot == 2'd0) ? 2'(BANK_FORWARD) : 2'(BANK_GAIN);
      PASS_UPDATE: begin
        case (tags[4].slot)
          2'd0:    data_bank = 2'(BANK_BACKWARD);
          2'd1:    data_bank = 2'(BANK_EQUALIZER);
          default: data_bank = 2'(BANK_GAIN);
        endcase
      end
      default: begin
        case (tags[4].slot)
          2'd0:    data_bank = 2'(BANK_FORWARD);
          2'd1:    data_bank = 2'(BANK_BACKWARD);
          default: data_bank = 2'(BANK_EQUALIZER);
        endcase
      end
    endcase
  end

  always_comb begin
    for (int stage = 7; stage <= 8; stage++) begin
      targets[stage] = '0;
      if (tags[stage].pass == PASS_EXTEND) begin
        if (tags[stage].slot == 2'd1) begin
          targets[stage][BANK_FORWARD] = tags[stage].element != 5'd0;
        end else begin
          targets[stage][BANK_GAIN] = tags[stage].element != END_ELEMENT;
        end
      end else if (tags[stage].pass == PASS_UPDATE) begin
        if (tags[stage].slot == 2'd0) begin
          targets[stage][BANK_GAIN] = tags[stage].element < END_ELEMENT;
        end else if (tags[stage].element != 5'd0 && tags[stage].element <= END_ELEMENT) begin
          targets[stage][(tags[stage].slot == 2'd1) ? BANK_BACKWARD : BANK_EQUALIZER] = 1'b1;
        end
      end
      if (!tags[stage].valid) begin
        targets[stage] = '0;
      end
    end
  end

  // ==========================================================================
  // Bank requests at the spine, pins and read data
  // ==========================================================================

  logic [3:0]       spine_enable;
  logic [3:0]       spine_write;
  logic [3:0][5:0]  spine_address;
  logic [3:0]       pin_enable;
  logic [3:0]       pin_write;
  logic [3:0][5:0]  pin_address;
  logic [3:0][63:0] pin_data;
  logic [3:0][63:0] bank_data;
  logic [3:0]       update_target;
  logic [3:0]       extend_target;
  logic [3:0]       data_load;
  logic             checkpoint_held;
  logic             checkpoint_pending;
  logic [4:0]       checkpoint_element;

  logic [5:0]       update_address;
  logic [5:0]       extend_address;

  // Update-pass results are written one cycle after the result register and
  // extend-pass results two cycles after it: with three and two cycles an
  // element, these delays keep every bank to one access a cycle. The gain
  // writes go to the element itself, the others to the element before it.
  assign update_target  = (tags[7].pass == PASS_UPDATE) ? targets[7] : 4'd0;
  assign extend_target  = (tags[8].pass == PASS_EXTEND) ? targets[8] : 4'd0;
  assign data_load      = targets[8];
  assign update_address = 6'((tags[7].slot == 2'd0) ? tags[7].element : tags[7].element - 5'd1);
  assign extend_address = 6'((tags[8].slot == 2'd0) ? tags[8].element : tags[8].element - 5'd1);

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      spine_enable       <= '0;
      spine_write        <= '0;
      spine_address      <= '0;
      checkpoint_held    <= 1'b0;
      checkpoint_pending <= 1'b0;
      checkpoint_element <= '0;
    end else begin
      // The checkpoint copy of an equalizer element is written two cycles
      // after its working copy, from the held pin data
      checkpoint_held    <= checkpoint;
      checkpoint_pending <= checkpoint_held && tags[8].pass == PASS_UPDATE && data_load[BANK_EQUALIZER];
      checkpoint_element <= tags[8].element - 5'd1;
      for (int bank = 0; bank < 4; bank++) begin
        if (update_target[bank]) begin
          spine_enable[bank]  <= 1'b1;
          spine_write[bank]   <= 1'b1;
          spine_address[bank] <= update_address;
        end else if (extend_target[bank]) begin
          spine_enable[bank]  <= 1'b1;
          spine_write[bank]   <= 1'b1;
          spine_address[bank] <= extend_address;
        end else if (bank == BANK_EQUALIZER && checkpoint_pending) begin
          spine_enable[bank]  <= 1'b1;
          spine_write[bank]   <= 1'b1;
          spine_address[bank] <= CHECKPOINT_BASE + 6'(checkpoint_element);
        end else begin
          spine_enable[bank]  <= issue_active && read_wanted && !read_zero && read_bank == 2'(bank);
          spine_write[bank]   <= 1'b0;
          spine_address[bank] <= read_address;
        end
      end
    end
  end

  logic [63:0] result;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_enable  <= '0;
      pin_write   <= '0;
      pin_address <= '0;
      pin_data    <= '0;
    end else begin
      pin_enable  <= spine_enable;
      pin_write   <= spine_write;
      pin_address <= spine_address;
      // The backward bank is written the cycle after its result, so its data
      // register loads every cycle; the others hold for their later writes.
      pin_data[BANK_BACKWARD] <= result;
      for (int bank = 0; bank < 4; bank++) begin
        if (bank != BANK_BACKWARD && data_load[bank]) begin
          pin_data[bank] <= result;
        end
      end
    end
  end

  peqt_predictor_bank u_forward_bank (
    .clk        (lane_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (pin_enable[BANK_FORWARD]),
    .write      (pin_write[BANK_FORWARD]),
    .address    (pin_address[BANK_FORWARD]),
    .write_data (pin_data[BANK_FORWARD]),
    .read_data  (bank_data[BANK_FORWARD])
  );

  peqt_predictor_bank u_backward_bank (
    .clk        (lane_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (pin_enable[BANK_BACKWARD]),
    .write      (pin_write[BANK_BACKWARD]),
    .address    (pin_address[BANK_BACKWARD]),
    .write_data (pin_data[BANK_BACKWARD]),
    .read_data  (bank_data[BANK_BACKWARD])
  );

  peqt_predictor_bank u_gain_bank (
    .clk        (lane_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (pin_enable[BANK_GAIN]),
    .write      (pin_write[BANK_GAIN]),
    .address    (pin_address[BANK_GAIN]),
    .write_data (pin_data[BANK_GAIN]),
    .read_data  (bank_data[BANK_GAIN])
  );

  peqt_predictor_bank u_equalizer_bank (
    .clk        (lane_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (pin_enable[BANK_EQUALIZER]),
    .write      (pin_write[BANK_EQUALIZER]),
    .address    (pin_address[BANK_EQUALIZER]),
    .write_data (pin_data[BANK_EQUALIZER]),
    .read_data  (bank_data[BANK_EQUALIZER])
  );

  // ==========================================================================
  // Read register and addend holds
  // ==========================================================================

  logic [63:0] read_word;
  logic [63:0] hold_first;
  logic [63:0] hold_second;
  logic        hold_first_load;
  logic        hold_second_load;

  assign hold_first_load  = tags[5].pass == PASS_EXTEND || (tags[5].pass == PASS_UPDATE && tags[5].slot == 2'd0);
  assign hold_second_load = tags[5].pass == PASS_EXTEND ? tags[5].slot == 2'd1
                          : tags[5].pass == PASS_UPDATE && tags[5].slot == 2'd0;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word   <= '0;
      hold_first  <= '0;
      hold_second <= '0;
    end else begin
      read_word <= reads[4] ? bank_data[data_bank] : 64'd0;
      if (hold_first_load) begin
        hold_first <= read_word;
      end
      if (hold_second_load) begin
        hold_second <= hold_first;
      end
    end
  end

  // ==========================================================================
  // Operand registers
  // ==========================================================================

  logic [31:0]        data_word;
  logic signed [17:0] operand_a_real;
  logic signed [17:0] operand_a_imag;
  logic signed [17:0] operand_b_real;
  logic signed [17:0] operand_b_imag;
  logic signed [17:0] gain_real;
  logic signed [17:0] gain_imag;
  logic [35:0]        broadcast;

  always_comb begin
    case (tags[5].slot)
      2'd0:    broadcast = operands[0];
      2'd1:    broadcast = operands[1];
      default: broadcast = operands[2];
    endcase
  end

  // Q8.24 to Q4.14, rounded half up and saturated: the read word's parts for
  // the operands, the result's parts for the gain operand
  logic signed [31:0] convert_input  [4];
  logic signed [17:0] convert_output [4];

  assign convert_input[0] = read_word[31:0];
  assign convert_input[1] = read_word[63:32];
  assign convert_input[2] = result[31:0];
  assign convert_input[3] = result[63:32];

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      logic signed [22:0] rounded;
      rounded = 23'(convert_input[index] >>> 10) + 23'(convert_input[index][9]);
      if (rounded > 23'sd131071) begin
        convert_output[index] = 18'sd131071;
      end else if (rounded < -23'sd131072) begin
        convert_output[index] = -18'sd131072;
      end else begin
        convert_output[index] = 18'(rounded);
      end
    end
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      data_word      <= '0;
      operand_a_real <= '0;
      operand_a_imag <= '0;
      operand_b_real <= '0;
      operand_b_imag <= '0;
    end else begin
      data_word <= data_in;

      if (tags[5].pass == PASS_EXTEND && tags[5].slot == 2'd0 && tags[5].element == 5'd0) begin
        operand_a_real <= INJECT_REAL;
        operand_a_imag <= 18'sd0;
      end else if (tags[5].pass == PASS_UPDATE && tags[5].slot != 2'd0) begin
        operand_a_real <= gain_real;
        operand_a_imag <= gain_imag;
      end else begin
        operand_a_real <= convert_output[0];
        operand_a_imag <= convert_output[1];
      end

      if (tags[5].pass == PASS_PRODUCTS || tags[5].pass == PASS_COMPOUND) begin
        operand_b_real <= {data_word[15:0], 2'b00};
        operand_b_imag <= {data_word[31:16], 2'b00};
      end else begin
        operand_b_real <= broadcast[17:0];
        operand_b_imag <= broadcast[35:18];
      end
    end
  end

  // ==========================================================================
  // Complex multiplier
  // ==========================================================================

  // The four 18x18 products are summed in pairs before the register, so the
  // register holds the 37-bit real and imaginary parts.
  logic signed [35:0] term_rr;
  logic signed [35:0] term_ii;
  logic signed [35:0] term_ri;
  logic signed [35:0] term_ir;
  logic signed [36:0] product_real;
  logic signed [36:0] product_imag;

  assign term_rr = operand_a_real * operand_b_real;
  assign term_ii = operand_a_imag * operand_b_imag;
  assign term_ri = operand_a_real * operand_b_imag;
  assign term_ir = operand_a_imag * operand_b_real;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_real <= '0;
      product_imag <= '0;
    end else begin
      product_real <= 37'(term_rr) - 37'(term_ii);
      product_imag <= 37'(term_ri) + 37'(term_ir);
    end
  end

  // ==========================================================================
  // Combine: accumulate or update with an addend
  // ==========================================================================

  logic        combine_accumulate;
  logic        combine_subtract;
  logic [1:0]  combine_shift;
  logic [63:0] addend;

  // Addends: the word read two cycles earlier, or held from three (extend)
  // and six (update) cycles earlier, the carry for the first extended gain
  // element, and the running sum of an inner product

  always_comb begin
    combine_accumulate = 1'b0;
    combine_subtract   = 1'b0;
    combine_shift      = SHIFT_PRODUCT;
    addend             = read_word;
    case (tags[7].pass)
      PASS_EXTEND: begin
        if (tags[7].slot == 2'd0) begin
          combine_subtract = 1'b1;
          combine_shift    = SHIFT_GAIN;
          addend           = (tags[7].element == 5'd0) ? carry_in : hold_first;
        end else begin
          combine_shift = SHIFT_UPDATE;
          addend        = hold_second;
        end
      end
      PASS_UPDATE: begin
        combine_shift = (tags[7].slot == 2'd0) ? SHIFT_GAIN : SHIFT_UPDATE;
        addend        = (tags[7].slot == 2'd1) ? hold_second : read_word;
      end
      default: begin
        combine_accumulate = 1'b1;
        addend             = (tags[7].element == 5'd0) ? 64'd0 : result;
      end
    endcase
  end

  // base +/- floor(product / 2^s), the subtraction as an inverted operand and a
  // carry in; accumulation wraps at 32 bits, updates saturate
  logic signed [36:0] combine_product [2];
  logic signed [31:0] combine_base    [2];
  logic signed [31:0] combined        [2];

  assign combine_product[0] = product_real;
  assign combine_product[1] = product_imag;
  assign combine_base[0]    = addend[31:0];
  assign combine_base[1]    = addend[63:32];

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      logic signed [32:0] scaled;
      logic signed [33:0] total;
      case (combine_shift)
        SHIFT_GAIN:   scaled = 33'(combine_product[part] >>> 4);
        SHIFT_UPDATE: scaled = 33'(combine_product[part] >>> 6);
        default:      scaled = 33'(combine_product[part] >>> 7);
      endcase
      if (combine_subtract) begin
        total = 34'(combine_base[part]) + 34'(~scaled) + 34'sd1;
      end else begin
        total = 34'(combine_base[part]) + 34'(scaled);
      end
      if (combine_accumulate) begin
        combined[part] = 32'(total);
      end else if (total > 34'sd2147483647) begin
        combined[part] = 32'sh7fffffff;
      end else if (total < -34'sd2147483648) begin
        combined[part] = 32'sh80000000;
      end else begin
        combined[part] = 32'(total);
      end
    end
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      result <= '0;
    end else begin
      result <= {combined[1], combined[0]};
    end
  end

  assign accumulator = result;

  // ==========================================================================
  // Gain operand and carry to the next lane
  // ==========================================================================

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_real <= '0;
      gain_imag <= '0;
      carry_out <= '0;
    end else begin
      if (tags[8].pass == PASS_UPDATE && data_load[BANK_GAIN]) begin
        gain_real <= convert_output[2];
        gain_imag <= convert_output[3];
      end
      if (tags[8].valid && tags[8].pass == PASS_EXTEND && tags[8].slot == 2'd0 && tags[8].element == END_ELEMENT) begin
        carry_out <= result;
      end
    end
  end

  // ==========================================================================
  // Clock enable
  // ==========================================================================

  always_comb begin
    lane_enable = start | issue_active | checkpoint_pending | (|spine_enable) | (|pin_enable);
    for (int stage = 1; stage <= STAGES; stage++) begin
      lane_enable = lane_enable | tags[stage].valid;
    end
  end

endmodule
