// Shared tree adder for the three accumulators, with the pair queue and the norm registers.
module svd_tree #(
  parameter int STAGES = 3
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  clear,
  input  logic                  pair_start,
  input  logic [5:0]            pair_words,
  input  logic                  pair_final,
  output logic                  pair_open,       // another norm pass may start
  output logic                  pairs_waiting,   // a started pair has not reached the norm registers
  input  logic [2:0][5:0][63:0] slot_value,      // [accumulator][slot]
  input  logic [2:0][5:0]       slot_ready,
  output logic [2:0][5:0]       slot_release,
  output logic [2:0][63:0]      norm_value,      // alpha, beta, gamma
  output logic                  norm_final,
  output logic                  norm_full,
  input  logic                  norm_take,
  output logic                  norm_filled,     // the norm registers fill at this edge
  output logic                  norm_bad         // with norm_filled: a norm is infinite or NaN
);

  localparam int ACCS = 3;
  localparam int PAIRS = 3;
  localparam int SOURCES = 16;
  localparam int SLICE_BITS = 11;
  localparam int SLICES = (64 + SLICE_BITS - 1) / SLICE_BITS;
  localparam int LONG_PASS_WORDS = 12;

  // Operand sources: 0-8 tree registers (accumulator * 3 + pair), 9-11 partial[z][0] or
  // partial[z][1], 12-14 partial[z][2] on the b side only, 15 the adder output.
  localparam int FROM_PARTIAL = 9;
  localparam int FROM_THIRD = 12;
  localparam int FROM_SUM = 15;

  if (STAGES < 2) begin : g_short_adder
    $error("svd_tree: the bypass needs an adder of two or more stages");
  end

  // PAIR QUEUE
  logic [1:0]      queue_count;
  logic [1:0][5:0] queue_words;
  logic [1:0]      queue_final;
  logic            complete;
  logic            queue_slot;

  assign queue_slot = (queue_count - {1'b0, complete}) != 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + {1'b0, pair_start} - {1'b0, complete};
    end
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      queue_words[0] <= queue_words[1];
      queue_final[0] <= queue_final[1];
    end
    if (pair_start) begin
      queue_words[queue_slot] <= pair_words;
      queue_final[queue_slot] <= pair_final;
    end
  end

  // PAIR STATE
  logic                       active;
  logic [5:0]                 present;
  logic [ACCS-1:0][PAIRS-1:0] picked_first;
  logic [ACCS-1:0][PAIRS-1:0] have_first;
  logic [ACCS-1:0]            picked_second;
  logic [ACCS-1:0]            have_second;
  logic [ACCS-1:0]            picked_final;
  logic [ACCS-1:0]            have_final;
  logic                       bad;
  logic                       activate;
  logic                       head_read;

  assign activate = ~active & (queue_count != 2'd0) & (~norm_full | norm_take);
  assign head_read = active & (&picked_first);

  // A pass of twelve or more words writes no tree register in its first fourteen cycles,
  // which covers the reads of the pair ahead of it, so it may start while the tree is busy.
  assign pair_open = (queue_count == 2'd0)
                   | ((queue_count == 2'd1) & (head_read | (active & (queue_words[0] >= 6'(LONG_PASS_WORDS)))));
  assign pairs_waiting = queue_count != 2'd0;

  // ADDER PIPELINE TAGS
  // Stage 0 travels with the operands, stage STAGES with the sum.
  logic [STAGES:0]      tag_valid;
  logic [STAGES:0][1:0] tag_level;                 // 0: slot pair, 1: second level, 2: final
  logic [STAGES:0][1:0] tag_acc;
  logic [STAGES:0][1:0] tag_pair;
  logic [63:0]          sum;

  logic [ACCS-1:0][PAIRS-1:0] first_now;
  logic [ACCS-1:0][PAIRS-1:0] first_next;
  logic [ACCS-1:0]            second_now;
  logic [ACCS-1:0]            second_next;
  logic [ACCS-1:0]            final_now;

  always_comb begin
    for (int z = 0; z < ACCS; z++) begin
      for (int q = 0; q < PAIRS; q++) begin
        first_now[z][q] = tag_valid[STAGES] & (tag_level[STAGES] == 2'd0)
                        & (tag_acc[STAGES] == 2'(z)) & (tag_pair[STAGES] == 2'(q));
        first_next[z][q] = tag_valid[STAGES-1] & (tag_level[STAGES-1] == 2'd0)
                         & (tag_acc[STAGES-1] == 2'(z)) & (tag_pair[STAGES-1] == 2'(q));
      end
      second_now[z] = tag_valid[STAGES] & (tag_level[STAGES] == 2'd1) & (tag_acc[STAGES] == 2'(z));
      second_next[z] = tag_valid[STAGES-1] & (tag_level[STAGES-1] == 2'd1) & (tag_acc[STAGES-1] == 2'(z));
      final_now[z] = tag_valid[STAGES] & (tag_level[STAGES] == 2'd2) & (tag_acc[STAGES] == 2'(z));
    end
  end

  assign complete = active & (&(have_final | final_now));

  // PICK
  // One add is picked per cycle, and its operands are selected in the next cycle. An
  // operand that leaves the adder in that cycle is taken from the adder output.
  logic [ACCS-1:0][5:0]       slot_ok;
  logic [ACCS-1:0][PAIRS-1:0] ready_first;
  logic [ACCS-1:0]            ready_second;
  logic [ACCS-1:0]            ready_final;
  logic [ACCS-1:0][PAIRS-1:0] pick_first;
  logic [ACCS-1:0]            pick_second;
  logic [ACCS-1:0]            pick_final;
  logic                       found;
  logic [SOURCES-1:0]         select_a;
  logic [SOURCES-1:0]         select_b;
  logic                       pick_valid;
  logic [1:0]                 pick_level;
  logic [1:0]                 pick_acc;
  logic [1:0]                 pick_pair;

  always_comb begin
    for (int z = 0; z < ACCS; z++) begin
      for (int x = 0; x < 6; x++) begin
        slot_ok[z][x] = slot_ready[z][x] | ~present[x];
      end
      for (int q = 0; q < PAIRS; q++) begin
        ready_first[z][q] = active & ~picked_first[z][q] & slot_ok[z][2*q] & slot_ok[z][2*q+1];
      end
      ready_second[z] = active & ~picked_second[z]
                      & (have_first[z][0] | first_now[z][0] | first_next[z][0])
                      & (have_first[z][1] | first_now[z][1] | first_next[z][1]);
      ready_final[z] = active & ~picked_final[z]
                     & (have_second[z] | second_now[z] | second_next[z])
                     & (have_first[z][2] | first_now[z][2] | first_next[z][2]);
    end
  end

  always_comb begin
    pick_first = '0;
    pick_second = '0;
    pick_final = '0;
    found = 1'b0;
    for (int z = 0; z < ACCS; z++) begin
      for (int q = 0; q < PAIRS; q++) begin
        if (ready_first[z][q] && !found) begin
          pick_first[z][q] = 1'b1;
          found = 1'b1;
        end
      end
    end
    for (int z = 0; z < ACCS; z++) begin
      if (ready_final[z] && !found) begin
        pick_final[z] = 1'b1;
        found = 1'b1;
      end
    end
    for (int z = 0; z < ACCS; z++) begin
      if (ready_second[z] && !found) begin
        pick_second[z] = 1'b1;
        found = 1'b1;
      end
    end
  end

  always_comb begin
    select_a = '0;
    select_b = '0;
    pick_valid = found;
    pick_level = 2'd0;
    pick_acc = 2'd0;
    pick_pair = 2'd0;
    for (int z = 0; z < ACCS; z++) begin
      for (int q = 0; q < PAIRS; q++) begin
        if (pick_first[z][q]) begin
          select_a[z*PAIRS+q] = present[2*q];
          select_b[z*PAIRS+q] = present[2*q+1];
          pick_level = 2'd0;
          pick_acc = 2'(z);
          pick_pair = 2'(q);
        end
      end
      if (pick_second[z]) begin
        select_a[first_next[z][0] ? FROM_SUM : FROM_PARTIAL + z] = 1'b1;
        select_b[first_next[z][1] ? FROM_SUM : FROM_PARTIAL + z] = 1'b1;
        pick_level = 2'd1;
        pick_acc = 2'(z);
      end
      if (pick_final[z]) begin
        select_a[second_next[z] ? FROM_SUM : FROM_PARTIAL + z] = 1'b1;
        select_b[first_next[z][2] ? FROM_SUM : FROM_THIRD + z] = 1'b1;
        pick_level = 2'd2;
        pick_acc = 2'(z);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      active <= 1'b0;
    end else if (activate) begin
      active <= 1'b1;
    end else if (complete) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (activate) begin
      for (int x = 0; x < 6; x++) begin
        present[x] <= queue_words[0] > 6'(x);
      end
      picked_first <= '0;
      picked_second <= '0;
      picked_final <= '0;
    end else begin
      picked_first <= picked_first | pick_first;
      picked_second <= picked_second | pick_second;
      picked_final <= picked_final | pick_final;
    end
  end

  // OPERAND SELECT
  logic                              op_valid;
  logic [1:0]                        op_level;
  logic [1:0]                        op_acc;
  logic [1:0]                        op_pair;
  logic [ACCS-1:0][PAIRS-1:0]        op_read;
  logic [SLICES-1:0][SOURCES-1:0]    select_a_copy;   // one copy per slice
  logic [SLICES-1:0][SOURCES-1:0]    select_b_copy;
  logic [ACCS-1:0][PAIRS-1:0][63:0]  partial;
  logic [SOURCES-1:0][63:0]          source_a;
  logic [SOURCES-1:0][63:0]          source_b;
  logic [63:0]                       operand_word_a;
  logic [63:0]                       operand_word_b;
  logic [63:0]                       operand_a;
  logic [63:0]                       operand_b;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      op_valid <= 1'b0;
      op_read <= '0;
    end else begin
      op_valid <= pick_valid;
      op_read <= pick_first;
    end
  end

  always_ff @(posedge clk) begin
    op_level <= pick_level;
    op_acc <= pick_acc;
    op_pair <= pick_pair;
    select_a_copy <= {SLICES{select_a}};
    select_b_copy <= {SLICES{select_b}};
  end

  assign slot_release[0] = {op_read[0][2], op_read[0][2], op_read[0][1], op_read[0][1], op_read[0][0], op_read[0][0]};
  assign slot_release[1] = {op_read[1][2], op_read[1][2], op_read[1][1], op_read[1][1], op_read[1][0], op_read[1][0]};
  assign slot_release[2] = {op_read[2][2], op_read[2][2], op_read[2][1], op_read[2][1], op_read[2][0], op_read[2][0]};

  always_comb begin
    for (int z = 0; z < ACCS; z++) begin
      for (int q = 0; q < PAIRS; q++) begin
        source_a[z*PAIRS+q] = slot_value[z][2*q];
        source_b[z*PAIRS+q] = slot_value[z][2*q+1];
      end
      source_a[FROM_PARTIAL+z] = partial[z][0];
      source_b[FROM_PARTIAL+z] = partial[z][1];
      source_a[FROM_THIRD+z] = '0;
      source_b[FROM_THIRD+z] = partial[z][2];
    end
    source_a[FROM_SUM] = sum;
    source_b[FROM_SUM] = sum;
  end

  // A slot that got no input is selected by no line and reads as +0.0.
  always_comb begin
    operand_word_a = '0;
    operand_word_b = '0;
    for (int b = 0; b < 64; b++) begin
      for (int i = 0; i < SOURCES; i++) begin
        operand_word_a[b] |= select_a_copy[b / SLICE_BITS][i] & source_a[i][b];
        operand_word_b[b] |= select_b_copy[b / SLICE_BITS][i] & source_b[i][b];
      end
    end
  end

  // The operands load every cycle; a sum without a valid tag is never used.
  always_ff @(posedge clk) begin
    operand_a <= operand_word_a;
    operand_b <= operand_word_b;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[STAGES-1:0], op_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag_level <= {tag_level[STAGES-1:0], op_level};
    tag_acc <= {tag_acc[STAGES-1:0], op_acc};
    tag_pair <= {tag_pair[STAGES-1:0], op_pair};
  end

  fp_add #(.EXP(11), .STAGES(STAGES)) u_adder (
    .clk (clk),
    .a   (operand_a),
    .b   (operand_b),
    .y   (sum)
  );

  // PARTIAL SUMS AND NORMS
  // partial[z][0] holds s0 + s1 and then the second-level sum, and partial[z][1] holds
  // s2 + s3 and then the norm, because each is read before it is written again. The next
  // pair starts only when the norms have been taken.
  always_ff @(posedge clk) begin
    for (int z = 0; z < ACCS; z++) begin
      for (int q = 0; q < PAIRS; q++) begin
        if (first_now[z][q]) begin
          partial[z][q] <= sum;
        end
      end
      if (second_now[z]) begin
        partial[z][0] <= sum;
      end
      if (final_now[z]) begin
        partial[z][1] <= sum;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (activate) begin
      have_first <= '0;
      have_second <= '0;
      have_final <= '0;
      bad <= 1'b0;
    end else begin
      have_first <= have_first | first_now;
      have_second <= have_second | second_now;
      have_final <= have_final | final_now;
      bad <= bad | (tag_valid[STAGES] & (tag_level[STAGES] == 2'd2) & (sum[62:52] == 11'h7ff));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      norm_full <= 1'b0;
    end else if (complete) begin
      norm_full <= 1'b1;
    end else if (norm_take) begin
      norm_full <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      norm_final <= queue_final[0];
    end
  end

  assign norm_value[0] = partial[0][1];
  assign norm_value[1] = partial[1][1];
  assign norm_value[2] = partial[2][1];
  assign norm_filled = complete;
  assign norm_bad = bad | ((|final_now) & (sum[62:52] == 11'h7ff));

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
  property no_push_when_full;
    @(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen || clear)
      pair_start |-> (queue_count != 2'd2) || complete;
  endproperty
  assert property (no_push_when_full);

  // Beta's final add is picked in the cycle in which beta's second-level sum is one stage from
  // the adder output, so it never waits behind a later pick and always takes that sum from the
  // adder output. second_now then plays no part for beta, which is why mutant 29 survives
  // (doc/verification.rst); this check fails if the pick order or the schedule changes that.
  property beta_final_not_waiting;
    @(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen || clear)
      second_next[1] |-> pick_final[1];
  endproperty
  assert property (beta_final_not_waiting);

endmodule
