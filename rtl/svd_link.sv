// Core side of the start and status crossings to the register port.
module svd_link (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start_req,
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
  input  logic        norm_error,
  input  logic [7:0]  sweep_count,

  output logic        status_req,
  output logic [14:0] status_word,
  input  logic        status_ack
);

  logic start_sync;
  logic start_seen;
  logic start_edge;
  logic start_take;
  logic start_accepted;
  logic status_ack_sync;
  logic send_open;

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
  // start_seen doubles as the acknowledge sent back in the status word.
  assign start_edge = start_sync & ~start_seen;
  assign start_take = start_edge & ~busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_seen <= 1'b0;
      start_accepted <= 1'b0;
      job_start <= 1'b0;
    end else begin
      start_seen <= start_sync;
      job_start <= start_take;
      if (start_edge) begin
        start_accepted <= ~busy;
      end
    end
  end

  // JOB SETTINGS
  // The register port holds its settings from raising start_req until it has seen the
  // acknowledge, so they are stable when the synchronized edge arrives.
  always_ff @(posedge clk) begin
    if (start_take) begin
      job_rows <= job_rows_in;
      job_cols <= job_cols_in;
      job_tolerance <= job_tolerance_in;
      job_limit <= job_limit_in;
    end
  end

  // STATUS SEND
  // A new word is formed only when the previous handshake has fully returned to idle, and
  // never in reset, so the word stays stable while the register port may still sample it.
  assign send_open = ~status_req & ~status_ack_sync;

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
    if (rst_n && send_open) begin
      status_word <= {start_accepted, start_seen, sweep_count, norm_error, load_error,
                      converged, results_ready, busy | job_start};
    end
  end

endmodule
