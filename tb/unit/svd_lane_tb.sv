// Runs svd_lane on the cycle list of tests/lane_vectors.py and checks every row and tag.
module svd_lane_tb;

  localparam int TAG_WIDTH = 8;
  localparam int MAX_CYCLES = 20000;
  localparam int FIELDS = 6;

  logic                 clk;
  logic [127:0]         word_i, word_j;
  logic [2:0]           op;
  logic                 element;
  logic [TAG_WIDTH-1:0] tag_in;
  logic                 angle_load;
  logic [63:0]          cosine, sine;
  logic [63:0]          result;
  logic [TAG_WIDTH-1:0] tag_out;

  // One spare top bit marks entries that the file did not fill
  logic [128:0] words [FIELDS*MAX_CYCLES];

  svd_lane #(
    .TAG_WIDTH(TAG_WIDTH)
  ) dut (
    .clk(clk),
    .word_i(word_i),
    .word_j(word_j),
    .op(op),
    .element(element),
    .tag_in(tag_in),
    .angle_load(angle_load),
    .cosine(cosine),
    .sine(sine),
    .result(result),
    .tag_out(tag_out)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  initial begin
    string path;
    int    count;
    int    latency;
    int    passed;
    int    failed;
    int    rows [8];

    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/svd_lane.hex";
    end
    for (int k = 0; k < FIELDS * MAX_CYCLES; k++) begin
      words[k] = {1'b1, 128'b0};
    end
    $readmemh(path, words);

    count = 0;
    while (count < MAX_CYCLES && !words[FIELDS*count+FIELDS-1][128]) begin
      count++;
    end
    if (count == 0) begin
      $fatal(1, "no cycles read from %s", path);
    end

    latency = dut.LATENCY;
    if (latency != 7) begin
      $fatal(1, "svd_lane LATENCY is %0d, expected 7", latency);
    end

    passed = 0;
    failed = 0;
    rows = '{default: 0};
    angle_load = 1'b0;
    op = 3'd0;

    // Inputs change after a falling edge, so the operand registers take them
    // at the next rising edge E; result and tag must be out after E + LATENCY,
    // which is LATENCY + 1 falling edges after the inputs were driven.
    for (int cycle = 0; cycle <= count + latency; cycle++) begin
      @(negedge clk);
      if (cycle > latency) begin
        int          k;
        logic [15:0] control;
        logic [63:0] expected;
        k = cycle - latency - 1;
        control = words[FIELDS*k][15:0];
        expected = words[FIELDS*k+5][63:0];
        if (tag_out === control[15:8] && (!control[7] || result === expected)) begin
          passed++;
          rows[control[2:0]] += int'(control[7]);
        end else begin
          failed++;
          if (failed <= 10) begin
            $display("cycle %0d op %0d element %0d: result %h tag %h, expected %h tag %h", k, control[2:0],
                     control[3], result, tag_out, expected, control[15:8]);
          end
        end
      end
      if (cycle < count) begin
        logic [15:0] control;
        control = words[FIELDS*cycle][15:0];
        op = control[2:0];
        element = control[3];
        angle_load = control[4];
        tag_in = control[15:8];
        word_i = words[FIELDS*cycle+1][127:0];
        word_j = words[FIELDS*cycle+2][127:0];
        cosine = words[FIELDS*cycle+3][63:0];
        sine = words[FIELDS*cycle+4][63:0];
      end else begin
        op = 3'd0;
        angle_load = 1'b0;
      end
    end

    $display("svd_lane: %0d cycles from %s, latency %0d", count, path, latency);
    $display("checked rows by op: norm_ii %0d, norm_jj %0d, norm_ij %0d, rotate_i %0d, rotate_j %0d, copy_i %0d, copy_j %0d",
             rows[1], rows[2], rows[3], rows[4], rows[5], rows[6], rows[7]);
    for (int o = 1; o < 8; o++) begin
      if (rows[o] == 0) begin
        $fatal(1, "op %0d was never checked", o);
      end
    end
    $display("svd_lane: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "svd_lane mismatches");
    end
    $finish;
  end

endmodule
