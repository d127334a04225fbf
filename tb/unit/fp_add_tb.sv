// Runs fp_add on a vector file of the arithmetic model, one operation a cycle.
module fp_add_tb #(
  parameter int EXP = 11,
  parameter int STAGES = 3
);

  localparam int WIDTH = EXP + 53;
  localparam int MAX_VECTORS = 100000;

  logic             clk;
  logic [WIDTH-1:0] a, b, y;

  // One spare top bit marks entries that the file did not fill
  logic [WIDTH:0] words [3*MAX_VECTORS];

  fp_add #(
    .EXP(EXP),
    .STAGES(STAGES)
  ) dut (
    .clk(clk),
    .a(a),
    .b(b),
    .y(y)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // CLASS COUNTS
  function automatic logic is_zero(logic [WIDTH-1:0] x);
    return x[WIDTH-2:52] == '0 && x[51:0] == '0;
  endfunction

  function automatic logic is_subnormal(logic [WIDTH-1:0] x);
    return x[WIDTH-2:52] == '0 && x[51:0] != '0;
  endfunction

  function automatic logic is_inf(logic [WIDTH-1:0] x);
    return &x[WIDTH-2:52] && x[51:0] == '0;
  endfunction

  function automatic logic is_nan(logic [WIDTH-1:0] x);
    return &x[WIDTH-2:52] && x[51:0] != '0;
  endfunction

  initial begin
    string path;
    int    count;
    int    passed;
    int    failed;
    int    zero_inputs [2];
    int    subnormal_inputs;
    int    inf_inputs;
    int    nan_inputs;
    int    flushed;
    int    overflowed;
    int    rounded_up;

    if (!$value$plusargs("vectors=%s", path)) begin
      path = $sformatf("tests/cases/fp_add_e%0d.hex", EXP);
    end
    for (int k = 0; k < 3 * MAX_VECTORS; k++) begin
      words[k] = {1'b1, {WIDTH{1'b0}}};
    end
    $readmemh(path, words);

    count = 0;
    while (count < MAX_VECTORS && !words[3*count+2][WIDTH]) begin
      count++;
    end
    if (count == 0) begin
      $fatal(1, "no vectors read from %s", path);
    end

    passed = 0;
    failed = 0;
    zero_inputs = '{0, 0};
    subnormal_inputs = 0;
    inf_inputs = 0;
    nan_inputs = 0;
    flushed = 0;
    overflowed = 0;
    rounded_up = 0;

    // Operands change after a falling edge; the result of vector k must be
    // on y after exactly STAGES rising edges.
    for (int cycle = 0; cycle < count + STAGES; cycle++) begin
      @(negedge clk);
      if (cycle >= STAGES) begin
        int               k;
        logic [WIDTH-1:0] opa, opb, expected;
        k = cycle - STAGES;
        opa = words[3*k][WIDTH-1:0];
        opb = words[3*k+1][WIDTH-1:0];
        expected = words[3*k+2][WIDTH-1:0];
        if (y === expected) begin
          passed++;
        end else begin
          failed++;
          if (failed <= 10) begin
            $display("vector %0d: %h + %h gave %h, expected %h", k, opa, opb, y, expected);
          end
        end

        foreach (zero_inputs[s]) begin
          zero_inputs[s] += int'(is_zero(opa) && int'(opa[WIDTH-1]) == s) + int'(is_zero(opb) && int'(opb[WIDTH-1]) == s);
        end
        subnormal_inputs += int'(is_subnormal(opa)) + int'(is_subnormal(opb));
        inf_inputs += int'(is_inf(opa)) + int'(is_inf(opb));
        nan_inputs += int'(is_nan(opa)) + int'(is_nan(opb));
        if (!is_zero(opa) && !is_zero(opb) && !is_subnormal(opa) && !is_subnormal(opb)
            && !is_inf(opa) && !is_inf(opb) && !is_nan(opa) && !is_nan(opb)) begin
          flushed += int'(is_zero(expected));
          overflowed += int'(is_inf(expected));
          rounded_up += int'(expected[51:0] == '0 && !is_zero(expected) && !is_inf(expected));
        end
      end
      if (cycle < count) begin
        a = words[3*cycle][WIDTH-1:0];
        b = words[3*cycle+1][WIDTH-1:0];
      end
    end

    $display("fp_add EXP=%0d STAGES=%0d: %0d vectors from %s", EXP, STAGES, count, path);
    $display("inputs: %0d +0, %0d -0, %0d subnormal, %0d inf, %0d nan", zero_inputs[0], zero_inputs[1],
             subnormal_inputs, inf_inputs, nan_inputs);
    $display("results of finite operands: %0d flushed, %0d overflowed, %0d with a zero fraction",
             flushed, overflowed, rounded_up);
    if (zero_inputs[0] == 0 || zero_inputs[1] == 0 || subnormal_inputs == 0 || inf_inputs == 0 || nan_inputs == 0
        || flushed == 0 || overflowed == 0) begin
      $fatal(1, "%s does not cover every input and result class", path);
    end
    $display("fp_add: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "fp_add mismatches");
    end
    $finish;
  end

endmodule
