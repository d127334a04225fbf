// Pipelined floating-point multiplier with round to nearest even and flush to zero.
module fp_mul #(
  parameter int EXP = 11,
  parameter int STAGES = 4
) (
  input  logic            clk,
  input  logic [EXP+52:0] a,
  input  logic [EXP+52:0] b,
  output logic [EXP+52:0] y
);

  localparam int LATENCY = STAGES;

  localparam int BIAS = 2 ** (EXP - 1) - 1;
  localparam int WIDTH = 106;       // full significand product
  localparam int ROWS = 27;         // radix-4 digits of a 53-bit multiplier
  localparam int LEVELS = 7;        // 3:2 levels from 27 rows down to 2
  localparam int SPLIT_LEVEL = 4;   // rows registered at the end of the first stage
  localparam int TREE_LEVEL = 3;    // rows registered at five stages

  // Registered boundaries for each supported depth. Three stages add both
  // halves of the product in one stage.
  localparam bit CUT_TREE = STAGES >= 5;
  localparam bit CUT_HIGH = STAGES >= 4;

  if (STAGES < 3 || STAGES > 5) begin : g_bad_stages
    $error("fp_mul supports STAGES 3 to 5");
  end

  // TREE SHAPE
  function automatic int rows_at(int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  localparam int SPLIT_ROWS = rows_at(SPLIT_LEVEL);
  localparam int TREE_ROWS = rows_at(TREE_LEVEL);

  // Bits of a tree row that can change (live) and the value of the others.
  // Registered rows are masked with it, so that flops of constant bits have
  // no reader and go in synthesis. The first loop must follow g_row.
  typedef struct packed {
    logic [WIDTH-1:0] live;
    logic [WIDTH-1:0] ones;
  } shape_t;

  function automatic shape_t row_shape(int level, int index);
    logic [WIDTH-1:0] live [ROWS];
    logic [WIDTH-1:0] ones [ROWS];
    logic [WIDTH-1:0] next_live [ROWS];
    logic [WIDTH-1:0] next_ones [ROWS];
    logic [WIDTH-1:0] zero_x, zero_y, zero_z;
    logic [WIDTH-1:0] one_x, one_y, one_z;
    logic [WIDTH-1:0] zero_carry, one_carry;
    shape_t           shape;
    int               count;
    int               groups;

    for (int i = 0; i < ROWS; i++) begin
      live[i] = WIDTH'({54{1'b1}}) << (2 * i);
      ones[i] = '0;
      if (i == 0) begin
        live[i] = live[i] | WIDTH'(3'b111) << 54;
      end else if (i < ROWS - 1) begin
        live[i] = live[i] | WIDTH'(1) << (2 * i + 54);
        ones[i] = WIDTH'(1) << (2 * i + 55);
      end
      if (i > 0) begin
        live[i] = live[i] | WIDTH'(1) << (2 * i - 2);
      end
    end

    count = ROWS;
    for (int l = 0; l < level; l++) begin
      groups = count / 3;
      for (int g = 0; g < groups; g++) begin
        zero_x = ~live[3*g] & ~ones[3*g];
        zero_y = ~live[3*g+1] & ~ones[3*g+1];
        zero_z = ~live[3*g+2] & ~ones[3*g+2];
        one_x = ~live[3*g] & ones[3*g];
        one_y = ~live[3*g+1] & ones[3*g+1];
        one_z = ~live[3*g+2] & ones[3*g+2];
        zero_carry = zero_x & zero_y | zero_x & zero_z | zero_y & zero_z;
        one_carry = one_x & one_y | one_x & one_z | one_y & one_z;
        next_live[2*g] = live[3*g] | live[3*g+1] | live[3*g+2];
        next_ones[2*g] = ~next_live[2*g] & (ones[3*g] ^ ones[3*g+1] ^ ones[3*g+2]);
        next_live[2*g+1] = ~(zero_carry | one_carry) << 1;
        next_ones[2*g+1] = one_carry << 1;
      end
      for (int r = 3 * groups; r < count; r++) begin
        next_live[r-groups] = live[r];
        next_ones[r-groups] = ones[r];
      end
      count = 2 * groups + count % 3;
      for (int r = 0; r < count; r++) begin
        live[r] = next_live[r];
        ones[r] = next_ones[r];
      end
    end

    shape.live = live[index];
    shape.ones = ones[index];
    return shape;
  endfunction

  // One 3:2 level adds rows in groups of three, in order, and passes the
  // rest. Rows past the count stay zero.
  typedef logic [WIDTH-1:0] row_set_t [ROWS];

  function automatic row_set_t compress(row_set_t rows, int from_level, int to_level);
    row_set_t next;
    int       count;
    int       groups;

    count = rows_at(from_level);
    for (int l = from_level; l < to_level; l++) begin
      groups = count / 3;
      for (int r = 0; r < ROWS; r++) begin
        next[r] = '0;
      end
      for (int g = 0; g < groups; g++) begin
        next[2*g] = rows[3*g] ^ rows[3*g+1] ^ rows[3*g+2];
        next[2*g+1] = (rows[3*g] & rows[3*g+1] | rows[3*g] & rows[3*g+2] | rows[3*g+1] & rows[3*g+2]) << 1;
      end
      for (int r = 3 * groups; r < count; r++) begin
        next[r-groups] = rows[r];
      end
      count = 2 * groups + count % 3;
      rows = next;
    end
    return rows;
  endfunction

  // BOUNDARY TYPES
  typedef struct packed {
    logic [EXP+1:0]   exponent;     // ea + eb - bias, two's complement
    logic             sign;
    logic             nan;
    logic             inf;
    logic             zero;
  } side_t;

  typedef struct packed {
    logic [52:0]      sum;          // bits 105:53 of both rows
    logic [52:0]      carry;
    logic             carry_in;     // carry out of bits 52:0
    logic             bit52;
    logic             bit51;
    logic             sticky;       // OR of bits 50:0
    side_t            side;
  } high_t;

  typedef struct packed {
    logic [51:0]      fraction;
    logic             round;
    side_t            side;
  } round_t;

  // UNPACK
  logic           sign_a, sign_b;
  logic [EXP-1:0] exp_a, exp_b;
  logic [51:0]    frac_a, frac_b;
  logic           zero_a, zero_b;
  logic           inf_a, inf_b;
  logic           nan_a, nan_b;

  assign {sign_a, exp_a, frac_a} = a;
  assign {sign_b, exp_b, frac_b} = b;

  assign zero_a = exp_a == '0;
  assign zero_b = exp_b == '0;
  assign inf_a = &exp_a & ~|frac_a;
  assign inf_b = &exp_b & ~|frac_b;
  assign nan_a = &exp_a & |frac_a;
  assign nan_b = &exp_b & |frac_b;

  // RESULT CLASS
  side_t side_d;

  always_comb begin
    side_d.exponent = (EXP+2)'(exp_a) + (EXP+2)'(exp_b) - (EXP+2)'(BIAS);
    side_d.sign = sign_a ^ sign_b;
    side_d.nan = nan_a | nan_b | inf_a & zero_b | zero_a & inf_b;
    side_d.inf = (inf_a | inf_b) & ~side_d.nan;
    side_d.zero = (zero_a | zero_b) & ~side_d.nan & ~side_d.inf;
  end

  // BOOTH DIGITS
  // Subnormal and special inputs still run through the array with a hidden
  // one; their result is replaced at the end. A negative digit selects the
  // complemented multiplicand directly, so no XOR follows the select.
  logic [53:0]     multiplicand;
  logic [53:0]     multiplicand_x2;
  logic [54:0]     multiplier;      // bit k+1 holds multiplier bit k
  logic [ROWS-1:0] digit_neg;
  logic [53:0]     partial [ROWS];

  assign multiplicand = {2'b01, frac_a};
  assign multiplicand_x2 = {1'b1, frac_a, 1'b0};
  assign multiplier = {2'b01, frac_b, 1'b0};

  for (genvar i = 0; i < ROWS; i++) begin : g_digit
    logic [2:0] group;
    logic       one, two;
    logic       plus_one, minus_one, plus_two, minus_two;

    assign group = multiplier[2*i+2:2*i];
    assign one = group[1] ^ group[0];
    assign two = group == 3'b100 || group == 3'b011;
    assign digit_neg[i] = group[2] & ~(group[1] & group[0]);
    assign plus_one = one & ~digit_neg[i];
    assign minus_one = one & digit_neg[i];
    assign plus_two = two & ~digit_neg[i];
    assign minus_two = two & digit_neg[i];
    assign partial[i] = {54{plus_one}} & multiplicand | {54{minus_one}} & ~multiplicand
                      | {54{plus_two}} & multiplicand_x2 | {54{minus_two}} & ~multiplicand_x2;
  end

  // PARTIAL PRODUCT ROWS
  // Sign extension is folded into constant ones above each row, and the +1
  // of a negative row sits in the free low bits of the next row.
  row_set_t booth_rows;

  for (genvar i = 0; i < ROWS; i++) begin : g_row
    logic [WIDTH-1:0] sign_bits;
    logic [WIDTH-1:0] carry_bit;

    if (i == 0) begin : g_first
      assign sign_bits = WIDTH'({~digit_neg[0], digit_neg[0], digit_neg[0]}) << 54;
    end else if (i < ROWS - 1) begin : g_middle
      assign sign_bits = WIDTH'({1'b1, ~digit_neg[i]}) << (2 * i + 54);
    end else begin : g_last
      assign sign_bits = '0;
    end

    if (i == 0) begin : g_no_carry
      assign carry_bit = '0;
    end else begin : g_carry
      assign carry_bit = WIDTH'(digit_neg[i-1]) << (2 * i - 2);
    end

    assign booth_rows[i] = WIDTH'(partial[i]) << (2 * i) | sign_bits | carry_bit;
  end

  // STAGE A: BOOTH ROWS AND TREE
  row_set_t tree_d, tree_source, split_d, split_source;
  logic [WIDTH-1:0] tree_rows [TREE_ROWS];
  logic [WIDTH-1:0] split_rows [SPLIT_ROWS];
  side_t            tree_side, split_side;

  assign tree_d = compress(booth_rows, 0, TREE_LEVEL);

  if (CUT_TREE) begin : g_tree_reg
    always_ff @(posedge clk) begin
      for (int r = 0; r < TREE_ROWS; r++) begin
        tree_rows[r] <= tree_d[r];
      end
      tree_side <= side_d;
    end
  end else begin : g_tree_wire
    for (genvar r = 0; r < TREE_ROWS; r++) begin : g_row
      assign tree_rows[r] = tree_d[r];
    end
    assign tree_side = side_d;
  end

  for (genvar r = 0; r < ROWS; r++) begin : g_tree_source
    localparam shape_t SHAPE = row_shape(TREE_LEVEL, r);
    if (r < TREE_ROWS) begin : g_row
      assign tree_source[r] = tree_rows[r] & SHAPE.live | SHAPE.ones;
    end else begin : g_unused
      assign tree_source[r] = '0;
    end
  end

  assign split_d = compress(tree_source, TREE_LEVEL, SPLIT_LEVEL);

  always_ff @(posedge clk) begin
    for (int r = 0; r < SPLIT_ROWS; r++) begin
      split_rows[r] <= split_d[r];
    end
    split_side <= tree_side;
  end

  for (genvar r = 0; r < ROWS; r++) begin : g_split_source
    localparam shape_t SHAPE = row_shape(SPLIT_LEVEL, r);
    if (r < SPLIT_ROWS) begin : g_row
      assign split_source[r] = split_rows[r] & SHAPE.live | SHAPE.ones;
    end else begin : g_unused
      assign split_source[r] = '0;
    end
  end

  // STAGE B: LAST LEVEL AND LOW HALF ADD
  high_t            high_d, high_q;
  row_set_t         final_rows;
  logic [WIDTH-1:0] sum_row, carry_row;
  logic [53:0]      low_sum;
  logic [50:0]      low_nonzero;

  assign final_rows = compress(split_source, SPLIT_LEVEL, LEVELS);
  assign sum_row = final_rows[0];
  assign carry_row = final_rows[1];
  assign low_sum = {1'b0, sum_row[52:0]} + {1'b0, carry_row[52:0]};

  // The low 51 bits of the sum are zero exactly when every bit of sum XOR
  // carry equals the OR of the bit pair below it, so the sticky bit skips
  // the carry chain.
  assign low_nonzero = sum_row[50:0] ^ carry_row[50:0] ^ {sum_row[49:0] | carry_row[49:0], 1'b0};

  always_comb begin
    high_d.sum = sum_row[105:53];
    high_d.carry = carry_row[105:53];
    high_d.carry_in = low_sum[53];
    high_d.bit52 = low_sum[52];
    high_d.bit51 = low_sum[51];
    high_d.sticky = |low_nonzero;
    high_d.side = split_side;
  end

  if (CUT_HIGH) begin : g_high_reg
    always_ff @(posedge clk) begin
      high_q <= high_d;
    end
  end else begin : g_high_wire
    assign high_q = high_d;
  end

  // STAGE C: HIGH HALF ADD AND NORMALIZE
  round_t      round_d, round_q;
  logic [52:0] high_sum;
  logic        top;
  logic        guard;
  logic        sticky;
  logic        lsb;

  assign high_sum = high_q.sum + high_q.carry + 53'(high_q.carry_in);
  assign top = high_sum[52];

  always_comb begin
    if (top) begin
      round_d.fraction = high_sum[51:0];
      guard = high_q.bit52;
      sticky = high_q.bit51 | high_q.sticky;
      lsb = high_sum[0];
    end else begin
      round_d.fraction = {high_sum[50:0], high_q.bit52};
      guard = high_q.bit51;
      sticky = high_q.sticky;
      lsb = high_q.bit52;
    end
    round_d.round = guard & (sticky | lsb);
    round_d.side = high_q.side;
    round_d.side.exponent = high_q.side.exponent + (EXP+2)'(top);
  end

  always_ff @(posedge clk) begin
    round_q <= round_d;
  end

  // STAGE D: ROUND AND PACK
  logic [52:0]    rounded;
  logic [EXP+1:0] exponent;
  logic           overflow;
  logic           underflow;

  assign rounded = {1'b0, round_q.fraction} + 53'(round_q.round);
  assign exponent = round_q.side.exponent + (EXP+2)'(rounded[52]);
  assign overflow = ~exponent[EXP+1] & (exponent[EXP] | &exponent[EXP-1:0]);
  assign underflow = exponent[EXP+1] | exponent == '0;

  always_ff @(posedge clk) begin
    if (round_q.side.nan) begin
      y <= {1'b0, {EXP{1'b1}}, 1'b1, 51'b0};
    end else if (round_q.side.inf || !round_q.side.zero && overflow) begin
      y <= {round_q.side.sign, {EXP{1'b1}}, 52'b0};
    end else if (round_q.side.zero || underflow) begin
      y <= {round_q.side.sign, {EXP{1'b0}}, 52'b0};
    end else begin
      y <= {round_q.side.sign, exponent[EXP-1:0], rounded[51:0]};
    end
  end

endmodule
