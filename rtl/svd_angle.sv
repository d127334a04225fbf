// Norm accumulators, shared tree adder and rotation unit of the core.
module svd_angle #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   job_start,
  input  logic [63:0]            job_tolerance,
  output logic                   pair_ready,
  input  logic                   pair_start,
  input  logic                   pair_final,
  input  logic [5:0]             pair_words,
  input  logic [LANES-1:0]       norm_valid,
  input  logic [LANES-1:0][1:0]  norm_acc,
  input  logic [LANES-1:0][2:0]  norm_slot,
  input  logic [LANES-1:0]       norm_first,
  input  logic [LANES-1:0]       norm_last,
  input  logic [LANES-1:0][63:0] norm_value,
  output logic                   angle_valid,
  output logic                   angle_skip,
  output logic [63:0]            angle_cosine,
  output logic [63:0]            angle_sine,
  input  logic                   angle_taken,
  output logic                   sigma_valid,
  output logic [63:0]            sigma_even,
  output logic [63:0]            sigma_odd,
  input  logic                   sigma_taken,
  output logic                   norm_error
);

  // Pair starts need no spacing beyond pair_ready.
  localparam int MIN_PAIR_CYCLES = 1;

  localparam int ACCS = 3;
  localparam int ACC_STAGES = 3;
  localparam int TREE_STAGES = 3;
  localparam int ROTATION_ADD_STAGES = 3;
  localparam int ROTATION_MUL_STAGES = 4;

  // CLOCK GATES
  logic sums_clk;
  logic sums_enable;
  logic rotation_clk;
  logic rotation_enable;
  logic pairs_waiting;
  logic norm_full;
  logic rotation_busy;

  assign sums_enable = pair_start | job_start | pairs_waiting | norm_full;
  assign rotation_enable = job_start | rotation_busy | norm_full;

  clock_gate u_sums_gate (
    .clk         (clk),
    .enable      (sums_enable | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (sums_clk)
  );

  clock_gate u_rotation_gate (
    .clk         (clk),
    .enable      (rotation_enable | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (rotation_clk)
  );

  // LANES TO ACCUMULATORS
  logic [ACCS-1:0]       acc_valid;
  logic [ACCS-1:0][2:0]  acc_slot;
  logic [ACCS-1:0]       acc_first;
  logic [ACCS-1:0]       acc_last;
  logic [ACCS-1:0][63:0] acc_value;

  always_comb begin
    for (int z = 0; z < ACCS; z++) begin
      acc_valid[z] = 1'b0;
      acc_slot[z] = '0;
      acc_first[z] = 1'b0;
      acc_last[z] = 1'b0;
      acc_value[z] = '0;
      for (int l = 0; l < LANES; l++) begin
        if (norm_valid[l] && norm_acc[l] == 2'(z)) begin
          acc_valid[z] = 1'b1;
          acc_slot[z] |= norm_slot[l];
          acc_first[z] |= norm_first[l];
          acc_last[z] |= norm_last[l];
          acc_value[z] |= norm_value[l];
        end
      end
    end
  end

  // ACCUMULATORS AND TREE
  logic [ACCS-1:0][5:0][63:0] slot_value;
  logic [ACCS-1:0][5:0]       slot_ready;
  logic [ACCS-1:0][5:0]       slot_release;

  for (genvar z = 0; z < ACCS; z++) begin : g_acc
    svd_accumulator #(.STAGES(ACC_STAGES)) u_accumulator (
      .clk          (sums_clk),
      .rst_n        (rst_n),
      .clear        (job_start),
      .in_valid     (acc_valid[z]),
      .in_slot      (acc_slot[z]),
      .in_first     (acc_first[z]),
      .in_last      (acc_last[z]),
      .in_value     (acc_value[z]),
      .tree_value   (slot_value[z]),
      .tree_ready   (slot_ready[z]),
      .tree_release (slot_release[z])
    );
  end

  logic                  pair_open;
  logic [ACCS-1:0][63:0] norms;
  logic                  norm_final;
  logic                  norm_take;
  logic                  norm_filled;
  logic                  norm_bad;

  svd_tree #(.STAGES(TREE_STAGES)) u_tree (
    .clk           (sums_clk),
    .rst_n         (rst_n),
    .clear         (job_start),
    .pair_start    (pair_start),
    .pair_words    (pair_words),
    .pair_final    (pair_final),
    .pair_open     (pair_open),
    .pairs_waiting (pairs_waiting),
    .slot_value    (slot_value),
    .slot_ready    (slot_ready),
    .slot_release  (slot_release),
    .norm_value    (norms),
    .norm_final    (norm_final),
    .norm_full     (norm_full),
    .norm_take     (norm_take),
    .norm_filled   (norm_filled),
    .norm_bad      (norm_bad)
  );

  // ROTATION UNIT
  logic tau_ready;
  logic result_free;
  logic deliver_angle;
  logic deliver_sigma;
  logic [63:0] result_even;
  logic [63:0] result_odd;
  logic result_skip;

  svd_rotation #(
    .ADD_STAGES (ROTATION_ADD_STAGES),
    .MUL_STAGES (ROTATION_MUL_STAGES)
  ) u_rotation (
    .clk           (rotation_clk),
    .rst_n         (rst_n),
    .job_start     (job_start),
    .job_tolerance (job_tolerance),
    .tau_ready     (tau_ready),
    .busy          (rotation_busy),
    .norm_value    (norms),
    .norm_final    (norm_final),
    .norm_full     (norm_full),
    .norm_take     (norm_take),
    .result_free   (result_free),
    .deliver_angle (deliver_angle),
    .deliver_sigma (deliver_sigma),
    .result_even   (result_even),
    .result_odd    (result_odd),
    .result_skip   (result_skip)
  );

  // pair_ready is registered, so the sequencer's start decision has a full cycle. Only a
  // pair start or a job start can close pair_open or clear tau_ready, and both are masked
  // here, so the registered copy is never late in the unsafe direction.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_ready <= 1'b0;
    end else begin
      pair_ready <= pair_open & tau_ready & ~pair_start & ~job_start;
    end
  end

  // RESULTS
  // Angles and singular values share one pair of result registers, since a final pass
  // never overlaps the rotations of the last step.
  assign result_free = ~angle_valid & ~sigma_valid;
  assign angle_skip = result_skip;
  assign angle_cosine = result_even;
  assign angle_sine = result_odd;
  assign sigma_even = result_even;
  assign sigma_odd = result_odd;

  always_ff @(posedge clk) begin
    if (!rst_n || job_start) begin
      angle_valid <= 1'b0;
      sigma_valid <= 1'b0;
      norm_error <= 1'b0;
    end else begin
      if (deliver_angle) begin
        angle_valid <= 1'b1;
      end else if (angle_taken) begin
        angle_valid <= 1'b0;
      end
      if (deliver_sigma) begin
        sigma_valid <= 1'b1;
      end else if (sigma_taken) begin
        sigma_valid <= 1'b0;
      end
      norm_error <= norm_filled & norm_bad;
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
  property start_when_ready;
    @(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      pair_start |-> pair_ready && pair_words != 6'd0 && pair_words <= 6'd32;
  endproperty
  assert property (start_when_ready);

  logic [ACCS-1:0]  acc_claims_double;
  logic [LANES-1:0] lane_acc_unknown;

  always_comb begin
    for (int z = 0; z < ACCS; z++) begin
      acc_claims_double[z] = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        for (int k = l + 1; k < LANES; k++) begin
          if (norm_valid[l] && norm_valid[k] && norm_acc[l] == 2'(z) && norm_acc[k] == 2'(z)) begin
            acc_claims_double[z] = 1'b1;
          end
        end
      end
    end
    for (int l = 0; l < LANES; l++) begin
      lane_acc_unknown[l] = norm_valid[l] && norm_acc[l] == 2'd3;
    end
  end

  property one_input_per_accumulator;
    @(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      acc_claims_double == '0 && lane_acc_unknown == '0;
  endproperty
  assert property (one_input_per_accumulator);

  property angle_taken_when_valid;
    @(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      angle_taken |-> angle_valid;
  endproperty
  assert property (angle_taken_when_valid);

  property sigma_taken_when_valid;
    @(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      sigma_taken |-> sigma_valid;
  endproperty
  assert property (sigma_taken_when_valid);

endmodule
