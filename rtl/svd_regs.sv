// Register port of the engine and the cfg_clk side of the start and status crossings.
module svd_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [4:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  output logic        start_req,
  output logic        start_tag,
  output logic [6:0]  job_rows,
  output logic [5:0]  job_cols,
  output logic [63:0] job_tolerance,
  output logic [7:0]  job_limit,

  input  logic        status_req,
  input  logic [16:0] status_word,
  output logic        status_ack,
  input  logic        core_reset
);

  // ADDRESS MAP
  localparam logic [4:0] ADDR_CONTROL     = 5'd0;
  localparam logic [4:0] ADDR_STATUS      = 5'd1;
  localparam logic [4:0] ADDR_SIZE        = 5'd2;
  localparam logic [4:0] ADDR_TOL_LO      = 5'd3;
  localparam logic [4:0] ADDR_TOL_HI      = 5'd4;
  localparam logic [4:0] ADDR_SWEEP_LIMIT = 5'd5;
  localparam logic [4:0] ADDR_SWEEP_COUNT = 5'd6;

  // STATUS WORD LAYOUT
  localparam int WORD_BUSY        = 0;
  localparam int WORD_DONE        = 1;
  localparam int WORD_CONVERGED   = 2;
  localparam int WORD_LOAD_ERROR  = 3;
  localparam int WORD_NORM_ERROR  = 4;
  localparam int WORD_SWEEPS_LSB  = 5;
  localparam int WORD_START_ACK   = 13;
  localparam int WORD_START_TAKEN = 14;
  localparam int WORD_START_TAG   = 15;
  localparam int WORD_NONFINITE   = 16;

  typedef enum logic [1:0] {
    START_IDLE,
    START_REQUEST,
    START_RELEASE
  } start_state_t;

  logic         status_req_sync;
  logic         core_in_reset;
  logic         gated_clk;
  logic         gate_enable;

  logic [2:0]   reset_delay;    // rst_n of the last three edges
  logic         settings_rst_n;

  logic         transfer;
  logic         write_transfer;
  logic         start_write;
  logic         settings_write;
  logic [31:0]  read_value;

  logic         status_capture;
  logic         status_new;
  logic         status_valid;
  logic [16:0]  status_held;

  start_state_t start_state;
  start_state_t start_state_next;
  logic         pending;
  logic         job_running;
  logic         settings_legal;
  logic         start_blocked;
  logic         start_accept;
  logic         start_ignored;
  logic         start_illegal;
  logic         config_error;
  logic         start_refused;
  logic         core_acked;
  logic         core_released;
  logic         word_shown;
  logic [8:0]   status_view;
  logic [7:0]   sweep_view;

  // SYNCHRONIZERS
  sync_2ff u_status_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (status_req),
    .q     (status_req_sync)
  );

  sync_2ff u_core_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_reset),
    .q     (core_in_reset)
  );

  // CLOCK GATE
  assign gate_enable = cfg_req | cfg_ack | status_capture | ~rst_n;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // SETTINGS RESET
  // The settings and the start tag are reset three cycles after rst_n falls, so that a core
  // still sampling a request that the reset dropped sees them stable. The reset releases
  // together with rst_n, so a write in the first cycle after the release is kept.
  always_ff @(posedge clk) begin
    reset_delay <= {reset_delay[1:0], rst_n};
  end

  assign settings_rst_n = rst_n | reset_delay[2];

  // TRANSFER DECODE
  assign transfer = rst_n & cfg_req & ~cfg_ack;
  assign write_transfer = transfer & cfg_write;
  assign start_write = write_transfer & (cfg_addr == ADDR_CONTROL) & cfg_wdata[0];
  assign settings_write = write_transfer & ~pending & ~job_running;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= transfer;
    end
  end

  // SETTINGS
  always_ff @(posedge gated_clk) begin
    if (!settings_rst_n) begin
      job_rows <= 7'd64;
      job_cols <= 6'd32;
    end else if (settings_write && cfg_addr == ADDR_SIZE) begin
      job_rows <= cfg_wdata[6:0];
      job_cols <= cfg_wdata[13:8];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!settings_rst_n) begin
      job_tolerance[31:0] <= 32'd0;
    end else if (settings_write && cfg_addr == ADDR_TOL_LO) begin
      job_tolerance[31:0] <= cfg_wdata;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!settings_rst_n) begin
      job_tolerance[63:32] <= 32'd0;
    end else if (settings_write && cfg_addr == ADDR_TOL_HI) begin
      job_tolerance[63:32] <= cfg_wdata;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!settings_rst_n) begin
      job_limit <= 8'd16;
    end else if (settings_write && cfg_addr == ADDR_SWEEP_LIMIT) begin
      job_limit <= cfg_wdata[7:0];
    end
  end

  // STATUS CAPTURE
  // The word is taken on the rising edge of the synchronized request, which the core holds
  // with a stable word until it sees status_ack.
  assign status_capture = status_req_sync & ~status_ack & ~core_in_reset;

  // status_ack is held high in reset and while the core is seen in reset. The core then
  // withdraws a word it offered before, and forms the next one only after it has seen the
  // acknowledge fall, so the first word taken afterwards is a new one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_ack <= 1'b1;
      status_new <= 1'b0;
    end else begin
      status_ack <= status_req_sync | core_in_reset;
      status_new <= status_capture;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_valid <= 1'b0;
    end else if (core_in_reset) begin
      status_valid <= 1'b0;
    end else if (status_capture) begin
      status_valid <= 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (status_capture) begin
      status_held <= status_word;
    end
  end

  // START ACCEPTANCE
  assign pending = start_state != START_IDLE;
  assign job_running = status_valid & status_held[WORD_BUSY];

  assign settings_legal = ~job_rows[0] & (job_rows >= 7'd2) & (job_rows <= 7'd64)
                        & ~job_cols[0] & (job_cols >= 6'd2) & (job_cols <= 6'd32)
                        & ~job_tolerance[63] & (job_tolerance[62:52] != 11'h7ff)
                        & (job_limit != 8'd0);

  assign start_blocked = pending | ~status_valid | job_running | core_in_reset;
  assign start_accept = start_write & ~start_blocked & settings_legal;
  assign start_ignored = start_write & start_blocked;
  assign start_illegal = start_write & ~start_blocked & ~settings_legal;

  // START HANDSHAKE
  // Only an acknowledge that echoes the tag of the raised request completes it. The tag is the
  // complement of the one in the latest valid word, so an acknowledge of an older request,
  // even one from before a register port reset, never matches.
  assign core_acked = status_new & status_held[WORD_START_ACK]
                    & (status_held[WORD_START_TAG] == start_tag);
  assign core_released = status_new & ~status_held[WORD_START_ACK];

  always_comb begin
    start_state_next = start_state;
    case (start_state)
      START_IDLE: begin
        if (start_accept) begin
          start_state_next = START_REQUEST;
        end
      end
      START_REQUEST: begin
        if (core_acked) begin
          start_state_next = START_RELEASE;
        end
      end
      START_RELEASE: begin
        if (core_released) begin
          start_state_next = START_IDLE;
        end
      end
      default: begin
        start_state_next = START_IDLE;
      end
    endcase
    if (core_in_reset) begin
      start_state_next = START_IDLE;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_state <= START_IDLE;
      start_req <= 1'b0;
    end else begin
      start_state <= start_state_next;
      start_req <= start_state_next == START_REQUEST;
    end
  end

  always_ff @(posedge clk) begin
    if (!settings_rst_n) begin
      start_tag <= 1'b0;
    end else if (start_accept) begin
      start_tag <= ~status_held[WORD_START_TAG];
    end
  end

  // ERROR FLAGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_error <= 1'b0;
    end else if (start_accept) begin
      config_error <= 1'b0;
    end else if (start_illegal) begin
      config_error <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_refused <= 1'b0;
    end else if (start_accept) begin
      start_refused <= 1'b0;
    end else if (start_ignored) begin
      start_refused <= 1'b1;
    end else if (pending && core_in_reset) begin
      start_refused <= 1'b1;
    end else if (start_state == START_REQUEST && core_acked && !status_held[WORD_START_TAKEN]) begin
      start_refused <= 1'b1;
    end
  end

  // READ DATA
  // A pending start reads as the new job, and no word is shown before a valid one has arrived.
  // The view follows core_in_reset in the same cycle, one edge ahead of the state it clears.
  assign word_shown = status_valid & ~pending & ~core_in_reset;
  assign status_view[0] = ~core_in_reset & (pending | ~status_valid | status_held[WORD_BUSY]);
  assign status_view[1] = word_shown & status_held[WORD_DONE];
  assign status_view[2] = word_shown & status_held[WORD_CONVERGED];
  assign status_view[3] = word_shown & status_held[WORD_LOAD_ERROR];
  assign status_view[4] = word_shown & status_held[WORD_NORM_ERROR];
  assign status_view[5] = config_error;
  assign status_view[6] = start_refused | (pending & core_in_reset);
  assign status_view[7] = core_in_reset;
  assign status_view[8] = word_shown & status_held[WORD_NONFINITE];
  assign sweep_view = word_shown ? status_held[WORD_SWEEPS_LSB +: 8] : 8'd0;

  always_comb begin
    case (cfg_addr)
      ADDR_STATUS:      read_value = {23'd0, status_view};
      ADDR_SIZE:        read_value = {18'd0, job_cols, 1'b0, job_rows};
      ADDR_TOL_LO:      read_value = job_tolerance[31:0];
      ADDR_TOL_HI:      read_value = job_tolerance[63:32];
      ADDR_SWEEP_LIMIT: read_value = {24'd0, job_limit};
      ADDR_SWEEP_COUNT: read_value = {24'd0, sweep_view};
      default:          read_value = 32'd0;
    endcase
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      cfg_rdata <= 32'd0;
    end else if (transfer && !cfg_write) begin
      cfg_rdata <= read_value;
    end else begin
      cfg_rdata <= 32'd0;
    end
  end

endmodule
