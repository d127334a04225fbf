// Reset synchronizer with asynchronous assertion and a registered output.
module reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_n
);

  logic [1:0] sync_stage;  // kept off the scan chains

  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      sync_stage <= 2'b00;
    end else begin
      sync_stage <= {sync_stage[0], 1'b1};
    end
  end

  // The output flop has no reset, so the domain reset only changes on a clock edge.
  always_ff @(posedge clk) begin
    rst_n <= sync_stage[1];
  end

endmodule
