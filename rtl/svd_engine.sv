// FP64 one-sided Jacobi SVD engine, top level of the hard macro.
module svd_engine (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,

  input  logic         load_valid,
  input  logic [127:0] load_data,
  input  logic         load_last,
  output logic         load_ready,

  output logic         unload_valid,
  output logic [127:0] unload_data,
  output logic         unload_last,
  input  logic         unload_ready,

  output logic         done,

  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [4:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int LANES = 2;
  localparam int STATUS_WIDTH = 17;

  // RESETS
  logic core_reset_n;
  logic cfg_reset_n;

  reset_sync u_core_reset (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .rst_n       (core_reset_n)
  );

  reset_sync u_cfg_reset (
    .clk         (cfg_clk),
    .rst_n_async (cfg_rst_n),
    .rst_n       (cfg_reset_n)
  );

  // CROSSING SIGNALS
  logic                    start_req;
  logic                    start_tag;
  logic [6:0]              cfg_rows;
  logic [5:0]              cfg_cols;
  logic [63:0]             cfg_tolerance;
  logic [7:0]              cfg_limit;
  logic                    status_req;
  logic [STATUS_WIDTH-1:0] status_word;
  logic                    status_ack;

  // REGISTER PORT
  svd_regs u_regs (
    .clk           (cfg_clk),
    .rst_n         (cfg_reset_n),
    .scan_en       (scan_en),
    .cfg_req       (cfg_req),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .start_req     (start_req),
    .start_tag     (start_tag),
    .job_rows      (cfg_rows),
    .job_cols      (cfg_cols),
    .job_tolerance (cfg_tolerance),
    .job_limit     (cfg_limit),
    .status_req    (status_req),
    .status_word   (status_word),
    .status_ack    (status_ack),
    .core_reset    (~core_reset_n)
  );

  // CORE SIDE OF THE CROSSINGS
  logic        job_start;
  logic [6:0]  job_rows;
  logic [5:0]  job_cols;
  logic [63:0] job_tolerance;
  logic [7:0]  job_limit;
  logic        busy;
  logic        results_ready;
  logic        converged;
  logic        load_error;
  logic        nonfinite_input;
  logic        norm_error;
  logic [7:0]  sweep_count;

  svd_link u_link (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .start_req        (start_req),
    .start_tag_in     (start_tag),
    .job_rows_in      (cfg_rows),
    .job_cols_in      (cfg_cols),
    .job_tolerance_in (cfg_tolerance),
    .job_limit_in     (cfg_limit),
    .job_start        (job_start),
    .job_rows         (job_rows),
    .job_cols         (job_cols),
    .job_tolerance    (job_tolerance),
    .job_limit        (job_limit),
    .busy             (busy),
    .results_ready    (results_ready),
    .converged        (converged),
    .load_error       (load_error),
    .nonfinite_input  (nonfinite_input),
    .norm_error       (norm_error),
    .sweep_count      (sweep_count),
    .status_req       (status_req),
    .status_word      (status_word),
    .status_ack       (status_ack)
  );

  // CORE
  svd_core #(.LANES(LANES)) u_core (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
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

  // SCAN
  // The chains are stitched in the layout; until then the outputs are held low.
  assign scan_out = '0;

endmodule
