// Convergence test, rotation angle and singular values in the extended format.
module svd_rotation #(
  parameter int ADD_STAGES = 3,
  parameter int MUL_STAGES = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             job_start,
  input  logic [63:0]      job_tolerance,
  output logic             tau_ready,
  output logic             busy,
  input  logic [2:0][63:0] norm_value,        // alpha, beta, gamma
  input  logic             norm_final,
  input  logic             norm_full,
  output logic             norm_take,
  input  logic             result_free,
  output logic             deliver_angle,
  output logic             deliver_sigma,
  output logic [63:0]      result_even,       // c, or sigma of the even column
  output logic [63:0]      result_odd,        // s, or sigma of the odd column
  output logic             result_skip
);

  localparam int XW = 66;
  localparam logic [XW-1:0] NAN_X = {1'b0, 13'h1fff, 1'b1, 51'd0};
  localparam logic [XW-1:0] MINUS_ZERO_X = {1'b1, 65'd0};
  localparam logic [63:0] NAN_64 = 64'h7ff8000000000000;
  localparam logic [63:0] ONE_64 = 64'h3ff0000000000000;
  localparam logic [12:0] REBIAS = 13'd3072;

  // SCHEDULE
  // Steps count from the cycle in which a phase issues its first operation. A result is
  // on the unit output ADD_TIME or MUL_TIME cycles after its operands are loaded.
  localparam int ADD_TIME = ADD_STAGES + 1;
  localparam int MUL_TIME = MUL_STAGES + 1;

  localparam int AB_ISSUE = 1;
  localparam int GD_ISSUE = 2;
  localparam int GG_ISSUE = 3;
  localparam int D_READY = ADD_TIME;
  localparam int AB_READY = AB_ISSUE + MUL_TIME;
  localparam int GD_READY = GD_ISSUE + MUL_TIME;
  localparam int GG_READY = GG_ISSUE + MUL_TIME;
  localparam int DD_READY = D_READY + MUL_TIME;
  localparam int TEST_READY = AB_READY + MUL_TIME;
  localparam int FIRST_SUM_READY = DD_READY + ADD_TIME;

  localparam int U_READY = ADD_TIME;
  localparam int UU_READY = U_READY + MUL_TIME;
  localparam int PARK_ISSUE = UU_READY + 1;
  localparam int SECOND_SUM_READY = UU_READY + ADD_TIME;

  localparam int TAU_ISSUE = 2;
  localparam int TAU_READY = TAU_ISSUE + MUL_TIME;

  localparam int LAST_STEP = FIRST_SUM_READY > SECOND_SUM_READY ? FIRST_SUM_READY : SECOND_SUM_READY;
  localparam int STEPS = (LAST_STEP > TAU_READY ? LAST_STEP : TAU_READY) + 1;

  if (D_READY == AB_READY || D_READY <= GG_ISSUE || GD_READY >= DD_READY || GG_READY >= TEST_READY
      || TEST_READY >= FIRST_SUM_READY) begin : g_bad_schedule
    $error("svd_rotation: the operation schedule does not fit these stage counts");
  end

  // CONVERSIONS
  function automatic logic [XW-1:0] widen(input logic [63:0] x);
    if (x[62:52] == 11'd0) begin
      return {x[63], 65'd0};
    end
    if (x[62:52] == 11'h7ff) begin
      return (x[51:0] != 52'd0) ? NAN_X : {x[63], 13'h1fff, 52'd0};
    end
    return {x[63], {2'b00, x[62:52]} + REBIAS, x[51:0]};
  endfunction

  function automatic logic [63:0] narrow(input logic [XW-1:0] x);
    logic [12:0] field;
    field = x[64:52];
    if (field == 13'h1fff) begin
      return (x[51:0] != 52'd0) ? NAN_64 : {x[65], 11'h7ff, 52'd0};
    end
    if (field <= REBIAS) begin
      return {x[65], 63'd0};
    end
    if (field >= REBIAS + 13'd2047) begin
      return {x[65], 11'h7ff, 52'd0};
    end
    return {x[65], 11'(field - REBIAS), x[51:0]};
  endfunction

  function automatic logic [XW-1:0] twice(input logic [XW-1:0] x);
    if (x[64:52] == 13'd0 || x[64:52] == 13'h1fff) begin
      return x;
    end
    return {x[65], x[64:52] + 13'd1, x[51:0]};
  endfunction

  function automatic logic is_nan(input logic [XW-1:0] x);
    return (x[64:52] == 13'h1fff) && (x[51:0] != 52'd0);
  endfunction

  // IEEE a <= b: false with a NaN, and -0 equals +0.
  function automatic logic not_above(input logic [XW-1:0] a, input logic [XW-1:0] b);
    logic zero_a;
    logic zero_b;
    logic minus_a;
    logic minus_b;
    zero_a = a[64:52] == 13'd0;
    zero_b = b[64:52] == 13'd0;
    minus_a = a[65] & ~zero_a;
    minus_b = b[65] & ~zero_b;
    if (is_nan(a) || is_nan(b)) begin
      return 1'b0;
    end
    if (zero_a && zero_b) begin
      return 1'b1;
    end
    if (minus_a != minus_b) begin
      return minus_a;
    end
    if (minus_a) begin
      return (zero_a ? 65'd0 : a[64:0]) >= (zero_b ? 65'd0 : b[64:0]);
    end
    return (zero_a ? 65'd0 : a[64:0]) <= (zero_b ? 65'd0 : b[64:0]);
  endfunction

  // PHASES
  // One-hot, so that each control below is a gate or two behind its registers.
  localparam int IDLE = 0;
  localparam int TAU = 1;           // tau2 after a job start
  localparam int ANGLE = 2;         // test and the first square root's operand
  localparam int WAIT_ROOT = 3;     // R = sqrt(D*D + Gd*Gd)
  localparam int SECOND = 4;        // U and the second square root's operand
  localparam int WAIT_HYP = 5;      // H = sqrt(U*U + Gd*Gd)
  localparam int WAIT_QUOT = 6;     // C = U/H and S = Gd/H
  localparam int SIGMA = 7;         // final pass: both square roots
  localparam int WAIT_SIGMA = 8;
  localparam int PHASES = 9;

  logic [PHASES-1:0] phase;

  function automatic logic [PHASES-1:0] goto(input int index);
    return PHASES'(1) << index;
  endfunction

  logic [STEPS-1:0] step;                    // one-hot, bit k in step k of a phase

  logic [XW-1:0] alpha_x;
  logic [XW-1:0] beta_x;
  logic [XW-1:0] gamma_x;

  assign alpha_x = widen(norm_value[0]);
  assign beta_x = widen(norm_value[1]);
  assign gamma_x = widen(norm_value[2]);

  assign norm_take = phase[IDLE] & norm_full & tau_ready;
  assign busy = ~phase[IDLE];

  // UNITS
  logic [XW-1:0] add_a;
  logic [XW-1:0] add_b;
  logic [XW-1:0] add_y;
  logic [XW-1:0] mul_a;
  logic [XW-1:0] mul_b;
  logic [XW-1:0] mul_y;

  fp_add #(.EXP(13), .STAGES(ADD_STAGES)) u_adder (
    .clk (clk),
    .a   (add_a),
    .b   (add_b),
    .y   (add_y)
  );

  fp_mul #(.EXP(13), .STAGES(MUL_STAGES)) u_multiplier (
    .clk (clk),
    .a   (mul_a),
    .b   (mul_b),
    .y   (mul_y)
  );

  // Unit 0 takes its dividend or radicand straight from the adder output and unit 1 from
  // u_sum, so neither has a select in front of it. Both divide by unit 0's own output.
  logic          root_start;
  logic          root_sqrt;
  logic          root_busy;
  logic          root_done;
  logic [XW-1:0] root_y;
  logic          quot_start;
  logic          quot_sqrt;
  logic          quot_busy;
  logic          quot_done;
  logic [XW-1:0] quot_y;
  logic [XW-1:0] u_sum;

  fp_divsqrt #(.EXP(13)) u_root (
    .clk     (clk),
    .rst_n   (rst_n),
    .start   (root_start),
    .sqrt_op (root_sqrt),
    .a       (add_y),
    .b       (root_y),
    .busy    (root_busy),
    .done    (root_done),
    .y       (root_y)
  );

  fp_divsqrt #(.EXP(13)) u_quot (
    .clk     (clk),
    .rst_n   (rst_n),
    .start   (quot_start),
    .sqrt_op (quot_sqrt),
    .a       (u_sum),
    .b       (root_y),
    .busy    (quot_busy),
    .done    (quot_done),
    .y       (quot_y)
  );

  // CONTROL
  typedef enum logic [2:0] {
    ADD_NONE,
    ADD_DIFF,        // B - A from the norm registers
    ADD_SQUARES,     // product + Gd*Gd
    ADD_U,           // |D| + R
    ADD_PASS_GD,     // Gd + (-0)
    ADD_PASS_ALPHA   // A + (-0) from the norm registers
  } add_op_t;

  typedef enum logic [2:0] {
    MUL_NONE,
    MUL_AB,          // also tau * tau
    MUL_GD,
    MUL_GG,
    MUL_SQUARE,      // adder output squared
    MUL_TEST         // tau2 * A*B
  } mul_op_t;

  add_op_t add_op;
  mul_op_t mul_op;
  logic    take_norms;
  logic    take_tau;
  logic    keep_tau2;
  logic    keep_diff;
  logic    keep_gd_square;
  logic    keep_gg;
  logic    keep_test;
  logic    keep_u;
  logic    take_beta_u;
  logic    deliver;
  logic    skip;
  logic    root_seen;
  logic    quot_seen;
  logic    root_ready;
  logic    quot_ready;
  logic    restart;                          // the next cycle is step 1 of a phase
  logic [PHASES-1:0] phase_next;

  assign root_ready = root_done | root_seen;
  assign quot_ready = quot_done | quot_seen;

  always_comb begin
    add_op = ADD_NONE;
    mul_op = MUL_NONE;
    take_norms = 1'b0;
    take_tau = 1'b0;
    keep_tau2 = 1'b0;
    keep_diff = 1'b0;
    keep_gd_square = 1'b0;
    keep_gg = 1'b0;
    keep_test = 1'b0;
    keep_u = 1'b0;
    take_beta_u = 1'b0;
    root_start = 1'b0;
    root_sqrt = 1'b1;
    quot_start = 1'b0;
    quot_sqrt = 1'b1;
    deliver = 1'b0;
    phase_next = phase;
    restart = 1'b0;

    case (1'b1)
      phase[IDLE]: begin
        if (norm_take) begin
          take_norms = 1'b1;
          if (norm_final) begin
            add_op = ADD_PASS_ALPHA;
            take_beta_u = 1'b1;
            phase_next = goto(SIGMA);
          end else begin
            add_op = ADD_DIFF;
            phase_next = goto(ANGLE);
          end
        end
        restart = 1'b1;
      end

      phase[TAU]: begin
        if (step[1]) begin
          take_tau = 1'b1;
        end
        if (step[TAU_ISSUE]) begin
          mul_op = MUL_AB;
        end
        if (step[TAU_READY]) begin
          keep_tau2 = 1'b1;
          phase_next = goto(IDLE);
        end
      end

      phase[ANGLE]: begin
        if (step[AB_ISSUE]) begin
          mul_op = MUL_AB;
        end
        if (step[GD_ISSUE]) begin
          mul_op = MUL_GD;
        end
        if (step[GG_ISSUE]) begin
          mul_op = MUL_GG;
        end
        if (step[D_READY]) begin
          keep_diff = 1'b1;
          mul_op = MUL_SQUARE;
        end
        if (step[AB_READY]) begin
          mul_op = MUL_TEST;
        end
        if (step[GD_READY]) begin
          keep_gd_square = 1'b1;
        end
        if (step[GG_READY]) begin
          keep_gg = 1'b1;
        end
        if (step[DD_READY]) begin
          add_op = ADD_SQUARES;
        end
        if (step[TEST_READY]) begin
          keep_test = 1'b1;
        end
        if (step[FIRST_SUM_READY]) begin
          if (skip) begin
            phase_next = goto(WAIT_QUOT);
          end else begin
            root_start = 1'b1;
            phase_next = goto(WAIT_ROOT);
          end
        end
      end

      phase[WAIT_ROOT]: begin
        if (root_done) begin
          add_op = ADD_U;
          phase_next = goto(SECOND);
        end
        restart = 1'b1;
      end

      phase[SECOND]: begin
        if (step[U_READY]) begin
          keep_u = 1'b1;
          mul_op = MUL_SQUARE;
        end
        if (step[UU_READY]) begin
          add_op = ADD_SQUARES;
        end
        if (step[PARK_ISSUE]) begin
          add_op = ADD_PASS_GD;
        end
        if (step[SECOND_SUM_READY]) begin
          root_start = 1'b1;
          phase_next = goto(WAIT_HYP);
        end
      end

      // The adder keeps Gd on its output from PARK_ISSUE on, as unit 0's dividend.
      phase[WAIT_HYP]: begin
        if (root_ready && !root_busy && !quot_busy) begin
          root_start = 1'b1;
          root_sqrt = 1'b0;
          quot_start = 1'b1;
          quot_sqrt = 1'b0;
          phase_next = goto(WAIT_QUOT);
        end
      end

      phase[WAIT_QUOT]: begin
        if ((skip || (root_ready && quot_ready)) && result_free) begin
          deliver = 1'b1;
          phase_next = goto(IDLE);
        end
      end

      phase[SIGMA]: begin
        if (step[ADD_TIME]) begin
          root_start = 1'b1;
          quot_start = 1'b1;
          phase_next = goto(WAIT_SIGMA);
        end
      end

      phase[WAIT_SIGMA]: begin
        if (root_ready && quot_ready && result_free) begin
          deliver = 1'b1;
          phase_next = goto(IDLE);
        end
      end

      default: begin
        phase_next = goto(IDLE);
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= goto(IDLE);
      step <= '0;
      tau_ready <= 1'b0;
    end else if (job_start) begin
      phase <= goto(TAU);
      step <= STEPS'(2);
      tau_ready <= 1'b0;
    end else begin
      phase <= phase_next;
      step <= restart ? STEPS'(2) : {step[STEPS-2:0], 1'b0};
      if (keep_tau2) begin
        tau_ready <= 1'b1;
      end
    end
  end

  // A done pulse is remembered until the phase that waits for it has used it.
  always_ff @(posedge clk) begin
    if (!rst_n || job_start) begin
      root_seen <= 1'b0;
      quot_seen <= 1'b0;
    end else begin
      root_seen <= (root_seen | root_done) & ~root_start & ~deliver;
      quot_seen <= (quot_seen | quot_done) & ~quot_start & ~deliver;
    end
  end

  // OPERANDS AND KEPT VALUES
  logic [XW-1:0] alpha_keep;
  logic [XW-1:0] beta_keep;
  logic [XW-1:0] gamma_keep;
  logic [XW-1:0] gamma_twice;
  logic [XW-1:0] tau2;
  logic [XW-1:0] diff;
  logic [XW-1:0] gd_square;
  logic [XW-1:0] gg;
  logic [XW-1:0] tau_x;

  assign tau_x = widen(job_tolerance);

  always_ff @(posedge clk) begin
    if (take_norms) begin
      alpha_keep <= alpha_x;
      beta_keep <= beta_x;
      gamma_keep <= gamma_x;
      gamma_twice <= twice(gamma_x);
    end else if (take_tau) begin
      alpha_keep <= tau_x;
      beta_keep <= tau_x;
    end
    if (keep_tau2) begin
      tau2 <= mul_y;
    end
    if (keep_diff) begin
      diff <= add_y;
    end
    if (keep_gd_square) begin
      gd_square <= mul_y;
    end
    if (keep_gg) begin
      gg <= mul_y;
    end
    if (keep_u) begin
      u_sum <= add_y;
    end else if (take_beta_u) begin
      u_sum <= beta_x;
    end
  end

  always_ff @(posedge clk) begin
    if (take_norms) begin
      skip <= 1'b0;
    end else if (keep_test) begin
      skip <= not_above(gg, mul_y);
    end
  end

  always_ff @(posedge clk) begin
    case (add_op)
      ADD_DIFF: begin
        add_a <= beta_x;
        add_b <= {~alpha_x[XW-1], alpha_x[XW-2:0]};
      end
      ADD_SQUARES: begin
        add_a <= mul_y;
        add_b <= gd_square;
      end
      ADD_U: begin
        add_a <= {1'b0, diff[XW-2:0]};
        add_b <= root_y;
      end
      ADD_PASS_GD: begin
        add_a <= gamma_twice;
        add_b <= MINUS_ZERO_X;
      end
      ADD_PASS_ALPHA: begin
        add_a <= alpha_x;
        add_b <= MINUS_ZERO_X;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    case (mul_op)
      MUL_AB: begin
        mul_a <= alpha_keep;
        mul_b <= beta_keep;
      end
      MUL_GD: begin
        mul_a <= gamma_twice;
        mul_b <= gamma_twice;
      end
      MUL_GG: begin
        mul_a <= gamma_keep;
        mul_b <= gamma_keep;
      end
      MUL_SQUARE: begin
        mul_a <= add_y;
        mul_b <= add_y;
      end
      MUL_TEST: begin
        mul_a <= tau2;
        mul_b <= mul_y;
      end
      default: begin
      end
    endcase
  end

  // RESULTS
  // S changes sign when D is below zero (not -0) and S is not NaN.
  logic          diff_negative;
  logic [XW-1:0] sine_x;

  assign diff_negative = diff[XW-1] & (diff[64:52] != 13'd0) & ~is_nan(diff);
  assign sine_x = {root_y[XW-1] ^ (diff_negative & ~is_nan(root_y)), root_y[XW-2:0]};

  assign deliver_angle = deliver & phase[WAIT_QUOT];
  assign deliver_sigma = deliver & phase[WAIT_SIGMA];

  always_ff @(posedge clk) begin
    if (deliver_sigma) begin
      result_even <= narrow(root_y);
      result_odd <= narrow(quot_y);
      result_skip <= 1'b0;
    end else if (deliver_angle) begin
      result_even <= skip ? ONE_64 : narrow(quot_y);
      result_odd <= skip ? 64'd0 : narrow(sine_x);
      result_skip <= skip;
    end
  end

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

  // CHECKS
  property root_start_when_idle;
    @(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      root_start |-> !root_busy;
  endproperty
  assert property (root_start_when_idle);

  property quot_start_when_idle;
    @(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      quot_start |-> !quot_busy;
  endproperty
  assert property (quot_start_when_idle);

  // A quotient arrives together with the root, while the result registers are free, and is
  // delivered in the cycle of its done pulse, so quot_seen never rises. Mutant 102 survives on
  // this (doc/verification.rst); the check fails if the schedule lets a done pulse wait.
  property quot_done_meets_free_result;
    @(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      quot_done |-> result_free && deliver;
  endproperty
  quot_done_check: assert property (quot_done_meets_free_result);

endmodule
