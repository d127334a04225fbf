// Unit testbench for fp_divsqrt against the reference vector files.
`timescale 1ns/1ps

module fp_divsqrt_tb;

  localparam int MAX_VECTORS = 32768;
  localparam int SHOWN_ERRORS = 10;
  localparam int DONE_TIMEOUT = 64;

  // CLOCK AND DUTS
  real         period_ns = 0.709;
  logic        clk;
  logic        rst_n = 1'b0;
  logic        start_wide = 1'b0;
  logic        start_narrow = 1'b0;
  logic        sqrt_op = 1'b0;
  logic [65:0] a = '0;
  logic [65:0] b = '0;
  logic        busy_wide;
  logic        busy_narrow;
  logic        done_wide;
  logic        done_narrow;
  logic [65:0] y_wide;
  logic [63:0] y_narrow;

  initial begin
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  fp_divsqrt #(.EXP(13)) u_wide (
    .clk     (clk),
    .rst_n   (rst_n),
    .start   (start_wide),
    .sqrt_op (sqrt_op),
    .a       (a),
    .b       (b),
    .busy    (busy_wide),
    .done    (done_wide),
    .y       (y_wide)
  );

  fp_divsqrt #(.EXP(11)) u_narrow (
    .clk     (clk),
    .rst_n   (rst_n),
    .start   (start_narrow),
    .sqrt_op (sqrt_op),
    .a       (a[63:0]),
    .b       (b[63:0]),
    .busy    (busy_narrow),
    .done    (done_narrow),
    .y       (y_narrow)
  );

  // SELECTED UNIT
  logic        narrow = 1'b0;
  logic        busy;
  logic        done;
  logic [65:0] y;

  assign busy = narrow ? busy_narrow : busy_wide;
  assign done = narrow ? done_narrow : done_wide;
  assign y = narrow ? {2'b00, y_narrow} : y_wide;

  // SCOREBOARD
  logic [65:0] words [3 * MAX_VECTORS];
  string       cases = "tests/cases";
  int          passed = 0;
  int          failed = 0;
  int          seed = 1;
  int          latency_wide;
  int          latency_narrow;

  function automatic logic [65:0] random_word();
    logic [95:0] bits;
    bits = {$urandom(), $urandom(), $urandom()};
    return bits[65:0];
  endfunction

  task automatic fail(input string text);
    failed++;
    if (failed <= SHOWN_ERRORS) begin
      $display("MISMATCH %s", text);
    end
  endtask

  task automatic pulse_start();
    if (narrow) begin
      start_narrow = 1'b1;
    end else begin
      start_wide = 1'b1;
    end
    @(negedge clk);
    start_wide = 1'b0;
    start_narrow = 1'b0;
  endtask

  // One operation. Operands change after the start edge and a second start is
  // offered while busy, and neither may reach the result.
  task automatic operate(input logic root, input logic [65:0] operand_a, input logic [65:0] operand_b,
                         input logic [65:0] expected, input string where);
    int          cycles;
    int          latency;
    logic [65:0] held;
    latency = narrow ? latency_narrow : latency_wide;
    sqrt_op = root;
    a = operand_a;
    b = operand_b;
    pulse_start();
    cycles = 0;
    a = random_word();
    b = random_word();
    sqrt_op = 1'($urandom_range(0, 1));
    while (!done && cycles < DONE_TIMEOUT) begin
      if (!busy) begin
        fail($sformatf("%s busy low in cycle %0d", where, cycles));
      end
      if ($urandom_range(0, 7) == 0) begin
        pulse_start();
      end else begin
        @(negedge clk);
      end
      cycles++;
    end
    if (!done) begin
      $fatal(1, "%s no done within %0d cycles", where, DONE_TIMEOUT);
    end
    if (cycles != latency) begin
      fail($sformatf("%s done after %0d cycles, LATENCY is %0d", where, cycles, latency));
    end
    if (busy) begin
      fail($sformatf("%s busy still high with done", where));
    end
    if (y !== expected) begin
      fail($sformatf("%s %s a=%h b=%h y=%h expected %h", where, root ? "sqrt" : "div",
                     operand_a, operand_b, y, expected));
    end else begin
      passed++;
    end

    // result holds, done is one cycle, until the next start
    held = y;
    for (int gap = $urandom_range(0, 3); gap > 0; gap--) begin
      @(negedge clk);
      if (done || busy) begin
        fail($sformatf("%s done or busy after the result", where));
      end
      if (y !== held) begin
        fail($sformatf("%s result changed while idle", where));
      end
    end
  endtask

  // Reset in the middle of an operation must leave the unit idle.
  task automatic interrupt(input logic [65:0] operand_a, input logic [65:0] operand_b);
    sqrt_op = 1'b0;
    a = operand_a;
    b = operand_b;
    pulse_start();
    repeat ($urandom_range(1, 15)) @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    for (int cycle = 0; cycle < 20; cycle++) begin
      if (busy || done) begin
        fail("busy or done after a reset in mid-operation");
      end
      @(negedge clk);
    end
  endtask

  task automatic run_file(input string name, input logic is_narrow, input logic root);
    int    stride;
    int    count;
    int    failed_before;
    string path;
    stride = root ? 2 : 3;
    path = {cases, "/", name};
    for (int i = 0; i < 3 * MAX_VECTORS; i++) begin
      words[i] = '1;
    end
    $readmemh(path, words);

    // an expected result of all ones is never produced, so it marks the end
    count = 0;
    while (count < MAX_VECTORS && words[count * stride + stride - 1] !== '1) begin
      count++;
    end
    if (count < 100) begin
      $fatal(1, "%s: only %0d vectors read", path, count);
    end

    narrow = is_narrow;
    failed_before = failed;
    @(negedge clk);
    for (int v = 0; v < count; v++) begin
      logic [65:0] operand_b;
      operand_b = root ? random_word() : words[v * stride + 1];
      if (v % 2500 == 1234) begin
        interrupt(words[v * stride], operand_b);
      end
      operate(root, words[v * stride], operand_b, words[v * stride + stride - 1],
              $sformatf("%s:%0d", name, v + 2));
    end
    $display("%s: %0d vectors, %0d mismatches", name, count, failed - failed_before);
  endtask

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("cases=%s", cases));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    latency_wide = u_wide.LATENCY;
    latency_narrow = u_narrow.LATENCY;

    // The units' assertions count a reset once rst_n has been low for eight edges.
    repeat (10) @(negedge clk);
    if (busy_wide || busy_narrow || done_wide || done_narrow) begin
      fail("busy or done during reset");
    end
    rst_n = 1'b1;
    @(negedge clk);

    run_file("fp_div_e13.hex", 1'b0, 1'b0);
    run_file("fp_sqrt_e13.hex", 1'b0, 1'b1);
    run_file("fp_div_e11.hex", 1'b1, 1'b0);
    run_file("fp_sqrt_e11.hex", 1'b1, 1'b1);
    run_file("divsqrt_div_e13.hex", 1'b0, 1'b0);
    run_file("divsqrt_sqrt_e13.hex", 1'b0, 1'b1);
    run_file("divsqrt_div_e11.hex", 1'b1, 1'b0);
    run_file("divsqrt_sqrt_e11.hex", 1'b1, 1'b1);

    $display("fp_divsqrt: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $display("BENCH FAIL");
      $fatal(1, "%0d checks failed", failed);
    end
    $display("BENCH PASS");
    $finish;
  end

  // WATCHDOG
  int checked = 0;
  int stalled = 0;

  initial begin
    forever begin
      @(posedge clk);
      if (passed + failed != checked) begin
        checked = passed + failed;
        stalled = 0;
      end else begin
        stalled++;
      end
      if (stalled > 10000) begin
        $display("BENCH FAIL");
        $fatal(1, "watchdog: no operation finished in 10000 cycles");
      end
    end
  end

endmodule
