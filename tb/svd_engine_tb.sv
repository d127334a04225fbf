`timescale 1ns/1ps

module svd_engine_tb;

  // REGISTER MAP
  localparam logic [4:0] ADDR_CONTROL     = 5'd0;
  localparam logic [4:0] ADDR_STATUS      = 5'd1;
  localparam logic [4:0] ADDR_SIZE        = 5'd2;
  localparam logic [4:0] ADDR_TOL_LO      = 5'd3;
  localparam logic [4:0] ADDR_TOL_HI      = 5'd4;
  localparam logic [4:0] ADDR_SWEEP_LIMIT = 5'd5;
  localparam logic [4:0] ADDR_SWEEP_COUNT = 5'd6;

  localparam int BUSY          = 0;
  localparam int DONE          = 1;
  localparam int CONVERGED     = 2;
  localparam int LOAD_ERROR    = 3;
  localparam int NORM_ERROR    = 4;
  localparam int CONFIG_ERROR  = 5;
  localparam int START_REFUSED = 6;
  localparam int CORE_IN_RESET = 7;
  localparam int NONFINITE     = 8;

  localparam logic [31:0] SIZE_RESET        = 32'h0000_2040;
  localparam logic [31:0] SWEEP_LIMIT_RESET = 32'd16;
  localparam logic [31:0] SIZE_MASK         = 32'h0000_3f7f;
  localparam logic [31:0] SWEEP_LIMIT_MASK  = 32'h0000_00ff;

  // LIMITS AND TIMING
  localparam int  MAX_BEATS        = 1024;  // 64 x 32
  localparam int  MAX_WORDS        = 1552;  // A, V and singular values at 64 x 32
  localparam real RESET_NS         = 40.0;  // minimum reset length
  localparam real CFG_PERIOD_NS    = 2.0;
  localparam real CFG_SKEW_NS      = 0.25;
  localparam int  HANDSHAKE_CYCLES = 28;    // two status words 20 ns apart, with margin
  localparam int  STATUS_CYCLES    = 28;    // the first two status transfers after a release, with margin
  localparam int  LOAD_WAIT        = 4000;
  localparam int  MASK_EDGES       = 3;     // the sampled reset falls two or three edges after the pin
  localparam int  MAX_PRINTED      = 25;

  localparam int DONT_CARE = 2;
  localparam int RULE_NONE = 0;
  localparam int RULE_RUN  = 1;

  localparam int START_ACCEPTED = 0;
  localparam int START_IGNORED  = 1;
  localparam int START_ILLEGAL  = 2;

  localparam int POISON_NONE  = 0;
  localparam int POISON_VALID = 1;  // load_valid high while load_ready is low
  localparam int POISON_GAPS  = 2;  // load_valid low

  // DUT PORTS
  logic         core_clk;
  logic         core_rst_n;
  logic         cfg_clk;
  logic         cfg_rst_n;
  logic         load_valid;
  logic [127:0] load_data;
  logic         load_last;
  logic         load_ready;
  logic         unload_valid;
  logic [127:0] unload_data;
  logic         unload_last;
  logic         unload_ready;
  logic         done;
  logic         cfg_req;
  logic         cfg_write;
  logic [4:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  svd_engine dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_rst_n),
    .load_valid   (load_valid),
    .load_data    (load_data),
    .load_last    (load_last),
    .load_ready   (load_ready),
    .unload_valid (unload_valid),
    .unload_data  (unload_data),
    .unload_last  (unload_last),
    .unload_ready (unload_ready),
    .done         (done),
    .cfg_req      (cfg_req),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // BENCH STATE
  // Flags that the monitors read carry initial values, because the clocks
  // make events at time 0 before the main process has run.
  bit          core_checks_on = 1'b0;
  bit          cfg_checks_on  = 1'b0;
  longint      core_cycles    = 0;     // core_clk rising edges so far
  longint      cfg_cycles     = 0;
  int          core_reset_edges   = 0; // rising edges while core_rst_n is low
  int          cfg_reset_edges    = 0;
  int          cfg_release_edges  = 0; // rising edges since cfg_rst_n rose
  int          errors         = 0;
  real         watchdog_ns    = 0.0;

  string       test_name;
  int unsigned seed;
  logic [31:0] rng_state;
  real         core_period_ns;
  real         core_high_ns;
  real         core_low_ns;
  real         core_skew_ns;
  real         cfg_phase_ns;
  int          reset_count;
  int          words_compared;
  real         request_ns;
  real         cfg_release_ns;

  // case files
  logic [127:0] case_header [0:3];
  logic [131:0] case_load [0:MAX_BEATS-1];
  logic [131:0] case_unload [0:MAX_WORDS-1];
  string        case_name;
  bit           case_ok;
  int           case_m;
  int           case_n;
  int           case_limit;
  int           case_flags;
  int           case_beats;
  int           case_words;
  logic [63:0]  case_tau;
  logic [15:0]  case_status;   // bit 0 converged, 1 load_error, 2 norm_error, 3 nonfinite_input, 15:8 sweeps

  // job as the monitors see it
  bit           job_active       = 1'b0;
  int           beats_taken      = 0;
  int           words_taken      = 0;
  longint       last_beat_edge   = 0;
  longint       done_edge        = 0;
  bit           done_may_fall    = 1'b0;
  bit           prev_done        = 1'b0;
  bit           prev_unload_valid = 1'b0;
  bit           held_valid       = 1'b0;
  logic [127:0] held_data;
  logic         held_last;
  bit           load_ready_seen  = 1'b0;
  bit           prev_req         = 1'b0;
  bit           prev_ack         = 1'b0;
  int           status_rule      = RULE_NONE;
  bit           nonfinite_taken  = 1'b0;  // a taken beat of the current or last job had an all-ones exponent
  bit           nonfinite_before = 1'b0;  // the same, before the last accepted start
  int           expect_config_error  = DONT_CARE;
  int           expect_start_refused = DONT_CARE;

  typedef struct {
    string       what;
    int          m;
    int          n;
    logic [63:0] tau;
    int          limit;
  } setting_t;

  // status transfer sweeps
  bit           sweep_polling    = 1'b0;
  bit           sweep_new_state  = 1'b0;  // a read showed the core in or after its reset
  bit           sweep_reset_seen = 1'b0;  // a read showed core_in_reset during the core reset
  int           sweep_reads      = 0;

  // drivers
  bit           load_stop;
  bit           unload_stop;
  bit           cfg_holding;
  bit           randomizing;
  bit           unload_read;

  // CLOCKS
  initial begin : core_clock
    core_clk = 1'b0;
    core_period_ns = 0.709;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    core_high_ns = $floor(core_period_ns * 500.0) / 1000.0;
    core_low_ns = core_period_ns - core_high_ns;
    core_skew_ns = core_period_ns / 8.0;
    #(core_low_ns);
    forever begin
      core_clk = 1'b1;
      #(core_high_ns);
      core_clk = 1'b0;
      #(core_low_ns);
    end
  end

  initial begin : cfg_clock
    int unsigned phase_seed;
    cfg_clk = 1'b0;
    phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    cfg_phase_ns = 0.137 + real'(phase_seed % 7) * 0.241;
    #(cfg_phase_ns);
    forever begin
      cfg_clk = 1'b1;
      #(CFG_PERIOD_NS / 2.0);
      cfg_clk = 1'b0;
      #(CFG_PERIOD_NS / 2.0);
    end
  end

  always @(posedge core_clk) begin
    core_cycles = core_cycles + 1;
    if (core_rst_n === 1'b1)
      core_reset_edges = 0;
    else
      core_reset_edges = core_reset_edges + 1;
  end

  always @(posedge cfg_clk) begin
    cfg_cycles = cfg_cycles + 1;
    if (cfg_rst_n === 1'b1) begin
      cfg_reset_edges = 0;
      cfg_release_edges = cfg_release_edges + 1;
    end else begin
      cfg_reset_edges = cfg_reset_edges + 1;
      cfg_release_edges = 0;
    end
  end

  // Stimulus changes and samples are taken a little after each rising edge,
  // and the monitors sample on the falling edge. Nothing the bench reads or
  // writes then shares a time step with the design's flops, which keeps the
  // order of events the same in every simulator.
  task automatic core_tick();
    @(posedge core_clk);
    #(core_skew_ns);
  endtask

  task automatic cfg_tick();
    @(posedge cfg_clk);
    #(CFG_SKEW_NS);
  endtask

  task automatic core_wait(input int cycles);
    repeat (cycles) core_tick();
  endtask

  task automatic cfg_wait(input int cycles);
    repeat (cycles) cfg_tick();
  endtask

  // RANDOM NUMBERS
  function automatic logic [31:0] random_word();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int random_below(input int limit);
    logic [31:0] word;
    word = random_word();
    return int'(word % limit);
  endfunction

  function automatic logic random_bit();
    logic [31:0] word;
    word = random_word();
    return word[16];
  endfunction

  function automatic logic [127:0] random_data();
    return {random_word(), random_word(), random_word(), random_word()};
  endfunction

  // ELEMENT CLASSES
  function automatic bit exponent_all_ones(input logic [63:0] element);
    return element[62:52] === 11'h7ff;
  endfunction

  function automatic bit word_nonfinite(input logic [127:0] word);
    return exponent_all_ones(word[127:64]) || exponent_all_ones(word[63:0]);
  endfunction

  // A word whose two elements are infinities or NaNs of either sign.
  function automatic logic [127:0] poison_word();
    logic [63:0] kinds [4];
    kinds = '{64'h7ff0_0000_0000_0000, 64'hfff0_0000_0000_0000, 64'h7ff8_0000_0000_0000, 64'hfff0_0000_0000_0001};
    return {kinds[random_below(4)], kinds[random_below(4)]};
  endfunction

  // Random point inside a cycle, clear of both clock edges.
  function automatic real random_offset(input real period_ns);
    int steps;
    steps = $rtoi(period_ns * 1000.0) - 60;
    return (30.0 + real'(random_below(steps))) / 1000.0;
  endfunction

  // REPORTING
  function automatic void fail(input string message);
    errors++;
    if (errors <= MAX_PRINTED)
      $display("ERROR %0.3f ns: %s", $realtime, message);
    else if (errors == MAX_PRINTED + 1)
      $display("ERROR further errors are counted but not printed");
  endfunction

  // CASE FILES
  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic read_case(input string name);
    string base;
    case_name = name;
    case_ok = 1'b0;
    base = {"tests/cases/", name};
    if (!file_exists({base, ".hdr"}) || !file_exists({base, ".load"}) || !file_exists({base, ".unload"})) begin
      fail($sformatf("case %s: files missing under tests/cases", name));
      return;
    end
    $readmemh({base, ".hdr"}, case_header);
    $readmemh({base, ".load"}, case_load);
    $readmemh({base, ".unload"}, case_unload);

    case_m = int'(case_header[0][7:0]);
    case_n = int'(case_header[0][15:8]);
    case_limit = int'(case_header[0][23:16]);
    case_flags = int'(case_header[0][31:24]);
    case_beats = int'(case_header[0][63:32]);
    case_words = int'(case_header[0][95:64]);
    case_tau = case_header[1][63:0];
    case_status = case_header[2][15:0];

    if ($isunknown(case_header[0]) || case_m < 2 || case_m > 64 || case_m % 2 != 0
        || case_n < 2 || case_n > 32 || case_n % 2 != 0
        || case_beats != case_n * case_m / 2
        || case_words != case_beats + case_n * case_n / 2 + case_n / 2) begin
      fail($sformatf("case %s: header %h does not describe a legal job", name, case_header[0]));
      return;
    end
    case_ok = 1'b1;
  endtask

  function automatic string word_place(input int index);
    int a_words;
    int v_words;
    a_words = case_beats;
    v_words = case_n * case_n / 2;
    if (index < a_words)
      return $sformatf("A column %0d word %0d", index / (case_m / 2), index % (case_m / 2));
    if (index < a_words + v_words)
      return $sformatf("V column %0d word %0d", (index - a_words) / (case_n / 2), (index - a_words) % (case_n / 2));
    return $sformatf("singular values word %0d", index - a_words - v_words);
  endfunction

  function automatic void compare_word(input int index);
    logic [131:0] expected;
    expected = case_unload[index];
    words_compared++;
    if (unload_data !== expected[127:0] || unload_last !== expected[128])
      fail($sformatf("%s unload word %0d (%s): got last %b data %h, expected last %b data %h",
                     case_name, index, word_place(index), unload_last, unload_data, expected[128], expected[127:0]));
  endfunction

  // Generous bound on the core cycles of one job of the current case.
  function automatic int job_cycle_bound();
    int words;
    int pair;
    words = case_m / 2;
    pair = (3 * words + 1) / 2 + case_m + case_n + 200;
    return case_limit * (case_n - 1) * (case_n / 2 * pair + 300) + case_n / 2 * (3 * words + 200) + 20000;
  endfunction

  // CORE PORT MONITOR
  function automatic void watch_core_ports();
    if (core_rst_n !== 1'b1) begin
      if (core_reset_edges >= MASK_EDGES && (load_ready !== 1'b0 || unload_valid !== 1'b0 || done !== 1'b0))
        fail($sformatf("core reset: load_ready %b unload_valid %b done %b at core edge %0d of the reset",
                       load_ready, unload_valid, done, core_reset_edges));
      held_valid = 1'b0;
      prev_done = 1'b0;
      prev_unload_valid = 1'b0;
      return;
    end

    if ($isunknown({load_ready, unload_valid, done}))
      fail($sformatf("unknown core output: load_ready %b unload_valid %b done %b", load_ready, unload_valid, done));

    // load
    if (load_ready === 1'b1) begin
      load_ready_seen = 1'b1;
      if (!job_active || beats_taken >= case_beats)
        fail($sformatf("load_ready high outside the load phase (%0d of %0d beats taken, job %0d)",
                       beats_taken, case_beats, job_active));
      else if (load_valid === 1'b1) begin
        beats_taken++;
        if (word_nonfinite(load_data))
          nonfinite_taken = 1'b1;
        if (beats_taken == case_beats)
          last_beat_edge = core_cycles + 1;
      end
    end

    // unload
    if (unload_valid === 1'b1) begin
      if (done !== 1'b1)
        fail("unload_valid high while done is low");
      if (!job_active || beats_taken != case_beats || words_taken >= case_words)
        fail($sformatf("unload word offered outside the unload phase (%0d of %0d words taken)", words_taken, case_words));
      else if (unload_ready === 1'b1) begin
        compare_word(words_taken);
        words_taken++;
      end
    end
    if (held_valid && (unload_valid !== 1'b1 || unload_data !== held_data || unload_last !== held_last))
      fail($sformatf("unload word %0d changed before it was taken: valid %b last %b data %h, was last %b data %h",
                     words_taken, unload_valid, unload_last, unload_data, held_last, held_data));
    held_valid = unload_valid === 1'b1 && unload_ready !== 1'b1;
    held_data = unload_data;
    held_last = unload_last;

    // done
    if (done === 1'b1 && !prev_done) begin
      if (unload_valid !== 1'b1 || prev_unload_valid)
        fail("done and unload_valid did not rise on the same edge");
      if (!job_active || beats_taken != case_beats)
        fail($sformatf("done rose with %0d of %0d beats loaded", beats_taken, case_beats));
      done_edge = core_cycles;
      done_may_fall = 1'b0;
      status_rule = RULE_NONE;
    end
    if (done === 1'b0 && prev_done) begin
      if (!done_may_fall)
        fail("done fell without an accepted start or a core reset");
      done_may_fall = 1'b0;
    end
    if (done === 1'b1 && !job_active)
      fail("done high with no job");
    prev_done = done === 1'b1;
    prev_unload_valid = unload_valid === 1'b1;
  endfunction

  always @(negedge core_clk)
    if (core_checks_on)
      watch_core_ports();

  // REGISTER PORT MONITOR
  // In normal operation cfg_ack follows the request exactly: it is high in a
  // cycle when the previous cycle had cfg_req high and cfg_ack low.
  function automatic void watch_cfg_port();
    if (cfg_rst_n !== 1'b1) begin
      if (cfg_reset_edges >= MASK_EDGES && (cfg_ack !== 1'b0 || cfg_rdata !== 32'd0))
        fail($sformatf("register port reset: cfg_ack %b cfg_rdata %h at cfg edge %0d of the reset",
                       cfg_ack, cfg_rdata, cfg_reset_edges));
    end else if (cfg_ack === 1'b1) begin
      if (prev_ack)
        fail("cfg_ack high for more than one cycle");
      if (!prev_req)
        fail("cfg_ack without a request");
    end else if (cfg_ack === 1'b0) begin
      if (cfg_rdata !== 32'd0)
        fail($sformatf("cfg_rdata %h while cfg_ack is low", cfg_rdata));
      if (cfg_release_edges > 8 && prev_req && !prev_ack)
        fail("request not acknowledged in the cycle after it was sampled");
    end else begin
      fail("cfg_ack unknown");
    end
    prev_req = cfg_req === 1'b1;
    prev_ack = cfg_ack === 1'b1;
  endfunction

  always @(negedge cfg_clk)
    if (cfg_checks_on)
      watch_cfg_port();

  // REGISTER TRANSFERS
  // A chained transfer leaves cfg_req high after the acknowledge, so the next
  // call starts at once and the transfers follow two cycles apart. With now
  // set the request is raised at the current time instead of the next tick.
  task automatic cfg_transfer(input bit write, input logic [4:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit ok,
                              input bit chain = 1'b0, input bit now = 1'b0);
    int waited;
    if (!cfg_holding && !now)
      cfg_tick();
    cfg_holding = 1'b0;
    request_ns = $realtime;
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = addr;
    cfg_wdata = wdata;
    ok = 1'b0;
    rdata = 32'd0;
    waited = 0;
    do begin
      cfg_tick();
      waited++;
    end while (cfg_ack !== 1'b1 && cfg_rst_n === 1'b1 && waited < 12);

    if (cfg_ack === 1'b1 && cfg_rst_n === 1'b1) begin
      ok = 1'b1;
      rdata = cfg_rdata;
      if (chain) begin
        cfg_holding = 1'b1;
        return;
      end
      cfg_tick();
    end else if (cfg_rst_n === 1'b1) begin
      fail($sformatf("no cfg_ack for a %s of address %0d", write ? "write" : "read", addr));
    end
    cfg_req = 1'b0;
    cfg_write = random_bit();
    cfg_addr = 5'(random_word());
    cfg_wdata = random_word();
  endtask

  // nonfinite_input reads as the other job bits do: low in a core reset, low after an
  // accepted start until the job has taken a beat with an infinity or a NaN, and equal
  // to what the taken beats held in every word that shows done.
  function automatic void check_status_rules(input logic [31:0] status);
    if ($isunknown(status) || status[31:9] != 23'd0)
      fail($sformatf("STATUS %h has unknown or unused bits set", status));
    if (status[CORE_IN_RESET] === 1'b1 && (status[BUSY] !== 1'b0 || status[DONE] !== 1'b0))
      fail($sformatf("STATUS %h shows core_in_reset with busy or done set", status));
    if (status[CORE_IN_RESET] === 1'b1 && status[NONFINITE] !== 1'b0)
      fail($sformatf("STATUS %h shows core_in_reset with nonfinite_input set", status));
    if (status_rule == RULE_RUN && (status[BUSY] !== 1'b1 || status[DONE] !== 1'b0 || status[CORE_IN_RESET] !== 1'b0))
      fail($sformatf("STATUS %h after an accepted start, expected busy 1 and done 0", status));
    if (status_rule == RULE_RUN && !nonfinite_taken && status[NONFINITE] !== 1'b0)
      fail($sformatf("STATUS %h after an accepted start shows nonfinite_input, but the job has taken no infinity or NaN",
                     status));
    if (status[DONE] === 1'b1 && status[CORE_IN_RESET] === 1'b0 && status[NONFINITE] !== nonfinite_taken)
      fail($sformatf("STATUS %h with done, expected nonfinite_input %0d from the beats taken", status, nonfinite_taken));
    if (expect_config_error != DONT_CARE && status[CONFIG_ERROR] !== expect_config_error[0])
      fail($sformatf("STATUS %h, expected config_error %0d", status, expect_config_error));
    if (expect_start_refused != DONT_CARE && status[START_REFUSED] !== expect_start_refused[0])
      fail($sformatf("STATUS %h, expected start_refused %0d", status, expect_start_refused));
  endfunction

  task automatic reg_write(input logic [4:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit ok;
    cfg_transfer(1'b1, addr, data, unused, ok);
  endtask

  task automatic reg_read(input logic [4:0] addr, output logic [31:0] data);
    bit ok;
    cfg_transfer(1'b0, addr, 32'd0, data, ok);
    if (ok && addr == ADDR_STATUS)
      check_status_rules(data);
  endtask

  task automatic expect_reg(input logic [4:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== expected)
      fail($sformatf("%s: address %0d reads %h, expected %h", what, addr, data, expected));
  endtask

  function automatic logic [31:0] size_word(input int m, input int n);
    return {18'd0, n[5:0], 1'b0, m[6:0]};
  endfunction

  task automatic configure(input int m, input int n, input logic [63:0] tau, input int limit);
    reg_write(ADDR_SIZE, size_word(m, n));
    reg_write(ADDR_TOL_LO, tau[31:0]);
    reg_write(ADDR_TOL_HI, tau[63:32]);
    reg_write(ADDR_SWEEP_LIMIT, limit);
    expect_reg(ADDR_SIZE, size_word(m, n) & SIZE_MASK, "SIZE after write");
    expect_reg(ADDR_TOL_LO, tau[31:0], "TOL_LO after write");
    expect_reg(ADDR_TOL_HI, tau[63:32], "TOL_HI after write");
    expect_reg(ADDR_SWEEP_LIMIT, limit & SWEEP_LIMIT_MASK, "SWEEP_LIMIT after write");
  endtask

  task automatic configure_case();
    configure(case_m, case_n, case_tau, case_limit);
  endtask

  task automatic expect_case_settings(input string what);
    expect_reg(ADDR_SIZE, size_word(case_m, case_n), what);
    expect_reg(ADDR_TOL_LO, case_tau[31:0], what);
    expect_reg(ADDR_TOL_HI, case_tau[63:32], what);
    expect_reg(ADDR_SWEEP_LIMIT, case_limit, what);
  endtask

  task automatic expect_reset_values(input string what);
    expect_reg(ADDR_CONTROL, 32'd0, what);
    expect_reg(ADDR_SIZE, SIZE_RESET, what);
    expect_reg(ADDR_TOL_LO, 32'd0, what);
    expect_reg(ADDR_TOL_HI, 32'd0, what);
    expect_reg(ADDR_SWEEP_LIMIT, SWEEP_LIMIT_RESET, what);
  endtask

  // The bookkeeping for an accepted start is set before the request, since
  // the core may begin the job before the transfer has completed. A start
  // written while a reset is low or falls gets no status expectations.
  task automatic write_start(input int outcome, output bit ok, input bit chain = 1'b0);
    logic [31:0] unused;
    int resets_before;
    bit clear;
    resets_before = reset_count;
    clear = core_rst_n === 1'b1 && cfg_rst_n === 1'b1;
    if (outcome == START_ACCEPTED && core_rst_n === 1'b1) begin
      job_active = 1'b1;
      beats_taken = 0;
      words_taken = 0;
      done_may_fall = 1'b1;
      load_ready_seen = 1'b0;
      nonfinite_before = nonfinite_taken;
      nonfinite_taken = 1'b0;
    end
    cfg_transfer(1'b1, ADDR_CONTROL, 32'd1, unused, ok, chain);
    if (!clear || reset_count != resets_before)
      return;
    case (outcome)
      START_ACCEPTED: begin
        expect_config_error = 0;
        expect_start_refused = 0;
        status_rule = RULE_RUN;
      end
      START_IGNORED: expect_start_refused = 1;
      default: expect_config_error = 1;
    endcase
  endtask

  // STREAM DRIVERS
  task automatic drive_load(input int first, input int stop, input int gap_percent, input bit keep_offering);
    int index;
    int waited;
    int gap;
    index = first;
    core_tick();
    while (index < stop && !load_stop) begin
      if (gap_percent > 0 && random_below(100) < gap_percent) begin
        gap = random_below(100) < 8 ? 10 + random_below(40) : 1;
        load_valid = 1'b0;
        load_data = random_data();
        load_last = random_bit();
        core_wait(gap);
        continue;
      end
      load_valid = 1'b1;
      load_data = case_load[index][127:0];
      load_last = case_load[index][128];
      waited = 0;
      while (load_ready !== 1'b1 && !load_stop && waited < LOAD_WAIT) begin
        core_tick();
        waited++;
      end
      if (load_ready !== 1'b1) begin
        if (!load_stop)
          fail($sformatf("%s load beat %0d not taken within %0d cycles", case_name, index, LOAD_WAIT));
        break;
      end
      core_tick();
      index++;
    end
    load_valid = keep_offering;
    load_data = random_data();
    load_last = random_bit();
  endtask

  // Takes words until stop words of the job have been taken. The monitor
  // compares each word and keeps the count.
  task automatic drive_unload(input int stop, input int ready_percent, input int wait_cycles);
    int idle;
    int stall;
    logic ready;
    idle = 0;
    stall = 0;
    core_tick();
    while (words_taken < stop && !unload_stop) begin
      if (ready_percent >= 100)
        ready = 1'b1;
      else if (stall > 0) begin
        stall--;
        ready = 1'b0;
      end else if (random_below(100) < 3) begin
        stall = 5 + random_below(40);
        ready = 1'b0;
      end else
        ready = random_below(100) < ready_percent;
      unload_ready = ready;
      if (unload_valid === 1'b1 && ready)
        idle = 0;
      else
        idle++;
      if (idle > wait_cycles) begin
        fail($sformatf("%s: no unload word for %0d cycles after word %0d", case_name, wait_cycles, words_taken));
        break;
      end
      core_tick();
    end
    unload_ready = stop >= case_words;
  endtask

  task automatic offer_stray_beats(input int cycles);
    repeat (cycles) begin
      load_valid = 1'b1;
      load_data = random_data();
      load_last = random_bit();
      core_tick();
    end
    load_valid = 1'b0;
  endtask

  // Beats go out only in cycles with load_ready high, and every other cycle carries
  // an all-ones-exponent word, before the first beat, after the last and in gaps.
  // It runs beside the start write, so the word is on the port before the load
  // phase begins.
  task automatic drive_load_poisoned(input int poison, input int gap_percent);
    int index;
    int waited;
    index = 0;
    waited = 0;
    core_tick();
    while (index < case_beats && !load_stop) begin
      if (load_ready !== 1'b1 || (gap_percent > 0 && random_below(100) < gap_percent)) begin
        load_valid = poison == POISON_VALID && load_ready !== 1'b1;
        load_data = poison_word();
        load_last = random_bit();
        core_tick();
        waited = load_ready === 1'b1 ? 0 : waited + 1;
        if (waited > LOAD_WAIT) begin
          fail($sformatf("%s: load_ready low for %0d cycles with %0d of %0d beats taken", case_name, LOAD_WAIT,
                         index, case_beats));
          break;
        end
        continue;
      end
      load_valid = 1'b1;
      load_data = case_load[index][127:0];
      load_last = case_load[index][128];
      core_tick();
      index++;
    end
    load_valid = poison == POISON_VALID;
    load_data = poison_word();
    load_last = random_bit();
    core_wait(8);
    load_valid = 1'b0;
    load_data = random_data();
    load_last = random_bit();
  endtask

  // JOBS
  task automatic finish_job();
    logic [31:0] status;
    logic [31:0] count;
    int reads;
    if (beats_taken != case_beats || words_taken != case_words)
      fail($sformatf("%s: %0d of %0d beats and %0d of %0d words transferred",
                     case_name, beats_taken, case_beats, words_taken, case_words));
    reads = 0;
    do begin
      reg_read(ADDR_STATUS, status);
      reads++;
    end while (status[BUSY] !== 1'b0 && reads < 40);
    if (status[BUSY] !== 1'b0)
      fail($sformatf("%s: STATUS %h, busy still set after the final unload word", case_name, status));
    else if (status[DONE] !== 1'b1 || status[CONVERGED] !== case_status[0] || status[LOAD_ERROR] !== case_status[1]
             || status[NORM_ERROR] !== case_status[2] || status[NONFINITE] !== case_status[3]
             || status[CORE_IN_RESET] !== 1'b0)
      fail($sformatf("%s: STATUS %h, expected done 1 converged %b load_error %b norm_error %b nonfinite_input %b",
                     case_name, status, case_status[0], case_status[1], case_status[2], case_status[3]));
    if (nonfinite_taken !== case_status[3])
      fail($sformatf("%s: the taken beats %s an infinity or a NaN, but the case header gives nonfinite_input %b",
                     case_name, nonfinite_taken ? "hold" : "hold no", case_status[3]));
    reg_read(ADDR_SWEEP_COUNT, count);
    if (count !== {24'd0, case_status[15:8]})
      fail($sformatf("%s: SWEEP_COUNT %0d, expected %0d", case_name, count, case_status[15:8]));
  endtask

  task automatic load_and_unload(input int gap_percent, input int ready_percent);
    fork
      drive_load(0, case_beats, gap_percent, 1'b0);
      drive_unload(case_words, ready_percent, job_cycle_bound());
    join
  endtask

  task automatic run_case(input string name, input int gap_percent = 0, input int ready_percent = 100);
    bit ok;
    int errors_before;
    errors_before = errors;
    read_case(name);
    if (!case_ok)
      return;
    configure_case();
    write_start(START_ACCEPTED, ok);
    load_and_unload(gap_percent, ready_percent);
    finish_job();
    $display("case %s: %0d x %0d, sweep limit %0d, %0d words compared, %0d errors",
             name, case_m, case_n, case_limit, words_taken, errors - errors_before);
  endtask

  // One job with STATUS read from the start write to the end of the unload. The
  // unload stops halfway until a read has shown busy and done together.
  task automatic run_case_polled(input string name, input int poison = POISON_NONE, input int gap_percent = 0);
    logic [31:0] status;
    bit ok;
    int errors_before;
    int reads;
    errors_before = errors;
    read_case(name);
    if (!case_ok)
      return;
    configure_case();
    unload_read = 1'b0;
    if (poison != POISON_NONE) begin
      load_valid = poison == POISON_VALID;
      load_data = poison_word();
    end
    fork
      begin
        write_start(START_ACCEPTED, ok);
        reads = 0;
        while (words_taken < case_words && reads < job_cycle_bound()) begin
          reg_read(ADDR_STATUS, status);
          reads++;
          if (status[BUSY] === 1'b1 && status[DONE] === 1'b1 && !unload_read) begin
            if (status[NONFINITE] !== case_status[3])
              fail($sformatf("%s: STATUS %h during the unload, expected nonfinite_input %b", name, status, case_status[3]));
            unload_read = 1'b1;
          end
        end
        if (!unload_read)
          fail($sformatf("%s: no STATUS read showed busy and done during the unload", name));
        unload_read = 1'b1;
      end
      if (poison == POISON_NONE)
        drive_load(0, case_beats, gap_percent, 1'b0);
      else
        drive_load_poisoned(poison, gap_percent);
      begin
        drive_unload(case_words / 2, 100, job_cycle_bound());
        wait (unload_read);
        drive_unload(case_words, 30, job_cycle_bound());
      end
    join
    finish_job();
    $display("case %s: %0d x %0d, %0d STATUS reads during the job, nonfinite_input %b, %0d errors",
             name, case_m, case_n, reads, case_status[3], errors - errors_before);
  endtask

  // RESETS
  task automatic pulse_core_reset(input real hold_ns, input bit offer_beat);
    core_rst_n = 1'b0;
    reset_count++;
    job_active = 1'b0;
    done_may_fall = 1'b1;
    status_rule = RULE_NONE;
    expect_start_refused = DONT_CARE;
    #(hold_ns);
    core_rst_n = 1'b1;
    if (offer_beat) begin
      load_valid = 1'b1;
      load_data = random_data();
      load_last = 1'b1;
      core_wait(8);
      load_valid = 1'b0;
    end
  endtask

  task automatic pulse_cfg_reset(input real hold_ns);
    cfg_rst_n = 1'b0;
    reset_count++;
    status_rule = RULE_NONE;
    expect_config_error = 0;
    expect_start_refused = 0;
    #(hold_ns);
    cfg_rst_n = 1'b1;
    cfg_release_ns = $realtime;
  endtask

  // Both resets are low from time 0, so no clock edge meets an unreset design.
  task automatic power_on_reset();
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    core_checks_on = 1'b1;
    cfg_checks_on = 1'b1;
    #(RESET_NS);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    expect_config_error = 0;
    expect_start_refused = 0;
  endtask

  // Waits until the register port shows an idle core out of reset.
  task automatic wait_quiet(input string what);
    logic [31:0] status;
    int reads;
    reads = 0;
    do begin
      reg_read(ADDR_STATUS, status);
      reads++;
    end while ((status[CORE_IN_RESET] !== 1'b0 || status[BUSY] !== 1'b0) && reads < 40);
    if (status[CORE_IN_RESET] !== 1'b0 || status[BUSY] !== 1'b0)
      fail($sformatf("%s: STATUS %h, the core did not become idle", what, status));
  endtask

  // Polls STATUS while the core reset is low. It must show core_in_reset
  // with busy and done low before the reset ends.
  task automatic watch_status_in_core_reset(input string what);
    logic [31:0] status;
    bit seen;
    seen = 1'b0;
    wait (core_rst_n === 1'b0);
    while (core_rst_n === 1'b0 && !seen) begin
      reg_read(ADDR_STATUS, status);
      seen = status[CORE_IN_RESET] === 1'b1 && status[BUSY] === 1'b0 && status[DONE] === 1'b0;
    end
    if (!seen)
      fail($sformatf("%s: STATUS never showed core_in_reset with busy 0 and done 0 during the core reset", what));
  endtask

  // After a core reset: the register port shows the core idle, a pending
  // start is withdrawn, and no job starts without a new start write. Until
  // a fresh status word arrives after the core is seen leaving reset, busy
  // reads 1, and done stays 0 throughout.
  task automatic check_after_core_reset(input string what, input bit refused_required, output bit refused);
    logic [31:0] status;
    int reads;
    reads = 0;
    do begin
      reg_read(ADDR_STATUS, status);
      reads++;
      if (status[DONE] !== 1'b0)
        fail($sformatf("%s: STATUS %h after the core reset, done set", what, status));
      if (status[NONFINITE] !== 1'b0)
        fail($sformatf("%s: STATUS %h after the core reset, nonfinite_input set", what, status));
    end while ((status[CORE_IN_RESET] !== 1'b0 || status[BUSY] !== 1'b0) && reads < 40);
    if (status[CORE_IN_RESET] !== 1'b0 || status[BUSY] !== 1'b0)
      fail($sformatf("%s: STATUS %h after the core reset, expected core_in_reset and busy to clear", what, status));
    if (refused_required && status[START_REFUSED] !== 1'b1)
      fail($sformatf("%s: STATUS %h, the pending start was not withdrawn with start_refused", what, status));
    refused = status[START_REFUSED] === 1'b1;
    expect_start_refused = refused ? 1 : 0;
    core_wait(120);
    load_stop = 1'b0;
    unload_stop = 1'b0;
  endtask

  task automatic core_reset_now(input string what);
    bit refused;
    @(posedge core_clk);
    #(random_offset(core_period_ns));
    load_stop = 1'b1;
    unload_stop = 1'b1;
    fork
      pulse_core_reset(RESET_NS, 1'b1);
      watch_status_in_core_reset(what);
    join
    check_after_core_reset(what, 1'b0, refused);
  endtask

  task automatic cfg_reset_now(input string what);
    cfg_tick();
    #(random_offset(CFG_PERIOD_NS - 0.5));
    cfg_reset_and_check(what);
  endtask

  task automatic cfg_reset_and_check(input string what);
    logic [31:0] data;
    bit ok;
    pulse_cfg_reset(RESET_NS);
    // request raised in the first cfg cycle after the reset ends
    cfg_transfer(1'b0, ADDR_SIZE, 32'd0, data, ok, 1'b0, 1'b1);
    if (!ok)
      fail($sformatf("%s: the request raised as the register port reset ended was not acknowledged", what));
    else if (data !== SIZE_RESET)
      fail($sformatf("%s: SIZE reads %h in the first transfer after the reset, expected %h", what, data, SIZE_RESET));
    expect_reset_values($sformatf("%s, registers after the register port reset", what));
  endtask

  // With the last job done and the core idle, a write in the first cycle
  // after the release is kept, and STATUS reads busy 1 and done 0 until a
  // fresh status word shows the finished job. The 20 ns for that word are
  // counted from the internal release, four cfg edges after the pin.
  task automatic cfg_reset_when_done();
    logic [31:0] status;
    logic [31:0] unused;
    bit ok;
    bit fresh;
    int reads;
    cfg_tick();
    #(random_offset(CFG_PERIOD_NS - 0.5));
    pulse_cfg_reset(RESET_NS);
    cfg_transfer(1'b1, ADDR_SWEEP_LIMIT, 32'd77, unused, ok, 1'b0, 1'b1);
    if (!ok)
      fail("the write raised as the register port reset ended was not acknowledged");
    fresh = 1'b0;
    reads = 0;
    do begin
      reg_read(ADDR_STATUS, status);
      reads++;
      if (status[BUSY] === 1'b0 && status[DONE] === 1'b1)
        fresh = 1'b1;
      else if (status[BUSY] !== 1'b1 || status[DONE] !== 1'b0)
        fail($sformatf("STATUS %h after a register port reset with the last job done, expected busy 1 done 0 or busy 0 done 1", status));
      else if (status[NONFINITE] !== 1'b0)
        fail($sformatf("STATUS %h after a register port reset, nonfinite_input set before a fresh status word", status));
      else if ($realtime - CFG_SKEW_NS - CFG_PERIOD_NS - cfg_release_ns > 20.0 + 4.0 * CFG_PERIOD_NS)
        fail($sformatf("STATUS %h %0.1f ns after the register port reset ended, still without a fresh status word",
                       status, $realtime - cfg_release_ns));
    end while (!fresh && reads < 20);
    if (fresh && (status[CONVERGED] !== case_status[0] || status[LOAD_ERROR] !== case_status[1] || status[NORM_ERROR] !== case_status[2]
                  || status[NONFINITE] !== case_status[3]))
      fail($sformatf("STATUS %h after the register port reset does not show the last job", status));
    expect_reg(ADDR_SWEEP_COUNT, {24'd0, case_status[15:8]}, "SWEEP_COUNT after the register port reset");
    expect_reg(ADDR_SWEEP_LIMIT, 32'd77, "write in the first cycle after the register port reset");
    expect_reg(ADDR_SIZE, SIZE_RESET, "SIZE after the register port reset");
    expect_reg(ADDR_TOL_LO, 32'd0, "TOL_LO after the register port reset");
    expect_reg(ADDR_TOL_HI, 32'd0, "TOL_HI after the register port reset");
  endtask

  // STATUS TRANSFER SWEEPS
  // The core sends a status word about every 20 ns behind a four-phase
  // handshake, which the bench cannot see. A register port reset restarts
  // it: the register port holds its acknowledge high in reset, and the core
  // offers its next word once it sees the acknowledge fall after the
  // release. Counted from the release of such a reset, cfg cycles 0 to
  // STATUS_CYCLES - 1 hold the first two transfers whole, so a reset of
  // either domain falling in each of these cycles meets every cycle of a
  // transfer. The last job (min) has done and converged set and two sweeps,
  // so a word that mixes it with the idle core's shows in one read.
  localparam logic [8:0] VIEW_MASK     = 9'h19f;  // all but config_error and start_refused
  localparam logic [8:0] VIEW_LAST_JOB = 9'h006;  // done, converged
  localparam logic [8:0] VIEW_NO_WORD  = 9'h001;  // busy until a fresh word arrives
  localparam logic [8:0] VIEW_IN_RESET = 9'h080;  // core_in_reset
  localparam logic [8:0] VIEW_IDLE     = 9'h000;  // the core after its reset

  // One STATUS read: config_error and start_refused are the register port's
  // own and are left out. With core_states the core is reset in the sweep,
  // and once a read has shown it in or after that reset, the last job's
  // word must not come back.
  function automatic void check_sweep_view(input string what, input logic [31:0] status, input bit core_states);
    logic [8:0] view;
    view = status[8:0] & VIEW_MASK;
    if ($isunknown(status) || status[31:9] != 23'd0)
      fail($sformatf("%s: STATUS %h has unknown or unused bits set", what, status));
    else if (view == VIEW_LAST_JOB) begin
      if (sweep_new_state)
        fail($sformatf("%s: STATUS %h shows the last job after the core was seen in reset", what, status));
    end else if (view == VIEW_IN_RESET && core_states) begin
      sweep_new_state = 1'b1;
      if (core_rst_n === 1'b0)
        sweep_reset_seen = 1'b1;
    end else if (view == VIEW_IDLE && core_states) begin
      sweep_new_state = 1'b1;
    end else if (view != VIEW_NO_WORD)
      fail($sformatf("%s: STATUS %h is none of the states of the sweep (mixed status word)", what, status));
  endfunction

  // Reads STATUS and SWEEP_COUNT in turn while sweep_polling is set. The
  // first request is raised at once, in the first cycle after a release.
  task automatic poll_sweep_status(input string what, input bit core_states);
    logic [31:0] data;
    bit ok;
    bit first;
    first = 1'b1;
    while (sweep_polling) begin
      cfg_transfer(1'b0, ADDR_STATUS, 32'd0, data, ok, 1'b0, first);
      if (first && !ok && cfg_rst_n === 1'b1)
        fail($sformatf("%s: the request raised as the register port reset ended was not acknowledged", what));
      first = 1'b0;
      if (ok) begin
        sweep_reads++;
        check_sweep_view(what, data, core_states);
      end
      if (!sweep_polling)
        break;
      cfg_transfer(1'b0, ADDR_SWEEP_COUNT, 32'd0, data, ok);
      if (ok && data !== 32'd0 && data !== {24'd0, case_status[15:8]})
        fail($sformatf("%s: SWEEP_COUNT %0d, expected 0 or %0d", what, data, case_status[15:8]));
    end
  endtask

  // The reference: a register port reset at a random point of a cfg cycle.
  task automatic sweep_reference_reset();
    cfg_tick();
    #(random_offset(CFG_PERIOD_NS - 0.5));
    pulse_cfg_reset(RESET_NS);
  endtask

  // Waits until a random point of cfg cycle k after the reference's release.
  task automatic sweep_wait(input int k);
    @(posedge cfg_clk);
    repeat (k) @(posedge cfg_clk);
    #(0.1 + random_offset(CFG_PERIOD_NS - 0.4));
  endtask

  // Core reset in each cycle of the status transfer. Each round first runs
  // min to its end, so the core holds a finished job. STATUS must show the
  // last job, no word, the core in reset or the idle core, in this order.
  task automatic status_sweep_core_reset();
    bit refused;
    string what;
    int max_reads;
    max_reads = 0;
    for (int k = 0; k < STATUS_CYCLES; k++) begin
      what = $sformatf("core reset in status transfer cycle %0d", k);
      run_case("min");
      sweep_reference_reset();
      sweep_new_state = 1'b0;
      sweep_reset_seen = 1'b0;
      sweep_reads = 0;
      sweep_polling = 1'b1;
      fork
        poll_sweep_status(what, 1'b1);
        begin
          sweep_wait(k);
          pulse_core_reset(RESET_NS, 1'b1);
          sweep_polling = 1'b0;
        end
      join
      if (!sweep_reset_seen)
        fail($sformatf("%s: STATUS never showed core_in_reset during the core reset", what));
      check_after_core_reset(what, 1'b0, refused);
      if (sweep_reads > max_reads)
        max_reads = sweep_reads;
    end
    $display("core reset in status transfer cycles 0 to %0d after a register port reset: up to %0d STATUS reads each",
             STATUS_CYCLES - 1, max_reads);
  endtask

  // Register port reset in each cycle of the status transfer, with the last
  // job done and the core left alone. After the release STATUS reads busy
  // until a fresh word shows the last job again, within 20 ns of the
  // internal release (four cfg edges after the pin).
  task automatic status_sweep_cfg_reset();
    logic [31:0] status;
    logic [31:0] data;
    bit ok;
    bit fresh;
    string what;
    int reads;
    run_case("min");
    for (int k = 0; k < STATUS_CYCLES; k++) begin
      what = $sformatf("register port reset in status transfer cycle %0d", k);
      sweep_reference_reset();
      sweep_new_state = 1'b0;
      sweep_polling = 1'b1;
      fork
        poll_sweep_status(what, 1'b0);
        begin
          sweep_wait(k);
          sweep_polling = 1'b0;
          pulse_cfg_reset(RESET_NS);
        end
      join
      cfg_transfer(1'b0, ADDR_SIZE, 32'd0, data, ok, 1'b0, 1'b1);
      if (!ok)
        fail($sformatf("%s: the request raised as the register port reset ended was not acknowledged", what));
      else if (data !== SIZE_RESET)
        fail($sformatf("%s: SIZE reads %h in the first transfer after the reset, expected %h", what, data, SIZE_RESET));
      fresh = 1'b0;
      reads = 0;
      do begin
        cfg_transfer(1'b0, ADDR_STATUS, 32'd0, status, ok);
        reads++;
        check_sweep_view(what, status, 1'b0);
        if ((status[8:0] & VIEW_MASK) == VIEW_LAST_JOB)
          fresh = 1'b1;
        else if ($realtime - CFG_SKEW_NS - CFG_PERIOD_NS - cfg_release_ns > 20.0 + 4.0 * CFG_PERIOD_NS)
          fail($sformatf("%s: STATUS %h %0.1f ns after the release, still without a fresh status word",
                         what, status, $realtime - cfg_release_ns));
      end while (!fresh && reads < 20);
      expect_reg(ADDR_SWEEP_COUNT, {24'd0, case_status[15:8]}, $sformatf("%s, SWEEP_COUNT", what));
      if (done !== 1'b1)
        fail($sformatf("%s: done fell although only the register port was reset", what));
    end
    $display("register port reset in status transfer cycles 0 to %0d after a register port reset: last job shown again each time",
             STATUS_CYCLES - 1);
  endtask

  // TESTS
  task automatic test_workload();
    read_case("workload");
    if (!case_ok)
      return;
    if (case_m != 64 || case_n != 16 || case_limit != 1)
      fail("the workload case is not 64 x 16 with sweep limit 1");
    run_case("workload");
    // N counts the core_clk rising edges after the one that takes the last
    // load beat, up to and including the one that raises done.
    $display("FIGURE sweep_cycles %0d", done_edge - last_beat_edge);
  endtask

  task automatic test_random();
    run_case("rand0");
    run_case("rand1");
    run_case("rand2");
    run_case("rand3");
    run_case("rand4");
    run_case("rand5");
  endtask

  task automatic test_special();
    run_case("special");
    run_case("range_big");
    run_case("range_big_random");
    run_case("range_small");
    run_case("range_mixed");
    run_case("range_norm");
    run_case("norm_overflow");
    run_case("tolerance_edge");
    for (int index = 0; index < 7; index++)
      run_case($sformatf("sticky_tie%0d", index));
    test_nonfinite_loads();
  endtask

  // Each kind of infinity and NaN in the first and the last beat and in both halves
  // of a word, one a job. Each half is followed by a job of finite extremes with an
  // all-ones word on the port in every cycle without a taken beat, whose reads from
  // the start write on must show nonfinite_input clear.
  task automatic test_nonfinite_loads();
    for (int index = 0; index < 4; index++)
      run_case_polled($sformatf("nonfinite%0d", index));
    run_case_polled("finite_edges", POISON_VALID, 0);
    for (int index = 4; index < 8; index++)
      run_case_polled($sformatf("nonfinite%0d", index));
    run_case_polled("finite_edges", POISON_GAPS, 30);
  endtask

  task automatic test_sizes();
    run_case("min");
    run_case("max");
  endtask

  task automatic test_stalls();
    run_case("rand0", 40, 50);
    run_case("special", 60, 25);
    run_case("rand4", 20, 80);
  endtask

  // Start and configuration writes while the job is busy.
  task automatic poke_busy(input string phase);
    logic [31:0] status;
    bit ok;
    write_start(START_IGNORED, ok);
    reg_read(ADDR_STATUS, status);
    if (status[BUSY] !== 1'b1 || status[START_REFUSED] !== 1'b1)
      fail($sformatf("start written %s: STATUS %h, expected busy 1 and start_refused 1", phase, status));
    reg_write(ADDR_SIZE, size_word(case_m == 2 ? 4 : 2, case_n == 2 ? 4 : 2));
    reg_write(ADDR_TOL_LO, ~case_tau[31:0]);
    reg_write(ADDR_TOL_HI, ~case_tau[63:32]);
    reg_write(ADDR_SWEEP_LIMIT, case_limit == 1 ? 2 : 1);
    expect_case_settings($sformatf("configuration written %s", phase));
  endtask

  task automatic test_illegal();
    setting_t illegal [21];
    setting_t legal [3];
    logic [31:0] status;
    bit ok;
    int waited;

    illegal = '{
      '{"m = 1",               1,  2, 64'h0, 4},
      '{"m = 3",               3,  2, 64'h0, 4},
      '{"m = 63",             63,  2, 64'h0, 4},
      '{"m = 0",               0,  2, 64'h0, 4},
      '{"m = 66",             66,  2, 64'h0, 4},
      '{"m = 127",           127,  2, 64'h0, 4},
      '{"n = 1",               2,  1, 64'h0, 4},
      '{"n = 3",               2,  3, 64'h0, 4},
      '{"n = 31",              2, 31, 64'h0, 4},
      '{"n = 0",               2,  0, 64'h0, 4},
      '{"n = 34",              2, 34, 64'h0, 4},
      '{"n = 63",              2, 63, 64'h0, 4},
      '{"tau canonical NaN",   2,  2, 64'h7ff8_0000_0000_0000, 4},
      '{"tau NaN payload",     2,  2, 64'h7ff0_0000_0000_0001, 4},
      '{"tau negative NaN",    2,  2, 64'hfff8_0000_0000_0000, 4},
      '{"tau +inf",            2,  2, 64'h7ff0_0000_0000_0000, 4},
      '{"tau -inf",            2,  2, 64'hfff0_0000_0000_0000, 4},
      '{"tau -1.0",            2,  2, 64'hbff0_0000_0000_0000, 4},
      '{"tau -0.0",            2,  2, 64'h8000_0000_0000_0000, 4},
      '{"tau -subnormal",      2,  2, 64'h8000_0000_0000_0001, 4},
      '{"sweep limit 0",       2,  2, 64'h0, 0}
    };
    legal = '{
      '{"64 x 32, largest tau, limit 255", 64, 32, 64'h7fef_ffff_ffff_ffff, 255},
      '{"2 x 32, subnormal tau, limit 1",   2, 32, 64'h0000_0000_0000_0001, 1},
      '{"64 x 2, tau +0, limit 128",       64,  2, 64'h0, 128}
    };

    // beats offered while idle
    offer_stray_beats(40);

    // start while pending and busy
    read_case("rand1");
    if (case_ok) begin
      configure_case();
      write_start(START_ACCEPTED, ok, 1'b1);
      write_start(START_IGNORED, ok);
      reg_read(ADDR_STATUS, status);
      if (status[BUSY] !== 1'b1 || status[START_REFUSED] !== 1'b1)
        fail($sformatf("start written while pending: STATUS %h, expected busy 1 and start_refused 1", status));
      poke_busy("while pending");
      drive_load(0, case_beats / 2, 30, 1'b0);
      poke_busy("mid-load");
      drive_load(case_beats / 2, case_beats, 30, 1'b1);
      poke_busy("mid-compute");
      if (done === 1'b1)
        $display("note: %s finished its compute before the mid-compute writes ended", case_name);
      drive_unload(case_words / 2, 100, job_cycle_bound());
      poke_busy("mid-unload");
      drive_unload(case_words, 100, job_cycle_bound());
      finish_job();
      // beats are still offered: no second job may take them
      core_wait(150);
      load_valid = 1'b0;
      $display("case %s: refused starts and ignored writes while pending, loading, computing and unloading", case_name);
    end

    // illegal settings: each refused start is followed by a legal job, which
    // clears config_error again
    read_case("min");
    if (case_ok) begin
      foreach (illegal[i]) begin
        configure(illegal[i].m, illegal[i].n, illegal[i].tau, illegal[i].limit);
        write_start(START_ILLEGAL, ok);
        core_wait(60);
        reg_read(ADDR_STATUS, status);
        if (status[CONFIG_ERROR] !== 1'b1 || status[BUSY] !== 1'b0 || status[DONE] !== 1'b1)
          fail($sformatf("start with %s: STATUS %h, expected config_error 1, busy 0 and the last job's done", illegal[i].what, status));
        run_case("min");
      end
      $display("illegal settings refused: %0d", $size(illegal));

      // legal extremes are accepted, then abandoned by a core reset
      foreach (legal[i]) begin
        configure(legal[i].m, legal[i].n, legal[i].tau, legal[i].limit);
        case_beats = legal[i].m / 2 * legal[i].n;
        write_start(START_ACCEPTED, ok);
        reg_read(ADDR_STATUS, status);
        waited = 0;
        while (load_ready !== 1'b1 && waited < 500) begin
          core_tick();
          waited++;
        end
        if (load_ready !== 1'b1)
          fail($sformatf("start with %s: no load phase began", legal[i].what));
        core_reset_now($sformatf("abandon the job with %s", legal[i].what));
      end
    end

    // wrong load_last pattern
    read_case("load_last_error");
    if (case_ok && case_flags[0] !== 1'b1)
      fail("the load_last_error case does not drive a wrong load_last pattern");
    run_case("load_last_error");
    run_case("min");

    // nonfinite_input with load_error, kept through an ignored start mid-unload and a
    // start refused for an illegal setting, then cleared by an accepted start
    read_case("nonfinite_load_error");
    if (case_ok) begin
      configure_case();
      write_start(START_ACCEPTED, ok);
      fork
        drive_load(0, case_beats, 0, 1'b0);
        drive_unload(case_words / 2, 100, job_cycle_bound());
      join
      waited = 0;
      do begin
        reg_read(ADDR_STATUS, status);
        waited++;
      end while (status[DONE] !== 1'b1 && waited < 40);
      write_start(START_IGNORED, ok);
      reg_read(ADDR_STATUS, status);
      if (status[BUSY] !== 1'b1 || status[DONE] !== 1'b1 || status[START_REFUSED] !== 1'b1
          || status[LOAD_ERROR] !== 1'b1 || status[NONFINITE] !== 1'b1)
        fail($sformatf("start written mid-unload of %s: STATUS %h, expected busy, done, start_refused, load_error and nonfinite_input",
                       case_name, status));
      drive_unload(case_words, 100, job_cycle_bound());
      finish_job();
      configure(3, 2, case_tau, case_limit);
      write_start(START_ILLEGAL, ok);
      core_wait(60);
      reg_read(ADDR_STATUS, status);
      if (status[CONFIG_ERROR] !== 1'b1 || status[BUSY] !== 1'b0 || status[DONE] !== 1'b1 || status[NONFINITE] !== 1'b1)
        fail($sformatf("start with m = 3 after %s: STATUS %h, expected config_error, done and nonfinite_input", case_name, status));
      run_case_polled("min");
    end
  endtask

  task automatic test_registers();
    logic [4:0]  rw_addr [4];
    logic [31:0] rw_mask [4];
    logic [31:0] shadow [32];
    logic [31:0] patterns [6];
    logic [31:0] status;
    string       settings;
    bit ok;
    real sample_ns;
    real phase;

    rw_addr = '{ADDR_SIZE, ADDR_TOL_LO, ADDR_TOL_HI, ADDR_SWEEP_LIMIT};
    rw_mask = '{SIZE_MASK, 32'hffff_ffff, 32'hffff_ffff, SWEEP_LIMIT_MASK};
    patterns = '{32'hffff_ffff, 32'h0000_0000, 32'haaaa_aaaa, 32'h5555_5555, random_word(), random_word()};

    // reset values
    foreach (shadow[i])
      shadow[i] = 32'd0;
    shadow[ADDR_SIZE] = SIZE_RESET;
    shadow[ADDR_SWEEP_LIMIT] = SWEEP_LIMIT_RESET;
    for (int addr = 0; addr < 32; addr++)
      expect_reg(addr[4:0], shadow[addr], "reset value");

    // read and write
    foreach (rw_addr[r]) begin
      foreach (patterns[p]) begin
        reg_write(rw_addr[r], patterns[p]);
        shadow[rw_addr[r]] = patterns[p] & rw_mask[r];
        expect_reg(rw_addr[r], shadow[rw_addr[r]], "read after write");
      end
      for (int addr = 0; addr < 8; addr++)
        expect_reg(addr[4:0], shadow[addr], $sformatf("after writes to address %0d", rw_addr[r]));
    end

    // read-only and unused addresses ignore writes
    reg_write(ADDR_CONTROL, 32'hffff_fffe);
    reg_write(ADDR_STATUS, 32'hffff_ffff);
    reg_write(ADDR_SWEEP_COUNT, 32'hffff_ffff);
    for (int addr = 7; addr < 32; addr++)
      reg_write(addr[4:0], random_word());
    for (int addr = 0; addr < 32; addr++)
      expect_reg(addr[4:0], shadow[addr], "after writes to read-only and unused addresses");
    core_wait(60);

    // sweep count and converged
    run_case("converge");
    run_case("ortho");

    // Every STATUS read after a start write shows the new job, also while
    // the last job's done is still set. The chained and the unchained start
    // put the reads on odd and even cycles after the write.
    read_case("nonfinite_min");
    if (!case_ok)
      return;
    settings = $sformatf("%0d x %0d, tau %h, limit %0d", case_m, case_n, case_tau, case_limit);
    read_case("min");
    if (!case_ok)
      return;
    if (settings != $sformatf("%0d x %0d, tau %h, limit %0d", case_m, case_n, case_tau, case_limit))
      fail($sformatf("nonfinite_min (%s) and min differ in their settings", settings));
    configure_case();
    for (int iteration = 0; iteration < 12; iteration++) begin
      // The last four alternate with nonfinite_min, so that the reads after two of
      // the starts follow a job that set nonfinite_input.
      if (iteration >= 8)
        read_case(iteration % 2 == 0 ? "nonfinite_min" : "min");
      core_wait(random_below(4));
      cfg_wait(random_below(6));
      write_start(START_ACCEPTED, ok, iteration % 2 == 0);
      sample_ns = request_ns - CFG_SKEW_NS + CFG_PERIOD_NS;
      phase = (sample_ns - core_low_ns) / core_period_ns;
      phase = (phase - $floor(phase)) * core_period_ns;
      for (int read = 0; read < 24; read++) begin
        cfg_transfer(1'b0, ADDR_STATUS, 32'd0, status, ok, read != 23);
        if (ok)
          check_status_rules(status);
        if (ok && (status[BUSY] !== 1'b1 || status[DONE] !== 1'b0))
          fail($sformatf("STATUS read %0d after the start write shows %h", read, status));
      end
      load_and_unload(0, 100);
      finish_job();
      $display("second job %0d (%s): start write sampled %0d ps after a core edge, 24 STATUS reads from cycle %0d",
               iteration, case_name, $rtoi(phase * 1000.0), 3 + iteration % 2);
    end
  endtask

  task automatic test_core_reset();
    logic [31:0] status;
    bit ok;
    bit refused;
    string outcome;

    read_case("rand2");
    if (!case_ok)
      return;
    configure_case();

    // mid-load
    write_start(START_ACCEPTED, ok);
    drive_load(0, case_beats / 2, 0, 1'b0);
    core_reset_now("core reset mid-load");
    expect_case_settings("settings after the core reset");
    run_case("rand2");

    // mid-compute
    write_start(START_ACCEPTED, ok);
    drive_load(0, case_beats, 0, 1'b0);
    core_wait(200);
    if (done === 1'b1)
      fail("rand2 finished within 200 cycles, so the mid-compute reset missed the compute");
    core_reset_now("core reset mid-compute");
    run_case("rand2");

    // mid-unload
    write_start(START_ACCEPTED, ok);
    fork
      drive_load(0, case_beats, 0, 1'b0);
      drive_unload(case_words / 2, 100, job_cycle_bound());
    join
    core_reset_now("core reset mid-unload");
    run_case("rand2");

    // In each cfg cycle of the start handshake. The reset falls in cycle k
    // counted from the edge that samples the start write, so negative k
    // falls before that edge.
    read_case("min");
    configure_case();
    outcome = "";
    for (int k = -3; k < HANDSHAKE_CYCLES; k++) begin
      fork
        begin
          cfg_wait(3);
          write_start(START_ACCEPTED, ok);
          watch_status_in_core_reset($sformatf("core reset in start handshake cycle %0d", k));
        end
        begin
          cfg_tick();
          #(real'(k + 4) * CFG_PERIOD_NS + 0.1 + random_offset(CFG_PERIOD_NS - 0.4));
          pulse_core_reset(RESET_NS, 1'b1);
        end
      join
      check_after_core_reset($sformatf("core reset in start handshake cycle %0d", k), k <= 2, refused);
      outcome = {outcome, refused ? "1" : "0"};
    end
    $display("core reset in start handshake cycles -3 to %0d, start_refused: %s", HANDSHAKE_CYCLES - 1, outcome);

    // In each cfg cycle of the status word transfer
    status_sweep_core_reset();

    // start written while the core is in reset
    fork
      pulse_core_reset(RESET_NS, 1'b0);
      begin
        do
          reg_read(ADDR_STATUS, status);
        while (status[CORE_IN_RESET] !== 1'b1 && core_rst_n === 1'b0);
        if (core_rst_n === 1'b0)
          write_start(START_IGNORED, ok);
        else
          fail("core_in_reset never read high during the core reset");
      end
    join
    check_after_core_reset("start written during the core reset", 1'b1, refused);

    // nonfinite_input reads 0 after a core reset, both from a finished job and from a
    // load that has taken an infinity
    run_case("nonfinite_min");
    core_reset_now("core reset with nonfinite_input set");
    read_case("nonfinite0");
    if (case_ok) begin
      configure_case();
      write_start(START_ACCEPTED, ok);
      drive_load(0, case_beats / 2, 0, 1'b0);
      core_reset_now("core reset after a load beat with an infinity");
    end

    run_case("rand2");
  endtask

  task automatic cfg_reset_mid_load(input string name);
    bit ok;
    read_case(name);
    if (!case_ok)
      return;
    configure_case();
    write_start(START_ACCEPTED, ok);
    drive_load(0, case_beats / 2, 0, 1'b0);
    fork
      drive_load(case_beats / 2, case_beats, 20, 1'b0);
      cfg_reset_now("register port reset mid-load");
    join
    drive_unload(case_words, 100, job_cycle_bound());
    finish_job();
    core_wait(120);
    $display("case %s: unloaded correctly after a register port reset mid-load", case_name);
  endtask

  task automatic test_cfg_reset();
    logic [31:0] status;
    bit ok;
    string outcome;

    // mid-load: the load goes on through the register port reset
    cfg_reset_mid_load("rand2");
    if (!case_ok)
      return;

    // mid-compute
    configure_case();
    write_start(START_ACCEPTED, ok);
    drive_load(0, case_beats, 0, 1'b0);
    core_wait(50);
    cfg_reset_now("register port reset mid-compute");
    if (done === 1'b1)
      $display("note: %s finished its compute before the register port reset ended", case_name);
    write_start(START_IGNORED, ok);
    reg_read(ADDR_STATUS, status);
    drive_unload(case_words, 100, job_cycle_bound());
    finish_job();
    core_wait(120);
    $display("case %s: unloaded correctly after a register port reset mid-compute and a refused start", case_name);

    // with the job done
    cfg_reset_when_done();
    core_wait(120);

    // nonfinite_input set by the last element of a load that a register port reset
    // interrupts, and shown again with the last job after another reset
    cfg_reset_mid_load("nonfinite1");
    cfg_reset_when_done();
    core_wait(120);

    // In each cfg cycle of the start handshake. The dropped start either
    // runs as a whole job with the settings written before the reset, or
    // not at all.
    read_case("min");
    outcome = "";
    for (int k = -3; k < HANDSHAKE_CYCLES; k++) begin
      int reads;
      configure_case();
      fork
        begin
          cfg_wait(3);
          write_start(START_ACCEPTED, ok);
        end
        begin
          cfg_tick();
          #(real'(k + 4) * CFG_PERIOD_NS + 0.1 + random_offset(CFG_PERIOD_NS - 0.4));
          cfg_reset_and_check($sformatf("register port reset in start handshake cycle %0d", k));
        end
      join
      core_wait(150);
      if (load_ready_seen) begin
        load_and_unload(0, 100);
        finish_job();
        outcome = {outcome, "1"};
      end else begin
        // the last job's results stand, done included
        job_active = 1'b1;
        beats_taken = case_beats;
        words_taken = case_words;
        done_may_fall = 1'b0;
        nonfinite_taken = nonfinite_before;
        reads = 0;
        do begin
          reg_read(ADDR_STATUS, status);
          reads++;
        end while (status[BUSY] !== 1'b0 && reads < 30);
        if (status[BUSY] !== 1'b0)
          fail($sformatf("register port reset in start handshake cycle %0d: busy without a job", k));
        outcome = {outcome, "0"};
      end
      core_wait(120);
    end
    $display("register port reset in start handshake cycles -3 to %0d, job ran: %s", HANDSHAKE_CYCLES - 1, outcome);

    // In each cfg cycle of the status word transfer
    status_sweep_cfg_reset();
    core_wait(120);

    run_case("rand2");
  endtask

  task automatic randomize_core_inputs();
    forever begin
      core_tick();
      if (!randomizing)
        break;
      load_valid = random_bit();
      load_data = random_data();
      load_last = random_bit();
      unload_ready = random_bit();
      // scan_en stays low, as in functional mode, while scan_in changes.
      scan_in = 16'(random_word());
    end
  endtask

  task automatic randomize_cfg_inputs();
    forever begin
      cfg_tick();
      if (!randomizing)
        break;
      cfg_req = random_bit();
      cfg_write = random_bit();
      cfg_addr = 5'(random_word());
      cfg_wdata = random_word();
    end
  endtask

  // Both resets together from a random state. The first round starts from
  // power-up, the later ones from a design that random inputs have driven.
  task automatic test_both_resets();
    logic [31:0] status;
    string cases [3];
    cases = '{"rand2", "converge", "min"};
    foreach (cases[round]) begin
      core_checks_on = 1'b0;
      cfg_checks_on = 1'b0;
      randomizing = 1'b1;
      fork
        randomize_core_inputs();
        randomize_cfg_inputs();
        begin
          core_wait(30 + random_below(150));
          #(random_offset(core_period_ns));
          core_rst_n = 1'b0;
          cfg_rst_n = 1'b0;
          reset_count++;
          job_active = 1'b0;
          held_valid = 1'b0;
          prev_done = 1'b0;
          prev_unload_valid = 1'b0;
          done_may_fall = 1'b1;
          status_rule = RULE_NONE;
          core_checks_on = 1'b1;
          cfg_checks_on = 1'b1;
          #(RESET_NS);
          randomizing = 1'b0;
          core_rst_n = 1'b1;
          cfg_rst_n = 1'b1;
          load_valid = 1'b0;
          unload_ready = 1'b1;
          scan_en = 1'b0;
          cfg_req = 1'b0;
          cfg_holding = 1'b0;
          expect_config_error = 0;
          expect_start_refused = 0;
        end
      join
      wait_quiet($sformatf("both resets, round %0d", round));
      reg_read(ADDR_STATUS, status);
      if ((status & 32'h0000_01e3) !== 32'd0)
        fail($sformatf("both resets, round %0d: STATUS %h, expected busy, done, config_error, start_refused, core_in_reset and nonfinite_input low",
                       round, status));
      expect_reset_values($sformatf("both resets, round %0d", round));
      core_wait(60);
      run_case(cases[round]);
    end
  endtask

  // MAIN
  initial begin : watchdog
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    fail($sformatf("watchdog: run %s did not finish within %0.0f ns", test_name, watchdog_ns));
    $display("BENCH FAIL");
    $finish;
  end

  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));

    load_valid = 1'b0;
    load_data = '0;
    load_last = 1'b0;
    unload_ready = 1'b1;
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    core_rst_n = test_name == "both_resets";
    cfg_rst_n = test_name == "both_resets";
    load_stop = 1'b0;
    unload_stop = 1'b0;
    cfg_holding = 1'b0;
    randomizing = 1'b0;
    reset_count = 0;
    words_compared = 0;
    held_data = '0;
    held_last = 1'b0;
    case_ok = 1'b0;
    case_beats = 0;
    case_words = 0;

    rng_state = 32'h9e37_79b9 ^ (seed * 32'h0101_0101);
    if (rng_state == 32'd0)
      rng_state = 32'h1234_5678;
    scan_in = 16'(random_word());

    case (test_name)
      "workload":    watchdog_ns = 200_000.0;
      "random":      watchdog_ns = 1_500_000.0;
      default:       watchdog_ns = 400_000.0;
    endcase

    if (test_name != "both_resets") begin
      power_on_reset();
      wait_quiet("power-on reset");
    end

    case (test_name)
      "workload":    test_workload();
      "random":      test_random();
      "special":     test_special();
      "sizes":       test_sizes();
      "stalls":      test_stalls();
      "illegal":     test_illegal();
      "registers":   test_registers();
      "core_reset":  test_core_reset();
      "cfg_reset":   test_cfg_reset();
      "both_resets": test_both_resets();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase

    core_wait(40);
    $display("FIGURE cycles %0d", core_cycles);
    $display("run %s: %0d core cycles, %0d cfg cycles, %0d unload words compared, %0d errors",
             test_name, core_cycles, cfg_cycles, words_compared, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
