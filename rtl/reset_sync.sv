// Reset synchronizer with asynchronous assertion and a reset that changes only on clock edges.
module reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_n
);

  logic [1:0] release_stage;  // kept off the scan chains
  logic       sample_stage;

  // ASYNCHRONOUS ASSERTION, SYNCHRONOUS RELEASE
  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      release_stage <= 2'b00;
    end else begin
      release_stage <= {release_stage[0], 1'b1};
    end
  end

  // SAMPLING
  // The assertion reaches release_stage[1] between clock edges, so two plain flops sample it
  // before it fans out. A metastable sample then settles inside this chain.
  always_ff @(posedge clk) begin
    sample_stage <= release_stage[1];
    rst_n <= sample_stage;
  end

endmodule
