// Four-state check that the engine's control outputs are known after both resets.
`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real CORE_PERIOD_NS = 0.709;
  localparam real CFG_PERIOD_NS  = 2.0;
  localparam real RESET_NS       = 40.0;  // minimum reset length
  localparam int  IDLE_CYCLES    = 400;   // core_clk cycles after the release
  localparam int  OUTPUTS        = 5;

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

  // CLOCKS
  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;
  end

  initial begin
    cfg_clk = 1'b0;
    forever #(CFG_PERIOD_NS / 2) cfg_clk = ~cfg_clk;
  end

  // SAMPLING
  // Each control output is sampled at the falling edge of its own clock,
  // from the release of the resets to the end of the run.
  string   names [OUTPUTS] = '{"load_ready", "unload_valid", "unload_last", "done", "cfg_ack"};
  int      sampled [OUTPUTS];
  int      unknown [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  logic    released = 1'b0;

  task automatic sample(int index, logic value);
    sampled[index]++;
    if ($isunknown(value)) begin
      if (unknown[index] == 0) begin
        first_unknown[index] = $realtime;
      end
      unknown[index]++;
    end
  endtask

  always @(negedge core_clk) begin
    if (released) begin
      sample(0, load_ready);
      sample(1, unload_valid);
      sample(2, unload_last);
      sample(3, done);
    end
  end

  always @(negedge cfg_clk) begin
    if (released) begin
      sample(4, cfg_ack);
    end
  end

  // STIMULUS
  // Every data input stays unknown for the whole run, and no valid or
  // request is raised. scan_en is held low as in functional mode.
  // Both reset pins are low from power-up. An unknown reset pin is no state
  // the chip can have, and behavioural flops take an unknown reset as a release.
  initial begin
    int failures;

    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    load_valid = 1'b0;
    load_data = 'x;
    load_last = 1'bx;
    unload_ready = 1'bx;
    cfg_req = 1'b0;
    cfg_write = 1'bx;
    cfg_addr = 'x;
    cfg_wdata = 'x;
    scan_en = 1'b0;
    scan_in = 'x;

    #(RESET_NS);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    released = 1'b1;
    repeat (IDLE_CYCLES) @(posedge core_clk);

    // VERDICT
    failures = 0;
    $display("reset_xcheck: both resets low for %0.1f ns, then %0d core_clk cycles with data inputs unknown",
             RESET_NS, IDLE_CYCLES);
    for (int index = 0; index < OUTPUTS; index++) begin
      if (sampled[index] == 0) begin
        $display("reset_xcheck: FAIL %s never sampled", names[index]);
        failures++;
      end else if (unknown[index] != 0) begin
        $display("reset_xcheck: FAIL %s unknown at %0d of %0d samples, first at %0.3f ns", names[index],
                 unknown[index], sampled[index], first_unknown[index]);
        failures++;
      end else begin
        $display("reset_xcheck: %s known at all %0d samples", names[index], sampled[index]);
      end
    end
    $display("reset_xcheck: checked %0d outputs, %0d failed", OUTPUTS, failures);
    if (failures != 0) begin
      $error("%0d control outputs unknown after reset", failures);
    end
    $finish;
  end

endmodule
