// Core side of the start and status crossings to the register port.
module svd_link (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start_req,
  input  logic        start_tag_in,
  input  logic [6:0]  job_rows_in,
  input  logic [5:0]  job_cols_in,
  input  logic [63:0] job_tolerance_in,
  input  logic [7:0]  job_limit_in,

  output logic        job_start,
  output logic [6:0]  job_rows,
  output logic [5:0]  job_cols,
  output logic [63:0] job_tolerance,
  output logic [7:0]  job_limit,

  input  logic        busy,
  input  logic        results_ready,
  input  logic        converged,
  input  logic        load_error,
  input  logic        nonfinite_input,
  input  logic        norm_error,
  input  logic [7:0]  sweep_count,

  output logic        status_req,
  output logic [16:0] status_word,
  input  logic        status_ack
);

  localparam int QUIET_CYCLES = 8;  // word held after status_req falls

  logic       start_sync;
  logic       start_seen;
  logic       start_edge;
  logic       start_take;
  logic       start_accepted;
  logic       start_tag;
  logic       core_busy;
  logic       status_ack_sync;
  logic [2:0] quiet_count;
  logic       quiet;
  logic       send_open;

  // SYNCHRONIZERS
  sync_2ff u_start_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (start_req),
    .q     (start_sync)
  );

  sync_2ff u_status_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (status_ack),
    .q     (status_ack_sync)
  );

  // START HANDSHAKE
  // start_seen doubles as the acknowledge sent back in the status word, with the tag and the
  // verdict taken on the same edge. The local copy of busy keeps the core's busy flop off the
  // enable of the settings registers. It lags by one cycle, which only matters right after
  // this link starts a job, when no new request edge can arrive.
  assign start_edge = start_sync & ~start_seen;
  assign start_take = start_edge & ~core_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_seen <= 1'b0;
      start_accepted <= 1'b0;
      start_tag <= 1'b0;
      core_busy <= 1'b0;
      job_start <= 1'b0;
    end else begin
      start_seen <= start_sync;
      core_busy <= busy;
      job_start <= start_take;
      if (start_edge) begin
        start_accepted <= ~core_busy;
        start_tag <= start_tag_in;
      end
    end
  end

  // JOB SETTINGS
  // The register port holds its settings and the tag from raising start_req until it has seen
  // the acknowledge, so they are stable when the synchronized edge arrives.
  always_ff @(posedge clk) begin
    if (start_take) begin
      job_rows <= job_rows_in;
      job_cols <= job_cols_in;
      job_tolerance <= job_tolerance_in;
      job_limit <= job_limit_in;
    end
  end

  // STATUS SEND
  // The register side can still capture the word up to about 4.75 ns after status_req falls
  // when the fall comes from a reset here, so the word is held for QUIET_CYCLES after every
  // fall. The count restarts in reset, and a new word also waits for the acknowledge to clear.
  always_ff @(posedge clk) begin
    if (!rst_n || status_req) begin
      quiet_count <= 3'd0;
    end else if (!quiet) begin
      quiet_count <= quiet_count + 3'd1;
    end
  end

  assign quiet = quiet_count == 3'(QUIET_CYCLES - 1);
  assign send_open = rst_n & ~status_req & ~status_ack_sync & quiet;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_req <= 1'b0;
    end else if (send_open) begin
      status_req <= 1'b1;
    end else if (status_ack_sync) begin
      status_req <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (send_open) begin
      status_word <= {nonfinite_input, start_tag, start_accepted, start_seen, sweep_count, norm_error, load_error,
                      converged, results_ready, busy | job_start};
    end
  end

endmodule
