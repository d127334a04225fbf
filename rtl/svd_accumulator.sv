// Six-slot binary64 accumulator with its own adder and one tree register per slot.
module svd_accumulator #(
  parameter int STAGES = 3
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             in_valid,
  input  logic [2:0]       in_slot,
  input  logic             in_first,
  input  logic             in_last,
  input  logic [63:0]      in_value,
  output logic [5:0][63:0] tree_value,
  output logic [5:0]       tree_ready,     // tree register holds, or takes at this edge, the slot's sum
  input  logic [5:0]       tree_release    // tree register is read in this cycle
);

  localparam int SLOTS = 6;
  localparam int SLICES = 4;
  localparam int SLICE_BITS = 16;

  if (STAGES + 2 > 6) begin : g_loop_too_long
    $error("svd_accumulator: the slot loop must close within six cycles");
  end

  // INPUT REGISTER
  logic                        entry_valid;
  logic                        entry_first;
  logic                        entry_last;
  logic [SLOTS-1:0]            entry_slot;
  logic [SLICES-1:0][SLOTS-1:0] entry_slot_copy;  // read select, one copy per slice
  logic [63:0]                 entry_value;
  logic [SLOTS-1:0]            slot_hot;

  always_comb begin
    for (int x = 0; x < SLOTS; x++) begin
      slot_hot[x] = in_slot == 3'(x);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    entry_first <= in_first;
    entry_last <= in_last;
    entry_slot <= slot_hot;
    entry_slot_copy <= {SLICES{slot_hot}};
    entry_value <= in_value;
  end

  logic store;
  logic direct;
  logic accumulate;

  assign store = entry_valid & entry_first & ~entry_last;
  assign direct = entry_valid & entry_first & entry_last;
  assign accumulate = entry_valid & ~entry_first;

  // ADDER
  logic [SLOTS-1:0][63:0] slot_sum;
  logic [63:0]            slot_word;
  logic [63:0]            sum_operand;
  logic [63:0]            input_operand;
  logic [63:0]            sum;

  always_comb begin
    slot_word = '0;
    for (int part = 0; part < SLICES; part++) begin
      for (int x = 0; x < SLOTS; x++) begin
        if (entry_slot_copy[part][x]) begin
          slot_word[part*SLICE_BITS +: SLICE_BITS] |= slot_sum[x][part*SLICE_BITS +: SLICE_BITS];
        end
      end
    end
  end

  // The operands load every cycle; a sum without a valid tag is never used.
  always_ff @(posedge clk) begin
    sum_operand <= slot_word;
    input_operand <= entry_value;
  end

  fp_add #(.EXP(11), .STAGES(STAGES)) u_adder (
    .clk (clk),
    .a   (sum_operand),
    .b   (input_operand),
    .y   (sum)
  );

  // Stage 0 travels with the operands, stage STAGES with the sum.
  logic [STAGES:0]            tag_valid;
  logic [STAGES:0]            tag_last;
  logic [STAGES:0][SLOTS-1:0] tag_slot;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[STAGES-1:0], accumulate};
    end
  end

  always_ff @(posedge clk) begin
    tag_last <= {tag_last[STAGES-1:0], entry_last};
    tag_slot <= {tag_slot[STAGES-1:0], entry_slot};
  end

  // SLOT AND TREE REGISTERS
  logic [SLOTS-1:0] slot_from_input;
  logic [SLOTS-1:0] slot_from_sum;
  logic [SLOTS-1:0] tree_from_input;
  logic [SLOTS-1:0] tree_from_sum;
  logic [SLOTS-1:0] tree_write;
  logic [SLOTS-1:0] tree_full;

  always_comb begin
    for (int x = 0; x < SLOTS; x++) begin
      slot_from_input[x] = store & entry_slot[x];
      slot_from_sum[x] = tag_valid[STAGES] & ~tag_last[STAGES] & tag_slot[STAGES][x];
      tree_from_input[x] = direct & entry_slot[x];
      tree_from_sum[x] = tag_valid[STAGES] & tag_last[STAGES] & tag_slot[STAGES][x];
    end
  end

  assign tree_write = tree_from_input | tree_from_sum;

  always_ff @(posedge clk) begin
    for (int x = 0; x < SLOTS; x++) begin
      if (slot_from_input[x]) begin
        slot_sum[x] <= entry_value;
      end else if (slot_from_sum[x]) begin
        slot_sum[x] <= sum;
      end
      if (tree_from_input[x]) begin
        tree_value[x] <= entry_value;
      end else if (tree_from_sum[x]) begin
        tree_value[x] <= sum;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      tree_full <= '0;
    end else begin
      tree_full <= tree_write | (tree_full & ~tree_release);
    end
  end

  assign tree_ready = tree_full | tree_write;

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

  // CHECKS
  // A tree register may only be written once the tree has read the previous pair's sum.
  property tree_not_overwritten;
    @(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen || clear)
      (tree_write & tree_full & ~tree_release) == '0;
  endproperty
  assert property (tree_not_overwritten);

  property one_write_per_register;
    @(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen || clear)
      ((tree_from_input & tree_from_sum) == '0) && ((slot_from_input & slot_from_sum) == '0);
  endproperty
  assert property (one_write_per_register);

endmodule
