// ----------------------------------------------------------------------------
// peqt_scalar.sv    Scalar unit: reduction, energies, reciprocals, operands
// ----------------------------------------------------------------------------

module peqt_scalar #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   start,
  input  logic [2:0]             program_select,
  input  logic                   capture,
  input  logic [2:0]             capture_kind,
  input  logic                   clear_flags,

  input  logic [LANES-1:0][63:0] accumulators,
  input  logic [63:0]            last,
  input  logic [31:0]            newest,
  input  logic [31:0]            oldest,
  input  logic [1:0]             desired,

  input  logic [3:0]             lambda_shift,
  input  logic [31:0]            start_energy,
  input  logic [3:0]             rescues,
  input  logic                   update,

  output logic [2:0][35:0]       operands,
  output logic                   diverged,
  output logic                   main_tap_low,
  output logic                   tap_valid,
  output logic                   tap_imaginary,
  output logic [15:0]            tap_value,
  output logic                   busy
);

  // ==========================================================================
  // Codes
  // ==========================================================================

  localparam logic [2:0] PROGRAM_INIT     = 3'd0;
  localparam logic [2:0] PROGRAM_FORWARD  = 3'd1;
  localparam logic [2:0] PROGRAM_BACKWARD = 3'd2;
  localparam logic [2:0] PROGRAM_MAIN     = 3'd3;

  localparam logic [2:0] CAPTURE_FORWARD   = 3'd0;
  localparam logic [2:0] CAPTURE_BACKWARD  = 3'd1;
  localparam logic [2:0] CAPTURE_EQUALIZER = 3'd2;
  localparam logic [2:0] CAPTURE_VALUE     = 3'd3;
  localparam logic [2:0] CAPTURE_MAIN      = 3'd4;

  // Register file. The error pair holds the forward error, later the
  // backward error, and while compounding the product being normalized; the
  // equalizer pair holds the equalizer error, its scaled value, or the main
  // product. Mantissa and temporary carry the short-lived values in turn:
  // scaled errors, Newton products, coupling, divisor and taps.
  localparam logic [3:0] R_ERROR_REAL = 4'd0;
  localparam logic [3:0] R_ERROR_IMAG = 4'd1;
  localparam logic [3:0] R_EQUAL_REAL = 4'd2;
  localparam logic [3:0] R_EQUAL_IMAG = 4'd3;
  localparam logic [3:0] R_ALPHA      = 4'd4;
  localparam logic [3:0] R_BETA       = 4'd5;
  localparam logic [3:0] R_GAMMA      = 4'd6;
  localparam logic [3:0] R_INVERSE    = 4'd7;
  localparam logic [3:0] R_LAMBDA_A   = 4'd8;
  localparam logic [3:0] R_LAMBDA_X   = 4'd9;
  localparam logic [3:0] R_MANTISSA   = 4'd10;
  localparam logic [3:0] R_ESTIMATE   = 4'd11;
  localparam logic [3:0] R_TEMPORARY  = 4'd12;
  localparam int REGISTERS = 13;

  // Multiplicand sources
  localparam logic [2:0] A_GAMMA      = 3'd0;
  localparam logic [2:0] A_ERROR_REAL = 3'd1;
  localparam logic [2:0] A_ERROR_IMAG = 3'd2;
  localparam logic [2:0] A_ESTIMATE   = 3'd3;
  localparam logic [2:0] A_LAMBDA_A   = 3'd4;
  localparam logic [2:0] A_EQUAL_REAL = 3'd5;
  localparam logic [2:0] A_EQUAL_IMAG = 3'd6;

  // Multiplier sources
  localparam logic [3:0] B_ERROR_REAL = 4'd0;
  localparam logic [3:0] B_ERROR_IMAG = 4'd1;
  localparam logic [3:0] B_MANTISSA   = 4'd2;
  localparam logic [3:0] B_TEMPORARY  = 4'd3;
  localparam logic [3:0] B_LAMBDA_X   = 4'd4;
  localparam logic [3:0] B_LAST_REAL  = 4'd5;
  localparam logic [3:0] B_LAST_IMAG  = 4'd6;
  localparam logic [3:0] B_EQUAL_REAL = 4'd7;
  localparam logic [3:0] B_EQUAL_IMAG = 4'd8;
  localparam logic [3:0] B_INVERSE    = 4'd9;
  localparam logic [3:0] B_ALPHA      = 4'd10;
  localparam logic [3:0] B_BETA       = 4'd11;

  // Product post-processing: an optional stored product, the product or its
  // complement, and a constant are added before the shift, so that
  // floor(-p / 2^s) is (~p + 1) >> s and c - floor(p / 2^s) is
  // (~p + c * 2^s + 2^s) >> s.
  localparam logic [1:0] ACC_NONE  = 2'd0;
  localparam logic [1:0] ACC_STORE = 2'd1;
  localparam logic [1:0] ACC_ADD   = 2'd2;

  localparam logic [2:0] K_ZERO     = 3'd0;
  localparam logic [2:0] K_ONE      = 3'd1;
  localparam logic [2:0] K_LAMBDA_A = 3'd2;
  localparam logic [2:0] K_LAMBDA_X = 3'd3;
  localparam logic [2:0] K_NEWTON   = 3'd4;
  localparam logic [2:0] K_DIVISOR  = 3'd5;

  localparam logic [1:0] S18 = 2'd0;
  localparam logic [1:0] S24 = 2'd1;
  localparam logic [1:0] S30 = 2'd2;
  localparam logic [1:0] S31 = 2'd3;

  localparam logic [1:0] CHECK_NONE     = 2'd0;
  localparam logic [1:0] CHECK_POSITIVE = 2'd1;
  localparam logic [1:0] CHECK_GAMMA    = 2'd2;
  localparam logic [1:0] CHECK_POWER    = 2'd3;

  // Side units
  localparam logic [1:0] LAM_ALPHA   = 2'd0;
  localparam logic [1:0] LAM_INVERSE = 2'd1;
  localparam logic [1:0] LAM_BETA    = 2'd2;

  localparam logic [1:0] SCALE_ENERGY   = 2'd0;
  localparam logic [1:0] SCALE_RECIP_48 = 2'd1;
  localparam logic [1:0] SCALE_RECIP_54 = 2'd2;

  localparam logic [2:0] CONVERT_MANTISSA   = 3'd0;
  localparam logic [2:0] CONVERT_TEMPORARY  = 3'd1;
  localparam logic [2:0] CONVERT_EQUAL_REAL = 3'd2;
  localparam logic [2:0] CONVERT_EQUAL_IMAG = 3'd3;
  localparam logic [2:0] CONVERT_LAST_REAL  = 3'd4;
  localparam logic [2:0] CONVERT_LAST_IMAG  = 3'd5;

  localparam logic [1:0] KIND_COEFFICIENT = 2'd0;
  localparam logic [1:0] KIND_ERROR       = 2'd1;
  localparam logic [1:0] KIND_UPDATE      = 2'd2;
  localparam logic [1:0] KIND_TAP         = 2'd3;

  localparam logic [2:0] TO_SCALE_REAL = 3'd0;
  localparam logic [2:0] TO_SCALE_IMAG = 3'd1;
  localparam logic [2:0] TO_ERROR_REAL = 3'd2;
  localparam logic [2:0] TO_ERROR_IMAG = 3'd3;
  localparam logic [2:0] TO_EQUAL_REAL = 3'd4;
  localparam logic [2:0] TO_EQUAL_IMAG = 3'd5;
  localparam logic [2:0] TO_TAP_REAL   = 3'd6;
  localparam logic [2:0] TO_TAP_IMAG   = 3'd7;

  localparam logic signed [31:0] SYMBOL_LEVEL = 32'sd11863283;
  localparam logic signed [31:0] ONE_Q30      = 32'sh40000000;

  // ==========================================================================
  // Microcode
  // ==========================================================================

  typedef struct packed {
    logic       multiply;
    logic [6:0] a_select;
    logic [11:0] b_select;
    logic [1:0] accumulate;
    logic       negate;
    logic [2:0] constant;
    logic [1:0] shift;
    logic [3:0] destination;
    logic [1:0] check;
    logic       lam;
    logic [1:0] lam_source;
    logic       lam_to_x;
    logic       normalize;
    logic       normalize_temporary;
    logic       seed;
    logic       scale;
    logic [1:0] scale_mode;
    logic       convert;
    logic [2:0] convert_source;
    logic [1:0] convert_kind;
    logic [2:0] convert_target;
    logic       gamma_one;
  } micro_t;

  typedef struct packed {
    micro_t micro;
    logic   finish;
  } step_t;

  // Each step is the OR of the fields that its units need
  function automatic step_t multiply(input logic [2:0] a_select, input logic [3:0] b_select,
                                     input logic [1:0] accumulate, input logic negate, input logic [2:0] constant,
                                     input logic [1:0] shift, input logic [3:0] destination,
                                     input logic [1:0] check);
    step_t step;
    step                   = '0;
    step.micro.multiply    = 1'b1;
    step.micro.a_select    = 7'd1 << a_select;
    step.micro.b_select    = 12'd1 << b_select;
    step.micro.accumulate  = accumulate;
    step.micro.negate      = negate;
    step.micro.constant    = constant;
    step.micro.shift       = shift;
    step.micro.destination = destination;
    step.micro.check       = check;
    return step;
  endfunction

  function automatic step_t lambda_step(input logic [1:0] source, input logic to_x);
    step_t step;
    step                  = '0;
    step.micro.lam        = 1'b1;
    step.micro.lam_source = source;
    step.micro.lam_to_x   = to_x;
    return step;
  endfunction

  function automatic step_t normalize_step(input logic temporary);
    step_t step;
    step                           = '0;
    step.micro.normalize           = 1'b1;
    step.micro.normalize_temporary = temporary;
    return step;
  endfunction

  function automatic step_t seed_step();
    step_t step;
    step            = '0;
    step.micro.seed = 1'b1;
    return step;
  endfunction

  function automatic step_t scale_step(input logic [1:0] mode);
    step_t step;
    step                  = '0;
    step.micro.scale      = 1'b1;
    step.micro.scale_mode = mode;
    return step;
  endfunction

  function automatic step_t convert_step(input logic [2:0] source, input logic [1:0] kind, input logic [2:0] target);
    step_t step;
    step                      = '0;
    step.micro.convert        = 1'b1;
    step.micro.convert_source = source;
    step.micro.convert_kind   = kind;
    step.micro.convert_target = target;
    return step;
  endfunction

  function automatic step_t gamma_one_step();
    step_t step;
    step                 = '0;
    step.micro.gamma_one = 1'b1;
    return step;
  endfunction

  function automatic step_t finish_step();
    step_t step;
    step        = '0;
    step.finish = 1'b1;
    return step;
  endfunction

  // Newton-Raphson: the first product of a step leaves 2^31 - (m * e) / 2^31
  // and the second the new estimate.
  function automatic step_t newton_first();
    return multiply(A_ESTIMATE, B_MANTISSA, ACC_NONE, 1'b1, K_NEWTON, S31, R_TEMPORARY, CHECK_NONE);
  endfunction

  function automatic step_t newton_second();
    return multiply(A_ESTIMATE, B_TEMPORARY, ACC_NONE, 1'b0, K_ZERO, S30, R_ESTIMATE, CHECK_NONE);
  endfunction

  localparam logic [6:0] START_INIT     = 7'd0;
  localparam logic [6:0] START_FORWARD  = 7'd17;
  localparam logic [6:0] START_BACKWARD = 7'd46;
  localparam logic [6:0] START_MAIN     = 7'd78;
  localparam logic [6:0] START_TAP      = 7'd99;

  // ==========================================================================
  // Seed table: 1 / (midpoint of each of 32 intervals of [1, 2)) in Q2.30
  // ==========================================================================

  function automatic logic [31:0] seed_value(input int index);
    longint divisor;
    divisor = 64'(65 + 2 * index);
    return 32'(((64'd1 << 38) + divisor) / (2 * divisor));
  endfunction

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  logic scalar_clk;
  logic scalar_enable;

  peqt_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (scalar_enable),
    .test_enable (scan_en),
    .gated_clk   (scalar_clk)
  );

  // ==========================================================================
  // Program counter and microcode register
  // ==========================================================================

  logic [6:0] program_counter;
  logic       running;
  step_t      fetched;
  micro_t     micro;
  logic       micro_valid;

  always_comb begin
    case (program_counter)
      // Start energies, unit conversion factor and the first reciprocal
      7'd0:   fetched = scale_step(SCALE_ENERGY) | gamma_one_step();
      7'd1:   fetched = lambda_step(LAM_ALPHA, 1'b1);
      7'd2:   fetched = normalize_step(1'b0);
      7'd3:   fetched = seed_step();
      7'd4:   fetched = newton_first();
      7'd7:   fetched = newton_second();
      7'd10:  fetched = newton_first();
      7'd13:  fetched = newton_second();
      7'd16:  fetched = scale_step(SCALE_RECIP_48) | finish_step();

      // Forward a posteriori error, energy and gain scale
      7'd17:  fetched = multiply(A_GAMMA, B_ERROR_REAL, ACC_NONE, 1'b0, K_ZERO, S30, R_MANTISSA, CHECK_NONE)
                     | lambda_step(LAM_ALPHA, 1'b0);
      7'd18:  fetched = multiply(A_GAMMA, B_ERROR_IMAG, ACC_NONE, 1'b0, K_ZERO, S30, R_TEMPORARY, CHECK_NONE);
      7'd19:  fetched = multiply(A_ERROR_REAL, B_INVERSE, ACC_NONE, 1'b0, K_ZERO, S24, R_MANTISSA, CHECK_NONE);
      7'd20:  fetched = multiply(A_ERROR_IMAG, B_INVERSE, ACC_NONE, 1'b1, K_ONE, S24, R_TEMPORARY, CHECK_NONE)
                     | convert_step(CONVERT_MANTISSA, KIND_ERROR, TO_ERROR_REAL);
      7'd21:  fetched = multiply(A_ERROR_REAL, B_MANTISSA, ACC_STORE, 1'b0, K_ZERO, S24, R_ALPHA, CHECK_NONE)
                     | convert_step(CONVERT_TEMPORARY, KIND_ERROR, TO_ERROR_IMAG);
      7'd22:  fetched = multiply(A_ERROR_IMAG, B_TEMPORARY, ACC_ADD, 1'b0, K_LAMBDA_A, S24, R_ALPHA, CHECK_POSITIVE)
                     | convert_step(CONVERT_MANTISSA, KIND_COEFFICIENT, TO_SCALE_REAL);
      7'd23:  fetched = convert_step(CONVERT_TEMPORARY, KIND_COEFFICIENT, TO_SCALE_IMAG);

      // Next forward-energy reciprocal and extended conversion factor
      7'd25:  fetched = lambda_step(LAM_ALPHA, 1'b1);
      7'd26:  fetched = normalize_step(1'b0);
      7'd27:  fetched = seed_step();
      7'd28:  fetched = newton_first();
      7'd31:  fetched = newton_second();
      7'd34:  fetched = newton_first();
      7'd37:  fetched = newton_second();
      7'd40:  fetched = scale_step(SCALE_RECIP_48);
      7'd41:  fetched = lambda_step(LAM_INVERSE, 1'b1);
      7'd42:  fetched = multiply(A_LAMBDA_A, B_LAMBDA_X, ACC_NONE, 1'b0, K_ZERO, S18, R_TEMPORARY, CHECK_NONE);
      7'd45:  fetched = multiply(A_GAMMA, B_TEMPORARY, ACC_NONE, 1'b0, K_ZERO, S30, R_GAMMA, CHECK_NONE)
                     | finish_step();

      // Backward coupling, conversion factor and its reciprocal
      7'd46:  fetched = multiply(A_ERROR_REAL, B_LAST_REAL, ACC_STORE, 1'b0, K_ZERO, S18, R_TEMPORARY, CHECK_NONE);
      7'd47:  fetched = multiply(A_ERROR_IMAG, B_LAST_IMAG, ACC_ADD, 1'b1, K_ONE, S18, R_TEMPORARY, CHECK_NONE);
      7'd50:  fetched = multiply(A_GAMMA, B_TEMPORARY, ACC_NONE, 1'b1, K_DIVISOR, S30, R_TEMPORARY, CHECK_POSITIVE);
      7'd53:  fetched = normalize_step(1'b1);
      7'd54:  fetched = seed_step();
      7'd55:  fetched = newton_first();
      7'd58:  fetched = newton_second();
      7'd61:  fetched = newton_first();
      7'd64:  fetched = newton_second();
      7'd67:  fetched = scale_step(SCALE_RECIP_54);
      7'd68:  fetched = multiply(A_GAMMA, B_MANTISSA, ACC_NONE, 1'b0, K_ZERO, S24, R_GAMMA, CHECK_GAMMA);

      // Scaled errors, backward energy and the update operands
      7'd71:  fetched = multiply(A_GAMMA, B_ERROR_REAL, ACC_NONE, 1'b0, K_ZERO, S30, R_MANTISSA, CHECK_NONE);
      7'd72:  fetched = multiply(A_GAMMA, B_ERROR_IMAG, ACC_NONE, 1'b0, K_ZERO, S30, R_TEMPORARY, CHECK_NONE)
                     | convert_step(CONVERT_LAST_REAL, KIND_COEFFICIENT, TO_SCALE_REAL);
      7'd73:  fetched = multiply(A_GAMMA, B_EQUAL_REAL, ACC_NONE, 1'b0, K_ZERO, S30, R_EQUAL_REAL, CHECK_NONE)
                     | convert_step(CONVERT_LAST_IMAG, KIND_COEFFICIENT, TO_SCALE_IMAG);
      7'd74:  fetched = multiply(A_GAMMA, B_EQUAL_IMAG, ACC_NONE, 1'b0, K_ZERO, S30, R_EQUAL_IMAG, CHECK_NONE)
                     | convert_step(CONVERT_MANTISSA, KIND_ERROR, TO_ERROR_REAL);
      7'd75:  fetched = multiply(A_ERROR_REAL, B_MANTISSA, ACC_STORE, 1'b0, K_ZERO, S24, R_BETA, CHECK_NONE)
                     | convert_step(CONVERT_TEMPORARY, KIND_ERROR, TO_ERROR_IMAG)
                     | lambda_step(LAM_BETA, 1'b1);
      7'd76:  fetched = multiply(A_ERROR_IMAG, B_TEMPORARY, ACC_ADD, 1'b0, K_LAMBDA_X, S24, R_BETA, CHECK_POSITIVE)
                     | convert_step(CONVERT_EQUAL_REAL, KIND_UPDATE, TO_EQUAL_REAL);
      7'd77:  fetched = convert_step(CONVERT_EQUAL_IMAG, KIND_UPDATE, TO_EQUAL_IMAG) | finish_step();

      // Main tap power, its reciprocal and the normalization factor
      7'd78:  fetched = multiply(A_EQUAL_REAL, B_EQUAL_REAL, ACC_STORE, 1'b0, K_ZERO, S24, R_TEMPORARY, CHECK_NONE);
      7'd79:  fetched = multiply(A_EQUAL_IMAG, B_EQUAL_IMAG, ACC_ADD, 1'b0, K_ZERO, S24, R_TEMPORARY, CHECK_POWER);
      7'd82:  fetched = normalize_step(1'b1);
      7'd83:  fetched = seed_step();
      7'd84:  fetched = newton_first();
      7'd87:  fetched = newton_second();
      7'd90:  fetched = newton_first();
      7'd93:  fetched = newton_second();
      7'd96:  fetched = scale_step(SCALE_RECIP_48);
      7'd97:  fetched = multiply(A_EQUAL_REAL, B_INVERSE, ACC_NONE, 1'b0, K_ZERO, S24, R_ALPHA, CHECK_NONE);
      7'd98:  fetched = multiply(A_EQUAL_IMAG, B_INVERSE, ACC_NONE, 1'b1, K_ONE, S24, R_BETA, CHECK_NONE)
                     | finish_step();

      // One normalized tap
      7'd99:  fetched = multiply(A_ERROR_REAL, B_ALPHA, ACC_STORE, 1'b0, K_ZERO, S24, R_TEMPORARY, CHECK_NONE);
      7'd100: fetched = multiply(A_ERROR_IMAG, B_BETA, ACC_ADD, 1'b1, K_ONE, S24, R_TEMPORARY, CHECK_NONE);
      7'd101: fetched = multiply(A_ERROR_REAL, B_BETA, ACC_STORE, 1'b0, K_ZERO, S24, R_MANTISSA, CHECK_NONE);
      7'd102: fetched = multiply(A_ERROR_IMAG, B_ALPHA, ACC_ADD, 1'b0, K_ZERO, S24, R_MANTISSA, CHECK_NONE);
      7'd103: fetched = convert_step(CONVERT_TEMPORARY, KIND_TAP, TO_TAP_REAL);
      7'd105: fetched = convert_step(CONVERT_MANTISSA, KIND_TAP, TO_TAP_IMAG) | finish_step();
      default: fetched = '0;
    endcase
  end

  // A program starts two cycles after its start command: one to fetch its
  // first step, one in the microcode register
  always_ff @(posedge scalar_clk or negedge rst_n) begin
    if (!rst_n) begin
      program_counter <= '0;
      running         <= 1'b0;
      micro           <= '0;
      micro_valid     <= 1'b0;
    end else begin
      micro_valid <= running;
      micro       <= running ? fetched.micro : '0;
      if (start) begin
        running <= 1'b1;
        case (program_select)
          PROGRAM_INIT:     program_counter <= START_INIT;
          PROGRAM_FORWARD:  program_counter <= START_FORWARD;
          PROGRAM_BACKWARD: program_counter <= START_BACKWARD;
          PROGRAM_MAIN:     program_counter <= START_MAIN;
          default:          program_counter <= START_TAP;
        endcase
      end else if (running) begin
        program_counter <= program_counter + 7'd1;
        running         <= !fetched.finish;
      end
    end
  end

  // ==========================================================================
  // Register file
  // ==========================================================================

  logic signed [31:0] registers [REGISTERS];
  logic signed [31:0] multiplicand;
  logic signed [31:0] multiplier;

  // The selects are held one-hot in the microcode register, so that no
  // decoding sits in front of the multiplier's first stage
  logic [6:0][31:0]  a_sources;
  logic [11:0][31:0] b_sources;

  assign a_sources[A_GAMMA]      = registers[R_GAMMA];
  assign a_sources[A_ERROR_REAL] = registers[R_ERROR_REAL];
  assign a_sources[A_ERROR_IMAG] = registers[R_ERROR_IMAG];
  assign a_sources[A_ESTIMATE]   = registers[R_ESTIMATE];
  assign a_sources[A_LAMBDA_A]   = registers[R_LAMBDA_A];
  assign a_sources[A_EQUAL_REAL] = registers[R_EQUAL_REAL];
  assign a_sources[A_EQUAL_IMAG] = registers[R_EQUAL_IMAG];

  assign b_sources[B_ERROR_REAL] = registers[R_ERROR_REAL];
  assign b_sources[B_ERROR_IMAG] = registers[R_ERROR_IMAG];
  assign b_sources[B_MANTISSA]   = registers[R_MANTISSA];
  assign b_sources[B_TEMPORARY]  = registers[R_TEMPORARY];
  assign b_sources[B_LAMBDA_X]   = registers[R_LAMBDA_X];
  assign b_sources[B_LAST_REAL]  = last[31:0];
  assign b_sources[B_LAST_IMAG]  = last[63:32];
  assign b_sources[B_EQUAL_REAL] = registers[R_EQUAL_REAL];
  assign b_sources[B_EQUAL_IMAG] = registers[R_EQUAL_IMAG];
  assign b_sources[B_INVERSE]    = registers[R_INVERSE];
  assign b_sources[B_ALPHA]      = registers[R_ALPHA];
  assign b_sources[B_BETA]       = registers[R_BETA];

  always_comb begin
    multiplicand = '0;
    multiplier   = '0;
    for (int index = 0; index < 7; index++) begin
      multiplicand = multiplicand | ({32{micro.a_select[index]}} & a_sources[index]);
    end
    for (int index = 0; index < 12; index++) begin
      multiplier = multiplier | ({32{micro.b_select[index]}} & b_sources[index]);
    end
  end

  // ==========================================================================
  // Multiplier and product post-processing
  // ==========================================================================

  // A product issued in cycle c is in the product register in c + 2, and its
  // post-processed value is in the register file from c + 3.
  typedef struct packed {
    logic       valid;
    logic [1:0] accumulate;
    logic       negate;
    logic [2:0] constant;
    logic [1:0] shift;
    logic [3:0] destination;
    logic [1:0] check;
  } post_t;

  post_t              post_first;
  post_t              post_second;
  logic signed [63:0] product;
  logic signed [63:0] accumulator;
  logic signed [66:0] post_sum;
  logic signed [66:0] post_shifted;
  logic signed [66:0] post_constant;
  logic signed [31:0] post_value;
  logic               post_write;

  peqt_scalar_multiplier u_multiplier (
    .clk          (scalar_clk),
    .rst_n        (rst_n),
    .multiplicand (multiplicand),
    .multiplier   (multiplier),
    .product      (product)
  );

  always_ff @(posedge scalar_clk or negedge rst_n) begin
    if (!rst_n) begin
      post_first  <= '0;
      post_second <= '0;
      accumulator <= '0;
    end else begin
      post_first.valid       <= micro.multiply;
      post_first.accumulate  <= micro.accumulate;
      post_first.negate      <= micro.negate;
      post_first.constant    <= micro.constant;
      post_first.shift       <= micro.shift;
      post_first.destination <= micro.destination;
      post_first.check       <= micro.check;
      post_second            <= post_first;
      if (post_second.valid && post_second.accumulate == ACC_STORE) begin
        accumulator <= product;
      end
    end
  end

  always_comb begin
    case (post_second.constant)
      K_ONE:      post_constant = 67'sd1;
      K_LAMBDA_A: post_constant = 67'(registers[R_LAMBDA_A]) <<< 24;
      K_LAMBDA_X: post_constant = 67'(registers[R_LAMBDA_X]) <<< 24;
      K_NEWTON:   post_constant = (67'sd1 <<< 62) + (67'sd1 <<< 31);
      K_DIVISOR:  post_constant = (67'sd1 <<< 60) + (67'sd1 <<< 30);
      default:    post_constant = 67'sd0;
    endcase
    post_sum = (post_second.negate ? ~67'(product) : 67'(product)) + post_constant;
    if (post_second.accumulate == ACC_ADD) begin
      post_sum = post_sum + 67'(accumulator);
    end
    case (post_second.shift)
      S18:     post_shifted = post_sum >>> 18;
      S24:     post_shifted = post_sum >>> 24;
      S30:     post_shifted = post_sum >>> 30;
      default: post_shifted = post_sum >>> 31;
    endcase
    if (post_shifted > 67'sd2147483647) begin
      post_value = 32'sh7fffffff;
    end else if (post_shifted < -67'sd2147483648) begin
      post_value = 32'sh80000000;
    end else begin
      post_value = 32'(post_shifted);
    end
  end

  assign post_write = post_second.valid && post_second.accumulate != ACC_STORE;

  // ==========================================================================
  // Side units: forgetting factor, normalization, seed, final shift
  // ==========================================================================

  logic signed [31:0] lam_input;
  logic signed [31:0] lam_value;
  logic [31:0]        normalize_input;
  logic [4:0]         normalize_top;
  logic [31:0]        normalized;
  logic [4:0]         length;
  logic [31:0]        seed_output;
  logic [31:0]        scale_input;
  logic signed [6:0]  scale_amount;
  logic [62:0]        scale_left;
  logic [31:0]        scale_value;

  always_comb begin
    case (micro.lam_source)
      LAM_ALPHA:   lam_input = registers[R_ALPHA];
      LAM_INVERSE: lam_input = registers[R_INVERSE];
      default:     lam_input = registers[R_BETA];
    endcase
    if (lambda_shift == 4'd0) begin
      lam_value = lam_input;
    end else begin
      lam_value = lam_input - (lam_input >>> lambda_shift);
    end
  end

  // The value is positive and below 2^31; its top bit goes to bit 30
  always_comb begin
    normalize_input = micro.normalize_temporary ? registers[R_TEMPORARY] : registers[R_LAMBDA_X];
    normalize_top   = '0;
    for (int bit_index = 0; bit_index < 31; bit_index++) begin
      if (normalize_input[bit_index]) begin
        normalize_top = 5'(bit_index);
      end
    end
    normalized = normalize_input << (5'd30 - normalize_top);
  end

  always_comb begin
    seed_output = '0;
    for (int index = 0; index < 32; index++) begin
      if (registers[R_MANTISSA][29:25] == 5'(index)) begin
        seed_output = seed_value(index);
      end
    end
  end

  always_comb begin
    case (micro.scale_mode)
      SCALE_ENERGY: begin
        scale_input  = (start_energy == 32'd0) ? 32'd1 : start_energy;
        scale_amount = 7'({rescues, 1'b0});
      end
      SCALE_RECIP_48: begin
        scale_input  = registers[R_ESTIMATE];
        scale_amount = 7'sd18 - 7'(length);
      end
      default: begin
        scale_input  = registers[R_ESTIMATE];
        scale_amount = 7'sd24 - 7'(length);
      end
    endcase
    scale_left = 63'(scale_input) << scale_amount[4:0];
    if (scale_amount < 7'sd0) begin
      scale_value = scale_input >> (-scale_amount);
    end else if (scale_left[62:31] != 32'd0) begin
      scale_value = 32'h7fffffff;
    end else begin
      scale_value = scale_left[31:0];
    end
  end

  // ==========================================================================
  // Conversion to operands and taps
  // ==========================================================================

  logic signed [31:0] convert_input;
  logic signed [32:0] convert_rounded;
  // The rounded 33-bit value shifted right by 8 needs 25 bits, so that the
  // saturation below sees its sign
  logic signed [24:0] convert_shifted;
  logic signed [17:0] convert_value;

  always_comb begin
    case (micro.convert_source)
      CONVERT_MANTISSA:   convert_input = registers[R_MANTISSA];
      CONVERT_TEMPORARY:  convert_input = registers[R_TEMPORARY];
      CONVERT_EQUAL_REAL: convert_input = registers[R_EQUAL_REAL];
      CONVERT_EQUAL_IMAG: convert_input = registers[R_EQUAL_IMAG];
      CONVERT_LAST_REAL:  convert_input = last[31:0];
      default:            convert_input = last[63:32];
    endcase
    if (micro.convert_kind == KIND_COEFFICIENT || micro.convert_kind == KIND_TAP) begin
      convert_rounded = 33'(convert_input) + 33'sd512;
      convert_shifted = 25'(convert_rounded >>> 10);
    end else begin
      convert_rounded = 33'(convert_input) + 33'sd128;
      convert_shifted = 25'(convert_rounded >>> 8);
    end
    if (micro.convert_kind == KIND_TAP) begin
      if (convert_shifted > 25'sd32767) begin
        convert_value = 18'sd32767;
      end else if (convert_shifted < -25'sd32768) begin
        convert_value = -18'sd32768;
      end else begin
        convert_value = 18'(convert_shifted);
      end
    end else if (micro.convert_kind == KIND_UPDATE && !update) begin
      convert_value = '0;
    end else if (convert_shifted > 25'sd131071) begin
      convert_value = 18'sd131071;
    end else if (convert_shifted < -25'sd131072) begin
      convert_value = -18'sd131072;
    end else begin
      convert_value = 18'(convert_shifted);
    end
  end

  always_ff @(posedge scalar_clk or negedge rst_n) begin
    if (!rst_n) begin
      operands      <= '0;
      tap_valid     <= 1'b0;
      tap_imaginary <= 1'b0;
      tap_value     <= '0;
    end else begin
      tap_valid <= micro.convert && micro.convert_kind == KIND_TAP;
      if (micro.convert) begin
        case (micro.convert_target)
          TO_SCALE_REAL: operands[0][17:0]  <= convert_value;
          TO_SCALE_IMAG: operands[0][35:18] <= convert_value;
          TO_ERROR_REAL: operands[1][17:0]  <= convert_value;
          TO_ERROR_IMAG: operands[1][35:18] <= convert_value;
          TO_EQUAL_REAL: operands[2][17:0]  <= convert_value;
          TO_EQUAL_IMAG: operands[2][35:18] <= convert_value;
          default: begin
            tap_imaginary <= micro.convert_target == TO_TAP_IMAG;
            tap_value     <= convert_value[15:0];
          end
        endcase
      end
    end
  end

  // ==========================================================================
  // Reduction across the lanes
  // ==========================================================================

  logic [LANES-1:0][63:0] reduction;
  logic [63:0]            reference;
  logic                   sum_pending;
  logic [2:0]             sum_kind;

  always_ff @(posedge scalar_clk or negedge rst_n) begin
    if (!rst_n) begin
      reduction   <= '0;
      reference   <= '0;
      sum_pending <= 1'b0;
      sum_kind    <= '0;
    end else begin
      sum_pending <= capture;
      if (capture) begin
        reduction <= accumulators;
        sum_kind  <= capture_kind;
        case (capture_kind)
          CAPTURE_FORWARD:   reference <= {32'(signed'(newest[31:16])) <<< 9, 32'(signed'(newest[15:0])) <<< 9};
          CAPTURE_BACKWARD:  reference <= {32'(signed'(oldest[31:16])) <<< 9, 32'(signed'(oldest[15:0])) <<< 9};
          CAPTURE_EQUALIZER: reference <= {desired[1] ? -SYMBOL_LEVEL : SYMBOL_LEVEL,
                                           desired[0] ? -SYMBOL_LEVEL : SYMBOL_LEVEL};
          default:           reference <= '0;
        endcase
      end
    end
  end

  // Lane sums wrap at 32 bits; the errors are the reference minus the sum,
  // saturated
  logic signed [31:0] totals [2];
  logic signed [31:0] sums   [2];

  always_comb begin
    totals[0] = '0;
    totals[1] = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      totals[0] = totals[0] + reduction[lane][31:0];
      totals[1] = totals[1] + reduction[lane][63:32];
    end
    for (int part = 0; part < 2; part++) begin
      logic signed [32:0] difference;
      difference = 33'(signed'(reference[32 * part +: 32])) - 33'(totals[part]);
      if (sum_kind == CAPTURE_VALUE || sum_kind == CAPTURE_MAIN) begin
        sums[part] = totals[part];
      end else if (difference > 33'sd2147483647) begin
        sums[part] = 32'sh7fffffff;
      end else if (difference < -33'sd2147483648) begin
        sums[part] = 32'sh80000000;
      end else begin
        sums[part] = 32'(difference);
      end
    end
  end

  // ==========================================================================
  // Register writes and checks
  // ==========================================================================

  logic sum_to_equalizer;

  assign sum_to_equalizer = sum_kind == CAPTURE_EQUALIZER || sum_kind == CAPTURE_MAIN;

  always_ff @(posedge scalar_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < REGISTERS; index++) begin
        registers[index] <= '0;
      end
      length <= '0;
    end else begin
      if (sum_pending && sum_to_equalizer) begin
        registers[R_EQUAL_REAL] <= sums[0];
        registers[R_EQUAL_IMAG] <= sums[1];
      end
      if (sum_pending && !sum_to_equalizer) begin
        registers[R_ERROR_REAL] <= sums[0];
        registers[R_ERROR_IMAG] <= sums[1];
      end
      if (post_write) begin
        registers[post_second.destination] <= post_value;
      end
      if (micro.lam) begin
        registers[micro.lam_to_x ? R_LAMBDA_X : R_LAMBDA_A] <= lam_value;
      end
      if (micro.normalize) begin
        registers[R_MANTISSA] <= normalized;
        length                <= normalize_top + 5'd1;
      end
      if (micro.seed) begin
        registers[R_ESTIMATE] <= seed_output;
      end
      if (micro.scale) begin
        case (micro.scale_mode)
          SCALE_ENERGY: begin
            registers[R_ALPHA] <= scale_value;
            registers[R_BETA]  <= scale_value;
          end
          SCALE_RECIP_48: registers[R_INVERSE] <= scale_value;
          default:        registers[R_MANTISSA] <= scale_value;
        endcase
      end
      if (micro.gamma_one) begin
        registers[R_GAMMA] <= ONE_Q30;
      end
    end
  end

  always_ff @(posedge scalar_clk or negedge rst_n) begin
    if (!rst_n) begin
      diverged     <= 1'b0;
      main_tap_low <= 1'b0;
    end else if (clear_flags) begin
      diverged     <= 1'b0;
      main_tap_low <= 1'b0;
    end else if (post_write) begin
      case (post_second.check)
        CHECK_POSITIVE: diverged     <= diverged | (post_value <= 32'sd0);
        CHECK_GAMMA:    diverged     <= diverged | (post_value <= 32'sd0) | (post_value > ONE_Q30);
        CHECK_POWER:    main_tap_low <= post_value < 32'sd16384;
        default:        diverged     <= diverged;
      endcase
    end
  end

  // ==========================================================================
  // Clock enable and status
  // ==========================================================================

  assign busy          = running | micro_valid | post_first.valid | post_second.valid;
  assign scalar_enable = start | capture | clear_flags | busy | sum_pending | tap_valid;

endmodule
