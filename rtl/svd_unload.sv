// Unload stream: reads A, V and the singular values ahead into a small buffer.
module svd_unload (
  input  logic              clk,
  input  logic              rst_n,

  // job
  input  logic              job_start,      // clears done
  input  logic              start,          // results are in the store
  input  logic [5:0]        words,          // m/2
  input  logic [5:0]        columns,        // n
  input  logic              set_x,          // set holding the final A and V
  output logic              done,
  output logic              last_taken,     // the final word is taken at this edge

  // column store reads, index 0 even, 1 odd
  output logic [1:0]        read_valid,
  output logic [1:0]        read_set,
  output logic [1:0][1:0]   read_region,
  output logic [1:0][7:0]   read_address,
  input  logic [127:0]      word_even,
  input  logic [127:0]      word_odd,

  // stream
  output logic              unload_valid,
  output logic [127:0]      unload_data,
  output logic              unload_last,
  input  logic              unload_ready
);

  localparam logic [1:0] REGION_V = 2'd2;
  localparam int CAPACITY = 5;               // words from issue to the port
  localparam int DEPTH = CAPACITY - 1;
  localparam int PARITY_COPIES = 8;
  localparam int SLICE = 128 / PARITY_COPIES;

  typedef enum logic [1:0] {
    SECTION_A,
    SECTION_V,
    SECTION_SIGMA
  } section_t;

  // ISSUE
  logic       active_q;
  section_t   section_q;
  logic [4:0] column_q;
  logic [4:0] word_q;
  logic [2:0] credit_q;
  logic       issue;
  logic       issue_last;
  logic       pop;
  logic [4:0] pairs;
  logic       column_end;
  logic       word_end;

  assign pairs = columns[5:1];
  assign issue = active_q && credit_q < 3'(CAPACITY);
  assign column_end = {1'b0, column_q} == columns - 6'd1;
  assign word_end = (section_q == SECTION_A) ? {1'b0, word_q} == words - 6'd1 : word_q == pairs - 5'd1;
  assign issue_last = section_q == SECTION_SIGMA && word_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      credit_q <= '0;
    end else begin
      credit_q <= credit_q + 3'(issue) - 3'(pop);
      if (start) begin
        active_q <= 1'b1;
      end else if (issue && issue_last) begin
        active_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      section_q <= SECTION_A;
      column_q <= '0;
      word_q <= '0;
    end else if (issue) begin
      if (!word_end) begin
        word_q <= word_q + 5'd1;
      end else begin
        word_q <= '0;
        if (section_q != SECTION_SIGMA && column_end) begin
          column_q <= '0;
          section_q <= (section_q == SECTION_A) ? SECTION_V : SECTION_SIGMA;
        end else begin
          column_q <= column_q + 5'd1;
        end
      end
    end
  end

  // READ REQUEST
  logic       read_parity;
  logic       request_set;
  logic [1:0] request_region;
  logic [7:0] request_address;

  always_comb begin
    case (section_q)
      SECTION_A: begin
        read_parity = column_q[0];
        request_set = set_x;
        request_region = {1'b0, column_q[4]};
        request_address = {column_q[3:1], word_q};
      end
      SECTION_V: begin
        read_parity = column_q[0];
        request_set = set_x;
        request_region = REGION_V;
        request_address = {column_q[4:1], word_q[3:0]};
      end
      default: begin
        read_parity = 1'b0;
        request_set = ~set_x;
        request_region = 2'd0;
        request_address = {4'd0, word_q[3:0]};
      end
    endcase
  end

  assign read_valid[0] = issue && !read_parity;
  assign read_valid[1] = issue && read_parity;
  assign read_set = {2{request_set}};
  assign read_region = {2{request_region}};
  assign read_address = {2{request_address}};

  // READ PIPELINE
  // Request, channel register, macro, capture: the word is captured three
  // edges after the request.
  logic                          stage1_valid_q, stage1_parity_q, stage1_last_q;
  logic                          stage2_valid_q, stage2_last_q;
  logic [PARITY_COPIES-1:0]      stage2_parity_q;
  logic                          capture_valid_q, capture_last_q;
  logic [127:0]                  capture_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid_q <= 1'b0;
      stage2_valid_q <= 1'b0;
      capture_valid_q <= 1'b0;
    end else begin
      stage1_valid_q <= issue;
      stage2_valid_q <= stage1_valid_q;
      capture_valid_q <= stage2_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    stage1_parity_q <= read_parity;
    stage1_last_q <= issue_last;
    stage2_parity_q <= {PARITY_COPIES{stage1_parity_q}};
    stage2_last_q <= stage1_last_q;
    capture_last_q <= stage2_last_q;
    for (int copy = 0; copy < PARITY_COPIES; copy++) begin
      capture_data_q[copy*SLICE +: SLICE] <= stage2_parity_q[copy] ? word_odd[copy*SLICE +: SLICE]
                                                                   : word_even[copy*SLICE +: SLICE];
    end
  end

  // READ-AHEAD BUFFER
  logic [DEPTH-1:0][128:0] buffer_q;
  logic [1:0]              head_q;
  logic [1:0]              tail_q;
  logic [2:0]              count_q;
  logic                    output_valid_q;
  logic                    output_last_q;
  logic [127:0]            output_data_q;
  logic                    output_free;
  logic                    from_buffer;
  logic                    bypass;
  logic                    push;
  logic [128:0]            candidate;

  assign pop = output_valid_q && unload_ready;
  assign output_free = !output_valid_q || unload_ready;
  assign from_buffer = count_q != '0;
  assign bypass = !from_buffer && capture_valid_q;
  assign push = capture_valid_q && !(bypass && output_free);
  assign candidate = from_buffer ? buffer_q[head_q] : {capture_last_q, capture_data_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q <= '0;
      tail_q <= '0;
      count_q <= '0;
      output_valid_q <= 1'b0;
      output_last_q <= 1'b0;
    end else begin
      if (push) begin
        tail_q <= tail_q + 2'd1;
      end
      if (output_free && from_buffer) begin
        head_q <= head_q + 2'd1;
      end
      count_q <= count_q + 3'(push) - 3'(output_free && from_buffer);
      if (output_free) begin
        output_valid_q <= from_buffer || capture_valid_q;
        output_last_q <= (from_buffer || capture_valid_q) && candidate[128];
      end
    end
  end

  // A captured word is written at the tail even when it bypasses the
  // buffer; only the pointers follow unload_ready, which arrives late.
  always_ff @(posedge clk) begin
    if (capture_valid_q) begin
      buffer_q[tail_q] <= {capture_last_q, capture_data_q};
    end
    if (output_free) begin
      output_data_q <= candidate[127:0];
    end
  end

  assign unload_valid = output_valid_q & rst_n;
  assign unload_data = output_data_q;
  assign unload_last = output_last_q;

  // DONE
  // The first captured word always goes straight to the empty output
  // register, so done rises with unload_valid.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else if (job_start) begin
      done <= 1'b0;
    end else if (capture_valid_q) begin
      done <= 1'b1;
    end
  end

  assign last_taken = pop && output_last_q;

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

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
                   !(push && count_q == 3'(DEPTH)))
    else $error("unload buffer overflow");

endmodule
