// Divide and square root on a shared radix-16 digit recurrence with a fixed latency.
module fp_divsqrt #(parameter int EXP = 13) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            start,
  input  logic            sqrt_op,
  input  logic [EXP+52:0] a,
  input  logic [EXP+52:0] b,
  output logic            busy,
  output logic            done,
  output logic [EXP+52:0] y
);

  localparam int LATENCY = 16;              // start edge to done edge
  localparam int WIDTH = EXP + 53;
  localparam int BIAS = 2 ** (EXP - 1) - 1;
  localparam int LAST_STEP = 14;            // two digits per step

  localparam int PLUS_TWO = 0;
  localparam int PLUS_ONE = 1;
  localparam int ZERO = 2;
  localparam int MINUS_ONE = 3;
  localparam int MINUS_TWO = 4;

  // Negated selection constants for a divisor or root in [8+i, 9+i)/16
  function automatic logic [31:0] limits_for(input logic [2:0] interval);
    logic [7:0] step;
    logic [7:0] outer;
    logic [7:0] inner_up;
    logic [7:0] inner_down;
    step = 8'(interval) * 8'd3;
    outer = 8'd25 + step;
    inner_up = (interval < 3'd5) ? 8'd9 : 8'd11;
    inner_down = (interval < 3'd5) ? 8'd10 : 8'd12;
    return {-outer, -inner_up, inner_down, outer};
  endfunction

  // CONTROL
  logic [4:0] phase;
  logic       accept;
  logic       setup;
  logic       iterate;
  logic       finish;

  assign accept = start & ~busy;
  assign setup = busy & (phase == 5'd0);
  assign iterate = busy & (phase >= 5'd1) & (phase <= 5'(LAST_STEP));
  assign finish = busy & (phase == 5'(LATENCY - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      phase <= '0;
    end else begin
      done <= finish;
      if (accept) begin
        busy <= 1'b1;
        phase <= '0;
      end else if (busy) begin
        phase <= phase + 5'd1;
        if (finish) begin
          busy <= 1'b0;
        end
      end
    end
  end

  // OPERANDS
  logic [WIDTH-1:0] operand_a;
  logic [WIDTH-1:0] operand_b;
  logic             root;                   // square root in progress
  logic [5:0]       root_copy;              // equal to root, one copy for each group of selects

  // Loaded in every idle cycle to keep the start input off the operand enables.
  // The operation selects some 700 multiplexers on the recurrence, so its
  // register is copied and each copy drives one group of them.
  always_ff @(posedge clk) begin
    if (!busy) begin
      operand_a <= a;
      operand_b <= b;
      root <= sqrt_op;
      root_copy <= {6{sqrt_op}};
    end
  end

  // UNPACK
  logic           sign_a;
  logic           sign_b;
  logic [EXP-1:0] exp_a;
  logic [EXP-1:0] exp_b;
  logic [51:0]    fraction_a;
  logic [51:0]    fraction_b;
  logic           zero_a;
  logic           zero_b;
  logic           inf_a;
  logic           inf_b;
  logic           nan_a;
  logic           nan_b;

  assign {sign_a, exp_a, fraction_a} = operand_a;
  assign {sign_b, exp_b, fraction_b} = operand_b;

  assign zero_a = (exp_a == '0);
  assign zero_b = (exp_b == '0);
  assign inf_a = (&exp_a) & (fraction_a == '0);
  assign inf_b = (&exp_b) & (fraction_b == '0);
  assign nan_a = (&exp_a) & (fraction_a != '0);
  assign nan_b = (&exp_b) & (fraction_b != '0);

  // SPECIAL RESULTS
  logic nan_result;
  logic inf_result;
  logic zero_result;
  logic sign_result;

  always_comb begin
    if (root) begin
      nan_result = nan_a | (sign_a & ~zero_a);
      inf_result = inf_a;
      zero_result = zero_a;
      sign_result = sign_a;
    end else begin
      nan_result = nan_a | nan_b | (zero_a & zero_b) | (inf_a & inf_b);
      inf_result = inf_a | zero_b;
      zero_result = zero_a | inf_b;
      sign_result = sign_a ^ sign_b;
    end
  end

  // EXPONENT BEFORE NORMALIZATION
  // The division adds its bias one cycle later.
  logic [EXP+1:0] exponent_start;

  always_comb begin
    if (root) begin
      exponent_start = ({2'b00, exp_a} + (EXP + 2)'(BIAS)) >> 1;
    end else begin
      exponent_start = {2'b00, exp_a} - {2'b00, exp_b};
    end
  end

  // RECURRENCE START
  // The division starts from x/4 against d, both scaled into [1/2, 1). The square
  // root starts two digits in, from S[2] = k/16 looked up on the top bits of x, with
  // the residual 8x - 8 S[2]^2 left in carry-save form.
  logic [52:0] significand_a;
  logic [61:0] radicand;
  logic [6:0]  radicand_top;
  logic [4:0]  first_root;
  logic [4:0]  first_root_minus;
  logic [8:0]  first_square;
  logic [2:0]  root_interval;
  logic [2:0]  root_minus_interval;
  logic [61:0] sum_start;
  logic [61:0] carry_start;
  logic [61:0] quotient_start;
  logic [61:0] quotient_minus_start;
  logic [14:0] place_start;
  logic [31:0] limits_start;
  logic [31:0] limits_minus_start;

  assign significand_a = {1'b1, fraction_a};

  // x = m/4 for an odd biased exponent
  assign radicand = exp_a[0] ? {2'b00, significand_a, 7'd0} : {1'b0, significand_a, 8'd0};
  assign radicand_top = radicand[60:54];

  // first two root digits
  always_comb begin
    first_root = 5'd8;
    first_root = first_root + 5'(radicand_top >= 7'd37);
    first_root = first_root + 5'(radicand_top >= 7'd46);
    first_root = first_root + 5'(radicand_top >= 7'd56);
    first_root = first_root + 5'(radicand_top >= 7'd68);
    first_root = first_root + 5'(radicand_top >= 7'd80);
    first_root = first_root + 5'(radicand_top >= 7'd93);
    first_root = first_root + 5'(radicand_top >= 7'd107);
    first_root = first_root + 5'(radicand_top >= 7'd122);
  end

  assign first_root_minus = first_root - 5'd1;
  assign first_square = 9'(first_root) * 9'(first_root);
  assign root_interval = first_root[4] ? 3'd7 : first_root[2:0];
  assign root_minus_interval = first_root_minus[2:0];

  always_comb begin
    if (root) begin
      sum_start = radicand << 3;
      carry_start = {6'(-first_square[5:0]), 56'd0};
      quotient_start = {first_root, 57'd0};
      quotient_minus_start = {first_root_minus, 57'd0};
      place_start = 15'd1 << 13;
      limits_start = limits_for(root_interval);
      limits_minus_start = limits_for(root_minus_interval);
    end else begin
      sum_start = {3'b000, significand_a, 6'd0};
      carry_start = '0;
      quotient_start = '0;
      quotient_minus_start = {1'b1, 61'd0};
      place_start = 15'd1 << 14;
      limits_start = limits_for(fraction_b[51:49]);
      limits_minus_start = limits_for(fraction_b[51:49]);
    end
  end

  // RECURRENCE STATE
  // The residual w holds bits 2^0 (sign) to 2^-61 and is kept modulo 2. The square
  // root residual is halved to let both operations share one selection table. The
  // quotient or root is built in place, one digit at a time at the one-hot position.
  logic [61:0] residual_sum;
  logic [61:0] residual_carry;
  logic [61:3] carry_high;
  logic        carry_low;
  logic [61:0] quotient;
  logic [61:0] quotient_minus;
  logic [14:0] place;                       // one-hot step position, 4k+2 in the residual
  logic [61:0] position;                    // one-hot at 2^-(2j+3) for the first digit of a step
  logic [51:0] divisor;                     // fraction, the leading one is implied
  logic [31:0] limits;                      // for the root S[j]
  logic [31:0] limits_minus;                // for S[j] - 4^-j

  // The two lowest carries before the shift by two are always zero.
  assign residual_carry = {carry_high, 2'b00, carry_low};

  always_comb begin
    position = '0;
    for (int k = 0; k < 15; k++) begin
      position[4 * k + 2] = place[k];
    end
  end

  // FIRST DIGIT
  logic [4:0]  digit_first;
  logic [61:0] divisor_one;
  logic [61:0] divisor_two;
  logic [61:0] shifted_sum;
  logic [61:0] shifted_carry;
  logic [61:0] root_first [5];
  logic [61:0] divisor_first [5];
  logic [61:0] addend_first [5];
  logic [61:0] chosen_first;
  logic [61:0] middle_sum;
  logic [61:0] middle_carry;
  logic [61:0] middle_quotient;
  logic [61:0] middle_quotient_minus;
  logic [61:0] position_second;

  fp_divsqrt_select u_select_first (
    .sum_top   (residual_sum[61:54]),
    .carry_top (residual_carry[61:54]),
    .limits    (limits),
    .digit     (digit_first)
  );

  assign divisor_one = {2'b01, divisor, 8'd0};
  assign divisor_two = {1'b1, divisor, 9'd0};
  assign shifted_sum = residual_sum << 2;
  assign shifted_carry = residual_carry << 2;
  assign position_second = position >> 2;

  // multiples for each digit
  always_comb begin
    root_first[PLUS_ONE] = ~(quotient | position);
    root_first[PLUS_TWO] = ~((quotient | (position << 1)) << 1);
    root_first[MINUS_ONE] = quotient_minus | position | (position << 1) | (position << 2);
    root_first[MINUS_TWO] = (quotient_minus | (position << 1) | (position << 2)) << 1;
    root_first[ZERO] = '0;
    divisor_first[PLUS_ONE] = ~divisor_one;
    divisor_first[PLUS_TWO] = ~divisor_two;
    divisor_first[MINUS_ONE] = divisor_one;
    divisor_first[MINUS_TWO] = divisor_two;
    divisor_first[ZERO] = '0;
  end

  always_comb begin
    for (int c = 0; c < 5; c++) begin
      addend_first[c] = root_copy[c / 3] ? root_first[c] : divisor_first[c];
    end
  end

  always_comb begin
    chosen_first = '0;
    for (int c = 0; c < 5; c++) begin
      chosen_first = chosen_first | (addend_first[c] & {62{digit_first[c]}});
    end
  end

  // carry-save step
  assign middle_sum = shifted_sum ^ shifted_carry ^ chosen_first;
  assign middle_carry[61:1] = (shifted_sum[60:0] & shifted_carry[60:0])
                            | (shifted_sum[60:0] & chosen_first[60:0])
                            | (shifted_carry[60:0] & chosen_first[60:0]);
  assign middle_carry[0] = digit_first[PLUS_ONE] | digit_first[PLUS_TWO];

  // quotient and quotient less one unit
  always_comb begin
    if (digit_first[MINUS_ONE] | digit_first[MINUS_TWO]) begin
      middle_quotient = quotient_minus;
    end else begin
      middle_quotient = quotient;
    end
    if (digit_first[PLUS_ONE] | digit_first[MINUS_ONE]) begin
      middle_quotient = middle_quotient | (position << 1);
    end
    if (digit_first[PLUS_TWO] | digit_first[MINUS_ONE] | digit_first[MINUS_TWO]) begin
      middle_quotient = middle_quotient | (position << 2);
    end

    if (digit_first[PLUS_ONE] | digit_first[PLUS_TWO]) begin
      middle_quotient_minus = quotient;
    end else begin
      middle_quotient_minus = quotient_minus;
    end
    if (digit_first[PLUS_TWO] | digit_first[ZERO] | digit_first[MINUS_TWO]) begin
      middle_quotient_minus = middle_quotient_minus | (position << 1);
    end
    if (digit_first[ZERO] | digit_first[MINUS_ONE]) begin
      middle_quotient_minus = middle_quotient_minus | (position << 2);
    end
  end

  // SECOND DIGIT, ONE GUESS FOR EACH FIRST DIGIT
  // Each operation guesses from its own multiples. The operation select then acts on
  // five digits instead of the wide multiples, which keeps it off the critical path.
  logic [4:0]  root_guess [5];
  logic [4:0]  divisor_guess [5];
  logic [4:0]  digit_guess [5];
  logic [4:0]  digit_second;

  for (genvar c = 0; c < 5; c++) begin : g_guess
    logic [7:0] root_sum;
    logic [7:0] root_carry;
    logic [7:0] divisor_sum;
    logic [7:0] divisor_carry;

    assign root_sum = shifted_sum[61:54] ^ shifted_carry[61:54] ^ root_first[c][61:54];
    assign root_carry = (shifted_sum[60:53] & shifted_carry[60:53])
                      | (shifted_sum[60:53] & root_first[c][60:53])
                      | (shifted_carry[60:53] & root_first[c][60:53]);
    assign divisor_sum = shifted_sum[61:54] ^ shifted_carry[61:54] ^ divisor_first[c][61:54];
    assign divisor_carry = (shifted_sum[60:53] & shifted_carry[60:53])
                         | (shifted_sum[60:53] & divisor_first[c][60:53])
                         | (shifted_carry[60:53] & divisor_first[c][60:53]);

    fp_divsqrt_select u_select_root (
      .sum_top   (root_sum),
      .carry_top (root_carry),
      .limits    ((c == MINUS_ONE || c == MINUS_TWO) ? limits_minus : limits),
      .digit     (root_guess[c])
    );

    fp_divsqrt_select u_select_divisor (
      .sum_top   (divisor_sum),
      .carry_top (divisor_carry),
      .limits    (limits),
      .digit     (divisor_guess[c])
    );

    assign digit_guess[c] = root_copy[2] ? root_guess[c] : divisor_guess[c];
  end

  always_comb begin
    digit_second = '0;
    for (int c = 0; c < 5; c++) begin
      digit_second = digit_second | (digit_guess[c] & {5{digit_first[c]}});
    end
  end

  // SECOND ITERATION
  logic [61:0] addend_second [5];
  logic [61:0] chosen_second;
  logic [61:0] middle_sum_shifted;
  logic [61:0] middle_carry_shifted;
  logic [61:0] next_sum;
  logic [61:0] next_carry;
  logic [61:0] next_quotient;
  logic [61:0] next_quotient_minus;
  logic        root_kept;
  logic        root_minus_kept;

  always_comb begin
    if (root_copy[3]) begin
      addend_second[PLUS_ONE] = ~(middle_quotient | position_second);
      addend_second[PLUS_TWO] = ~((middle_quotient | (position_second << 1)) << 1);
    end else begin
      addend_second[PLUS_ONE] = ~divisor_one;
      addend_second[PLUS_TWO] = ~divisor_two;
    end
    if (root_copy[4]) begin
      addend_second[MINUS_ONE] = middle_quotient_minus | position_second | (position_second << 1) | (position_second << 2);
      addend_second[MINUS_TWO] = (middle_quotient_minus | (position_second << 1) | (position_second << 2)) << 1;
    end else begin
      addend_second[MINUS_ONE] = divisor_one;
      addend_second[MINUS_TWO] = divisor_two;
    end
    addend_second[ZERO] = '0;
  end

  always_comb begin
    chosen_second = '0;
    for (int c = 0; c < 5; c++) begin
      chosen_second = chosen_second | (addend_second[c] & {62{digit_second[c]}});
    end
  end

  // carry-save step
  assign middle_sum_shifted = middle_sum << 2;
  assign middle_carry_shifted = middle_carry << 2;
  assign next_sum = middle_sum_shifted ^ middle_carry_shifted ^ chosen_second;
  assign next_carry[61:1] = (middle_sum_shifted[60:0] & middle_carry_shifted[60:0])
                          | (middle_sum_shifted[60:0] & chosen_second[60:0])
                          | (middle_carry_shifted[60:0] & chosen_second[60:0]);
  assign next_carry[0] = digit_second[PLUS_ONE] | digit_second[PLUS_TWO];

  // quotient and quotient less one unit
  always_comb begin
    if (digit_second[MINUS_ONE] | digit_second[MINUS_TWO]) begin
      next_quotient = middle_quotient_minus;
    end else begin
      next_quotient = middle_quotient;
    end
    if (digit_second[PLUS_ONE] | digit_second[MINUS_ONE]) begin
      next_quotient = next_quotient | (position >> 1);
    end
    if (digit_second[PLUS_TWO] | digit_second[MINUS_ONE] | digit_second[MINUS_TWO]) begin
      next_quotient = next_quotient | position;
    end

    if (digit_second[PLUS_ONE] | digit_second[PLUS_TWO]) begin
      next_quotient_minus = middle_quotient;
    end else begin
      next_quotient_minus = middle_quotient_minus;
    end
    if (digit_second[PLUS_TWO] | digit_second[ZERO] | digit_second[MINUS_TWO]) begin
      next_quotient_minus = next_quotient_minus | (position >> 1);
    end
    if (digit_second[ZERO] | digit_second[MINUS_ONE]) begin
      next_quotient_minus = next_quotient_minus | position;
    end
  end

  // The top bits of S[j+2] and S[j+2] - 4^-(j+2) equal those of S[j] or of S[j] - 4^-j.
  // The next constants are therefore picked from the current pair, not looked up again.
  assign root_kept = digit_first[PLUS_ONE] | digit_first[PLUS_TWO]
                   | (digit_first[ZERO] & ~digit_second[MINUS_ONE] & ~digit_second[MINUS_TWO]);
  assign root_minus_kept = digit_first[PLUS_ONE] | digit_first[PLUS_TWO]
                         | (digit_first[ZERO] & (digit_second[PLUS_ONE] | digit_second[PLUS_TWO]));

  always_ff @(posedge clk) begin
    if (setup) begin
      residual_sum <= sum_start;
      {carry_high, carry_low} <= {carry_start[61:3], carry_start[0]};
      quotient <= quotient_start;
      quotient_minus <= quotient_minus_start;
      place <= place_start;
      divisor <= fraction_b;
      limits <= limits_start;
      limits_minus <= limits_minus_start;
    end else if (iterate) begin
      residual_sum <= next_sum;
      {carry_high, carry_low} <= {next_carry[61:3], next_carry[0]};
      quotient <= next_quotient;
      quotient_minus <= next_quotient_minus;
      place <= place >> 1;
      limits <= root_kept ? limits : limits_minus;
      limits_minus <= root_minus_kept ? limits : limits_minus;
    end
  end

  // SPECIAL CASES AND EXPONENT, HELD TO THE END
  logic           special;
  logic           nan_held;
  logic           inf_held;
  logic           sign_held;
  logic [EXP+1:0] exponent;

  always_ff @(posedge clk) begin
    if (setup) begin
      special <= nan_result | inf_result | zero_result;
      nan_held <= nan_result;
      inf_held <= inf_result;
      sign_held <= sign_result;
      exponent <= exponent_start;
    end else if (busy && phase == 5'd1 && !root) begin
      exponent <= exponent + (EXP + 2)'(BIAS);
    end
  end

  // ROUNDING
  // Division leaves x/(4d) in (1/8, 1/2) with bits down to 2^-56, the square root
  // leaves S in [1/2, 1) with bits down to 2^-60. The quotient and the one below it
  // are both rounded while the remainder sign settles, and a negative remainder
  // takes the lower one. A quotient or root of 53-bit significands is never exactly
  // halfway between two results, nor within half a unit below a power of two. No
  // sticky bit is kept, and the increment never carries out of the significand.
  function automatic logic [1:0] range_flags(input logic [EXP+1:0] biased);
    logic overflow;
    logic underflow;
    overflow = ~biased[EXP+1] & (biased[EXP] | (&biased[EXP-1:0]));
    underflow = biased[EXP+1] | (biased == '0);
    return {overflow, underflow};
  endfunction

  function automatic logic [WIDTH-1:0] rounded_result(input logic [61:0] value);
    logic           normalized;             // quotient in [1/4, 1/2) or a root
    logic [52:0]    kept;
    logic           round_bit;
    logic [52:0]    rounded;
    logic [EXP+1:0] biased;
    logic [1:0]     flags;
    if (root_copy[5]) begin
      {normalized, kept, round_bit} = {1'b1, value[60:8], value[7]};
    end else if (value[59]) begin
      {normalized, kept, round_bit} = {1'b1, value[59:7], value[6]};
    end else begin
      {normalized, kept, round_bit} = {1'b0, value[58:6], value[5]};
    end

    rounded = kept + 53'(round_bit);
    biased = normalized ? exponent : exponent - 1'b1;
    flags = range_flags(biased);

    // flush and overflow
    if (flags[1]) begin
      return {sign_held, {EXP{1'b1}}, 52'd0};
    end else if (flags[0]) begin
      return {sign_held, {EXP{1'b0}}, 52'd0};
    end
    return {sign_held, biased[EXP-1:0], rounded[51:0]};
  endfunction

  logic [61:0]      remainder;
  logic [WIDTH-1:0] result;

  assign remainder = residual_sum + residual_carry;

  // special values first
  always_comb begin
    if (special && nan_held) begin
      result = {1'b0, {EXP{1'b1}}, 1'b1, 51'd0};
    end else if (special && inf_held) begin
      result = {sign_held, {EXP{1'b1}}, 52'd0};
    end else if (special) begin
      result = {sign_held, {EXP{1'b0}}, 52'd0};
    end else if (remainder[61]) begin
      result = rounded_result(quotient_minus);
    end else begin
      result = rounded_result(quotient);
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      y <= result;
    end
  end

  // RESIDUAL BOUND
  // Simulation check of the recurrence invariant before each step, |w| <= 2/3 d for
  // division and |w - 2/9 4^-j| <= 2/3 S[j] for the square root. A wrong selection
  // constant breaks it long before a result shows the error.
  function automatic logic residual_bounded();
    logic [61:0]        total;
    logic signed [71:0] residual;
    logic signed [71:0] limit;
    logic signed [71:0] offset;
    total = residual_sum + residual_carry;
    residual = {{10{total[61]}}, total};
    if (root) begin
      offset = 72'sd1 <<< (62 - 4 * int'(phase));
      residual = 9 * residual - offset;
      limit = 6 * {10'd0, quotient};
    end else begin
      residual = 3 * residual;
      limit = 2 * {11'd1, divisor, 8'd0};
    end
    if (residual < 0) begin
      residual = -residual;
    end
    return residual <= limit;
  endfunction

  // FIRST RESET
  // The checks wait for the domain's first reset, since the flops hold power-up values until
  // then, and rest while rst_n is low. A reset counts once rst_n has been low for eight edges
  // in a row: power-up values in reset_sync hold it low for four edges at most, and a reset of
  // the interface's minimum length (40 ns) for more than fifty. Synthesis drops the assertion
  // below with its action, and the two variables with it.
  int unsigned reset_edges = 0;
  bit          reset_seen = 1'b0;

  assert property (@(posedge clk) 1'b1) begin
    reset_edges = rst_n === 1'b0 ? reset_edges + 1 : 0;
    reset_seen = reset_seen || reset_edges >= 8;
  end

  always_ff @(posedge clk) begin
    if (reset_seen && rst_n === 1'b1 && busy && phase >= 5'd1 && phase <= 5'(LAST_STEP + 1)) begin
      assert (residual_bounded()) else $fatal(1, "fp_divsqrt: residual out of bound in step %0d", phase);
    end
  end

endmodule
