// One rotation lane: two binary64 products summed by one adder.
module svd_lane #(
  parameter int TAG_WIDTH = 8
) (
  input  logic                 clk,
  input  logic [127:0]         word_i,
  input  logic [127:0]         word_j,
  input  logic [2:0]           op,
  input  logic                 element,
  input  logic [TAG_WIDTH-1:0] tag_in,
  input  logic                 angle_load,
  input  logic [63:0]          cosine,
  input  logic [63:0]          sine,
  output logic [63:0]          result,
  output logic [TAG_WIDTH-1:0] tag_out
);

  localparam int MUL_STAGES = 4;
  localparam int ADD_STAGES = 3;
  localparam int LATENCY = MUL_STAGES + ADD_STAGES;

  localparam logic [2:0] OP_IDLE = 3'd0;
  localparam logic [2:0] OP_NORM_II = 3'd1;
  localparam logic [2:0] OP_NORM_JJ = 3'd2;
  localparam logic [2:0] OP_NORM_IJ = 3'd3;
  localparam logic [2:0] OP_ROTATE_I = 3'd4;
  localparam logic [2:0] OP_ROTATE_J = 3'd5;
  localparam logic [2:0] OP_COPY_I = 3'd6;
  localparam logic [2:0] OP_COPY_J = 3'd7;

  localparam logic [63:0] POS_ZERO = 64'h0000_0000_0000_0000;
  localparam logic [63:0] NEG_ZERO = 64'h8000_0000_0000_0000;
  localparam logic [63:0] POS_ONE = 64'h3FF0_0000_0000_0000;

  // ANGLE COPIES
  // One cosine and one sine register per multiplier, so that each drives a
  // single operand select. Synthesis must keep them apart.
  logic [63:0] cosine_copy0, sine_copy0;  // product 0
  logic [63:0] cosine_copy1, sine_copy1;  // product 1

  always_ff @(posedge clk) begin
    if (angle_load) begin
      cosine_copy0 <= cosine;
      sine_copy0 <= sine;
      cosine_copy1 <= cosine;
      sine_copy1 <= sine;
    end
  end

  // OPERAND SELECT
  logic [63:0] i_low, i_high, i_element;
  logic [63:0] j_low, j_high, j_element;
  logic [63:0] p0_next, q0_next, p1_next, q1_next;

  assign i_low = word_i[63:0];
  assign i_high = word_i[127:64];
  assign j_low = word_j[63:0];
  assign j_high = word_j[127:64];
  assign i_element = element ? i_high : i_low;
  assign j_element = element ? j_high : j_low;

  always_comb begin
    case (op)
      OP_NORM_II: begin
        p0_next = i_low;
        q0_next = i_low;
        p1_next = i_high;
        q1_next = i_high;
      end
      OP_NORM_JJ: begin
        p0_next = j_low;
        q0_next = j_low;
        p1_next = j_high;
        q1_next = j_high;
      end
      OP_NORM_IJ: begin
        p0_next = i_low;
        q0_next = j_low;
        p1_next = i_high;
        q1_next = j_high;
      end
      OP_ROTATE_I: begin
        p0_next = cosine_copy0;
        q0_next = i_element;
        p1_next = {~sine_copy1[63], sine_copy1[62:0]};
        q1_next = j_element;
      end
      OP_ROTATE_J: begin
        p0_next = sine_copy0;
        q0_next = i_element;
        p1_next = cosine_copy1;
        q1_next = j_element;
      end
      OP_COPY_I: begin
        p0_next = POS_ONE;
        q0_next = i_element;
        p1_next = NEG_ZERO;
        q1_next = POS_ZERO;
      end
      OP_COPY_J: begin
        p0_next = NEG_ZERO;
        q0_next = POS_ZERO;
        p1_next = POS_ONE;
        q1_next = j_element;
      end
      default: begin
        p0_next = i_low;
        q0_next = i_low;
        p1_next = i_high;
        q1_next = i_high;
      end
    endcase
  end

  // OPERAND REGISTERS
  // Idle rows hold the operands, so the multipliers do not toggle.
  logic [63:0]          operand_p0, operand_q0;
  logic [63:0]          operand_p1, operand_q1;
  logic [TAG_WIDTH-1:0] tag_pipe [LATENCY+1];

  always_ff @(posedge clk) begin
    if (op != OP_IDLE) begin
      operand_p0 <= p0_next;
      operand_q0 <= q0_next;
      operand_p1 <= p1_next;
      operand_q1 <= q1_next;
    end
  end

  // TAG DELAY
  always_ff @(posedge clk) begin
    tag_pipe[0] <= tag_in;
    for (int k = 1; k <= LATENCY; k++) begin
      tag_pipe[k] <= tag_pipe[k-1];
    end
  end

  assign tag_out = tag_pipe[LATENCY];

  // ARITHMETIC
  logic [63:0] product0, product1;

  fp_mul #(
    .EXP(11),
    .STAGES(MUL_STAGES)
  ) u_mul0 (
    .clk(clk),
    .a(operand_p0),
    .b(operand_q0),
    .y(product0)
  );

  fp_mul #(
    .EXP(11),
    .STAGES(MUL_STAGES)
  ) u_mul1 (
    .clk(clk),
    .a(operand_p1),
    .b(operand_q1),
    .y(product1)
  );

  fp_add #(
    .EXP(11),
    .STAGES(ADD_STAGES)
  ) u_add (
    .clk(clk),
    .a(product0),
    .b(product1),
    .y(result)
  );

endmodule
