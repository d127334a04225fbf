// Unit testbench of svd_core: load, job start and unload of one case, checked word by word.
`timescale 1ns/1ps

module svd_core_tb;

  // SETTINGS
  string case_name;
  string case_dir;
  int    seed;
  int    load_gap;          // percent of cycles without a beat offered
  int    unload_stall;      // percent of cycles with unload_ready low
  int    jobs;
  int    reset_at;          // cycle of a core reset in the middle of the first job, 0 for none
  int    timeout_cycles;

  initial begin
    if (!$value$plusargs("case=%s", case_name)) case_name = "min";
    if (!$value$plusargs("case_dir=%s", case_dir)) case_dir = "tests/cases";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("load_gap=%d", load_gap)) load_gap = 0;
    if (!$value$plusargs("unload_stall=%d", unload_stall)) unload_stall = 0;
    if (!$value$plusargs("jobs=%d", jobs)) jobs = 1;
    if (!$value$plusargs("reset_at=%d", reset_at)) reset_at = 0;
    if (!$value$plusargs("timeout_cycles=%d", timeout_cycles)) timeout_cycles = 400000;
  end

  // DESIGN
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         job_start = 1'b0;
  logic [6:0]   job_rows = '0;
  logic [5:0]   job_cols = '0;
  logic [63:0]  job_tolerance = '0;
  logic [7:0]   job_limit = '0;
  logic         busy;
  logic         results_ready;
  logic         converged;
  logic         load_error;
  logic         nonfinite_input;
  logic         norm_error;
  logic [7:0]   sweep_count;
  logic         load_valid = 1'b0;
  logic [127:0] load_data = '0;
  logic         load_last = 1'b0;
  logic         load_ready;
  logic         unload_valid;
  logic [127:0] unload_data;
  logic         unload_last;
  logic         unload_ready = 1'b0;
  logic         done;

  svd_core #(.LANES(2)) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .job_start     (job_start),
    .job_rows      (job_rows),
    .job_cols      (job_cols),
    .job_tolerance (job_tolerance),
    .job_limit     (job_limit),
    .busy          (busy),
    .results_ready (results_ready),
    .converged     (converged),
    .load_error    (load_error),
    .nonfinite_input (nonfinite_input),
    .norm_error    (norm_error),
    .sweep_count   (sweep_count),
    .load_valid    (load_valid),
    .load_data     (load_data),
    .load_last     (load_last),
    .load_ready    (load_ready),
    .unload_valid  (unload_valid),
    .unload_data   (unload_data),
    .unload_last   (unload_last),
    .unload_ready  (unload_ready),
    .done          (done)
  );

  always #0.3545 clk = ~clk;

  // Edges are counted at the rising edge; the bench drives and samples at
  // the falling edge, where every output of the core is settled.
  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  int errors = 0;

  task automatic fail(string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  // CASE FILES
  logic [127:0] header [4];
  logic [128:0] beats [1024];
  logic [128:0] expected [2048];
  int           rows, columns, limit, beat_count, word_count;
  logic [15:0]  expected_status;

  task automatic read_case();
    $readmemh({case_dir, "/", case_name, ".hdr"}, header);
    $readmemh({case_dir, "/", case_name, ".load"}, beats);
    $readmemh({case_dir, "/", case_name, ".unload"}, expected);
    rows = int'(header[0][7:0]);
    columns = int'(header[0][15:8]);
    limit = int'(header[0][23:16]);
    beat_count = int'(header[0][63:32]);
    word_count = int'(header[0][95:64]);
    expected_status = header[2][15:0];
    if (rows == 0 || columns == 0 || beat_count != rows / 2 * columns) begin
      $fatal(1, "case %s: cannot read %s", case_name, case_dir);
    end
  endtask

  // LOAD
  longint first_beat_edge;
  longint last_beat_edge;

  task automatic load_matrix();
    int  beat;
    bit  taken;
    beat = 0;
    taken = 0;
    first_beat_edge = -1;
    while (beat < beat_count) begin
      @(negedge clk);
      if (taken) begin
        beat++;
      end
      if (beat == beat_count) begin
        load_valid = 1'b0;
        break;
      end
      // A beat once offered stays offered until it is taken.
      if (!load_valid || taken) begin
        load_valid = $urandom_range(99) >= load_gap;
      end
      load_data = beats[beat][127:0];
      load_last = beats[beat][128];
      taken = load_valid && load_ready;
      if (taken && first_beat_edge < 0) begin
        first_beat_edge = cycle + 1;
      end
      if (taken && beat == beat_count - 1) begin
        last_beat_edge = cycle + 1;
      end
    end
    load_valid = 1'b0;
    load_last = 1'b0;

    // At full rate the engine takes a beat every cycle.
    if (load_gap == 0 && last_beat_edge - first_beat_edge != longint'(beat_count) - 1) begin
      fail($sformatf("%0d beats took %0d cycles", beat_count, last_beat_edge - first_beat_edge + 64'd1));
    end
  endtask

  // UNLOAD
  longint done_edge;
  longint first_word_edge;
  longint last_word_edge;

  task automatic unload_results();
    int           word;
    bit           held;
    logic [127:0] held_data;
    bit           seen_valid;
    word = 0;
    held = 0;
    seen_valid = 0;
    while (word < word_count) begin
      @(negedge clk);
      if (held && (!unload_valid || unload_data !== held_data)) begin
        fail("unload word changed while unload_ready was low");
      end
      if (done && !seen_valid) begin
        if (!unload_valid) fail("done rose before unload_valid");
        done_edge = cycle;
      end
      if (unload_valid) begin
        seen_valid = 1;
        if (!done || !results_ready) fail("unload_valid without done and results_ready");
      end
      unload_ready = $urandom_range(99) >= unload_stall;
      held = unload_valid && !unload_ready;
      held_data = unload_data;
      if (unload_valid && unload_ready) begin
        if (word == 0) first_word_edge = cycle + 1;
        if (word == word_count - 1) last_word_edge = cycle + 1;
        if (unload_data !== expected[word][127:0] || unload_last !== expected[word][128]) begin
          fail($sformatf("word %0d: got %0b %032h, expected %0b %032h", word, unload_last,
                         unload_data, expected[word][128], expected[word][127:0]));
        end
        word++;
      end
    end
    @(negedge clk);
    unload_ready = 1'b0;
    if (busy) fail("busy still high after the final word");

    // With unload_ready held high the words flow one a cycle.
    if (unload_stall == 0 && last_word_edge - first_word_edge != longint'(word_count) - 1) begin
      fail($sformatf("%0d words took %0d cycles", word_count, last_word_edge - first_word_edge + 64'd1));
    end
    if (!done || !results_ready) fail("done fell after the final word");
    repeat (4) begin
      @(negedge clk);
      if (unload_valid) fail("unload_valid after the final word");
    end
  endtask

  // STATUS
  task automatic check_status();
    logic [15:0] status;
    status = {sweep_count, 4'd0, nonfinite_input, norm_error, load_error, converged};
    if (status !== expected_status) begin
      fail($sformatf("status %04h, expected %04h (sweeps, nonfinite_input, norm_error, load_error, converged)",
                     status, expected_status));
    end
  endtask

  // RESET CHECKS
  // The stream handshakes fall with the reset, done and busy one edge later.
  logic rst_n_seen = 1'b0;

  always @(negedge clk) begin
    if (!rst_n && (load_ready || unload_valid)) begin
      fail("load_ready or unload_valid high in reset");
    end
    if (!rst_n && !rst_n_seen && (done || busy || results_ready)) begin
      fail("done, busy or results_ready high in reset");
    end
    if (rst_n && $isunknown({busy, results_ready, converged, load_error, nonfinite_input, norm_error, sweep_count,
                             load_ready, unload_valid, done})) begin
      fail("control output unknown after reset");
    end
    rst_n_seen <= rst_n;
  end

  task automatic start_job();
    if (busy) fail("busy before the start");
    job_rows = 7'(rows);
    job_cols = 6'(columns);
    job_tolerance = header[1][63:0];
    job_limit = 8'(limit);
    job_start = 1'b1;
    @(negedge clk);
    job_start = 1'b0;
    if (!busy) fail("busy did not rise with the start");
    if (done || results_ready) fail("done still high after the start");
  endtask

  // A job cut short by a core reset, after which the core must be idle.
  task automatic abandon_job();
    start_job();
    fork
      begin
        fork
          load_matrix();
          unload_results();
        join
      end
      wait (cycle >= longint'(reset_at));
    join_any
    disable fork;
    load_valid = 1'b0;
    unload_ready = 1'b1;
    rst_n = 1'b0;
    repeat (30) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    if (busy || done || load_ready || unload_valid) fail("core not idle after the reset");
    $display("case %s: core reset at cycle %0d", case_name, reset_at);
    repeat (3) @(negedge clk);
  endtask

  // RUN
  initial begin
    void'($urandom(seed));
    read_case();
    $display("case %s: m %0d n %0d limit %0d, %0d beats, %0d words, seed %0d", case_name, rows,
             columns, limit, beat_count, word_count, seed);

    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    if (reset_at > 0) begin
      abandon_job();
    end

    for (int job = 0; job < jobs; job++) begin
      start_job();
      fork
        load_matrix();
        unload_results();
      join

      check_status();
      $display("case %s job %0d: %0d words checked, sweep_cycles %0d", case_name, job, word_count,
               done_edge - last_beat_edge);
      repeat (5) @(negedge clk);
    end

    if (errors == 0) begin
      $display("svd_core_tb %s PASS", case_name);
      $finish;
    end else begin
      $display("svd_core_tb %s FAIL (%0d errors)", case_name, errors);
      $fatal(1, "svd_core_tb failed");
    end
  end

  initial begin
    #1;
    while (cycle < longint'(timeout_cycles)) @(negedge clk);
    $display("svd_core_tb %s FAIL (timeout after %0d cycles)", case_name, timeout_cycles);
    $fatal(1, "svd_core_tb timeout");
  end

endmodule
