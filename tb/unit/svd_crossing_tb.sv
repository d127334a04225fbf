// Unit testbench for the register port and the core link across two asynchronous clocks.
`timescale 1ns/1ps

module svd_crossing_tb;

  // STATUS BITS
  localparam int BUSY          = 0;
  localparam int DONE          = 1;
  localparam int CONVERGED     = 2;
  localparam int LOAD_ERROR    = 3;
  localparam int NORM_ERROR    = 4;
  localparam int CONFIG_ERROR  = 5;
  localparam int START_REFUSED = 6;
  localparam int CORE_IN_RESET = 7;
  localparam int NONFINITE     = 8;

  localparam logic [4:0] CONTROL     = 5'd0;
  localparam logic [4:0] STATUS      = 5'd1;
  localparam logic [4:0] SIZE        = 5'd2;
  localparam logic [4:0] TOL_LO      = 5'd3;
  localparam logic [4:0] TOL_HI      = 5'd4;
  localparam logic [4:0] SWEEP_LIMIT = 5'd5;
  localparam logic [4:0] SWEEP_COUNT = 5'd6;

  typedef struct packed {
    logic [6:0]  rows;
    logic [5:0]  cols;
    logic [63:0] tolerance;
    logic [7:0]  limit;
  } settings_t;

  localparam settings_t DEFAULTS = '{rows: 7'd64, cols: 6'd32, tolerance: 64'd0, limit: 8'd16};
  localparam settings_t SET_A = '{rows: 7'd6, cols: 6'd4, tolerance: 64'h3cb0_0000_0000_0000, limit: 8'd3};
  localparam settings_t SET_B = '{rows: 7'd10, cols: 6'd6, tolerance: 64'h3e50_0000_0000_0001, limit: 8'd200};
  localparam settings_t SET_C = '{rows: 7'd2, cols: 6'd2, tolerance: 64'h7fef_ffff_ffff_ffff, limit: 8'd255};

  // Start write outcomes the testbench predicts
  typedef enum int {EXPECT_ACCEPT, EXPECT_IGNORE, EXPECT_ILLEGAL, EXPECT_REFUSE} start_expect_t;

  localparam int  QUIET_CYCLES = 8;      // core cycles the word is held after a reset drops status_req
  localparam real WORD_AGE_NS = 30.0;    // oldest core status a STATUS read may show
  localparam real WORD_GAP_NS = 20.0;    // longest interval between status words

  // CLOCKS AND RESETS
  logic cfg_clk = 1'b0;
  logic core_clk = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_sync;
  logic core_rst_sync;

  int unsigned seed = 1;
  int unsigned noise = 1;
  real cfg_offset;
  real core_offset;
  real min_reset_ns = 8.0;
  real min_cfg_reset_ns;
  real min_core_reset_ns;

  function automatic int unsigned next_noise();
    noise = noise * 32'd1103515245 + 32'd12345;
    return noise >> 8;
  endfunction

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      noise = seed;
    end
    void'($value$plusargs("min_reset_ns=%f", min_reset_ns));
    min_cfg_reset_ns = min_reset_ns;
    min_core_reset_ns = min_reset_ns;
    void'($value$plusargs("min_cfg_reset_ns=%f", min_cfg_reset_ns));
    void'($value$plusargs("min_core_reset_ns=%f", min_core_reset_ns));
    cfg_offset = real'(next_noise() % 2000) / 1000.0;
    core_offset = real'(next_noise() % 709) / 1000.0;
    $display("seed %0d, cfg_clk offset %0.3f ns, core_clk offset %0.3f ns, shortest resets %0.1f ns (cfg) %0.1f ns (core)",
             seed, cfg_offset, core_offset, min_cfg_reset_ns, min_core_reset_ns);
    fork
      begin
        #(cfg_offset);
        forever begin
          cfg_clk = 1'b1;
          #1.0;
          cfg_clk = 1'b0;
          #1.0;
        end
      end
      begin
        #(core_offset);
        forever begin
          core_clk = 1'b1;
          #0.354;
          core_clk = 1'b0;
          #0.355;
        end
      end
    join_none
  end

  reset_sync u_cfg_reset (
    .clk         (cfg_clk),
    .rst_n_async (cfg_rst_n),
    .rst_n       (cfg_rst_sync)
  );

  reset_sync u_core_reset (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .rst_n       (core_rst_sync)
  );

  // DESIGN UNDER TEST
  logic        cfg_req = 1'b0;
  logic        cfg_write = 1'b0;
  logic [4:0]  cfg_addr = 5'd0;
  logic [31:0] cfg_wdata = 32'd0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;

  logic        start_req;
  logic        start_tag;
  settings_t   settings;
  settings_t   job;
  logic        job_start;
  logic        status_req;
  logic [16:0] status_word;
  logic        status_ack;

  logic        core_busy;
  logic        spurious_busy = 1'b0;
  logic        core_ready;
  logic        core_converged;
  logic        core_load_error;
  logic        core_nonfinite;
  logic        core_norm_error;
  logic [7:0]  core_sweeps;

  svd_regs u_regs (
    .clk           (cfg_clk),
    .rst_n         (cfg_rst_sync),
    .scan_en       (1'b0),
    .cfg_req       (cfg_req),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .start_req     (start_req),
    .start_tag     (start_tag),
    .job_rows      (settings.rows),
    .job_cols      (settings.cols),
    .job_tolerance (settings.tolerance),
    .job_limit     (settings.limit),
    .status_req    (status_req),
    .status_word   (status_word),
    .status_ack    (status_ack),
    .core_reset    (~core_rst_sync)
  );

  svd_link u_link (
    .clk              (core_clk),
    .rst_n            (core_rst_sync),
    .start_req        (start_req),
    .start_tag_in     (start_tag),
    .job_rows_in      (settings.rows),
    .job_cols_in      (settings.cols),
    .job_tolerance_in (settings.tolerance),
    .job_limit_in     (settings.limit),
    .job_start        (job_start),
    .job_rows         (job.rows),
    .job_cols         (job.cols),
    .job_tolerance    (job.tolerance),
    .job_limit        (job.limit),
    .busy             (core_busy | spurious_busy),
    .results_ready    (core_ready),
    .converged        (core_converged),
    .load_error       (core_load_error),
    .nonfinite_input  (core_nonfinite),
    .norm_error       (core_norm_error),
    .sweep_count      (core_sweeps),
    .status_req       (status_req),
    .status_word      (status_word),
    .status_ack       (status_ack)
  );

  // Outputs are judged only once each registered reset has acted, because the flops start at
  // random values before the first clock edge.
  int   cfg_reset_edges = 0;
  int   core_reset_edges = 0;
  logic cfg_alive;
  logic core_alive;

  always @(posedge cfg_clk) begin
    if (cfg_rst_sync === 1'b0 && cfg_reset_edges < 4) begin
      cfg_reset_edges <= cfg_reset_edges + 1;
    end
  end

  always @(posedge core_clk) begin
    if (core_rst_sync === 1'b0 && core_reset_edges < 4) begin
      core_reset_edges <= core_reset_edges + 1;
    end
  end

  assign cfg_alive = cfg_reset_edges == 4;
  assign core_alive = core_reset_edges == 4;

  // ERROR COUNT
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("%0.3f ns ERROR %s", $realtime, message);
  endtask

  // CORE MODEL
  // A job runs for run_cycles, then holds results_ready with busy for unload_cycles. The final
  // status bits are derived from the captured settings, so a read of them checks both crossings.
  // spurious_busy makes the link see a busy core that the register side has not been told of.
  // nonfinite_input rises halfway through the run, as the load stream would set it, so that it
  // changes apart from the other bits of the word.
  int      run_cycles = 120;
  int      unload_cycles = 12;
  int      run_left;
  int      unload_left;
  int      nonfinite_at;
  realtime ready_time = 1.0e9;
  realtime idle_time = 1.0e9;
  realtime nonfinite_time = 1.0e9;

  always @(posedge core_clk) begin
    if (!core_rst_sync) begin
      core_busy <= 1'b0;
      core_ready <= 1'b0;
      core_converged <= 1'b0;
      core_load_error <= 1'b0;
      core_nonfinite <= 1'b0;
      core_norm_error <= 1'b0;
      core_sweeps <= 8'd0;
      run_left <= 0;
      unload_left <= 0;
    end else if (job_start) begin
      core_busy <= 1'b1;
      core_ready <= 1'b0;
      core_converged <= 1'b0;
      core_load_error <= 1'b0;
      core_nonfinite <= 1'b0;
      core_norm_error <= 1'b0;
      core_sweeps <= 8'd0;
      run_left <= run_cycles;
      nonfinite_at <= run_cycles / 2;
      ready_time <= 1.0e9;
      idle_time <= 1.0e9;
      nonfinite_time <= 1.0e9;
    end else if (core_busy && run_left > 0) begin
      run_left <= run_left - 1;
      if (run_left == nonfinite_at && job.limit[0]) begin
        core_nonfinite <= 1'b1;
        nonfinite_time <= $realtime;
      end
      if (run_left % 8 == 0 && core_sweeps < job.limit - 8'd1) begin
        core_sweeps <= core_sweeps + 8'd1;
      end
    end else if (core_busy && !core_ready) begin
      core_ready <= 1'b1;
      core_sweeps <= job.limit;
      core_converged <= job.cols[1];
      core_load_error <= job.rows[1];
      core_norm_error <= job.tolerance[52];
      unload_left <= unload_cycles;
      ready_time <= $realtime;
    end else if (core_busy && unload_left > 0) begin
      unload_left <= unload_left - 1;
    end else if (core_busy) begin
      core_busy <= 1'b0;
      idle_time <= $realtime;
    end
  end

  // JOB START CHECKS
  // Every job needs a start write that the testbench expects to be accepted (a credit). A core
  // reset takes back every credit, and so does the end of a register port reset, because a
  // request dropped by that reset must reach the core before the reset ends or never.
  int        credits = 0;
  int        jobs_started = 0;
  int        starts_accepted = 0;
  settings_t expected_job;
  settings_t held_job;

  always @(posedge core_clk) begin
    if (core_alive && core_rst_sync && job_start) begin
      jobs_started++;
      if (credits == 0) begin
        fail("job started without an accepted start write");
      end else begin
        credits--;
      end
      if (job !== expected_job) begin
        fail($sformatf("job settings %h, expected %h", job, expected_job));
      end
      if (core_busy || spurious_busy) begin
        fail("job started while the core was busy");
      end
      held_job <= job;
    end
    if (core_alive && core_rst_sync && core_busy && !job_start && job !== held_job) begin
      fail("job settings changed during a job");
    end
  end

  always @(negedge core_rst_sync) begin
    credits = 0;
  end

  always @(posedge cfg_rst_sync) begin
    credits = 0;
  end

  // CROSSING CHECKS
  // The settings may change only while no request is up and the core is not between its first
  // sample of start_req and its capture. The status word may change only while the register
  // side holds nothing of the previous request in its synchronizer, and outside a register port
  // reset, which holds status_ack high, only while status_ack is low.
  settings_t settings_before;
  logic      request_before;
  logic      sampling_before;
  logic      core_sampling;
  logic [16:0] word_before;
  logic      word_quiet_before;
  logic      word_quiet;

  assign core_sampling = (u_link.u_start_sync.first_stage[0] | u_link.start_sync) & ~u_link.start_seen;
  assign word_quiet = ~status_req & (~status_ack | ~cfg_rst_sync)
                    & ~u_regs.u_status_req_sync.first_stage[0] & ~u_regs.status_req_sync;

  always @(posedge cfg_clk) begin
    if (cfg_alive && core_alive && settings !== settings_before && settings_before !== 'x) begin
      if (request_before || sampling_before) begin
        fail("settings changed while the core could sample them");
      end
    end
    settings_before <= settings;
    request_before <= start_req;
    sampling_before <= core_sampling;
  end

  always @(posedge core_clk) begin
    if (cfg_alive && core_alive && status_word !== word_before && word_before !== 'x
        && !word_quiet_before) begin
      fail("status word changed while the register side was sampling it");
    end
    word_before <= status_word;
    word_quiet_before <= word_quiet;
  end

  // A reset that drops status_req can leave the register side sampling the word for about
  // 4.75 ns more, so the word must hold for QUIET_CYCLES core edges after such a fall.
  int          hold_edges = QUIET_CYCLES;
  logic [16:0] word_at_hold;

  always @(posedge core_clk) begin
    if (core_alive && hold_edges < QUIET_CYCLES && word_at_hold !== 'x && status_word !== word_at_hold) begin
      fail($sformatf("status word changed %0d core cycles after a reset dropped status_req", hold_edges));
    end
    if (status_req === 1'b1 && core_rst_sync === 1'b0) begin
      hold_edges <= 0;
    end else if (hold_edges < QUIET_CYCLES) begin
      hold_edges <= hold_edges + 1;
    end
    word_at_hold <= status_word;
  end

  // A start request may only fall without having reached the core when a reset of either side
  // withdrew it. A stale acknowledge that completes a request shows here.
  logic request_seen = 1'b0;

  always @(posedge core_clk) begin
    if (u_link.start_edge === 1'b1) begin
      request_seen = 1'b1;
    end
  end

  // Each request must carry the other tag than the last request that the core saw
  logic core_tag = 1'b0;

  always @(posedge core_clk) begin
    if (core_rst_sync === 1'b0) begin
      core_tag = 1'b0;
    end else if (u_link.start_edge === 1'b1) begin
      core_tag = start_tag;
    end
  end

  always @(posedge start_req) begin
    request_seen = 1'b0;
    if (cfg_alive && core_alive && start_tag === core_tag) begin
      fail($sformatf("start request raised with tag %b, the tag of the last request the core saw", start_tag));
    end
  end

  always @(negedge start_req) begin
    if (cfg_alive && core_alive && cfg_rst_sync === 1'b1 && core_rst_sync === 1'b1
        && u_regs.core_in_reset === 1'b0 && !request_seen) begin
      fail("start request completed before the core saw it");
    end
  end

  // STATUS AGE
  // Every STATUS read that shows a word must match the status the core sent at some instant of
  // the last WORD_AGE_NS. The view of a pending start or of a missing word (busy alone) and the
  // view of a core in reset are exempt.
  logic [5:0] core_view;
  realtime    view_time[$];
  logic [5:0] view_value[$];

  assign core_view = {core_nonfinite, core_norm_error, core_load_error, core_converged, core_ready,
                      core_busy | spurious_busy | job_start};

  always @(core_view) begin
    view_time.push_back($realtime);
    view_value.push_back(core_view);
    while (view_time.size() > 2 && view_time[1] < $realtime - 4.0 * WORD_AGE_NS) begin
      void'(view_time.pop_front());
      void'(view_value.pop_front());
    end
  end

  function automatic logic core_showed(input logic [5:0] shown, input realtime at);
    for (int index = view_time.size() - 1; index >= 0; index--) begin
      if (view_time[index] <= at) begin
        if (view_value[index] === shown) begin
          return 1'b1;
        end
        if (view_time[index] <= at - WORD_AGE_NS) begin
          return 1'b0;
        end
      end
    end
    return 1'b0;
  endfunction

  task automatic check_status_age(input logic [31:0] data, input realtime at);
    if (!cfg_alive || !core_alive) begin
      return;
    end
    if (data[CORE_IN_RESET] === 1'b1) begin
      if ({data[NONFINITE], data[4:0]} !== 6'd0) begin
        fail($sformatf("status %h shows a word while the core is in reset", data[8:0]));
      end
    end else if ({data[NONFINITE], data[4:0]} !== 6'b000001 && !core_showed({data[NONFINITE], data[4:0]}, at)) begin
      fail($sformatf("status %h shows no state of the core from the last %0.0f ns", data[8:0],
                     WORD_AGE_NS));
    end
  endtask

  // SETTINGS RESET TIMING
  // The settings hold for three cycles after the first edge that sees the registered reset
  // low, and are back at their reset values after the fourth. The hold is not judged in the
  // power-up reset, where no request can be in flight.
  logic      powered_up = 1'b0;
  int        edges_in_reset = 0;
  settings_t settings_at_reset;
  logic      cfg_rst_before = 1'b0;

  always @(posedge cfg_clk) begin
    cfg_rst_before <= cfg_rst_sync;
    if (cfg_rst_sync === 1'b0 && (cfg_rst_before === 1'b1 || edges_in_reset > 0)) begin
      edges_in_reset <= edges_in_reset + 1;
      if (edges_in_reset == 0) begin
        settings_at_reset <= settings;
      end
      if (powered_up && edges_in_reset >= 1 && edges_in_reset <= 3 && settings !== settings_at_reset
          && settings_at_reset !== 'x) begin
        fail("settings changed within three cycles of the register port reset");
      end
      if (edges_in_reset >= 4 && settings !== DEFAULTS) begin
        fail("settings not at their reset values in the fourth cycle of the reset");
      end
    end else begin
      edges_in_reset <= 0;
    end
  end

  // START HANDSHAKE ORDER
  // A pending start may only end once the core has withdrawn its acknowledge, unless a reset
  // of either side ended it.
  logic    pending_before = 1'b0;
  realtime pending_since = 0.0;
  realtime pending_shortest = 1.0e9;
  realtime pending_longest = 0.0;
  realtime word_since = 0.0;
  realtime word_shortest = 1.0e9;
  realtime word_longest = 0.0;

  always @(posedge cfg_clk) begin
    if (cfg_alive && core_alive && pending_before && !u_regs.pending && cfg_rst_sync === 1'b1
        && core_rst_sync === 1'b1 && !u_regs.core_in_reset) begin
      if (u_link.start_seen !== 1'b0) begin
        fail("pending start ended before the core withdrew its acknowledge");
      end
      if ($realtime - pending_since < pending_shortest) begin
        pending_shortest = $realtime - pending_since;
      end
      if ($realtime - pending_since > pending_longest) begin
        pending_longest = $realtime - pending_since;
      end
    end
    if (!pending_before && u_regs.pending) begin
      pending_since = $realtime;
    end
    pending_before <= u_regs.pending;
  end

  // Interval between status words taken by the register side, outside resets
  always @(posedge cfg_clk) begin
    if (u_regs.status_new === 1'b1) begin
      if (word_since > 0.0 && $realtime - word_since < word_shortest) begin
        word_shortest = $realtime - word_since;
      end
      if (word_since > 0.0 && $realtime - word_since > word_longest) begin
        word_longest = $realtime - word_since;
      end
      if (word_since > 0.0 && $realtime - word_since > WORD_GAP_NS) begin
        fail($sformatf("status words %0.1f ns apart", $realtime - word_since));
      end
      word_since = $realtime;
    end
    if (cfg_rst_sync !== 1'b1 || core_rst_sync !== 1'b1 || u_regs.core_in_reset !== 1'b0) begin
      word_since = 0.0;
    end
  end

  // FIRST VALID WORD
  // After cfg_rst_n rises, STATUS shows a valid word within WORD_GAP_NS. The delay after
  // core_rst_n rises is only measured.
  realtime cfg_release_time = 0.0;
  realtime core_release_time = 0.0;
  realtime cfg_valid_shortest = 1.0e9;
  realtime cfg_valid_longest = 0.0;
  realtime core_valid_shortest = 1.0e9;
  realtime core_valid_longest = 0.0;

  always @(posedge cfg_rst_n) begin
    cfg_release_time = $realtime;
  end

  always @(posedge core_rst_n) begin
    core_release_time = $realtime;
  end

  always @(posedge u_regs.status_valid) begin
    realtime since;
    if (cfg_release_time > 0.0 && core_rst_n === 1'b1) begin
      since = $realtime - cfg_release_time;
      cfg_valid_shortest = (since < cfg_valid_shortest) ? since : cfg_valid_shortest;
      cfg_valid_longest = (since > cfg_valid_longest) ? since : cfg_valid_longest;
      if (since > WORD_GAP_NS) begin
        fail($sformatf("first valid status word %0.1f ns after cfg_rst_n rose", since));
      end
    end
    if (core_release_time > 0.0 && cfg_rst_n === 1'b1) begin
      since = $realtime - core_release_time;
      core_valid_shortest = (since < core_valid_shortest) ? since : core_valid_shortest;
      core_valid_longest = (since > core_valid_longest) ? since : core_valid_longest;
    end
    cfg_release_time = 0.0;
    core_release_time = 0.0;
  end

  // REGISTER PORT PROTOCOL
  // cfg_ack rises one cycle after the first sample of a request with cfg_ack low, for one
  // cycle, and never at an edge that saw the registered reset low. cfg_rdata is zero without it.
  logic ack_expected = 1'b0;
  int   reset_edges = 0;

  always @(posedge cfg_clk) begin
    if (cfg_rst_sync === 1'b0 && reset_edges < 2) begin
      reset_edges <= reset_edges + 1;
    end
    if (reset_edges == 2) begin
      if (cfg_ack !== ack_expected) begin
        fail($sformatf("cfg_ack %b, expected %b", cfg_ack, ack_expected));
      end
      if (!cfg_ack && cfg_rdata !== 32'd0) begin
        fail($sformatf("cfg_rdata %h without cfg_ack", cfg_rdata));
      end
      ack_expected <= cfg_rst_sync & cfg_req & ~cfg_ack;
    end
  end

  // HOST
  // Every host step starts at a falling edge of cfg_clk, so back-to-back calls keep cfg_req high
  // and give one transfer every two cycles.
  realtime sample_time;

  task automatic cfg_access(input logic write, input logic [4:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waited = 0;
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = addr;
    cfg_wdata = wdata;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (cfg_ack !== 1'b1 && waited < 400);
    if (waited >= 400) begin
      fail("transfer never acknowledged");
    end
    rdata = cfg_rdata;
    sample_time = $realtime - 1.0;
    @(negedge cfg_clk);
    cfg_req = 1'b0;
  endtask

  task automatic write_reg(input logic [4:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    cfg_access(1'b1, addr, data, unused);
  endtask

  task automatic read_reg(input logic [4:0] addr, output logic [31:0] data);
    cfg_access(1'b0, addr, 32'd0, data);
    if (addr == STATUS) begin
      check_status_age(data, sample_time);
    end
  endtask

  task automatic idle_cycles(input int count);
    repeat (count) @(negedge cfg_clk);
  endtask

  task automatic expect_reg(input logic [4:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_reg(addr, data);
    if (data !== expected) begin
      fail($sformatf("%s: register %0d reads %h, expected %h", what, addr, data, expected));
    end
  endtask

  task automatic write_settings(input settings_t value);
    write_reg(SIZE, {18'd0, value.cols, 1'b0, value.rows});
    write_reg(TOL_LO, value.tolerance[31:0]);
    write_reg(TOL_HI, value.tolerance[63:32]);
    write_reg(SWEEP_LIMIT, {24'd0, value.limit});
  endtask

  task automatic expect_settings(input settings_t value, input string what);
    expect_reg(SIZE, {18'd0, value.cols, 1'b0, value.rows}, what);
    expect_reg(TOL_LO, value.tolerance[31:0], what);
    expect_reg(TOL_HI, value.tolerance[63:32], what);
    expect_reg(SWEEP_LIMIT, {24'd0, value.limit}, what);
  endtask

  function automatic logic [8:0] final_status(input settings_t value);
    logic [8:0] bits;
    bits = 9'd0;
    bits[DONE] = 1'b1;
    bits[CONVERGED] = value.cols[1];
    bits[LOAD_ERROR] = value.rows[1];
    bits[NORM_ERROR] = value.tolerance[52];
    bits[NONFINITE] = value.limit[0];
    return bits;
  endfunction

  // The credit is granted before the request is raised, because the core may take the start
  // before the host sees the acknowledge.
  task automatic start_write(input start_expect_t outcome, input settings_t value);
    if (outcome == EXPECT_ACCEPT) begin
      credits++;
      starts_accepted++;
      expected_job = value;
    end
    write_reg(CONTROL, 32'd1);
  endtask

  task automatic wait_idle(input string what);
    logic [31:0] data;
    int polls = 0;
    do begin
      read_reg(STATUS, data);
      polls++;
    end while (data[BUSY] !== 1'b0 && polls < 2000);
    if (polls >= 2000) begin
      fail($sformatf("%s: engine never became idle", what));
    end
  endtask

  // The host stays idle while the job runs, so the status word is taken with cfg_req low.
  task automatic run_job(input settings_t value, input string what);
    write_settings(value);
    start_write(EXPECT_ACCEPT, value);
    #((run_cycles + unload_cycles) * 0.709 + 120.0);
    @(negedge cfg_clk);
    expect_reg(STATUS, {23'd0, final_status(value)}, {what, ", first read"});
    wait_idle(what);
    expect_reg(STATUS, {23'd0, final_status(value)}, what);
    expect_reg(SWEEP_COUNT, {24'd0, value.limit}, what);
  endtask

  // Reads STATUS back to back after a start write. Every read sampled before the core raised
  // results_ready must show the new job, busy 1 and done 0.
  task automatic reads_after_start(input settings_t value, input int gap, input string what);
    logic [31:0] data;
    int reads = 0;
    logic done_seen = 1'b0;
    realtime write_time;
    write_time = sample_time;
    idle_cycles(gap);
    do begin
      read_reg(STATUS, data);
      reads++;
      if (sample_time < ready_time && (data[BUSY] !== 1'b1 || data[DONE] !== 1'b0)) begin
        fail($sformatf("%s: read %0d at %0.1f ns after the start shows %h", what, reads,
                       sample_time - write_time, data[7:0]));
      end
      if (sample_time < ready_time && data[4:2] !== 3'd0) begin
        fail($sformatf("%s: results of the previous job visible (%h)", what, data[7:0]));
      end
      if (sample_time < nonfinite_time && data[NONFINITE] !== 1'b0) begin
        fail($sformatf("%s: nonfinite_input read before the new job set it (%h)", what, data[8:0]));
      end
      if (data[START_REFUSED] !== 1'b0 || data[CONFIG_ERROR] !== 1'b0) begin
        fail($sformatf("%s: error flags set after an accepted start (%h)", what, data[7:0]));
      end
      if (done_seen && data[DONE] !== 1'b1) begin
        fail($sformatf("%s: done fell again", what));
      end
      done_seen = data[DONE];
      if (sample_time < idle_time && data[BUSY] !== 1'b1) begin
        fail($sformatf("%s: busy fell before the core finished", what));
      end
    end while ((data[BUSY] !== 1'b0) && reads < 2000);
    if (data !== {23'd0, final_status(value)}) begin
      fail($sformatf("%s: final status %h, expected %h", what, data[8:0], final_status(value)));
    end
    expect_reg(SWEEP_COUNT, {24'd0, value.limit}, what);
  endtask

  // RESETS
  task automatic pulse_reset(input logic cfg_side, input logic core_side, input real length);
    if (cfg_side) begin
      cfg_rst_n = 1'b0;
    end
    if (core_side) begin
      core_rst_n = 1'b0;
    end
    #(length);
    cfg_rst_n = 1'b1;
    core_rst_n = 1'b1;
  endtask

  task automatic wait_cfg_release();
    wait (cfg_rst_sync === 1'b1);
    @(negedge cfg_clk);
  endtask

  // A reset of one side or both at a chosen time after the start write's sampling edge, with
  // STATUS read back to back around it.
  task automatic reset_in_handshake(input logic cfg_side, input logic core_side, input real delay,
                                    input real length, input settings_t value, input logic start_after,
                                    input string what);
    logic [31:0] data;
    realtime     reset_time;
    realtime     release_time;
    int          jobs_before;
    logic        in_reset_seen = 1'b0;
    logic        core_reset_read = 1'b0;
    logic        job_taken;
    settings_t   expected_after;

    write_settings(value);
    read_reg(STATUS, data);
    jobs_before = jobs_started;
    reset_time = $realtime + 1.0 + delay;
    if (reset_time < $realtime) begin
      reset_time = $realtime;
    end
    release_time = reset_time + length;

    fork
      begin
        #(reset_time - $realtime);
        pulse_reset(cfg_side, core_side, length);
      end
      begin
        start_write(EXPECT_ACCEPT, value);
        // No valid word has arrived in the first cycle after the release, so the start is
        // ignored at once, even when the core still offers a word with the acknowledge of
        // the dropped request.
        if (start_after) begin
          wait (cfg_rst_sync === 1'b0);
          wait_cfg_release();
          start_write(EXPECT_REFUSE, DEFAULTS);
          read_reg(STATUS, data);
          if (data[BUSY] !== 1'b1 || data[DONE] !== 1'b0 || data[START_REFUSED] !== 1'b1) begin
            fail($sformatf("%s: start in the first cycle after the release, status %h", what, data[7:0]));
          end
        end
        while ($realtime < release_time + 60.0) begin
          read_reg(STATUS, data);
          if (sample_time < reset_time && sample_time < ready_time
              && (data[BUSY] !== 1'b1 || data[DONE] !== 1'b0)) begin
            fail($sformatf("%s: read before the reset shows %h", what, data[7:0]));
          end
          if (data[CORE_IN_RESET] === 1'b1) begin
            in_reset_seen = 1'b1;
            core_reset_read = 1'b1;
          end
          if (core_reset_read && {data[NONFINITE], data[4:1]} !== 5'd0) begin
            fail($sformatf("%s: status %h during or after the core reset", what, data[8:0]));
          end
        end
      end
    join

    job_taken = jobs_started != jobs_before;

    if (core_side && !cfg_side && !in_reset_seen) begin
      fail($sformatf("%s: core_in_reset never read high", what));
    end

    if (cfg_side) begin
      expect_settings(DEFAULTS, {what, ", settings after the reset"});
      expected_after = DEFAULTS;
    end else begin
      expect_settings(value, {what, ", settings kept"});
      expected_after = value;
    end

    // A withdrawn start sets start_refused; one that completed before the core reset may not
    read_reg(STATUS, data);
    if (cfg_side && core_side) begin
      if (data[8:0] !== 9'd0) begin
        fail($sformatf("%s: status %h after both resets", what, data[8:0]));
      end
    end else if (core_side) begin
      if (data[5:0] !== 6'd0 || data[CORE_IN_RESET] !== 1'b0 || data[NONFINITE] !== 1'b0) begin
        fail($sformatf("%s: status %h after the core reset", what, data[8:0]));
      end
      if (!job_taken && data[START_REFUSED] !== 1'b1) begin
        fail($sformatf("%s: start withdrawn without start_refused", what));
      end
    end else if (job_taken) begin
      wait_idle(what);
      expect_reg(STATUS, {23'd0, (start_after ? 9'h040 : 9'h000) | final_status(value)},
                 {what, ", job across the reset"});
      expect_reg(SWEEP_COUNT, {24'd0, value.limit}, what);
    end else begin
      wait_idle(what);
    end

    // No late job after the reset, then a normal one
    idle_cycles(40);
    if (jobs_started != jobs_before + int'(job_taken)) begin
      fail($sformatf("%s: %0d jobs started across the reset", what, jobs_started - jobs_before));
    end
    run_job(expected_after, {what, ", next job"});
  endtask

  // TEST SEQUENCE
  logic [31:0] data;
  real         phase;

  initial begin
    fork
      begin
        #2ms;
        $display("watchdog expired");
        $display("BENCH FAIL");
        $fatal(1, "watchdog");
      end
    join_none

    // Both resets from power-up
    #(37.0);
    cfg_rst_n = 1'b1;
    core_rst_n = 1'b1;
    wait_cfg_release();
    powered_up = 1'b1;
    idle_cycles(30);

    // Reset values and register access
    expect_reg(CONTROL, 32'd0, "reset");
    expect_reg(STATUS, 32'd0, "reset");
    expect_settings(DEFAULTS, "reset");
    expect_reg(SWEEP_COUNT, 32'd0, "reset");
    for (int addr = 7; addr < 32; addr += 6) begin
      expect_reg(5'(addr), 32'd0, "unused address");
    end
    write_reg(SIZE, 32'hffff_ffff);
    expect_reg(SIZE, 32'h0000_3f7f, "SIZE field widths");
    write_reg(SWEEP_LIMIT, 32'hffff_ff5a);
    expect_reg(SWEEP_LIMIT, 32'h0000_005a, "SWEEP_LIMIT field width");
    write_reg(STATUS, 32'hffff_ffff);
    write_reg(SWEEP_COUNT, 32'hffff_ffff);
    write_reg(5'd17, 32'hffff_ffff);
    expect_reg(STATUS, 32'd0, "write to STATUS");
    expect_reg(SWEEP_COUNT, 32'd0, "write to SWEEP_COUNT");
    write_settings(SET_B);
    expect_settings(SET_B, "write and read back");
    write_reg(CONTROL, 32'hffff_fffe);
    idle_cycles(20);
    expect_reg(STATUS, 32'd0, "CONTROL write without start");
    if (jobs_started != 0) begin
      fail("job started without a start bit");
    end

    // Illegal settings
    begin
      settings_t illegal[$];
      illegal.push_back('{rows: 7'd0, cols: 6'd4, tolerance: 64'd0, limit: 8'd1});
      illegal.push_back('{rows: 7'd1, cols: 6'd4, tolerance: 64'd0, limit: 8'd1});
      illegal.push_back('{rows: 7'd7, cols: 6'd4, tolerance: 64'd0, limit: 8'd1});
      illegal.push_back('{rows: 7'd66, cols: 6'd4, tolerance: 64'd0, limit: 8'd1});
      illegal.push_back('{rows: 7'd126, cols: 6'd4, tolerance: 64'd0, limit: 8'd1});
      illegal.push_back('{rows: 7'd4, cols: 6'd0, tolerance: 64'd0, limit: 8'd1});
      illegal.push_back('{rows: 7'd4, cols: 6'd3, tolerance: 64'd0, limit: 8'd1});
      illegal.push_back('{rows: 7'd4, cols: 6'd34, tolerance: 64'd0, limit: 8'd1});
      illegal.push_back('{rows: 7'd4, cols: 6'd62, tolerance: 64'd0, limit: 8'd1});
      illegal.push_back('{rows: 7'd4, cols: 6'd4, tolerance: 64'h8000_0000_0000_0000, limit: 8'd1});
      illegal.push_back('{rows: 7'd4, cols: 6'd4, tolerance: 64'hbff0_0000_0000_0000, limit: 8'd1});
      illegal.push_back('{rows: 7'd4, cols: 6'd4, tolerance: 64'h7ff0_0000_0000_0000, limit: 8'd1});
      illegal.push_back('{rows: 7'd4, cols: 6'd4, tolerance: 64'h7ff8_0000_0000_0000, limit: 8'd1});
      illegal.push_back('{rows: 7'd4, cols: 6'd4, tolerance: 64'd0, limit: 8'd0});
      foreach (illegal[index]) begin
        write_settings(illegal[index]);
        start_write(EXPECT_ILLEGAL, illegal[index]);
        read_reg(STATUS, data);
        if (data !== 32'h0000_0020) begin
          fail($sformatf("illegal setting %0d: status %h", index, data));
        end
      end
      idle_cycles(40);
      if (jobs_started != 0) begin
        fail("job started from an illegal setting");
      end
    end

    // Start while idle, with reads in every cycle after the write
    run_cycles = 200;
    for (int round = 0; round < 4; round++) begin
      settings_t value;
      value = (round % 2 == 0) ? SET_A : SET_B;
      write_settings(value);
      start_write(EXPECT_ACCEPT, value);
      reads_after_start(value, round % 2, $sformatf("start while idle, round %0d", round));
    end
    run_cycles = 6;
    unload_cycles = 3;
    for (int round = 0; round < 2; round++) begin
      write_settings(SET_C);
      start_write(EXPECT_ACCEPT, SET_C);
      reads_after_start(SET_C, round, $sformatf("short job, round %0d", round));
    end

    // Config writes and starts while pending and busy
    run_cycles = 300;
    unload_cycles = 12;
    write_settings(SET_A);
    start_write(EXPECT_ACCEPT, SET_A);
    write_reg(SIZE, 32'h0000_0a0c);
    start_write(EXPECT_IGNORE, SET_A);
    write_reg(TOL_HI, 32'h1234_5678);
    read_reg(STATUS, data);
    if (data[8:0] !== 9'h041) begin
      fail($sformatf("start while pending: status %h", data[8:0]));
    end
    idle_cycles(50);
    write_reg(SWEEP_LIMIT, 32'd99);
    write_reg(TOL_LO, 32'h1234_5678);
    expect_settings(SET_A, "writes while pending and busy");
    start_write(EXPECT_IGNORE, SET_A);
    read_reg(STATUS, data);
    if (data[7:0] !== 8'h41) begin
      fail($sformatf("start while busy: status %h", data[7:0]));
    end
    wait_idle("job after refused starts");
    expect_reg(STATUS, {23'd0, 9'h040 | final_status(SET_A)}, "job after refused starts");
    write_settings('{rows: 7'd7, cols: 6'd4, tolerance: 64'd0, limit: 8'd1});
    start_write(EXPECT_ILLEGAL, SET_A);
    expect_reg(STATUS, {23'd0, 9'h060 | final_status(SET_A)}, "illegal start after a job");
    write_settings(SET_B);
    expect_settings(SET_B, "writes after the job");
    run_job(SET_B, "start after refused starts");

    // Start that only the core can refuse: the link sees a busy core that the last word did not
    // show, so the request is acknowledged as not taken.
    begin
      int jobs_before;
      int polls;
      jobs_before = jobs_started;
      polls = 0;
      wait (u_regs.status_new === 1'b1);
      @(negedge cfg_clk);
      spurious_busy = 1'b1;
      start_write(EXPECT_REFUSE, SET_B);
      do begin
        read_reg(STATUS, data);
        polls++;
      end while (data[START_REFUSED] !== 1'b1 && polls < 100);
      spurious_busy = 1'b0;
      wait_idle("start refused by the core");
      expect_reg(STATUS, {23'd0, 9'h040 | final_status(SET_B)}, "start refused by the core");
      if (jobs_started != jobs_before) begin
        fail("start refused by the core: a job started");
      end
    end

    // Register port reset while the core runs a job and offers a word that still carries the
    // acknowledge of its start. A start written in the first cycle after the release, or after
    // a read there, is ignored, because no valid word has arrived.
    run_cycles = 800;
    for (int round = 0; round < 4; round++) begin
      write_settings(SET_A);
      start_write(EXPECT_ACCEPT, SET_A);
      wait (status_req === 1'b1 && status_word[13] === 1'b1 && status_word[0] === 1'b1);
      #(real'(next_noise() % 1000) / 1000.0);
      pulse_reset(1'b1, 1'b0, 40.0);
      wait_cfg_release();
      if (round % 2 == 1) begin
        read_reg(STATUS, data);
        if (data[8:0] !== 9'h001) begin
          fail($sformatf("first read after a register port reset, round %0d: status %h", round,
                         data[8:0]));
        end
      end
      start_write(EXPECT_REFUSE, DEFAULTS);
      read_reg(STATUS, data);
      if (data[8:0] !== 9'h041) begin
        fail($sformatf("start after a register port reset, round %0d: status %h", round, data[8:0]));
      end
      wait_idle("start after a register port reset");
      expect_reg(STATUS, {23'd0, 9'h040 | final_status(SET_A)},
                 $sformatf("start after a register port reset, round %0d", round));
      expect_settings(DEFAULTS, "start after a register port reset");
    end

    // A write in the first cycle after a register port reset is kept
    for (int round = 0; round < 4; round++) begin
      idle_cycles(next_noise() % 8);
      #(real'(next_noise() % 2000) / 1000.0);
      pulse_reset(1'b1, 1'b0, 40.0);
      wait_cfg_release();
      write_reg(SIZE, {18'd0, SET_C.cols, 1'b0, SET_C.rows});
      expect_reg(SIZE, {18'd0, SET_C.cols, 1'b0, SET_C.rows},
                 $sformatf("write in the first cycle after a register port reset, round %0d", round));
      expect_reg(SWEEP_LIMIT, {24'd0, DEFAULTS.limit}, "register port reset before a write");
    end
    idle_cycles(20);

    // Start while the core is in reset
    run_cycles = 120;
    run_job(SET_A, "before the core reset checks");
    write_settings(SET_B);
    core_rst_n = 1'b0;
    #(20.0);
    expect_reg(STATUS, 32'h0000_0080, "core in reset");
    start_write(EXPECT_IGNORE, SET_B);
    expect_reg(STATUS, 32'h0000_00c0, "start while the core is in reset");
    #(20.0);
    core_rst_n = 1'b1;
    idle_cycles(30);
    expect_reg(STATUS, 32'h0000_0040, "after the core reset");
    run_job(SET_B, "after a start refused in core reset");

    // Core reset with the host idle, in a job and after one. From the release of core_in_reset
    // until a valid word arrives STATUS reads busy alone, and no read shows the old job again.
    for (int round = 0; round < 4; round++) begin
      if (round % 2 == 0) begin
        write_settings(SET_A);
        start_write(EXPECT_ACCEPT, SET_A);
        idle_cycles(60);
      end else begin
        run_job(SET_B, "before a core reset after a job");
        #(real'(next_noise() % 20000) / 1000.0);
      end
      core_rst_n = 1'b0;
      #(40.0);
      core_rst_n = 1'b1;
      wait (u_regs.core_in_reset === 1'b0);
      @(negedge cfg_clk);
      expect_reg(STATUS, 32'h0000_0001, $sformatf("first read after a core reset, round %0d", round));
      for (int index = 0; index < 20; index++) begin
        read_reg(STATUS, data);
        if (data[8:1] !== 8'd0) begin
          fail($sformatf("read %0d after a core reset, round %0d: status %h", index, round, data[8:0]));
        end
      end
      expect_reg(STATUS, 32'h0000_0000, $sformatf("after a core reset, round %0d", round));
      expect_reg(SWEEP_COUNT, 32'h0000_0000, $sformatf("after a core reset, round %0d", round));
    end
    run_job(SET_A, "after a core reset with an idle host");

    // Core reset pulses far below the minimum length, landing while the core offers a word. The
    // word must hold after the reset drops status_req (checked above), and STATUS must settle
    // to an idle core.
    run_cycles = 6;
    unload_cycles = 3;
    for (int round = 0; round < 24; round++) begin
      run_job(SET_C, "before a short core reset");
      @(posedge status_req);
      #(real'(next_noise() % 4000) / 1000.0);
      core_rst_n = 1'b0;
      #(0.2 + real'(next_noise() % 2500) / 1000.0);
      core_rst_n = 1'b1;
      idle_cycles(50);
      wait_idle("short core reset");
      expect_reg(STATUS, 32'h0000_0000, $sformatf("after a short core reset, round %0d", round));
    end
    run_cycles = 120;
    unload_cycles = 12;
    run_job(SET_A, "after the short core resets");

    // Each reset alone in each cycle of the start handshake, then both together
    run_cycles = 120;
    for (int length_index = 0; length_index < 2; length_index++) begin
      real cfg_length;
      real core_length;
      cfg_length = (length_index == 0) ? min_cfg_reset_ns : 40.0;
      core_length = (length_index == 0) ? min_core_reset_ns : 40.0;
      for (int cycle = -1; cycle < 44; cycle++) begin
        phase = real'(next_noise() % 2000) / 1000.0;
        reset_in_handshake(1'b0, 1'b1, 2.0 * cycle + phase, core_length, (cycle % 2 == 0) ? SET_A : SET_B,
                           1'b0, $sformatf("core reset %0.1f ns at cycle %0d", core_length, cycle));
        // A register port reset before the sampling edge would hold the start write itself
        if (cycle >= 0) begin
          phase = real'(next_noise() % 2000) / 1000.0;
          reset_in_handshake(1'b1, 1'b0, 2.0 * cycle + phase, cfg_length, (cycle % 2 == 0) ? SET_B : SET_A,
                             1'b0, $sformatf("cfg reset %0.1f ns at cycle %0d", cfg_length, cycle));
          phase = real'(next_noise() % 2000) / 1000.0;
          run_cycles = 400;
          reset_in_handshake(1'b1, 1'b0, 2.0 * cycle + phase, cfg_length, SET_A, 1'b1,
                             $sformatf("cfg reset %0.1f ns at cycle %0d, then start", cfg_length, cycle));
          run_cycles = 120;
        end
      end
      for (int cycle = 0; cycle < 44; cycle += 5) begin
        phase = real'(next_noise() % 2000) / 1000.0;
        reset_in_handshake(1'b1, 1'b1, 2.0 * cycle + phase, (cfg_length > core_length) ? cfg_length : core_length,
                           SET_A, 1'b0, $sformatf("both resets at cycle %0d", cycle));
      end
    end

    // Summary
    $display("start writes accepted %0d, jobs started %0d", starts_accepted, jobs_started);
    $display("pending start %0.1f to %0.1f ns, status word every %0.1f to %0.1f ns",
             pending_shortest, pending_longest, word_shortest, word_longest);
    $display("first valid word %0.1f to %0.1f ns after cfg_rst_n rises, %0.1f to %0.1f ns after core_rst_n rises",
             cfg_valid_shortest, cfg_valid_longest, core_valid_shortest, core_valid_longest);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
      $fatal(1, "unit bench failed");
    end
    $finish;
  end

endmodule
