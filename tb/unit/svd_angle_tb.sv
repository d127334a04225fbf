// Unit testbench of svd_angle: lane-shaped norm inputs, results checked bit for bit.
`timescale 1ns/1ps

module svd_angle_tb;

  // SETTINGS
  string vector_file;
  int    seed;
  int    lane_delay;
  int    group_timeout;
  bit    trace;

  initial begin
    if (!$value$plusargs("vectors=%s", vector_file)) vector_file = "tests/cases/angle_pairs.hex";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("lane_delay=%d", lane_delay)) lane_delay = 10;
    if (!$value$plusargs("group_timeout=%d", group_timeout)) group_timeout = 100000;
    trace = $test$plusargs("trace");
  end

  localparam int LANES = 2;
  localparam int MAX_WORDS = 65536;
  localparam int RING = 1024;
  localparam int STREAM = 0;
  localparam int STEP = 1;
  localparam int RANDOM = 2;
  localparam int ALPHA = 0;
  localparam int BETA = 1;
  localparam int GAMMA = 2;

  // DESIGN
  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   scan_en = 1'b0;
  logic                   job_start = 1'b0;
  logic [63:0]            job_tolerance = '0;
  logic                   pair_ready;
  logic                   pair_start = 1'b0;
  logic                   pair_final = 1'b0;
  logic [5:0]             pair_words = '0;
  logic [LANES-1:0]       norm_valid = '0;
  logic [LANES-1:0][1:0]  norm_acc = '0;
  logic [LANES-1:0][2:0]  norm_slot = '0;
  logic [LANES-1:0]       norm_first = '0;
  logic [LANES-1:0]       norm_last = '0;
  logic [LANES-1:0][63:0] norm_value = '0;
  logic                   angle_valid;
  logic                   angle_skip;
  logic [63:0]            angle_cosine;
  logic [63:0]            angle_sine;
  logic                   angle_taken = 1'b0;
  logic                   sigma_valid;
  logic [63:0]            sigma_even;
  logic [63:0]            sigma_odd;
  logic                   sigma_taken = 1'b0;
  logic                   norm_error;

  svd_angle #(.LANES(LANES)) dut (.*);

  always #5 clk = ~clk;

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic next_cycle();
    @(posedge clk);
    #1;
  endtask

  // VECTORS
  logic [63:0] words [MAX_WORDS];
  int          errors = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // Per pair of the running group, in pair order.
  int          pair_base[$];       // word index of the pair header
  int          pair_count;

  function automatic int pair_words_of(int p);
    return int'(words[pair_base[p]][5:0]);
  endfunction

  function automatic logic pair_final_of(int p);
    return words[pair_base[p]][8];
  endfunction

  function automatic logic [63:0] input_word(int p, int k, int acc);
    return words[pair_base[p] + 1 + 3 * k + acc];
  endfunction

  function automatic logic [63:0] expected(int p, int index);
    return words[pair_base[p] + 1 + 3 * pair_words_of(p) + index];
  endfunction

  // LANE MODEL
  // Results of the ops issued in cycle t reach the unit in cycle t + lane_delay.
  logic [LANES-1:0]       ring_valid [RING];
  logic [LANES-1:0][1:0]  ring_acc [RING];
  logic [LANES-1:0][2:0]  ring_slot [RING];
  logic [LANES-1:0]       ring_first [RING];
  logic [LANES-1:0]       ring_last [RING];
  logic [LANES-1:0][63:0] ring_value [RING];
  int                     last_input_cycle [$];

  initial begin
    for (int i = 0; i < RING; i++) begin
      ring_valid[i] = '0;
    end
  end

  task automatic schedule(int at, int lane, int p, int k, int acc);
    int slot;
    int w;
    slot = at % RING;
    w = pair_words_of(p);
    ring_valid[slot][lane] = 1'b1;
    ring_acc[slot][lane] = 2'(acc);
    ring_slot[slot][lane] = 3'(k % 6);
    ring_first[slot][lane] = k < 6;
    ring_last[slot][lane] = k + 6 >= w;
    ring_value[slot][lane] = input_word(p, k, acc);
    if (at > last_input_cycle[p]) begin
      last_input_cycle[p] = at;
    end
  endtask

  // Issue pattern of one norm pass from cycle `first`; returns its length.
  function automatic int pass_cycles(int w);
    return (3 * w + 1) / 2;
  endfunction

  task automatic issue_pass(int p, int first);
    int w;
    int t;
    w = pair_words_of(p);
    for (int k = 0; k < w; k += 2) begin
      t = first + lane_delay + 3 * (k / 2);
      schedule(t, 0, p, k, ALPHA);
      schedule(t, 1, p, k, GAMMA);
      schedule(t + 1, 0, p, k, BETA);
      if (k + 1 < w) begin
        schedule(t + 1, 1, p, k + 1, ALPHA);
        schedule(t + 2, 0, p, k + 1, GAMMA);
        schedule(t + 2, 1, p, k + 1, BETA);
      end
    end
  endtask

  always @(posedge clk) begin
    #1;
    norm_valid = ring_valid[cycle % RING];
    norm_acc = ring_acc[cycle % RING];
    norm_slot = ring_slot[cycle % RING];
    norm_first = ring_first[cycle % RING];
    norm_last = ring_last[cycle % RING];
    norm_value = ring_value[cycle % RING];
    ring_valid[cycle % RING] = '0;
  end

  // NORM CHECK
  // The norm registers fill once per pair, and norm_error pulses in the same cycle for a
  // pair with an infinite or NaN norm.
  int norms_seen;
  logic norm_full_before = 1'b0;

  always @(posedge clk) begin
    #2;
    if (rst_n && !job_start) begin
      if (dut.norm_full && !norm_full_before) begin
        if (norms_seen >= pair_count) begin
          fail("norms filled for a pair that was never started");
        end else begin
          for (int z = 0; z < 3; z++) begin
            if (dut.norms[z] !== expected(norms_seen, z)) begin
              fail($sformatf("pair %0d norm %0d: got %016h, expected %016h", norms_seen, z,
                             dut.norms[z], expected(norms_seen, z)));
            end
          end
          if (norm_error !== expected(norms_seen, 3)[1]) begin
            fail($sformatf("pair %0d: norm_error %0b, expected %0b", norms_seen, norm_error,
                           expected(norms_seen, 3)[1]));
          end
        end
        norms_seen++;
      end else if (norm_error !== 1'b0) begin
        fail("norm_error pulsed without a norm fill");
      end
    end
    norm_full_before = dut.norm_full;
  end

  // RESULT CHECK
  int   results_seen;
  int   results_risen;
  int   result_cycle [$];
  logic result_before = 1'b0;

  always @(posedge clk) begin
    #2;
    if (rst_n && !job_start && (angle_valid || sigma_valid) && !result_before
        && results_risen < result_cycle.size()) begin
      result_cycle[results_risen] = cycle;
      results_risen++;
    end
    result_before = angle_valid | sigma_valid;
  end

  task automatic check_result(int p, logic final_pass);
    logic [63:0] flags;
    flags = expected(p, 3);
    if (final_pass) begin
      if (!pair_final_of(p)) begin
        fail($sformatf("pair %0d: sigma delivered for an angle pair", p));
      end
      if (sigma_even !== expected(p, 4) || sigma_odd !== expected(p, 5)) begin
        fail($sformatf("pair %0d sigma: got %016h %016h, expected %016h %016h", p, sigma_even,
                       sigma_odd, expected(p, 4), expected(p, 5)));
      end
    end else begin
      if (pair_final_of(p)) begin
        fail($sformatf("pair %0d: angle delivered for a final pair", p));
      end
      if (angle_skip !== flags[0]) begin
        fail($sformatf("pair %0d: skip %0b, expected %0b", p, angle_skip, flags[0]));
      end
      if (angle_cosine !== expected(p, 4) || angle_sine !== expected(p, 5)) begin
        fail($sformatf("pair %0d c, s: got %016h %016h, expected %016h %016h", p, angle_cosine,
                       angle_sine, expected(p, 4), expected(p, 5)));
      end
    end
  endtask

  // Records when each result appears and takes it after a delay drawn from 0 to max_delay.
  // In the step order the sequencer model takes the angles itself.
  task automatic consumer(int max_delay, logic take_angles);
    int wait_cycles;
    logic valid_before;
    valid_before = 1'b0;
    wait_cycles = -1;
    while (results_seen < pair_count) begin
      if ((angle_valid | sigma_valid) & ~valid_before) begin
        wait_cycles = (max_delay == 0) ? 0 : $urandom_range(max_delay, 0);
      end
      valid_before = angle_valid | sigma_valid;
      if (take_angles) begin
        angle_taken = 1'b0;
      end
      sigma_taken = 1'b0;
      if ((sigma_valid || (angle_valid && take_angles)) && wait_cycles == 0) begin
        check_result(results_seen, sigma_valid);
        angle_taken = angle_valid;
        sigma_taken = sigma_valid;
        results_seen++;
        wait_cycles = -1;
      end else if (wait_cycles > 0) begin
        wait_cycles--;
      end
      next_cycle();
    end
    if (take_angles) begin
      angle_taken = 1'b0;
    end
    sigma_taken = 1'b0;
  endtask

  // SEQUENCER MODEL
  int start_cycle [$];
  int step_waits;
  int worst_step_wait;

  task automatic start_pair(int p, int earliest, int gap);
    while (cycle < earliest + gap || !pair_ready) begin
      next_cycle();
    end
    pair_start = 1'b1;
    pair_final = pair_final_of(p);
    pair_words = 6'(pair_words_of(p));
    start_cycle[p] = cycle;
    issue_pass(p, cycle);
    next_cycle();
    pair_start = 1'b0;
  endtask

  task automatic stream_sequencer(int max_gap);
    int free_at;
    free_at = 0;
    for (int p = 0; p < pair_count; p++) begin
      start_pair(p, free_at, (max_gap == 0) ? 0 : $urandom_range(max_gap, 0));
      free_at = start_cycle[p] + pass_cycles(pair_words_of(p));
    end
  endtask

  // norm(0), norm(1), rot(0), norm(2), rot(1), ..., rot(P-1); a rotation holds the lanes.
  task automatic step_sequencer(int rotate_cycles);
    int free_at;
    int ready_at;
    free_at = 0;
    for (int p = 0; p < pair_count && p < 2; p++) begin
      start_pair(p, free_at, 0);
      free_at = start_cycle[p] + pass_cycles(pair_words_of(p));
    end
    for (int p = 0; p < pair_count; p++) begin
      while (cycle < free_at) begin
        next_cycle();
      end
      ready_at = cycle;
      while (!angle_valid) begin
        next_cycle();
      end
      // The first and the last pair of a step wait by design (A - 48 and A - 80 cycles).
      if (p > 0 && p < pair_count - 1 && cycle - ready_at > worst_step_wait) begin
        worst_step_wait = cycle - ready_at;
      end
      step_waits += cycle - ready_at;
      check_result(p, 1'b0);
      angle_taken = 1'b1;
      results_seen++;
      next_cycle();
      angle_taken = 1'b0;
      free_at = cycle - 1 + rotate_cycles;
      if (p + 2 < pair_count) begin
        start_pair(p + 2, free_at, 0);
        free_at = start_cycle[p + 2] + pass_cycles(pair_words_of(p + 2));
      end
    end
  endtask

  // RESET IN FLIGHT
  task automatic reset_in_flight(int g);
    rst_n = 1'b0;
    pair_start = 1'b0;
    angle_taken = 1'b0;
    sigma_taken = 1'b0;
    for (int i = 0; i < RING; i++) begin
      ring_valid[i] = '0;
    end
    repeat (3) next_cycle();
    rst_n = 1'b1;
    next_cycle();
    if (angle_valid || sigma_valid || pair_ready || norm_error) begin
      fail($sformatf("group %0d: state left over after a reset", g));
    end
    if (dut.norm_full || dut.pairs_waiting || dut.rotation_busy) begin
      fail($sformatf("group %0d: work left over after a reset", g));
    end
    pair_count = 0;
    $display("group %0d: reset after %0d results", g, results_seen);
  endtask

  // GROUPS
  int worst_latency = 0;
  int workload_latency = -1;
  int workload_step_wait = -1;
  int workload_index = -1;
  int reset_times [2] = '{60, 150};

  // With reset_after above zero the group is cut short by a reset after that many cycles.
  task automatic run_group(int g, ref int index, input int reset_after = 0);
    int mode;
    int rotate_cycles;
    int started;
    logic [63:0] header;
    header = words[index];
    mode = int'(header[7:0]);
    pair_count = int'(header[23:8]);
    rotate_cycles = int'(header[47:24]);
    job_tolerance = words[index + 1];
    index += 2;
    pair_base.delete();
    last_input_cycle.delete();
    start_cycle.delete();
    result_cycle.delete();
    for (int p = 0; p < pair_count; p++) begin
      pair_base.push_back(index);
      last_input_cycle.push_back(0);
      start_cycle.push_back(0);
      result_cycle.push_back(0);
      index += 1 + 3 * pair_words_of(p) + 6;
    end

    norms_seen = 0;
    results_seen = 0;
    results_risen = 0;
    step_waits = 0;
    worst_step_wait = 0;
    job_start = 1'b1;
    next_cycle();
    job_start = 1'b0;
    started = cycle;

    if (reset_after > 0) begin
      fork
        begin
          stream_sequencer(0);
        end
        begin
          consumer(0, 1'b1);
        end
        begin
          repeat (reset_after) next_cycle();
        end
      join_any
      disable fork;
      reset_in_flight(g);
      return;
    end

    fork
      begin
        case (mode)
          STREAM: stream_sequencer(0);
          STEP: step_sequencer(rotate_cycles);
          RANDOM: stream_sequencer(60);
          default: fail("unknown pacing mode");
        endcase
      end
      begin
        case (mode)
          STREAM: consumer(0, 1'b1);
          STEP: consumer(0, 1'b0);
          RANDOM: consumer(150, 1'b1);
          default: consumer(0, 1'b1);
        endcase
      end
      begin
        while (results_seen < pair_count && cycle - started < group_timeout) begin
          next_cycle();
        end
        if (results_seen < pair_count) begin
          fail($sformatf("group %0d: timeout with %0d of %0d results", g, results_seen, pair_count));
          $finish;
        end
      end
    join

    repeat (lane_delay + 40) next_cycle();
    if (norms_seen != pair_count) begin
      fail($sformatf("group %0d: %0d norm fills for %0d pairs", g, norms_seen, pair_count));
    end
    if (angle_valid || sigma_valid || !pair_ready) begin
      fail($sformatf("group %0d: unit not idle after the last result", g));
    end
    if (dut.sums_enable || dut.rotation_enable) begin
      fail($sformatf("group %0d: a clock gate is still enabled with no work", g));
    end

    for (int p = 0; p < pair_count; p++) begin
      if (trace) begin
        $display("  pair %0d: start %0d, last input %0d, result %0d", p, start_cycle[p] - started,
                 last_input_cycle[p] - started, result_cycle[p] - started);
      end
    end
    // The first pair of a group finds the rotation unit idle, so its latency has no queueing.
    if (!pair_final_of(0) && !expected(0, 3)[0]) begin
      if (result_cycle[0] - last_input_cycle[0] > worst_latency) begin
        worst_latency = result_cycle[0] - last_input_cycle[0];
      end
    end
    if (mode == STEP && rotate_cycles == 80 && pair_words_of(0) == 32 && workload_latency < 0) begin
      workload_latency = result_cycle[0] - last_input_cycle[0];
      workload_step_wait = worst_step_wait;
    end
    $display("group %0d: mode %0d, %0d pairs of %0d words, pair 0 latency %0d, step waits %0d",
             g, mode, pair_count, pair_words_of(0), result_cycle[0] - last_input_cycle[0], step_waits);
  endtask

  // MAIN
  initial begin
    int groups;
    int index;
    void'($urandom(seed));
    // quot_done_check holds for the engine's schedule, in which the sequencer takes each
    // singular value in the cycle after it is delivered and each angle within a few cycles.
    // This bench's consumer may take results later, which the unit keeps in quot_seen.
    $assertoff(0, svd_angle_tb.dut.u_rotation.quot_done_check);
    for (int i = 0; i < MAX_WORDS; i++) begin
      words[i] = 'x;
    end
    $readmemh(vector_file, words);
    if ($isunknown(words[0])) begin
      $display("FAIL: cannot read %s", vector_file);
      $finish;
    end
    groups = int'(words[0]);
    index = 1;

    // The unit's assertions count a reset once rst_n has been low for eight edges.
    repeat (10) next_cycle();
    rst_n = 1'b1;
    repeat (2) next_cycle();

    for (int g = 0; g < groups; g++) begin
      if (int'(words[index][7:0]) == STEP && int'(words[index][47:24]) == 80 && workload_index < 0) begin
        workload_index = index;
      end
      run_group(g, index);
    end

    // A reset while pairs accumulate, and one while the dividers run, each followed by a
    // clean run of the same group.
    foreach (reset_times[i]) begin
      if (workload_index >= 0) begin
        index = workload_index;
        run_group(groups + 2 * i, index, reset_times[i]);
        index = workload_index;
        run_group(groups + 2 * i + 1, index);
      end
    end

    // Latency from the last norm input of a pair to c and s, without queueing.
    if (workload_latency < 0) begin
      fail("the vector file has no 64 x 16 step group");
    end else begin
      if (worst_latency >= 128) begin
        fail($sformatf("angle latency %0d is not under 128 cycles", worst_latency));
      end
      if (workload_step_wait != 0) begin
        fail($sformatf("64 x 16 steps waited %0d cycles for an angle", workload_step_wait));
      end
    end
    $display("FIGURE angle_latency %0d", workload_latency);
    $display("FIGURE angle_latency_max %0d", worst_latency);
    $display("FIGURE step_angle_wait %0d", workload_step_wait);
    if (errors == 0) begin
      $display("PASS: %0d groups, %0d resets in flight", groups, $size(reset_times));
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
