// Core domain of the SVD engine: column store, lanes, angle unit, sequencer and streams.
module svd_core #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // job, settings held for the whole job
  input  logic         job_start,
  input  logic [6:0]   job_rows,
  input  logic [5:0]   job_cols,
  input  logic [63:0]  job_tolerance,
  input  logic [7:0]   job_limit,

  // status
  output logic         busy,
  output logic         results_ready,
  output logic         converged,
  output logic         load_error,
  output logic         nonfinite_input,
  output logic         norm_error,
  output logic [7:0]   sweep_count,

  // load stream
  input  logic         load_valid,
  input  logic [127:0] load_data,
  input  logic         load_last,
  output logic         load_ready,

  // unload stream
  output logic         unload_valid,
  output logic [127:0] unload_data,
  output logic         unload_last,
  input  logic         unload_ready,

  output logic         done
);

  localparam int TAG_WIDTH = 10;
  localparam int LANE_LATENCY = 7;                // svd_lane LATENCY this core is timed for
  localparam int WORD_LATENCY = LANE_LATENCY + 4; // read of row 2k to write of word k
  localparam int PAIR_SPACING = 1;                // svd_angle MIN_PAIR_CYCLES

  if (LANES != 2) begin : g_lanes_check
    $error("svd_core is built for two lanes only, LANES = %0d", LANES);
  end

  // JOB
  logic       accepted;
  logic [5:0] words_q;
  logic [5:0] columns_q;
  logic [7:0] limit_q;

  assign accepted = job_start && !busy;

  always_ff @(posedge clk) begin
    if (accepted) begin
      words_q <= job_rows[6:1];
      columns_q <= job_cols;
      limit_q <= job_limit;
    end
  end

  // LOAD
  logic         loading;
  logic         load_finished;
  logic         load_write_valid;
  logic         load_write_parity;
  logic [1:0]   load_write_region;
  logic [7:0]   load_write_address;
  logic [127:0] load_write_data;
  logic         identity_valid;
  logic [7:0]   identity_address;
  logic [127:0] identity_even;
  logic [127:0] identity_odd;

  svd_load u_load (
    .clk              (clk),
    .rst_n            (rst_n),
    .start            (accepted),
    .words            (words_q),
    .columns          (columns_q),
    .loading          (loading),
    .finished         (load_finished),
    .load_error       (load_error),
    .nonfinite_input  (nonfinite_input),
    .load_valid       (load_valid),
    .load_data        (load_data),
    .load_last        (load_last),
    .load_ready       (load_ready),
    .write_valid      (load_write_valid),
    .write_parity     (load_write_parity),
    .write_region     (load_write_region),
    .write_address    (load_write_address),
    .write_data       (load_write_data),
    .identity_valid   (identity_valid),
    .identity_address (identity_address),
    .identity_even    (identity_even),
    .identity_odd     (identity_odd)
  );

  // SEQUENCER
  logic                            sequence_finished;
  logic                            set_x;
  logic                            pair_ready;
  logic                            pair_start;
  logic                            pair_final;
  logic [5:0]                      pair_words;
  logic                            angle_valid;
  logic                            angle_skip;
  logic [63:0]                     angle_cosine;
  logic [63:0]                     angle_sine;
  logic                            angle_taken;
  logic                            sigma_valid;
  logic [63:0]                     sigma_even;
  logic [63:0]                     sigma_odd;
  logic                            sigma_taken;
  logic [3:0]                      sigma_address;
  logic [1:0]                      sequence_read_valid;
  logic [1:0][1:0]                 sequence_read_region;
  logic [1:0][7:0]                 sequence_read_address;
  logic [1:0][2:0]                 lane_op;
  logic [1:0]                      lane_element;
  logic [1:0][TAG_WIDTH-1:0]       lane_tag_in;
  logic [1:0]                      lane_angle_load;
  logic [1:0][TAG_WIDTH-1:0]       issue_tag;
  logic [1:0][1:0][4:0]            target_position;
  logic                            writeback_idle;

  svd_sequencer #(
    .TAG_WIDTH    (TAG_WIDTH),
    .PAIR_SPACING (PAIR_SPACING)
  ) u_sequencer (
    .clk             (clk),
    .rst_n           (rst_n),
    .job_start       (accepted),
    .start           (load_finished),
    .words           (words_q),
    .columns         (columns_q),
    .limit           (limit_q),
    .finished        (sequence_finished),
    .sweep_count     (sweep_count),
    .converged       (converged),
    .set_x           (set_x),
    .pair_ready      (pair_ready),
    .pair_start      (pair_start),
    .pair_final      (pair_final),
    .pair_words      (pair_words),
    .angle_valid     (angle_valid),
    .angle_skip      (angle_skip),
    .angle_taken     (angle_taken),
    .sigma_valid     (sigma_valid),
    .sigma_taken     (sigma_taken),
    .sigma_address   (sigma_address),
    .read_valid      (sequence_read_valid),
    .read_region     (sequence_read_region),
    .read_address    (sequence_read_address),
    .lane_op         (lane_op),
    .lane_element    (lane_element),
    .lane_tag        (lane_tag_in),
    .lane_angle_load (lane_angle_load),
    .issue_tag       (issue_tag),
    .target_position (target_position),
    .writeback_idle  (writeback_idle)
  );

  // LANES
  logic [127:0]              word_even;
  logic [127:0]              word_odd;
  logic [1:0]                lane_issue;
  logic [1:0]                lane_busy;
  logic [1:0]                lane_clk;
  logic [1:0][63:0]          lane_result;
  logic [1:0][TAG_WIDTH-1:0] lane_tag_out;

  // A lane's clock runs while an op or an angle enters it and until its
  // last tagged result has left.
  assign lane_issue[0] = lane_tag_in[0] != '0;
  assign lane_issue[1] = lane_tag_in[1] != '0;

  clock_gate u_lane0_gate (
    .clk         (clk),
    .enable      (lane_issue[0] | lane_angle_load[0] | lane_busy[0] | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (lane_clk[0])
  );

  clock_gate u_lane1_gate (
    .clk         (clk),
    .enable      (lane_issue[1] | lane_angle_load[1] | lane_busy[1] | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (lane_clk[1])
  );

  svd_lane #(.TAG_WIDTH(TAG_WIDTH)) u_lane0 (
    .clk        (lane_clk[0]),
    .word_i     (word_even),
    .word_j     (word_odd),
    .op         (lane_op[0]),
    .element    (lane_element[0]),
    .tag_in     (lane_tag_in[0]),
    .angle_load (lane_angle_load[0]),
    .cosine     (angle_cosine),
    .sine       (angle_sine),
    .result     (lane_result[0]),
    .tag_out    (lane_tag_out[0])
  );

  svd_lane #(.TAG_WIDTH(TAG_WIDTH)) u_lane1 (
    .clk        (lane_clk[1]),
    .word_i     (word_even),
    .word_j     (word_odd),
    .op         (lane_op[1]),
    .element    (lane_element[1]),
    .tag_in     (lane_tag_in[1]),
    .angle_load (lane_angle_load[1]),
    .cosine     (angle_cosine),
    .sine       (angle_sine),
    .result     (lane_result[1]),
    .tag_out    (lane_tag_out[1])
  );

  // WRITE-BACK
  logic [1:0]          norm_valid;
  logic [1:0][1:0]     norm_acc;
  logic [1:0][2:0]     norm_slot;
  logic [1:0]          norm_first;
  logic [1:0]          norm_last;
  logic [1:0][63:0]    norm_value;
  logic [1:0]          rotate_write_valid;
  logic [1:0]          rotate_write_parity;
  logic [1:0]          rotate_write_set;
  logic [1:0][1:0]     rotate_write_region;
  logic [1:0][7:0]     rotate_write_address;
  logic [1:0][127:0]   rotate_write_data;

  svd_writeback #(.TAG_WIDTH(TAG_WIDTH)) u_writeback (
    .clk             (clk),
    .rst_n           (rst_n),
    .lane_issue      (lane_issue),
    .lane_result     (lane_result),
    .lane_tag        (lane_tag_out),
    .lane_busy       (lane_busy),
    .idle            (writeback_idle),
    .target_position (target_position),
    .target_set      (~set_x),
    .norm_valid      (norm_valid),
    .norm_acc        (norm_acc),
    .norm_slot       (norm_slot),
    .norm_first      (norm_first),
    .norm_last       (norm_last),
    .norm_value      (norm_value),
    .write_valid     (rotate_write_valid),
    .write_parity    (rotate_write_parity),
    .write_set       (rotate_write_set),
    .write_region    (rotate_write_region),
    .write_address   (rotate_write_address),
    .write_data      (rotate_write_data)
  );

  // ANGLE UNIT
  logic norm_bad;

  svd_angle #(.LANES(LANES)) u_angle (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .job_start     (accepted),
    .job_tolerance (job_tolerance),
    .pair_ready    (pair_ready),
    .pair_start    (pair_start),
    .pair_final    (pair_final),
    .pair_words    (pair_words),
    .norm_valid    (norm_valid),
    .norm_acc      (norm_acc),
    .norm_slot     (norm_slot),
    .norm_first    (norm_first),
    .norm_last     (norm_last),
    .norm_value    (norm_value),
    .angle_valid   (angle_valid),
    .angle_skip    (angle_skip),
    .angle_cosine  (angle_cosine),
    .angle_sine    (angle_sine),
    .angle_taken   (angle_taken),
    .sigma_valid   (sigma_valid),
    .sigma_even    (sigma_even),
    .sigma_odd     (sigma_odd),
    .sigma_taken   (sigma_taken),
    .norm_error    (norm_bad)
  );

  // UNLOAD
  logic             unload_last_taken;
  logic [1:0]       unload_read_valid;
  logic [1:0]       unload_read_set;
  logic [1:0][1:0]  unload_read_region;
  logic [1:0][7:0]  unload_read_address;

  svd_unload u_unload (
    .clk          (clk),
    .rst_n        (rst_n),
    .job_start    (accepted),
    .start        (sequence_finished),
    .words        (words_q),
    .columns      (columns_q),
    .set_x        (set_x),
    .done         (done),
    .last_taken   (unload_last_taken),
    .read_valid   (unload_read_valid),
    .read_set     (unload_read_set),
    .read_region  (unload_read_region),
    .read_address (unload_read_address),
    .word_even    (word_even),
    .word_odd     (word_odd),
    .unload_valid (unload_valid),
    .unload_data  (unload_data),
    .unload_last  (unload_last),
    .unload_ready (unload_ready)
  );

  // STORE PORTS
  // The sources of a port never overlap in time, so the control fields are
  // the OR of the sources, each held at zero while it is idle. Write data
  // is chosen by the phase of the job, which is registered, so the late
  // lane tags do not steer 128 data bits.
  logic [1:0]        read_valid;
  logic [1:0]        read_set;
  logic [1:0][1:0]   read_region;
  logic [1:0][7:0]   read_address;
  logic [1:0]        write_valid;
  logic [1:0]        write_parity;
  logic [1:0]        write_set;
  logic [1:0][1:0]   write_region;
  logic [1:0][7:0]   write_address;
  logic [1:0][127:0] write_data;

  always_comb begin
    for (int parity = 0; parity < 2; parity++) begin
      read_valid[parity] = sequence_read_valid[parity] | unload_read_valid[parity];
      read_set[parity] = (sequence_read_valid[parity] & set_x)
                         | (unload_read_valid[parity] & unload_read_set[parity]);
      read_region[parity] = ({2{sequence_read_valid[parity]}} & sequence_read_region[parity])
                            | ({2{unload_read_valid[parity]}} & unload_read_region[parity]);
      read_address[parity] = ({8{sequence_read_valid[parity]}} & sequence_read_address[parity])
                             | ({8{unload_read_valid[parity]}} & unload_read_address[parity]);
    end

    // port 0: load beats, lane 0 words, singular values
    write_valid[0] = load_write_valid | rotate_write_valid[0] | sigma_taken;
    write_parity[0] = (load_write_valid & load_write_parity)
                      | (rotate_write_valid[0] & rotate_write_parity[0]);
    write_set[0] = (rotate_write_valid[0] & rotate_write_set[0]) | (sigma_taken & ~set_x);
    write_region[0] = ({2{load_write_valid}} & load_write_region)
                      | ({2{rotate_write_valid[0]}} & rotate_write_region[0]);
    write_address[0] = ({8{load_write_valid}} & load_write_address)
                       | ({8{rotate_write_valid[0]}} & rotate_write_address[0])
                       | ({8{sigma_taken}} & {4'd0, sigma_address});
    if (loading) begin
      write_data[0] = load_write_data;
    end else if (pair_final) begin
      write_data[0] = {sigma_odd, sigma_even};
    end else begin
      write_data[0] = rotate_write_data[0];
    end

    // port 1: lane 1 words
    write_valid[1] = rotate_write_valid[1];
    write_parity[1] = rotate_write_parity[1];
    write_set[1] = rotate_write_set[1];
    write_region[1] = rotate_write_region[1];
    write_address[1] = rotate_write_address[1];
    write_data[1] = rotate_write_data[1];
  end

  svd_column_store u_store (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .read_valid       (read_valid),
    .read_set         (read_set),
    .read_region      (read_region),
    .read_address     (read_address),
    .word_even        (word_even),
    .word_odd         (word_odd),
    .write_valid      (write_valid),
    .write_parity     (write_parity),
    .write_set        (write_set),
    .write_region     (write_region),
    .write_address    (write_address),
    .write_data       (write_data),
    .identity_valid   (identity_valid),
    .identity_address (identity_address),
    .identity_even    (identity_even),
    .identity_odd     (identity_odd)
  );

  // STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      norm_error <= 1'b0;
    end else begin
      if (accepted) begin
        busy <= 1'b1;
        norm_error <= 1'b0;
      end else begin
        if (unload_last_taken) begin
          busy <= 1'b0;
        end
        if (norm_bad) begin
          norm_error <= 1'b1;
        end
      end
    end
  end

  assign results_ready = done;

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

  // LANE LATENCY CHECK
  // Every rotated word must reach its target macro exactly WORD_LATENCY
  // edges after its source macro sampled the read of its first row. Reads
  // and writes pass the same channel register, so the check compares the
  // store requests.
  for (genvar w = 0; w < 2; w++) begin : g_latency_check
    logic [7:0] first_row_read;
    logic [7:0] word_write;

    assign first_row_read = {issue_tag[w][8] && !issue_tag[w][6], issue_tag[w][7], issue_tag[w][5],
                             issue_tag[w][4:0]};
    assign word_write = {1'b1, lane_tag_out[w][7], lane_tag_out[w][5], lane_tag_out[w][4:0]};

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
                     rotate_write_valid[w] |-> $past(first_row_read, WORD_LATENCY) == word_write)
      else $error("lane %0d: rotated word not written %0d edges after its first read", w,
                  WORD_LATENCY);
  end

  initial begin
    assert (u_lane0.LATENCY == LANE_LATENCY)
      else $error("svd_lane LATENCY is %0d, the core is built for %0d", u_lane0.LATENCY, LANE_LATENCY);
    assert (u_angle.MIN_PAIR_CYCLES <= PAIR_SPACING)
      else $error("svd_angle needs %0d cycles between pair starts, the sequencer gives %0d",
                  u_angle.MIN_PAIR_CYCLES, PAIR_SPACING);
  end

endmodule
