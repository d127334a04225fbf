// Column store: twelve SRAM macros with their clock gates, channel registers and the read select.
module svd_column_store (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // read ports, index 0 even macros, 1 odd macros
  input  logic [1:0]        read_valid,
  input  logic [1:0]        read_set,
  input  logic [1:0][1:0]   read_region,     // 0 A half 0, 1 A half 1, 2 V
  input  logic [1:0][7:0]   read_address,
  output logic [127:0]      word_even,
  output logic [127:0]      word_odd,

  // write ports
  input  logic [1:0]        write_valid,
  input  logic [1:0]        write_parity,
  input  logic [1:0]        write_set,
  input  logic [1:0][1:0]   write_region,
  input  logic [1:0][7:0]   write_address,
  input  logic [1:0][127:0] write_data,

  // identity fill of both V macros of set 0
  input  logic              identity_valid,
  input  logic [7:0]        identity_address,
  input  logic [127:0]      identity_even,
  input  logic [127:0]      identity_odd
);

  // Macro m = set * 6 + region * 2 + parity, pair = m / 2.
  localparam int MACROS = 12;
  localparam int PAIRS = 6;
  localparam int SELECT_COPIES = 8;          // each copy drives 16 bits of the select
  localparam int SLICE = 128 / SELECT_COPIES;

  // REQUEST DECODE
  logic [MACROS-1:0]       read_hit;
  logic [MACROS-1:0]       write_hit0;
  logic [MACROS-1:0]       write_hit1;
  logic [MACROS-1:0]       identity_hit;
  logic [MACROS-1:0]       access;
  logic [MACROS-1:0]       ce_next;
  logic [MACROS-1:0]       we_next;
  logic [MACROS-1:0][7:0]  address_next;
  logic [MACROS-1:0][127:0] data_next;
  logic [1:0][127:0]       parity_data;

  // Write data by parity. Two writes in one cycle always go to opposite
  // parities, so the data select needs only port 0's parity and not the
  // full decode, which arrives late from the lane tags.
  assign parity_data[0] = write_parity[0] ? write_data[1] : write_data[0];
  assign parity_data[1] = write_parity[0] ? write_data[0] : write_data[1];

  for (genvar m = 0; m < MACROS; m++) begin : g_decode
    localparam int PARITY = m % 2;
    localparam int REGION = (m / 2) % 3;
    localparam int SET = m / 6;

    assign read_hit[m] = read_valid[PARITY] && read_set[PARITY] == 1'(SET)
                         && read_region[PARITY] == 2'(REGION);
    assign write_hit0[m] = write_valid[0] && write_parity[0] == 1'(PARITY)
                           && write_set[0] == 1'(SET) && write_region[0] == 2'(REGION);
    assign write_hit1[m] = write_valid[1] && write_parity[1] == 1'(PARITY)
                           && write_set[1] == 1'(SET) && write_region[1] == 2'(REGION);
    assign identity_hit[m] = identity_valid && SET == 0 && REGION == 2;

    assign access[m] = read_hit[m] | write_hit0[m] | write_hit1[m] | identity_hit[m];
    assign ce_next[m] = access[m];
    assign we_next[m] = write_hit0[m] | write_hit1[m] | identity_hit[m];

    always_comb begin
      if (identity_hit[m]) begin
        address_next[m] = identity_address;
      end else if (write_hit1[m]) begin
        address_next[m] = write_address[1];
      end else if (write_hit0[m]) begin
        address_next[m] = write_address[0];
      end else begin
        address_next[m] = read_address[PARITY];
      end
    end

    if (SET == 0 && REGION == 2) begin : g_identity
      assign data_next[m] = identity_valid ? (PARITY == 0 ? identity_even : identity_odd)
                                           : parity_data[PARITY];
    end else begin : g_write
      assign data_next[m] = parity_data[PARITY];
    end
  end

  // CHANNEL CLOCK GATES
  // A pair's gate stays open one cycle after its last access so that the
  // enable registers return to zero.
  logic [MACROS-1:0] ce_q;
  logic [PAIRS-1:0]  pair_clk;

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    logic pair_enable;

    assign pair_enable = access[2*p] | access[2*p+1] | ce_q[2*p] | ce_q[2*p+1] | ~rst_n;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (pair_enable),
      .test_enable (scan_en),
      .gated_clk   (pair_clk[p])
    );
  end

  // CHANNEL REGISTERS
  logic [MACROS-1:0]        we_q;
  logic [MACROS-1:0][7:0]   address_q;
  logic [MACROS-1:0][127:0] data_q;
  logic [MACROS-1:0][127:0] read_data;

  for (genvar m = 0; m < MACROS; m++) begin : g_channel
    always_ff @(posedge pair_clk[m/2]) begin
      if (!rst_n) begin
        ce_q[m] <= 1'b0;
        we_q[m] <= 1'b0;
      end else begin
        ce_q[m] <= ce_next[m];
        we_q[m] <= we_next[m];
      end
    end

    always_ff @(posedge pair_clk[m/2]) begin
      address_q[m] <= address_next[m];
      data_q[m] <= data_next[m];
    end
  end

  // MACRO CLOCK GATES
  // A macro's gate takes ce_q itself and not the decode, because the macro
  // acts on ce_q: the pair clock launches it on one edge and the gate's latch
  // holds it for the next, the edge at which the macro samples it. Between
  // accesses the macro's read data holds its last word, and the read select
  // masks it.
  logic [MACROS-1:0] macro_clk;

  for (genvar m = 0; m < MACROS; m++) begin : g_macro_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (ce_q[m] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (macro_clk[m])
    );
  end

  // MACROS
  sram_256x128 u_a0_e0 (.clk(macro_clk[0]),  .ce(ce_q[0]),  .we(we_q[0]),  .address(address_q[0]),  .write_data(data_q[0]),  .read_data(read_data[0]));
  sram_256x128 u_a0_o0 (.clk(macro_clk[1]),  .ce(ce_q[1]),  .we(we_q[1]),  .address(address_q[1]),  .write_data(data_q[1]),  .read_data(read_data[1]));
  sram_256x128 u_a0_e1 (.clk(macro_clk[2]),  .ce(ce_q[2]),  .we(we_q[2]),  .address(address_q[2]),  .write_data(data_q[2]),  .read_data(read_data[2]));
  sram_256x128 u_a0_o1 (.clk(macro_clk[3]),  .ce(ce_q[3]),  .we(we_q[3]),  .address(address_q[3]),  .write_data(data_q[3]),  .read_data(read_data[3]));
  sram_256x128 u_v0_e  (.clk(macro_clk[4]),  .ce(ce_q[4]),  .we(we_q[4]),  .address(address_q[4]),  .write_data(data_q[4]),  .read_data(read_data[4]));
  sram_256x128 u_v0_o  (.clk(macro_clk[5]),  .ce(ce_q[5]),  .we(we_q[5]),  .address(address_q[5]),  .write_data(data_q[5]),  .read_data(read_data[5]));
  sram_256x128 u_a1_e0 (.clk(macro_clk[6]),  .ce(ce_q[6]),  .we(we_q[6]),  .address(address_q[6]),  .write_data(data_q[6]),  .read_data(read_data[6]));
  sram_256x128 u_a1_o0 (.clk(macro_clk[7]),  .ce(ce_q[7]),  .we(we_q[7]),  .address(address_q[7]),  .write_data(data_q[7]),  .read_data(read_data[7]));
  sram_256x128 u_a1_e1 (.clk(macro_clk[8]),  .ce(ce_q[8]),  .we(we_q[8]),  .address(address_q[8]),  .write_data(data_q[8]),  .read_data(read_data[8]));
  sram_256x128 u_a1_o1 (.clk(macro_clk[9]),  .ce(ce_q[9]),  .we(we_q[9]),  .address(address_q[9]),  .write_data(data_q[9]),  .read_data(read_data[9]));
  sram_256x128 u_v1_e  (.clk(macro_clk[10]), .ce(ce_q[10]), .we(we_q[10]), .address(address_q[10]), .write_data(data_q[10]), .read_data(read_data[10]));
  sram_256x128 u_v1_o  (.clk(macro_clk[11]), .ce(ce_q[11]), .we(we_q[11]), .address(address_q[11]), .write_data(data_q[11]), .read_data(read_data[11]));

  // READ SELECT
  // The select is one-hot and registered twice: once beside the address
  // registers, once more as copies that each drive a slice of the 6:1
  // select, so that the slow macro output meets only an AND-OR.
  logic [1:0][5:0] select_q;
  logic [SELECT_COPIES-1:0][1:0][5:0] select_copy_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_q <= '0;
      select_copy_q <= '0;
    end else begin
      for (int parity = 0; parity < 2; parity++) begin
        for (int source = 0; source < 6; source++) begin
          select_q[parity][source] <= read_hit[2*source+parity];
        end
      end
      for (int copy = 0; copy < SELECT_COPIES; copy++) begin
        select_copy_q[copy] <= select_q;
      end
    end
  end

  always_comb begin
    word_even = '0;
    word_odd = '0;
    for (int copy = 0; copy < SELECT_COPIES; copy++) begin
      for (int source = 0; source < 6; source++) begin
        word_even[copy*SLICE +: SLICE] |= read_data[2*source][copy*SLICE +: SLICE]
                                          & {SLICE{select_copy_q[copy][0][source]}};
        word_odd[copy*SLICE +: SLICE] |= read_data[2*source+1][copy*SLICE +: SLICE]
                                         & {SLICE{select_copy_q[copy][1][source]}};
      end
    end
  end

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

  // ACCESS CHECKS
  // Two requests to one macro in a cycle would lose one of them.
  for (genvar m = 0; m < MACROS; m++) begin : g_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
                     $countones({read_hit[m], write_hit0[m], write_hit1[m], identity_hit[m]}) <= 1)
      else $error("macro %0d read and written, or written twice, in one cycle", m);
  end

endmodule
