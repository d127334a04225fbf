// Pipelined floating-point adder with round to nearest even and flush to zero.
module fp_add #(
  parameter int EXP = 11,
  parameter int STAGES = 3
) (
  input  logic            clk,
  input  logic [EXP+52:0] a,
  input  logic [EXP+52:0] b,
  output logic [EXP+52:0] y
);

  localparam int LATENCY = STAGES;

  localparam int FRAME = 56;        // significand, guard, round and sticky
  localparam int MAX_SHIFT = 63;

  // Registered boundaries for each supported depth
  localparam bit CUT_PICK = STAGES >= 5;
  localparam bit CUT_NORM = STAGES >= 4;

  if (STAGES < 3 || STAGES > 5) begin : g_bad_stages
    $error("fp_add supports STAGES 3 to 5");
  end

  function automatic logic [5:0] lowest_one(logic [52:0] value);
    logic [5:0] place;
    place = 6'd52;
    for (int i = 52; i >= 0; i--) begin
      if (value[i]) begin
        place = 6'(i);
      end
    end
    return place;
  endfunction

  function automatic logic [5:0] leading_zeros(logic [FRAME:0] value);
    logic [5:0] count;
    count = 6'(FRAME + 1);
    for (int i = 0; i <= FRAME; i++) begin
      if (value[i]) begin
        count = 6'(FRAME - i);
      end
    end
    return count;
  endfunction

  // BOUNDARY TYPES
  typedef struct packed {
    logic [52:0]    larger;         // significand with hidden bit
    logic [52:0]    smaller;
    logic [EXP-1:0] exponent;       // of the larger operand
    logic [EXP-1:0] distance;       // exponent difference
    logic [5:0]     lowest;         // lowest one of the smaller significand
    logic           smaller_zero;
    logic           sign;
    logic           subtract;
    logic           nan;
    logic           inf;
    logic           inf_sign;
  } pick_t;

  typedef struct packed {
    logic [52:0]      larger;
    logic [FRAME-1:0] smaller;      // aligned, sticky in bit 0
    logic [EXP-1:0] exponent;
    logic           sign;
    logic           subtract;
    logic           nan;
    logic           inf;
    logic           inf_sign;
  } align_t;

  typedef struct packed {
    logic [FRAME:0] sum;
    logic [5:0]     zeros;
    logic [EXP-1:0] exponent;
    logic           sign;
    logic           subtract;
    logic           nan;
    logic           inf;
    logic           inf_sign;
  } sum_t;

  typedef struct packed {
    logic [51:0]    fraction;
    logic           round;
    logic [EXP+1:0] exponent;       // two's complement, before the rounding carry
    logic           sign;
    logic           zero;
    logic           zero_sign;
    logic           nan;
    logic           inf;
    logic           inf_sign;
  } norm_t;

  // UNPACK
  logic           sign_a, sign_b;
  logic [EXP-1:0] exp_a, exp_b;
  logic [51:0]    frac_a, frac_b;
  logic           zero_a, zero_b;
  logic           inf_a, inf_b;
  logic           nan_a, nan_b;
  logic [52:0]    sig_a, sig_b;
  logic [5:0]     lowest_a, lowest_b;

  assign {sign_a, exp_a, frac_a} = a;
  assign {sign_b, exp_b, frac_b} = b;

  assign zero_a = exp_a == '0;
  assign zero_b = exp_b == '0;
  assign inf_a = &exp_a & ~|frac_a;
  assign inf_b = &exp_b & ~|frac_b;
  assign nan_a = &exp_a & |frac_a;
  assign nan_b = &exp_b & |frac_b;

  // Subnormal inputs count as zero
  assign sig_a = zero_a ? '0 : {1'b1, frac_a};
  assign sig_b = zero_b ? '0 : {1'b1, frac_b};
  assign lowest_a = lowest_one({1'b1, frac_a});
  assign lowest_b = lowest_one({1'b1, frac_b});

  // STAGE A1: ORDER BY MAGNITUDE
  pick_t pick_d, pick_q;
  logic  a_larger;

  // The order is taken on the raw words, so it does not wait for the zero
  // test. Subnormal fractions then take part, which only picks between two
  // zero significands.
  assign a_larger = a[EXP+51:0] >= b[EXP+51:0];

  always_comb begin
    if (a_larger) begin
      pick_d.larger = sig_a;
      pick_d.smaller = sig_b;
      pick_d.exponent = exp_a;
      pick_d.distance = exp_a - exp_b;
      pick_d.lowest = lowest_b;
      pick_d.smaller_zero = zero_b;
      pick_d.sign = sign_a;
    end else begin
      pick_d.larger = sig_b;
      pick_d.smaller = sig_a;
      pick_d.exponent = exp_b;
      pick_d.distance = exp_b - exp_a;
      pick_d.lowest = lowest_a;
      pick_d.smaller_zero = zero_a;
      pick_d.sign = sign_b;
    end
    pick_d.subtract = sign_a ^ sign_b;
    pick_d.nan = nan_a | nan_b | inf_a & inf_b & (sign_a ^ sign_b);
    pick_d.inf = (inf_a | inf_b) & ~pick_d.nan;
    pick_d.inf_sign = inf_a ? sign_a : sign_b;
  end

  if (CUT_PICK) begin : g_pick_reg
    always_ff @(posedge clk) begin
      pick_q <= pick_d;
    end
  end else begin : g_pick_wire
    assign pick_q = pick_d;
  end

  // STAGE A2: ALIGN
  align_t           align_d, align_q;
  logic [5:0]       shift;
  logic [FRAME-1:0] smaller_frame;
  logic             sticky;

  assign shift = pick_q.distance > EXP'(MAX_SHIFT) ? 6'(MAX_SHIFT) : pick_q.distance[5:0];
  assign smaller_frame = {pick_q.smaller, 3'b000};

  // A one is shifted out exactly when the lowest one of the frame lies below
  // the shift, which a compare of the counts shows before the shifter ends.
  assign sticky = ~pick_q.smaller_zero & (7'(pick_q.lowest) + 7'd3 < 7'(shift));

  always_comb begin
    align_d.larger = pick_q.larger;
    align_d.smaller = smaller_frame >> shift;
    align_d.smaller[0] = align_d.smaller[0] | sticky;
    align_d.exponent = pick_q.exponent;
    align_d.sign = pick_q.sign;
    align_d.subtract = pick_q.subtract;
    align_d.nan = pick_q.nan;
    align_d.inf = pick_q.inf;
    align_d.inf_sign = pick_q.inf_sign;
  end

  always_ff @(posedge clk) begin
    align_q <= align_d;
  end

  // STAGE B: ADD
  // The larger magnitude comes first, so a difference is never negative.
  sum_t           sum_d, sum_q;
  logic [FRAME:0] larger_frame;
  logic [FRAME:0] smaller_term;

  assign larger_frame = {1'b0, align_q.larger, 3'b000};
  assign smaller_term = {1'b0, align_q.smaller} ^ {(FRAME+1){align_q.subtract}};

  always_comb begin
    sum_d.sum = larger_frame + smaller_term + (FRAME+1)'(align_q.subtract);
    sum_d.zeros = leading_zeros(sum_d.sum);
    sum_d.exponent = align_q.exponent;
    sum_d.sign = align_q.sign;
    sum_d.subtract = align_q.subtract;
    sum_d.nan = align_q.nan;
    sum_d.inf = align_q.inf;
    sum_d.inf_sign = align_q.inf_sign;
  end

  always_ff @(posedge clk) begin
    sum_q <= sum_d;
  end

  // STAGE C1: NORMALIZE
  // The leading one lands on bit 56; bit 55 of the sum is the weight of the
  // larger operand's hidden bit, so the exponent is e + 1 - zeros.
  norm_t          norm_d, norm_q;
  logic [FRAME:0] normal;

  assign normal = sum_q.sum << sum_q.zeros;

  always_comb begin
    norm_d.fraction = normal[FRAME-1:4];
    norm_d.round = normal[3] & (|normal[2:0] | normal[4]);
    norm_d.exponent = (EXP+2)'(sum_q.exponent) + (EXP+2)'(1) - (EXP+2)'(sum_q.zeros);
    norm_d.sign = sum_q.sign;
    norm_d.zero = ~normal[FRAME];
    norm_d.zero_sign = sum_q.sign & ~sum_q.subtract;
    norm_d.nan = sum_q.nan;
    norm_d.inf = sum_q.inf;
    norm_d.inf_sign = sum_q.inf_sign;
  end

  if (CUT_NORM) begin : g_norm_reg
    always_ff @(posedge clk) begin
      norm_q <= norm_d;
    end
  end else begin : g_norm_wire
    assign norm_q = norm_d;
  end

  // STAGE C2: ROUND AND PACK
  logic [52:0]    rounded;
  logic [EXP+1:0] exponent;
  logic           overflow;
  logic           underflow;

  assign rounded = {1'b0, norm_q.fraction} + 53'(norm_q.round);
  assign exponent = norm_q.exponent + (EXP+2)'(rounded[52]);
  assign overflow = ~exponent[EXP+1] & (exponent[EXP] | &exponent[EXP-1:0]);
  assign underflow = exponent[EXP+1] | exponent == '0;

  always_ff @(posedge clk) begin
    if (norm_q.nan) begin
      y <= {1'b0, {EXP{1'b1}}, 1'b1, 51'b0};
    end else if (norm_q.inf) begin
      y <= {norm_q.inf_sign, {EXP{1'b1}}, 52'b0};
    end else if (norm_q.zero) begin
      y <= {norm_q.zero_sign, {EXP{1'b0}}, 52'b0};
    end else if (overflow) begin
      y <= {norm_q.sign, {EXP{1'b1}}, 52'b0};
    end else if (underflow) begin
      y <= {norm_q.sign, {EXP{1'b0}}, 52'b0};
    end else begin
      y <= {norm_q.sign, exponent[EXP-1:0], rounded[51:0]};
    end
  end

endmodule
