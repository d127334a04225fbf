// Shift test of the stitched scan chains on the gate-level netlist.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS      = 16;
  localparam int  MAX_CYCLES  = 16384;
  localparam int  MARGIN      = 64;    // pattern bits beyond the longest chain
  localparam real PERIOD_NS   = 10.0;  // both clocks in shift mode
  localparam int  RESET_CYCLES = 8;
  localparam int  ALTERNATING = 32;    // leading bits of 1010 before the random part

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
  // cfg_clk may trail core_clk (+cfg_delay_ps=N), which only a chain with a
  // lockup latch at each crossing survives.
  int cfg_delay_ps;

  initial begin
    core_clk = 1'b0;
    forever #(PERIOD_NS / 2) core_clk = ~core_clk;
  end

  initial begin
    cfg_clk = 1'b0;
    if (!$value$plusargs("cfg_delay_ps=%d", cfg_delay_ps)) begin
      cfg_delay_ps = 0;
    end
    if (cfg_delay_ps > 0) begin
      #(cfg_delay_ps / 1000.0);
    end
    forever #(PERIOD_NS / 2) cfg_clk = ~cfg_clk;
  end

  // CHAIN LIST
  // One line a chain: index, length in flops, and 1 where scan_out gives
  // the complement of what went in.
  int chain_length [CHAINS];
  bit chain_inverted [CHAINS];
  int longest;
  int list_errors;

  task automatic read_chain_list();
    string path;
    int    file;
    int    index;
    int    length;
    int    inverted;
    bit    listed [CHAINS];

    list_errors = 0;
    longest = 0;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("scan_shift: FAIL no chain list given (+chains=FILE)");
      list_errors++;
      return;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("scan_shift: FAIL cannot open the chain list %s", path);
      list_errors++;
      return;
    end
    while ($fscanf(file, "%d %d %d\n", index, length, inverted) == 3) begin
      if (index < 0 || index >= CHAINS || listed[index] || length < 1 || 2 * length + 2 * MARGIN > MAX_CYCLES) begin
        $display("scan_shift: FAIL bad chain list line: %0d %0d %0d", index, length, inverted);
        list_errors++;
      end else begin
        listed[index] = 1'b1;
        chain_length[index] = length;
        chain_inverted[index] = inverted[0];
        if (length > longest) begin
          longest = length;
        end
      end
    end
    $fclose(file);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!listed[chain]) begin
        $display("scan_shift: FAIL chain %0d is missing from the chain list", chain);
        list_errors++;
      end
    end
  endtask

  // PATTERN
  // Every chain gets its own sequence: alternating bits, then xorshift bits
  // seeded by the chain index.
  logic sent [CHAINS][MAX_CYCLES];
  logic seen [CHAINS][MAX_CYCLES];

  task automatic make_pattern(int cycles);
    bit [31:0] state;

    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9e37_79b9 ^ (chain * 32'h0101_0101 + 1);
      for (int cycle = 0; cycle < cycles; cycle++) begin
        if (cycle < ALTERNATING) begin
          sent[chain][cycle] = cycle[0] ^ chain[0];
        end else begin
          state ^= state << 13;
          state ^= state >> 17;
          state ^= state << 5;
          sent[chain][cycle] = state[0];
        end
      end
    end
  endtask

  // CHECKS
  // A bit that entered at cycle t must leave at cycle t + length, so every
  // sample from cycle length on is compared, and none may be unknown.
  function automatic bit delay_fits(int chain, int delay, bit inverted, int cycles);
    for (int cycle = delay; cycle < cycles; cycle++) begin
      if ($isunknown(seen[chain][cycle]) || seen[chain][cycle] !== (sent[chain][cycle - delay] ^ inverted)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic string polarity_name(bit inverted);
    string name;

    name = "not inverted";
    if (inverted) begin
      name = "inverted";
    end
    return name;
  endfunction

  function automatic void report_delay(int chain, int delay, bit polarity);
    int    length;
    int    missing;
    string unit;
    string polarity_note;

    length = chain_length[chain];
    if (delay == length) begin
      $display("scan_shift: FAIL chain %0d length %0d comes out %s, the list says %s", chain, length,
               polarity_name(polarity), polarity_name(chain_inverted[chain]));
      return;
    end
    missing = delay < length ? length - delay : delay - length;
    unit = "bits";
    if (missing == 1) begin
      unit = "bit";
    end
    polarity_note = "";
    if (polarity != chain_inverted[chain]) begin
      polarity_note = ", and inverted against the list";
    end
    if (delay < length) begin
      $display("scan_shift: FAIL chain %0d length %0d delays by %0d cycles (%0d %s lost)%s", chain, length, delay,
               missing, unit, polarity_note);
    end else begin
      $display("scan_shift: FAIL chain %0d length %0d delays by %0d cycles (%0d %s extra)%s", chain, length, delay,
               missing, unit, polarity_note);
    end
  endfunction

  function automatic bit check_chain(int chain, int cycles);
    int length;
    bit inverted;
    int unknown;
    int first_unknown;
    int wrong;
    int first_wrong;

    length = chain_length[chain];
    inverted = chain_inverted[chain];
    unknown = 0;
    wrong = 0;
    first_unknown = -1;
    first_wrong = -1;
    for (int cycle = length; cycle < cycles; cycle++) begin
      if ($isunknown(seen[chain][cycle])) begin
        if (unknown == 0) begin
          first_unknown = cycle;
        end
        unknown++;
      end else if (seen[chain][cycle] !== (sent[chain][cycle - length] ^ inverted)) begin
        if (wrong == 0) begin
          first_wrong = cycle;
        end
        wrong++;
      end
    end
    if (unknown == 0 && wrong == 0) begin
      $display("scan_shift: chain %0d length %0d %s: %0d bits out as sent", chain, length,
               polarity_name(inverted), cycles - length);
      return 1'b1;
    end

    // DIAGNOSIS
    // Find the delay and polarity that the chain really has, if any.
    for (int delay = 0; delay + MARGIN <= cycles; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        if (delay_fits(chain, delay, polarity[0], cycles)) begin
          report_delay(chain, delay, polarity[0]);
          return 1'b0;
        end
      end
    end
    if (unknown != 0) begin
      $display("scan_shift: FAIL chain %0d length %0d unknown at %0d of %0d bits after the flush, first at cycle %0d",
               chain, length, unknown, cycles - length, first_unknown);
    end
    if (wrong != 0) begin
      $display("scan_shift: FAIL chain %0d length %0d wrong at %0d of %0d bits, first at cycle %0d, and no delay fits",
               chain, length, wrong, cycles - length, first_wrong);
    end
    return 1'b0;
  endfunction

  // STIMULUS
  // Both resets are applied in functional mode and then held released.
  // scan_in changes and scan_out is sampled at the falling edge of core_clk.
  initial begin
    int cycles;
    int failures;

    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    load_valid = 1'b0;
    load_data = '0;
    load_last = 1'b0;
    unload_ready = 1'b0;
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;

    read_chain_list();
    if (list_errors != 0) begin
      $display("scan_shift: checked 0 chains, %0d failed", CHAINS);
      $finish;
    end
    cycles = 2 * longest + 2 * MARGIN;
    make_pattern(cycles);

    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (RESET_CYCLES) @(negedge core_clk);
    scan_en = 1'b1;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        scan_in[chain] = sent[chain][cycle];
      end
    end

    // VERDICT
    $display("scan_shift: %0d shift cycles of %0.1f ns, longest chain %0d, cfg_clk %0d ps behind core_clk",
             cycles, PERIOD_NS, longest, cfg_delay_ps);
    if (cfg_delay_ps == 0)
      $display("scan_shift: edges together, the phase that shift-mode timing covers");
    else
      $display("scan_shift: edges apart, a phase that shift-mode timing does not cover");
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!check_chain(chain, cycles)) begin
        failures++;
      end
    end
    $display("scan_shift: checked %0d chains, %0d failed", CHAINS, failures);
    $finish;
  end

endmodule
