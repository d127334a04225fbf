// Lane results to the accumulators and, as rotated words, back to the column store.
module svd_writeback #(
  parameter int TAG_WIDTH = 10
) (
  input  logic                        clk,
  input  logic                        rst_n,

  // lanes
  input  logic [1:0]                  lane_issue,       // a tagged op enters the lane at the next edge
  input  logic [1:0][63:0]            lane_result,
  input  logic [1:0][TAG_WIDTH-1:0]   lane_tag,
  output logic [1:0]                  lane_busy,
  output logic                        idle,

  // targets of the rotations in flight
  input  logic [1:0][1:0][4:0]        target_position,  // [pass][lane]
  input  logic                        target_set,

  // accumulators
  output logic [1:0]                  norm_valid,
  output logic [1:0][1:0]             norm_acc,
  output logic [1:0][2:0]             norm_slot,
  output logic [1:0]                  norm_first,
  output logic [1:0]                  norm_last,
  output logic [1:0][63:0]            norm_value,

  // column store writes, one port per lane
  output logic [1:0]                  write_valid,
  output logic [1:0]                  write_parity,
  output logic [1:0]                  write_set,
  output logic [1:0][1:0]             write_region,
  output logic [1:0][7:0]             write_address,
  output logic [1:0][127:0]           write_data
);

  localparam logic [1:0] REGION_V = 2'd2;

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

  // OPS IN FLIGHT
  // Each lane's clock runs until its last tagged result has left, so that
  // a gated lane always shows an idle tag.
  logic [1:0][4:0] in_flight_q;

  for (genvar w = 0; w < 2; w++) begin : g_count
    logic leaving;

    assign leaving = lane_tag[w] != '0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        in_flight_q[w] <= '0;
      end else begin
        in_flight_q[w] <= in_flight_q[w] + 5'(lane_issue[w]) - 5'(leaving);
      end
    end

    assign lane_busy[w] = in_flight_q[w] != '0;

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
                     leaving |-> in_flight_q[w] != '0)
      else $error("lane %0d gave a result that was never issued", w);
  end

  assign idle = !lane_busy[0] && !lane_busy[1];

  // NORM RESULTS
  for (genvar w = 0; w < 2; w++) begin : g_norm
    assign norm_valid[w] = lane_tag[w][9];
    assign norm_acc[w] = lane_tag[w][7:6];
    assign norm_slot[w] = lane_tag[w][5:3];
    assign norm_first[w] = lane_tag[w][2];
    assign norm_last[w] = lane_tag[w][1];
    assign norm_value[w] = lane_result[w];
  end

  // ROTATED WORDS
  // Row 2k waits one cycle in the hold register, and the word goes out with
  // row 2k+1.
  logic [1:0][63:0] hold_q;

  for (genvar w = 0; w < 2; w++) begin : g_rotate
    logic       rotated;
    logic       pass;
    logic       element;
    logic       is_v;
    logic [4:0] word;
    logic [4:0] position;

    assign rotated = lane_tag[w][8];
    assign pass = lane_tag[w][7];
    assign element = lane_tag[w][6];
    assign is_v = lane_tag[w][5];
    assign word = lane_tag[w][4:0];
    assign position = target_position[pass][w];

    always_ff @(posedge clk) begin
      if (rotated && !element) begin
        hold_q[w] <= lane_result[w];
      end
    end

    assign write_valid[w] = rotated && element;
    assign write_parity[w] = position[0];
    assign write_set[w] = target_set;
    assign write_region[w] = is_v ? REGION_V : {1'b0, position[4]};
    assign write_address[w] = is_v ? {position[4:1], word[3:0]} : {position[3:1], word};
    assign write_data[w] = {lane_result[w], hold_q[w]};
  end

endmodule
