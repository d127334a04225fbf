// Sequencer of the sweeps: norm and rotation passes, steps, sweeps and the final pass.
module svd_sequencer #(
  parameter int TAG_WIDTH = 10,
  parameter int PAIR_SPACING = 1             // fewest cycles from one pair start to the next
) (
  input  logic                        clk,
  input  logic                        rst_n,

  // job
  input  logic                        job_start,       // clears the status
  input  logic                        start,           // A and V are loaded
  input  logic [5:0]                  words,           // m/2
  input  logic [5:0]                  columns,         // n
  input  logic [7:0]                  limit,
  output logic                        finished,
  output logic [7:0]                  sweep_count,
  output logic                        converged,
  output logic                        set_x,

  // angle unit
  input  logic                        pair_ready,
  output logic                        pair_start,
  output logic                        pair_final,
  output logic [5:0]                  pair_words,
  input  logic                        angle_valid,
  input  logic                        angle_skip,
  output logic                        angle_taken,
  input  logic                        sigma_valid,
  output logic                        sigma_taken,
  output logic [3:0]                  sigma_address,

  // column store reads, index 0 even, 1 odd
  output logic [1:0]                  read_valid,
  output logic [1:0][1:0]             read_region,
  output logic [1:0][7:0]             read_address,

  // lane inputs, one register set per lane
  output logic [1:0][2:0]             lane_op,
  output logic [1:0]                  lane_element,
  output logic [1:0][TAG_WIDTH-1:0]   lane_tag,
  output logic [1:0]                  lane_angle_load,
  output logic [1:0][TAG_WIDTH-1:0]   issue_tag,       // tags beside the read requests

  // write-back
  output logic [1:0][1:0][4:0]        target_position, // [pass][lane]
  input  logic                        writeback_idle
);

  // OP CODES AND TAG LAYOUT
  localparam logic [2:0] OP_IDLE     = 3'd0;
  localparam logic [2:0] OP_NORM_II  = 3'd1;
  localparam logic [2:0] OP_NORM_JJ  = 3'd2;
  localparam logic [2:0] OP_NORM_IJ  = 3'd3;
  localparam logic [2:0] OP_ROTATE_I = 3'd4;
  localparam logic [2:0] OP_ROTATE_J = 3'd5;
  localparam logic [2:0] OP_COPY_I   = 3'd6;
  localparam logic [2:0] OP_COPY_J   = 3'd7;

  localparam logic [1:0] ACC_ALPHA = 2'd0;
  localparam logic [1:0] ACC_BETA  = 2'd1;
  localparam logic [1:0] ACC_GAMMA = 2'd2;

  localparam logic [1:0] REGION_V = 2'd2;

  // norm: {1, 0, acc[1:0], slot[2:0], first, last, 0}
  // rotate: {0, 1, pass, element, is_v, word[4:0]}
  function automatic logic [TAG_WIDTH-1:0] norm_tag(logic [1:0] acc, logic [2:0] slot,
                                                    logic first, logic last);
    norm_tag = TAG_WIDTH'({2'b10, acc, slot, first, last, 1'b0});
  endfunction

  function automatic logic [TAG_WIDTH-1:0] rotate_tag(logic pass, logic element, logic is_v,
                                                      logic [4:0] word);
    rotate_tag = TAG_WIDTH'({2'b01, pass, element, is_v, word});
  endfunction

  // Tournament successor of a position: the circle lists 1 and 2 mod 4
  // ascending, then 3 and 0 mod 4 descending, and a step moves every column
  // one place back along it.
  function automatic logic [4:0] next_position(logic [4:0] position, logic [5:0] n);
    logic [5:0] x;
    logic top;
    x = {1'b0, position};
    top = (n[1:0] == 2'd0) ? (x == n - 6'd1) : (x == n - 6'd2);
    if (x == 6'd0) begin
      next_position = 5'd0;
    end else if (x == 6'd1) begin
      next_position = (n == 6'd2) ? 5'd1 : 5'd3;
    end else if (x[1:0] == 2'd2) begin
      next_position = 5'(x - 6'd1);
    end else if (x[1:0] == 2'd1) begin
      next_position = 5'(x - 6'd3);
    end else if (top) begin
      next_position = (n[1:0] == 2'd0) ? 5'(n - 6'd2) : 5'(n - 6'd1);
    end else if (x[1:0] == 2'd3) begin
      next_position = 5'(x + 6'd1);
    end else begin
      next_position = 5'(x + 6'd3);
    end
  endfunction

  // STATE
  typedef enum logic [2:0] {
    IDLE,
    SELECT,          // between passes, first cycle of the next one
    NORM,
    ROTATE,
    DRAIN,           // last writes of a step
    SIGMA            // final pass issued, singular values outstanding
  } state_t;

  state_t      state_q;
  logic        final_q;
  logic [4:0]  step_q;
  logic        rotated_q;
  logic [4:0]  norm_next_q;
  logic [4:0]  rotate_next_q;
  logic [4:0]  sigma_count_q;
  logic [6:0]  spacing_q;

  logic [3:0]  norm_pair_q;
  logic [1:0]  norm_phase_q;
  logic [4:0]  norm_word_q;
  logic [2:0]  norm_slot_q;

  logic [3:0]  rotate_pair_q;
  logic [4:0]  rotate_word_q;
  logic        rotate_element_q;
  logic        rotate_v_q;
  logic        rotate_skip_q;
  logic        pass_q;

  logic        angle_held_q;
  logic        skip_held_q;
  logic [1:0][4:0] target_ahead_q;

  // JOB CONSTANTS
  logic [4:0]  pairs;
  logic [4:0]  last_pair_q;
  logic [4:0]  last_word_q;
  logic [4:0]  last_from_q;        // first word whose input is the last of its slot

  assign pairs = columns[5:1];

  always_ff @(posedge clk) begin
    last_pair_q <= pairs - 5'd1;
    last_word_q <= 5'(words - 6'd1);
    last_from_q <= (words > 6'd6) ? 5'(words - 6'd6) : 5'd0;
  end

  // PASS CHOICE
  // The flags follow the pass counters one cycle late. A counter moves only
  // when a pass starts, and every pass lasts at least two cycles, so the
  // flags are current whenever the next pass is chosen. At the start of a
  // step, when the counters clear, the flags are set directly.
  logic drained;
  logic step_begin;
  logic norm_more_q;
  logic rotate_more_q;
  logic norm_due_q;
  logic step_done;
  logic norm_first;
  logic spacing_ok;
  logic start_norm;
  logic start_rotate;
  logic take;

  assign step_begin = (state_q == IDLE && start) || (state_q == DRAIN && drained);

  always_ff @(posedge clk) begin
    if (step_begin) begin
      norm_more_q <= 1'b1;
      rotate_more_q <= 1'b1;
      norm_due_q <= 1'b1;
    end else begin
      norm_more_q <= norm_next_q < pairs;
      rotate_more_q <= rotate_next_q < pairs;
      norm_due_q <= norm_next_q <= rotate_next_q + 5'd1;
    end
  end

  assign step_done = !norm_more_q && !rotate_more_q;
  assign norm_first = norm_more_q && (final_q || norm_due_q);
  assign spacing_ok = spacing_q >= 7'(PAIR_SPACING);
  assign start_norm = state_q == SELECT && norm_first && pair_ready && spacing_ok;
  assign start_rotate = state_q == SELECT && !final_q && !norm_first && rotate_more_q
                        && (angle_held_q || take);
  assign pair_start = start_norm;
  assign pair_final = final_q;
  assign pair_words = words;

  // NORM CYCLE
  // Three cycles per word pair (k, k+1): lane 0 takes alpha k, beta k,
  // gamma k+1 and lane 1 gamma k, alpha k+1, beta k+1. An odd last word
  // takes two cycles.
  logic        norm_active;
  logic [1:0]  norm_phase;
  logic [4:0]  norm_word;
  logic [4:0]  norm_word_odd;
  logic [2:0]  norm_slot;
  logic [3:0]  norm_pair;
  logic        norm_single;
  logic        norm_last_cycle;
  logic        first_even, last_even, first_odd, last_odd;

  assign norm_active = start_norm || state_q == NORM;
  assign norm_phase = start_norm ? 2'd0 : norm_phase_q;
  assign norm_word = start_norm ? 5'd0 : norm_word_q;
  assign norm_slot = start_norm ? 3'd0 : norm_slot_q;
  assign norm_pair = start_norm ? norm_next_q[3:0] : norm_pair_q;
  assign norm_word_odd = norm_word + 5'd1;
  assign norm_single = norm_word == last_word_q;
  assign norm_last_cycle = (norm_phase == 2'd1 && norm_single)
                           || (norm_phase == 2'd2 && norm_word_odd >= last_word_q);
  assign first_even = norm_word < 5'd6;
  assign last_even = norm_word >= last_from_q;
  assign first_odd = norm_word_odd < 5'd6;
  assign last_odd = norm_word_odd >= last_from_q;

  // ROTATION CYCLE
  // One row a cycle, A rows then V rows; each word is read for both rows.
  logic        rotate_active;
  logic [4:0]  rotate_word;
  logic        rotate_element;
  logic        rotate_v;
  logic [3:0]  rotate_pair;
  logic        rotate_pass;
  logic        rotate_skip;
  logic        rotate_a_end;
  logic        rotate_last_cycle;

  assign rotate_active = start_rotate || state_q == ROTATE;
  assign rotate_word = start_rotate ? 5'd0 : rotate_word_q;
  assign rotate_element = start_rotate ? 1'b0 : rotate_element_q;
  assign rotate_v = start_rotate ? 1'b0 : rotate_v_q;
  assign rotate_pair = start_rotate ? rotate_next_q[3:0] : rotate_pair_q;
  assign rotate_pass = start_rotate ? ~pass_q : pass_q;
  assign rotate_skip = !start_rotate ? rotate_skip_q : angle_held_q ? skip_held_q : angle_skip;
  assign rotate_a_end = !rotate_v && rotate_element && rotate_word == last_word_q;
  assign rotate_last_cycle = rotate_v && rotate_element && rotate_word == last_pair_q;

  // ANGLE TAKE
  // The angle load reaches the lanes one cycle ahead of the ops issued with
  // it, so a rotation can start in the cycle its angle is taken. A take is
  // never issued in a rotation cycle or the cycle after, so the lanes load
  // c and s strictly after the last op of the previous rotation.
  logic       rotate_issued_q;
  logic       take_in_flight;
  logic [2:0] s0_op0, s0_op1;
  logic       s0_element;
  logic [TAG_WIDTH-1:0] s0_tag0, s0_tag1;
  logic       s0_angle_load;
  logic [2:0] s1_op0, s1_op1;
  logic       s1_element;
  logic [TAG_WIDTH-1:0] s1_tag0, s1_tag1;

  assign take_in_flight = s0_angle_load | lane_angle_load[0];
  assign take = !final_q && angle_valid && !angle_held_q && !take_in_flight && !rotate_issued_q
                && rotate_more_q && (state_q == SELECT || state_q == NORM);

  assign sigma_taken = final_q && sigma_valid;
  assign sigma_address = sigma_count_q[3:0];

  // ISSUE
  logic [1:0]           issue_read;
  logic [1:0][1:0]      issue_region;
  logic [1:0][7:0]      issue_address;
  logic [2:0]           issue_op0, issue_op1;
  logic                 issue_element;
  logic [TAG_WIDTH-1:0] issue_tag0, issue_tag1;

  always_comb begin
    issue_read = 2'b00;
    issue_region = '0;
    issue_address = '0;
    issue_op0 = OP_IDLE;
    issue_op1 = OP_IDLE;
    issue_element = 1'b0;
    issue_tag0 = '0;
    issue_tag1 = '0;

    if (norm_active) begin
      issue_region[0] = {1'b0, norm_pair[3]};
      issue_region[1] = {1'b0, norm_pair[3]};
      case (norm_phase)
        2'd0: begin
          issue_read = 2'b11;
          issue_address[0] = {norm_pair[2:0], norm_word};
          issue_address[1] = {norm_pair[2:0], norm_word};
          issue_op0 = OP_NORM_II;
          issue_tag0 = norm_tag(ACC_ALPHA, norm_slot, first_even, last_even);
          issue_op1 = OP_NORM_IJ;
          issue_tag1 = norm_tag(ACC_GAMMA, norm_slot, first_even, last_even);
        end
        2'd1: begin
          issue_read = norm_single ? 2'b10 : 2'b11;
          issue_address[0] = {norm_pair[2:0], norm_word_odd};
          issue_address[1] = {norm_pair[2:0], norm_word};
          issue_op0 = OP_NORM_JJ;
          issue_tag0 = norm_tag(ACC_BETA, norm_slot, first_even, last_even);
          if (!norm_single) begin
            issue_op1 = OP_NORM_II;
            issue_tag1 = norm_tag(ACC_ALPHA, norm_slot + 3'd1, first_odd, last_odd);
          end
        end
        default: begin
          issue_read = 2'b11;
          issue_address[0] = {norm_pair[2:0], norm_word_odd};
          issue_address[1] = {norm_pair[2:0], norm_word_odd};
          issue_op0 = OP_NORM_IJ;
          issue_tag0 = norm_tag(ACC_GAMMA, norm_slot + 3'd1, first_odd, last_odd);
          issue_op1 = OP_NORM_JJ;
          issue_tag1 = norm_tag(ACC_BETA, norm_slot + 3'd1, first_odd, last_odd);
        end
      endcase
    end else if (rotate_active) begin
      issue_read = 2'b11;
      if (rotate_v) begin
        issue_region[0] = REGION_V;
        issue_region[1] = REGION_V;
        issue_address[0] = {rotate_pair, rotate_word[3:0]};
        issue_address[1] = {rotate_pair, rotate_word[3:0]};
      end else begin
        issue_region[0] = {1'b0, rotate_pair[3]};
        issue_region[1] = {1'b0, rotate_pair[3]};
        issue_address[0] = {rotate_pair[2:0], rotate_word};
        issue_address[1] = {rotate_pair[2:0], rotate_word};
      end
      issue_op0 = rotate_skip ? OP_COPY_I : OP_ROTATE_I;
      issue_op1 = rotate_skip ? OP_COPY_J : OP_ROTATE_J;
      issue_element = rotate_element;
      issue_tag0 = rotate_tag(rotate_pass, rotate_element, rotate_v, rotate_word);
      issue_tag1 = rotate_tag(rotate_pass, rotate_element, rotate_v, rotate_word);
    end
  end

  // CONTROL REGISTERS
  // The step and stop flags are registered too; they settle long before
  // the drain at the end of a step ends.
  logic last_step_q;
  logic stop_q;

  assign drained = s0_tag0 == '0 && s0_tag1 == '0 && s1_tag0 == '0 && s1_tag1 == '0
                   && lane_tag[0] == '0 && lane_tag[1] == '0 && writeback_idle;

  always_ff @(posedge clk) begin
    last_step_q <= {1'b0, step_q} == columns - 6'd2;
    stop_q <= !rotated_q || sweep_count + 8'd1 >= limit;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      final_q <= 1'b0;
      rotate_issued_q <= 1'b0;
      step_q <= '0;
      rotated_q <= 1'b0;
      norm_next_q <= '0;
      rotate_next_q <= '0;
      sigma_count_q <= '0;
      spacing_q <= '1;
      pass_q <= 1'b0;
      angle_held_q <= 1'b0;
      set_x <= 1'b0;
      sweep_count <= '0;
      converged <= 1'b0;
      finished <= 1'b0;
    end else begin
      finished <= 1'b0;
      rotate_issued_q <= rotate_active;

      if (job_start) begin
        sweep_count <= '0;
        converged <= 1'b0;
      end

      if (pair_start) begin
        spacing_q <= 7'd1;
      end else if (spacing_q != '1) begin
        spacing_q <= spacing_q + 7'd1;
      end

      if (take && !start_rotate) begin
        angle_held_q <= 1'b1;
      end
      if (take) begin
        if (!angle_skip) begin
          rotated_q <= 1'b1;
        end
      end

      if (sigma_taken) begin
        sigma_count_q <= sigma_count_q + 5'd1;
      end

      case (state_q)
        IDLE: begin
          if (start) begin
            state_q <= SELECT;
            final_q <= 1'b0;
            step_q <= '0;
            rotated_q <= 1'b0;
            norm_next_q <= '0;
            rotate_next_q <= '0;
            sigma_count_q <= '0;
            spacing_q <= '1;
            angle_held_q <= 1'b0;
            set_x <= 1'b0;
          end
        end

        SELECT: begin
          if (start_norm) begin
            norm_next_q <= norm_next_q + 5'd1;
            state_q <= NORM;
          end else if (start_rotate) begin
            rotate_next_q <= rotate_next_q + 5'd1;
            pass_q <= ~pass_q;
            angle_held_q <= 1'b0;
            state_q <= ROTATE;
          end else if (final_q && !norm_more_q) begin
            state_q <= SIGMA;
          end else if (!final_q && step_done) begin
            state_q <= DRAIN;
          end
        end

        NORM: begin
          if (norm_last_cycle) begin
            state_q <= SELECT;
          end
        end

        ROTATE: begin
          if (rotate_last_cycle) begin
            state_q <= SELECT;
          end
        end

        DRAIN: begin
          if (drained) begin
            set_x <= ~set_x;
            norm_next_q <= '0;
            rotate_next_q <= '0;
            state_q <= SELECT;
            if (last_step_q) begin
              sweep_count <= sweep_count + 8'd1;
              step_q <= '0;
              rotated_q <= 1'b0;
              if (stop_q) begin
                final_q <= 1'b1;
                converged <= !rotated_q;
              end
            end else begin
              step_q <= step_q + 5'd1;
            end
          end
        end

        SIGMA: begin
          if (sigma_taken && sigma_count_q == last_pair_q) begin
            finished <= 1'b1;
            final_q <= 1'b0;
            state_q <= IDLE;
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // PASS COUNTERS
  always_ff @(posedge clk) begin
    if (take) begin
      skip_held_q <= angle_skip;
    end

    if (norm_active) begin
      norm_pair_q <= norm_pair;
      if (norm_phase == 2'd2) begin
        norm_phase_q <= 2'd0;
        norm_word_q <= norm_word + 5'd2;
        norm_slot_q <= (norm_slot == 3'd4) ? 3'd0 : norm_slot + 3'd2;
      end else begin
        norm_phase_q <= norm_phase + 2'd1;
        norm_word_q <= norm_word;
        norm_slot_q <= norm_slot;
      end
    end

    if (rotate_active) begin
      rotate_pair_q <= rotate_pair;
      rotate_skip_q <= rotate_skip;
      rotate_element_q <= ~rotate_element;
      if (rotate_a_end) begin
        rotate_v_q <= 1'b1;
        rotate_word_q <= '0;
      end else begin
        rotate_v_q <= rotate_v;
        rotate_word_q <= rotate_element ? rotate_word + 5'd1 : rotate_word;
      end
    end

    // Targets of the next rotation, ready long before it starts.
    target_ahead_q[0] <= next_position({rotate_next_q[3:0], 1'b0}, columns);
    target_ahead_q[1] <= next_position({rotate_next_q[3:0], 1'b1}, columns);
    if (start_rotate) begin
      target_position[~pass_q] <= target_ahead_q;
    end
  end

  // ISSUE PIPELINE
  // Stage 0 holds the read requests; the ops follow two stages later so
  // that they reach the lanes with the read data.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= '0;
      s0_op0 <= OP_IDLE;
      s0_op1 <= OP_IDLE;
      s0_tag0 <= '0;
      s0_tag1 <= '0;
      s0_angle_load <= 1'b0;
      s1_op0 <= OP_IDLE;
      s1_op1 <= OP_IDLE;
      s1_tag0 <= '0;
      s1_tag1 <= '0;
      lane_op <= '0;
      lane_tag <= '0;
      lane_angle_load <= '0;
    end else begin
      read_valid <= issue_read;
      s0_op0 <= issue_op0;
      s0_op1 <= issue_op1;
      s0_tag0 <= issue_tag0;
      s0_tag1 <= issue_tag1;
      s0_angle_load <= take;
      s1_op0 <= s0_op0;
      s1_op1 <= s0_op1;
      s1_tag0 <= s0_tag0;
      s1_tag1 <= s0_tag1;
      lane_op[0] <= s1_op0;
      lane_op[1] <= s1_op1;
      lane_tag[0] <= s1_tag0;
      lane_tag[1] <= s1_tag1;
      lane_angle_load[0] <= s0_angle_load;
      lane_angle_load[1] <= s0_angle_load;
    end
  end

  always_ff @(posedge clk) begin
    read_region <= issue_region;
    read_address <= issue_address;
    s0_element <= issue_element;
    s1_element <= s0_element;
    lane_element[0] <= s1_element;
    lane_element[1] <= s1_element;
  end

  assign issue_tag[0] = s0_tag0;
  assign issue_tag[1] = s0_tag1;
  assign angle_taken = lane_angle_load[0];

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
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
                   sigma_taken |-> state_q == SIGMA || state_q == NORM || state_q == SELECT)
    else $error("singular value taken outside the final pass");

  // The first op of a norm pass (alpha of word 0 in lane 0) must have been
  // issued together with pair_start, in a cycle with pair_ready.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
                   s0_tag0 == norm_tag(ACC_ALPHA, 3'd0, 1'b1, s0_tag0[1])
                   |-> $past(pair_start && pair_ready))
    else $error("norm pass started without pair_ready");

endmodule
