--- a/rtl/svd_load.sv
+++ b/rtl/svd_load.sv
@@ -10,6 +10,7 @@
   output logic         loading,        // from the start until A and V are written
   output logic         finished,       // one-cycle pulse at the end of loading
   output logic         load_error,
+  output logic         nonfinite_input,
 
   // stream
   input  logic         load_valid,
@@ -39,6 +40,10 @@
     return x[62:52] == 11'h000;
   endfunction
 
+  function automatic logic exponent_all_ones(logic [63:0] x);
+    return x[62:52] == 11'h7FF;
+  endfunction
+
   function automatic logic not_a_number(logic [63:0] x);
     return x[62:52] == 11'h7FF && x[51:0] != '0;
   endfunction
@@ -170,6 +175,10 @@
   // COMPLETION AND ERROR
   logic loading_q;
   logic beats_done_q;
+  logic beat_nonfinite;
+
+  // Judged on the beat register as received, ahead of the conditioning.
+  assign beat_nonfinite = exponent_all_ones(beat_data_q[127:64]) | exponent_all_ones(beat_data_q[63:0]);
 
   assign loading = loading_q;
 
@@ -178,6 +187,7 @@
       loading_q <= 1'b0;
       beats_done_q <= 1'b0;
       load_error <= 1'b0;
+      nonfinite_input <= 1'b0;
       finished <= 1'b0;
     end else begin
       finished <= 1'b0;
@@ -185,6 +195,7 @@
         loading_q <= 1'b1;
         beats_done_q <= 1'b0;
         load_error <= 1'b0;
+        nonfinite_input <= 1'b0;
       end else begin
         if (beat_valid_q && beat_final_q) begin
           beats_done_q <= 1'b1;
@@ -192,6 +203,9 @@
         if (beat_valid_q && beat_last_q != beat_final_q) begin
           load_error <= 1'b1;
         end
+        if (beat_valid_q && beat_nonfinite) begin
+          nonfinite_input <= 1'b1;
+        end
         if (loading_q && beats_done_q && !identity_active_q) begin
           loading_q <= 1'b0;
           finished <= 1'b1;
--- a/rtl/svd_core.sv
+++ b/rtl/svd_core.sv
@@ -18,6 +18,7 @@
   output logic         results_ready,
   output logic         converged,
   output logic         load_error,
+  output logic         nonfinite_input,
   output logic         norm_error,
   output logic [7:0]   sweep_count,
 
@@ -83,6 +84,7 @@
     .loading          (loading),
     .finished         (load_finished),
     .load_error       (load_error),
+    .nonfinite_input  (nonfinite_input),
     .load_valid       (load_valid),
     .load_data        (load_data),
     .load_last        (load_last),
--- a/rtl/svd_link.sv
+++ b/rtl/svd_link.sv
@@ -20,11 +20,12 @@
   input  logic        results_ready,
   input  logic        converged,
   input  logic        load_error,
+  input  logic        nonfinite_input,
   input  logic        norm_error,
   input  logic [7:0]  sweep_count,
 
   output logic        status_req,
-  output logic [15:0] status_word,
+  output logic [16:0] status_word,
   input  logic        status_ack
 );
 
@@ -122,7 +123,7 @@
 
   always_ff @(posedge clk) begin
     if (send_open) begin
-      status_word <= {start_tag, start_accepted, start_seen, sweep_count, norm_error, load_error,
+      status_word <= {nonfinite_input, start_tag, start_accepted, start_seen, sweep_count, norm_error, load_error,
                       converged, results_ready, busy | job_start};
     end
   end
--- a/rtl/svd_regs.sv
+++ b/rtl/svd_regs.sv
@@ -19,7 +19,7 @@
   output logic [7:0]  job_limit,
 
   input  logic        status_req,
-  input  logic [15:0] status_word,
+  input  logic [16:0] status_word,
   output logic        status_ack,
   input  logic        core_reset
 );
@@ -43,6 +43,7 @@
   localparam int WORD_START_ACK   = 13;
   localparam int WORD_START_TAKEN = 14;
   localparam int WORD_START_TAG   = 15;
+  localparam int WORD_NONFINITE   = 16;
 
   typedef enum logic [1:0] {
     START_IDLE,
@@ -67,7 +68,7 @@
   logic         status_capture;
   logic         status_new;
   logic         status_valid;
-  logic [15:0]  status_held;
+  logic [16:0]  status_held;
 
   start_state_t start_state;
   start_state_t start_state_next;
@@ -83,7 +84,7 @@
   logic         core_acked;
   logic         core_released;
   logic         word_shown;
-  logic [7:0]   status_view;
+  logic [8:0]   status_view;
   logic [7:0]   sweep_view;
 
   // SYNCHRONIZERS
@@ -308,11 +309,12 @@
   assign status_view[5] = config_error;
   assign status_view[6] = start_refused | (pending & core_in_reset);
   assign status_view[7] = core_in_reset;
+  assign status_view[8] = word_shown & status_held[WORD_NONFINITE];
   assign sweep_view = word_shown ? status_held[WORD_SWEEPS_LSB +: 8] : 8'd0;
 
   always_comb begin
     case (cfg_addr)
-      ADDR_STATUS:      read_value = {24'd0, status_view};
+      ADDR_STATUS:      read_value = {23'd0, status_view};
       ADDR_SIZE:        read_value = {18'd0, job_cols, 1'b0, job_rows};
       ADDR_TOL_LO:      read_value = job_tolerance[31:0];
       ADDR_TOL_HI:      read_value = job_tolerance[63:32];
--- a/rtl/svd_engine.sv
+++ b/rtl/svd_engine.sv
@@ -30,7 +30,7 @@
 );
 
   localparam int LANES = 2;
-  localparam int STATUS_WIDTH = 16;
+  localparam int STATUS_WIDTH = 17;
 
   // RESETS
   logic core_reset_n;
@@ -92,6 +92,7 @@
   logic        results_ready;
   logic        converged;
   logic        load_error;
+  logic        nonfinite_input;
   logic        norm_error;
   logic [7:0]  sweep_count;
 
@@ -113,6 +114,7 @@
     .results_ready    (results_ready),
     .converged        (converged),
     .load_error       (load_error),
+    .nonfinite_input  (nonfinite_input),
     .norm_error       (norm_error),
     .sweep_count      (sweep_count),
     .status_req       (status_req),
@@ -134,6 +136,7 @@
     .results_ready (results_ready),
     .converged     (converged),
     .load_error    (load_error),
+    .nonfinite_input (nonfinite_input),
     .norm_error    (norm_error),
     .sweep_count   (sweep_count),
     .load_valid    (load_valid),
--- a/tb/svd_engine_tb.sv
+++ b/tb/svd_engine_tb.sv
@@ -19,6 +19,7 @@
   localparam int CONFIG_ERROR  = 5;
   localparam int START_REFUSED = 6;
   localparam int CORE_IN_RESET = 7;
+  localparam int NONFINITE     = 8;
 
   localparam logic [31:0] SIZE_RESET        = 32'h0000_2040;
   localparam logic [31:0] SWEEP_LIMIT_RESET = 32'd16;
@@ -45,6 +46,10 @@
   localparam int START_IGNORED  = 1;
   localparam int START_ILLEGAL  = 2;
 
+  localparam int POISON_NONE  = 0;
+  localparam int POISON_VALID = 1;  // load_valid high while load_ready is low
+  localparam int POISON_GAPS  = 2;  // load_valid low
+
   // DUT PORTS
   logic         core_clk;
   logic         core_rst_n;
@@ -133,7 +138,7 @@
   int           case_beats;
   int           case_words;
   logic [63:0]  case_tau;
-  logic [15:0]  case_status;
+  logic [15:0]  case_status;   // bit 0 converged, 1 load_error, 2 norm_error, 3 nonfinite_input, 15:8 sweeps
 
   // job as the monitors see it
   bit           job_active       = 1'b0;
@@ -151,6 +156,8 @@
   bit           prev_req         = 1'b0;
   bit           prev_ack         = 1'b0;
   int           status_rule      = RULE_NONE;
+  bit           nonfinite_taken  = 1'b0;  // a taken beat of the current or last job had an all-ones exponent
+  bit           nonfinite_before = 1'b0;  // the same, before the last accepted start
   int           expect_config_error  = DONT_CARE;
   int           expect_start_refused = DONT_CARE;
 
@@ -173,6 +180,7 @@
   bit           unload_stop;
   bit           cfg_holding;
   bit           randomizing;
+  bit           unload_read;
 
   // CLOCKS
   initial begin : core_clock
@@ -271,6 +279,22 @@
     return {random_word(), random_word(), random_word(), random_word()};
   endfunction
 
+  // ELEMENT CLASSES
+  function automatic bit exponent_all_ones(input logic [63:0] element);
+    return element[62:52] === 11'h7ff;
+  endfunction
+
+  function automatic bit word_nonfinite(input logic [127:0] word);
+    return exponent_all_ones(word[127:64]) || exponent_all_ones(word[63:0]);
+  endfunction
+
+  // A word whose two elements are infinities or NaNs of either sign.
+  function automatic logic [127:0] poison_word();
+    logic [63:0] kinds [4];
+    kinds = '{64'h7ff0_0000_0000_0000, 64'hfff0_0000_0000_0000, 64'h7ff8_0000_0000_0000, 64'hfff0_0000_0000_0001};
+    return {kinds[random_below(4)], kinds[random_below(4)]};
+  endfunction
+
   // Random point inside a cycle, clear of both clock edges.
   function automatic real random_offset(input real period_ns);
     int steps;
@@ -382,6 +406,8 @@
                        beats_taken, case_beats, job_active));
       else if (load_valid === 1'b1) begin
         beats_taken++;
+        if (word_nonfinite(load_data))
+          nonfinite_taken = 1'b1;
         if (beats_taken == case_beats)
           last_beat_edge = core_cycles + 1;
       end
@@ -500,13 +526,23 @@
     cfg_wdata = random_word();
   endtask
 
+  // nonfinite_input reads as the other job bits do: low in a core reset, low after an
+  // accepted start until the job has taken a beat with an infinity or a NaN, and equal
+  // to what the taken beats held in every word that shows done.
   function automatic void check_status_rules(input logic [31:0] status);
-    if ($isunknown(status) || status[31:8] != 24'd0)
+    if ($isunknown(status) || status[31:9] != 23'd0)
       fail($sformatf("STATUS %h has unknown or unused bits set", status));
     if (status[CORE_IN_RESET] === 1'b1 && (status[BUSY] !== 1'b0 || status[DONE] !== 1'b0))
       fail($sformatf("STATUS %h shows core_in_reset with busy or done set", status));
+    if (status[CORE_IN_RESET] === 1'b1 && status[NONFINITE] !== 1'b0)
+      fail($sformatf("STATUS %h shows core_in_reset with nonfinite_input set", status));
     if (status_rule == RULE_RUN && (status[BUSY] !== 1'b1 || status[DONE] !== 1'b0 || status[CORE_IN_RESET] !== 1'b0))
       fail($sformatf("STATUS %h after an accepted start, expected busy 1 and done 0", status));
+    if (status_rule == RULE_RUN && !nonfinite_taken && status[NONFINITE] !== 1'b0)
+      fail($sformatf("STATUS %h after an accepted start shows nonfinite_input, but the job has taken no infinity or NaN",
+                     status));
+    if (status[DONE] === 1'b1 && status[CORE_IN_RESET] === 1'b0 && status[NONFINITE] !== nonfinite_taken)
+      fail($sformatf("STATUS %h with done, expected nonfinite_input %0d from the beats taken", status, nonfinite_taken));
     if (expect_config_error != DONT_CARE && status[CONFIG_ERROR] !== expect_config_error[0])
       fail($sformatf("STATUS %h, expected config_error %0d", status, expect_config_error));
     if (expect_start_refused != DONT_CARE && status[START_REFUSED] !== expect_start_refused[0])
@@ -582,6 +618,8 @@
       words_taken = 0;
       done_may_fall = 1'b1;
       load_ready_seen = 1'b0;
+      nonfinite_before = nonfinite_taken;
+      nonfinite_taken = 1'b0;
     end
     cfg_transfer(1'b1, ADDR_CONTROL, 32'd1, unused, ok, chain);
     if (!clear || reset_count != resets_before)
@@ -678,6 +716,45 @@
     load_valid = 1'b0;
   endtask
 
+  // Beats go out only in cycles with load_ready high, and every other cycle carries
+  // an all-ones-exponent word, before the first beat, after the last and in gaps.
+  // It runs beside the start write, so the word is on the port before the load
+  // phase begins.
+  task automatic drive_load_poisoned(input int poison, input int gap_percent);
+    int index;
+    int waited;
+    index = 0;
+    waited = 0;
+    core_tick();
+    while (index < case_beats && !load_stop) begin
+      if (load_ready !== 1'b1 || (gap_percent > 0 && random_below(100) < gap_percent)) begin
+        load_valid = poison == POISON_VALID && load_ready !== 1'b1;
+        load_data = poison_word();
+        load_last = random_bit();
+        core_tick();
+        waited = load_ready === 1'b1 ? 0 : waited + 1;
+        if (waited > LOAD_WAIT) begin
+          fail($sformatf("%s: load_ready low for %0d cycles with %0d of %0d beats taken", case_name, LOAD_WAIT,
+                         index, case_beats));
+          break;
+        end
+        continue;
+      end
+      load_valid = 1'b1;
+      load_data = case_load[index][127:0];
+      load_last = case_load[index][128];
+      core_tick();
+      index++;
+    end
+    load_valid = poison == POISON_VALID;
+    load_data = poison_word();
+    load_last = random_bit();
+    core_wait(8);
+    load_valid = 1'b0;
+    load_data = random_data();
+    load_last = random_bit();
+  endtask
+
   // JOBS
   task automatic finish_job();
     logic [31:0] status;
@@ -694,9 +771,13 @@
     if (status[BUSY] !== 1'b0)
       fail($sformatf("%s: STATUS %h, busy still set after the final unload word", case_name, status));
     else if (status[DONE] !== 1'b1 || status[CONVERGED] !== case_status[0] || status[LOAD_ERROR] !== case_status[1]
-             || status[NORM_ERROR] !== case_status[2] || status[CORE_IN_RESET] !== 1'b0)
-      fail($sformatf("%s: STATUS %h, expected done 1 converged %b load_error %b norm_error %b",
-                     case_name, status, case_status[0], case_status[1], case_status[2]));
+             || status[NORM_ERROR] !== case_status[2] || status[NONFINITE] !== case_status[3]
+             || status[CORE_IN_RESET] !== 1'b0)
+      fail($sformatf("%s: STATUS %h, expected done 1 converged %b load_error %b norm_error %b nonfinite_input %b",
+                     case_name, status, case_status[0], case_status[1], case_status[2], case_status[3]));
+    if (nonfinite_taken !== case_status[3])
+      fail($sformatf("%s: the taken beats %s an infinity or a NaN, but the case header gives nonfinite_input %b",
+                     case_name, nonfinite_taken ? "hold" : "hold no", case_status[3]));
     reg_read(ADDR_SWEEP_COUNT, count);
     if (count !== {24'd0, case_status[15:8]})
       fail($sformatf("%s: SWEEP_COUNT %0d, expected %0d", case_name, count, case_status[15:8]));
@@ -724,6 +805,55 @@
              name, case_m, case_n, case_limit, words_taken, errors - errors_before);
   endtask
 
+  // One job with STATUS read from the start write to the end of the unload. The
+  // unload stops halfway until a read has shown busy and done together.
+  task automatic run_case_polled(input string name, input int poison = POISON_NONE, input int gap_percent = 0);
+    logic [31:0] status;
+    bit ok;
+    int errors_before;
+    int reads;
+    errors_before = errors;
+    read_case(name);
+    if (!case_ok)
+      return;
+    configure_case();
+    unload_read = 1'b0;
+    if (poison != POISON_NONE) begin
+      load_valid = poison == POISON_VALID;
+      load_data = poison_word();
+    end
+    fork
+      begin
+        write_start(START_ACCEPTED, ok);
+        reads = 0;
+        while (words_taken < case_words && reads < job_cycle_bound()) begin
+          reg_read(ADDR_STATUS, status);
+          reads++;
+          if (status[BUSY] === 1'b1 && status[DONE] === 1'b1 && !unload_read) begin
+            if (status[NONFINITE] !== case_status[3])
+              fail($sformatf("%s: STATUS %h during the unload, expected nonfinite_input %b", name, status, case_status[3]));
+            unload_read = 1'b1;
+          end
+        end
+        if (!unload_read)
+          fail($sformatf("%s: no STATUS read showed busy and done during the unload", name));
+        unload_read = 1'b1;
+      end
+      if (poison == POISON_NONE)
+        drive_load(0, case_beats, gap_percent, 1'b0);
+      else
+        drive_load_poisoned(poison, gap_percent);
+      begin
+        drive_unload(case_words / 2, 100, job_cycle_bound());
+        wait (unload_read);
+        drive_unload(case_words, 30, job_cycle_bound());
+      end
+    join
+    finish_job();
+    $display("case %s: %0d x %0d, %0d STATUS reads during the job, nonfinite_input %b, %0d errors",
+             name, case_m, case_n, reads, case_status[3], errors - errors_before);
+  endtask
+
   // RESETS
   task automatic pulse_core_reset(input real hold_ns, input bit offer_beat);
     core_rst_n = 1'b0;
@@ -808,6 +938,8 @@
       reads++;
       if (status[DONE] !== 1'b0)
         fail($sformatf("%s: STATUS %h after the core reset, done set", what, status));
+      if (status[NONFINITE] !== 1'b0)
+        fail($sformatf("%s: STATUS %h after the core reset, nonfinite_input set", what, status));
     end while ((status[CORE_IN_RESET] !== 1'b0 || status[BUSY] !== 1'b0) && reads < 40);
     if (status[CORE_IN_RESET] !== 1'b0 || status[BUSY] !== 1'b0)
       fail($sformatf("%s: STATUS %h after the core reset, expected core_in_reset and busy to clear", what, status));
@@ -877,11 +1009,14 @@
         fresh = 1'b1;
       else if (status[BUSY] !== 1'b1 || status[DONE] !== 1'b0)
         fail($sformatf("STATUS %h after a register port reset with the last job done, expected busy 1 done 0 or busy 0 done 1", status));
+      else if (status[NONFINITE] !== 1'b0)
+        fail($sformatf("STATUS %h after a register port reset, nonfinite_input set before a fresh status word", status));
       else if ($realtime - CFG_SKEW_NS - CFG_PERIOD_NS - cfg_release_ns > 20.0 + 4.0 * CFG_PERIOD_NS)
         fail($sformatf("STATUS %h %0.1f ns after the register port reset ended, still without a fresh status word",
                        status, $realtime - cfg_release_ns));
     end while (!fresh && reads < 20);
-    if (fresh && (status[CONVERGED] !== case_status[0] || status[LOAD_ERROR] !== case_status[1] || status[NORM_ERROR] !== case_status[2]))
+    if (fresh && (status[CONVERGED] !== case_status[0] || status[LOAD_ERROR] !== case_status[1] || status[NORM_ERROR] !== case_status[2]
+                  || status[NONFINITE] !== case_status[3]))
       fail($sformatf("STATUS %h after the register port reset does not show the last job", status));
     expect_reg(ADDR_SWEEP_COUNT, {24'd0, case_status[15:8]}, "SWEEP_COUNT after the register port reset");
     expect_reg(ADDR_SWEEP_LIMIT, 32'd77, "write in the first cycle after the register port reset");
@@ -900,19 +1035,20 @@
   // either domain falling in each of these cycles meets every cycle of a
   // transfer. The last job (min) has done and converged set and two sweeps,
   // so a word that mixes it with the idle core's shows in one read.
-  localparam logic [7:0] VIEW_LAST_JOB = 8'h06;   // done, converged
-  localparam logic [7:0] VIEW_NO_WORD  = 8'h01;   // busy until a fresh word arrives
-  localparam logic [7:0] VIEW_IN_RESET = 8'h80;   // core_in_reset
-  localparam logic [7:0] VIEW_IDLE     = 8'h00;   // the core after its reset
+  localparam logic [8:0] VIEW_MASK     = 9'h19f;  // all but config_error and start_refused
+  localparam logic [8:0] VIEW_LAST_JOB = 9'h006;  // done, converged
+  localparam logic [8:0] VIEW_NO_WORD  = 9'h001;  // busy until a fresh word arrives
+  localparam logic [8:0] VIEW_IN_RESET = 9'h080;  // core_in_reset
+  localparam logic [8:0] VIEW_IDLE     = 9'h000;  // the core after its reset
 
   // One STATUS read: config_error and start_refused are the register port's
   // own and are left out. With core_states the core is reset in the sweep,
   // and once a read has shown it in or after that reset, the last job's
   // word must not come back.
   function automatic void check_sweep_view(input string what, input logic [31:0] status, input bit core_states);
-    logic [7:0] view;
-    view = status[7:0] & 8'h9f;
-    if ($isunknown(status) || status[31:8] != 24'd0)
+    logic [8:0] view;
+    view = status[8:0] & VIEW_MASK;
+    if ($isunknown(status) || status[31:9] != 23'd0)
       fail($sformatf("%s: STATUS %h has unknown or unused bits set", what, status));
     else if (view == VIEW_LAST_JOB) begin
       if (sweep_new_state)
@@ -1035,7 +1171,7 @@
         cfg_transfer(1'b0, ADDR_STATUS, 32'd0, status, ok);
         reads++;
         check_sweep_view(what, status, 1'b0);
-        if ((status[7:0] & 8'h9f) == VIEW_LAST_JOB)
+        if ((status[8:0] & VIEW_MASK) == VIEW_LAST_JOB)
           fresh = 1'b1;
         else if ($realtime - CFG_SKEW_NS - CFG_PERIOD_NS - cfg_release_ns > 20.0 + 4.0 * CFG_PERIOD_NS)
           fail($sformatf("%s: STATUS %h %0.1f ns after the release, still without a fresh status word",
@@ -1082,6 +1218,20 @@
     run_case("tolerance_edge");
     for (int index = 0; index < 7; index++)
       run_case($sformatf("sticky_tie%0d", index));
+    test_nonfinite_loads();
+  endtask
+
+  // Each kind of infinity and NaN in the first and the last beat and in both halves
+  // of a word, one a job. Each half is followed by a job of finite extremes with an
+  // all-ones word on the port in every cycle without a taken beat, whose reads from
+  // the start write on must show nonfinite_input clear.
+  task automatic test_nonfinite_loads();
+    for (int index = 0; index < 4; index++)
+      run_case_polled($sformatf("nonfinite%0d", index));
+    run_case_polled("finite_edges", POISON_VALID, 0);
+    for (int index = 4; index < 8; index++)
+      run_case_polled($sformatf("nonfinite%0d", index));
+    run_case_polled("finite_edges", POISON_GAPS, 30);
   endtask
 
   task automatic test_sizes();
@@ -1213,6 +1363,38 @@
       fail("the load_last_error case does not drive a wrong load_last pattern");
     run_case("load_last_error");
     run_case("min");
+
+    // nonfinite_input with load_error, kept through an ignored start mid-unload and a
+    // start refused for an illegal setting, then cleared by an accepted start
+    read_case("nonfinite_load_error");
+    if (case_ok) begin
+      configure_case();
+      write_start(START_ACCEPTED, ok);
+      fork
+        drive_load(0, case_beats, 0, 1'b0);
+        drive_unload(case_words / 2, 100, job_cycle_bound());
+      join
+      waited = 0;
+      do begin
+        reg_read(ADDR_STATUS, status);
+        waited++;
+      end while (status[DONE] !== 1'b1 && waited < 40);
+      write_start(START_IGNORED, ok);
+      reg_read(ADDR_STATUS, status);
+      if (status[BUSY] !== 1'b1 || status[DONE] !== 1'b1 || status[START_REFUSED] !== 1'b1
+          || status[LOAD_ERROR] !== 1'b1 || status[NONFINITE] !== 1'b1)
+        fail($sformatf("start written mid-unload of %s: STATUS %h, expected busy, done, start_refused, load_error and nonfinite_input",
+                       case_name, status));
+      drive_unload(case_words, 100, job_cycle_bound());
+      finish_job();
+      configure(3, 2, case_tau, case_limit);
+      write_start(START_ILLEGAL, ok);
+      core_wait(60);
+      reg_read(ADDR_STATUS, status);
+      if (status[CONFIG_ERROR] !== 1'b1 || status[BUSY] !== 1'b0 || status[DONE] !== 1'b1 || status[NONFINITE] !== 1'b1)
+        fail($sformatf("start with m = 3 after %s: STATUS %h, expected config_error, done and nonfinite_input", case_name, status));
+      run_case_polled("min");
+    end
   endtask
 
   task automatic test_registers();
@@ -1221,6 +1403,7 @@
     logic [31:0] shadow [32];
     logic [31:0] patterns [6];
     logic [31:0] status;
+    string       settings;
     bit ok;
     real sample_ns;
     real phase;
@@ -1265,11 +1448,21 @@
     // Every STATUS read after a start write shows the new job, also while
     // the last job's done is still set. The chained and the unchained start
     // put the reads on odd and even cycles after the write.
+    read_case("nonfinite_min");
+    if (!case_ok)
+      return;
+    settings = $sformatf("%0d x %0d, tau %h, limit %0d", case_m, case_n, case_tau, case_limit);
     read_case("min");
     if (!case_ok)
       return;
+    if (settings != $sformatf("%0d x %0d, tau %h, limit %0d", case_m, case_n, case_tau, case_limit))
+      fail($sformatf("nonfinite_min (%s) and min differ in their settings", settings));
     configure_case();
-    for (int iteration = 0; iteration < 8; iteration++) begin
+    for (int iteration = 0; iteration < 12; iteration++) begin
+      // The last four alternate with nonfinite_min, so that the reads after two of
+      // the starts follow a job that set nonfinite_input.
+      if (iteration >= 8)
+        read_case(iteration % 2 == 0 ? "nonfinite_min" : "min");
       core_wait(random_below(4));
       cfg_wait(random_below(6));
       write_start(START_ACCEPTED, ok, iteration % 2 == 0);
@@ -1285,8 +1478,8 @@
       end
       load_and_unload(0, 100);
       finish_job();
-      $display("second job %0d: start write sampled %0d ps after a core edge, 24 STATUS reads from cycle %0d",
-               iteration, $rtoi(phase * 1000.0), 3 + iteration % 2);
+      $display("second job %0d (%s): start write sampled %0d ps after a core edge, 24 STATUS reads from cycle %0d",
+               iteration, case_name, $rtoi(phase * 1000.0), 3 + iteration % 2);
     end
   endtask
 
@@ -1368,19 +1561,26 @@
     join
     check_after_core_reset("start written during the core reset", 1'b1, refused);
 
+    // nonfinite_input reads 0 after a core reset, both from a finished job and from a
+    // load that has taken an infinity
+    run_case("nonfinite_min");
+    core_reset_now("core reset with nonfinite_input set");
+    read_case("nonfinite0");
+    if (case_ok) begin
+      configure_case();
+      write_start(START_ACCEPTED, ok);
+      drive_load(0, case_beats / 2, 0, 1'b0);
+      core_reset_now("core reset after a load beat with an infinity");
+    end
+
     run_case("rand2");
   endtask
 
-  task automatic test_cfg_reset();
-    logic [31:0] status;
+  task automatic cfg_reset_mid_load(input string name);
     bit ok;
-    string outcome;
-
-    read_case("rand2");
+    read_case(name);
     if (!case_ok)
       return;
-
-    // mid-load: the load goes on through the register port reset
     configure_case();
     write_start(START_ACCEPTED, ok);
     drive_load(0, case_beats / 2, 0, 1'b0);
@@ -1392,6 +1592,17 @@
     finish_job();
     core_wait(120);
     $display("case %s: unloaded correctly after a register port reset mid-load", case_name);
+  endtask
+
+  task automatic test_cfg_reset();
+    logic [31:0] status;
+    bit ok;
+    string outcome;
+
+    // mid-load: the load goes on through the register port reset
+    cfg_reset_mid_load("rand2");
+    if (!case_ok)
+      return;
 
     // mid-compute
     configure_case();
@@ -1412,6 +1623,12 @@
     cfg_reset_when_done();
     core_wait(120);
 
+    // nonfinite_input set by the last element of a load that a register port reset
+    // interrupts, and shown again with the last job after another reset
+    cfg_reset_mid_load("nonfinite1");
+    cfg_reset_when_done();
+    core_wait(120);
+
     // In each cfg cycle of the start handshake. The dropped start either
     // runs as a whole job with the settings written before the reset, or
     // not at all.
@@ -1442,6 +1659,7 @@
         beats_taken = case_beats;
         words_taken = case_words;
         done_may_fall = 1'b0;
+        nonfinite_taken = nonfinite_before;
         reads = 0;
         do begin
           reg_read(ADDR_STATUS, status);
@@ -1530,8 +1748,8 @@
       join
       wait_quiet($sformatf("both resets, round %0d", round));
       reg_read(ADDR_STATUS, status);
-      if ((status & 32'h0000_00e3) !== 32'd0)
-        fail($sformatf("both resets, round %0d: STATUS %h, expected busy, done, config_error, start_refused and core_in_reset low",
+      if ((status & 32'h0000_01e3) !== 32'd0)
+        fail($sformatf("both resets, round %0d: STATUS %h, expected busy, done, config_error, start_refused, core_in_reset and nonfinite_input low",
                        round, status));
       expect_reset_values($sformatf("both resets, round %0d", round));
       core_wait(60);
--- a/tb/unit/svd_crossing_tb.sv
+++ b/tb/unit/svd_crossing_tb.sv
@@ -12,6 +12,7 @@
   localparam int CONFIG_ERROR  = 5;
   localparam int START_REFUSED = 6;
   localparam int CORE_IN_RESET = 7;
+  localparam int NONFINITE     = 8;
 
   localparam logic [4:0] CONTROL     = 5'd0;
   localparam logic [4:0] STATUS      = 5'd1;
@@ -122,7 +123,7 @@
   settings_t   job;
   logic        job_start;
   logic        status_req;
-  logic [15:0] status_word;
+  logic [16:0] status_word;
   logic        status_ack;
 
   logic        core_busy;
@@ -130,6 +131,7 @@
   logic        core_ready;
   logic        core_converged;
   logic        core_load_error;
+  logic        core_nonfinite;
   logic        core_norm_error;
   logic [7:0]  core_sweeps;
 
@@ -173,6 +175,7 @@
     .results_ready    (core_ready),
     .converged        (core_converged),
     .load_error       (core_load_error),
+    .nonfinite_input  (core_nonfinite),
     .norm_error       (core_norm_error),
     .sweep_count      (core_sweeps),
     .status_req       (status_req),
@@ -214,12 +217,16 @@
   // A job runs for run_cycles, then holds results_ready with busy for unload_cycles. The final
   // status bits are derived from the captured settings, so a read of them checks both crossings.
   // spurious_busy makes the link see a busy core that the register side has not been told of.
+  // nonfinite_input rises halfway through the run, as the load stream would set it, so that it
+  // changes apart from the other bits of the word.
   int      run_cycles = 120;
   int      unload_cycles = 12;
   int      run_left;
   int      unload_left;
+  int      nonfinite_at;
   realtime ready_time = 1.0e9;
   realtime idle_time = 1.0e9;
+  realtime nonfinite_time = 1.0e9;
 
   always @(posedge core_clk) begin
     if (!core_rst_sync) begin
@@ -227,6 +234,7 @@
       core_ready <= 1'b0;
       core_converged <= 1'b0;
       core_load_error <= 1'b0;
+      core_nonfinite <= 1'b0;
       core_norm_error <= 1'b0;
       core_sweeps <= 8'd0;
       run_left <= 0;
@@ -236,13 +244,20 @@
       core_ready <= 1'b0;
       core_converged <= 1'b0;
       core_load_error <= 1'b0;
+      core_nonfinite <= 1'b0;
       core_norm_error <= 1'b0;
       core_sweeps <= 8'd0;
       run_left <= run_cycles;
+      nonfinite_at <= run_cycles / 2;
       ready_time <= 1.0e9;
       idle_time <= 1.0e9;
+      nonfinite_time <= 1.0e9;
     end else if (core_busy && run_left > 0) begin
       run_left <= run_left - 1;
+      if (run_left == nonfinite_at && job.limit[0]) begin
+        core_nonfinite <= 1'b1;
+        nonfinite_time <= $realtime;
+      end
       if (run_left % 8 == 0 && core_sweeps < job.limit - 8'd1) begin
         core_sweeps <= core_sweeps + 8'd1;
       end
@@ -310,7 +325,7 @@
   logic      request_before;
   logic      sampling_before;
   logic      core_sampling;
-  logic [15:0] word_before;
+  logic [16:0] word_before;
   logic      word_quiet_before;
   logic      word_quiet;
 
@@ -341,7 +356,7 @@
   // A reset that drops status_req can leave the register side sampling the word for about
   // 4.75 ns more, so the word must hold for QUIET_CYCLES core edges after such a fall.
   int          hold_edges = QUIET_CYCLES;
-  logic [15:0] word_at_hold;
+  logic [16:0] word_at_hold;
 
   always @(posedge core_clk) begin
     if (core_alive && hold_edges < QUIET_CYCLES && word_at_hold !== 'x && status_word !== word_at_hold) begin
@@ -394,11 +409,11 @@
   // Every STATUS read that shows a word must match the status the core sent at some instant of
   // the last WORD_AGE_NS. The view of a pending start or of a missing word (busy alone) and the
   // view of a core in reset are exempt.
-  logic [4:0] core_view;
+  logic [5:0] core_view;
   realtime    view_time[$];
-  logic [4:0] view_value[$];
+  logic [5:0] view_value[$];
 
-  assign core_view = {core_norm_error, core_load_error, core_converged, core_ready,
+  assign core_view = {core_nonfinite, core_norm_error, core_load_error, core_converged, core_ready,
                       core_busy | spurious_busy | job_start};
 
   always @(core_view) begin
@@ -410,7 +425,7 @@
     end
   end
 
-  function automatic logic core_showed(input logic [4:0] shown, input realtime at);
+  function automatic logic core_showed(input logic [5:0] shown, input realtime at);
     for (int index = view_time.size() - 1; index >= 0; index--) begin
       if (view_time[index] <= at) begin
         if (view_value[index] === shown) begin
@@ -429,11 +444,11 @@
       return;
     end
     if (data[CORE_IN_RESET] === 1'b1) begin
-      if (data[4:0] !== 5'd0) begin
-        fail($sformatf("status %h shows a word while the core is in reset", data[7:0]));
+      if ({data[NONFINITE], data[4:0]} !== 6'd0) begin
+        fail($sformatf("status %h shows a word while the core is in reset", data[8:0]));
       end
-    end else if (data[4:0] !== 5'b00001 && !core_showed(data[4:0], at)) begin
-      fail($sformatf("status %h shows no state of the core from the last %0.0f ns", data[7:0],
+    end else if ({data[NONFINITE], data[4:0]} !== 6'b000001 && !core_showed({data[NONFINITE], data[4:0]}, at)) begin
+      fail($sformatf("status %h shows no state of the core from the last %0.0f ns", data[8:0],
                      WORD_AGE_NS));
     end
   endtask
@@ -636,13 +651,14 @@
     expect_reg(SWEEP_LIMIT, {24'd0, value.limit}, what);
   endtask
 
-  function automatic logic [7:0] final_status(input settings_t value);
-    logic [7:0] bits;
-    bits = 8'd0;
+  function automatic logic [8:0] final_status(input settings_t value);
+    logic [8:0] bits;
+    bits = 9'd0;
     bits[DONE] = 1'b1;
     bits[CONVERGED] = value.cols[1];
     bits[LOAD_ERROR] = value.rows[1];
     bits[NORM_ERROR] = value.tolerance[52];
+    bits[NONFINITE] = value.limit[0];
     return bits;
   endfunction
 
@@ -675,9 +691,9 @@
     start_write(EXPECT_ACCEPT, value);
     #((run_cycles + unload_cycles) * 0.709 + 120.0);
     @(negedge cfg_clk);
-    expect_reg(STATUS, {24'd0, final_status(value)}, {what, ", first read"});
+    expect_reg(STATUS, {23'd0, final_status(value)}, {what, ", first read"});
     wait_idle(what);
-    expect_reg(STATUS, {24'd0, final_status(value)}, what);
+    expect_reg(STATUS, {23'd0, final_status(value)}, what);
     expect_reg(SWEEP_COUNT, {24'd0, value.limit}, what);
   endtask
 
@@ -700,6 +716,9 @@
       if (sample_time < ready_time && data[4:2] !== 3'd0) begin
         fail($sformatf("%s: results of the previous job visible (%h)", what, data[7:0]));
       end
+      if (sample_time < nonfinite_time && data[NONFINITE] !== 1'b0) begin
+        fail($sformatf("%s: nonfinite_input read before the new job set it (%h)", what, data[8:0]));
+      end
       if (data[START_REFUSED] !== 1'b0 || data[CONFIG_ERROR] !== 1'b0) begin
         fail($sformatf("%s: error flags set after an accepted start (%h)", what, data[7:0]));
       end
@@ -711,8 +730,8 @@
         fail($sformatf("%s: busy fell before the core finished", what));
       end
     end while ((data[BUSY] !== 1'b0) && reads < 2000);
-    if (data !== {24'd0, final_status(value)}) begin
-      fail($sformatf("%s: final status %h, expected %h", what, data[7:0], final_status(value)));
+    if (data !== {23'd0, final_status(value)}) begin
+      fail($sformatf("%s: final status %h, expected %h", what, data[8:0], final_status(value)));
     end
     expect_reg(SWEEP_COUNT, {24'd0, value.limit}, what);
   endtask
@@ -787,8 +806,8 @@
             in_reset_seen = 1'b1;
             core_reset_read = 1'b1;
           end
-          if (core_reset_read && data[4:1] !== 4'd0) begin
-            fail($sformatf("%s: status %h during or after the core reset", what, data[7:0]));
+          if (core_reset_read && {data[NONFINITE], data[4:1]} !== 5'd0) begin
+            fail($sformatf("%s: status %h during or after the core reset", what, data[8:0]));
           end
         end
       end
@@ -811,19 +830,19 @@
     // A withdrawn start sets start_refused; one that completed before the core reset may not
     read_reg(STATUS, data);
     if (cfg_side && core_side) begin
-      if (data[7:0] !== 8'd0) begin
-        fail($sformatf("%s: status %h after both resets", what, data[7:0]));
+      if (data[8:0] !== 9'd0) begin
+        fail($sformatf("%s: status %h after both resets", what, data[8:0]));
       end
     end else if (core_side) begin
-      if (data[5:0] !== 6'd0 || data[CORE_IN_RESET] !== 1'b0) begin
-        fail($sformatf("%s: status %h after the core reset", what, data[7:0]));
+      if (data[5:0] !== 6'd0 || data[CORE_IN_RESET] !== 1'b0 || data[NONFINITE] !== 1'b0) begin
+        fail($sformatf("%s: status %h after the core reset", what, data[8:0]));
       end
       if (!job_taken && data[START_REFUSED] !== 1'b1) begin
         fail($sformatf("%s: start withdrawn without start_refused", what));
       end
     end else if (job_taken) begin
       wait_idle(what);
-      expect_reg(STATUS, {24'd0, (start_after ? 8'h40 : 8'h00) | final_status(value)},
+      expect_reg(STATUS, {23'd0, (start_after ? 9'h040 : 9'h000) | final_status(value)},
                  {what, ", job across the reset"});
       expect_reg(SWEEP_COUNT, {24'd0, value.limit}, what);
     end else begin
@@ -943,8 +962,8 @@
     start_write(EXPECT_IGNORE, SET_A);
     write_reg(TOL_HI, 32'h1234_5678);
     read_reg(STATUS, data);
-    if (data[7:0] !== 8'h41) begin
-      fail($sformatf("start while pending: status %h", data[7:0]));
+    if (data[8:0] !== 9'h041) begin
+      fail($sformatf("start while pending: status %h", data[8:0]));
     end
     idle_cycles(50);
     write_reg(SWEEP_LIMIT, 32'd99);
@@ -956,7 +975,10 @@
       fail($sformatf("start while busy: status %h", data[7:0]));
     end
     wait_idle("job after refused starts");
-    expect_reg(STATUS, {24'd0, 8'h40 | final_status(SET_A)}, "job after refused starts");
+    expect_reg(STATUS, {23'd0, 9'h040 | final_status(SET_A)}, "job after refused starts");
+    write_settings('{rows: 7'd7, cols: 6'd4, tolerance: 64'd0, limit: 8'd1});
+    start_write(EXPECT_ILLEGAL, SET_A);
+    expect_reg(STATUS, {23'd0, 9'h060 | final_status(SET_A)}, "illegal start after a job");
     write_settings(SET_B);
     expect_settings(SET_B, "writes after the job");
     run_job(SET_B, "start after refused starts");
@@ -978,7 +1000,7 @@
       end while (data[START_REFUSED] !== 1'b1 && polls < 100);
       spurious_busy = 1'b0;
       wait_idle("start refused by the core");
-      expect_reg(STATUS, {24'd0, 8'h40 | final_status(SET_B)}, "start refused by the core");
+      expect_reg(STATUS, {23'd0, 9'h040 | final_status(SET_B)}, "start refused by the core");
       if (jobs_started != jobs_before) begin
         fail("start refused by the core: a job started");
       end
@@ -997,18 +1019,18 @@
       wait_cfg_release();
       if (round % 2 == 1) begin
         read_reg(STATUS, data);
-        if (data[7:0] !== 8'h01) begin
+        if (data[8:0] !== 9'h001) begin
           fail($sformatf("first read after a register port reset, round %0d: status %h", round,
-                         data[7:0]));
+                         data[8:0]));
         end
       end
       start_write(EXPECT_REFUSE, DEFAULTS);
       read_reg(STATUS, data);
-      if (data[7:0] !== 8'h41) begin
-        fail($sformatf("start after a register port reset, round %0d: status %h", round, data[7:0]));
+      if (data[8:0] !== 9'h041) begin
+        fail($sformatf("start after a register port reset, round %0d: status %h", round, data[8:0]));
       end
       wait_idle("start after a register port reset");
-      expect_reg(STATUS, {24'd0, 8'h40 | final_status(SET_A)},
+      expect_reg(STATUS, {23'd0, 9'h040 | final_status(SET_A)},
                  $sformatf("start after a register port reset, round %0d", round));
       expect_settings(DEFAULTS, "start after a register port reset");
     end
@@ -1060,8 +1082,8 @@
       expect_reg(STATUS, 32'h0000_0001, $sformatf("first read after a core reset, round %0d", round));
       for (int index = 0; index < 20; index++) begin
         read_reg(STATUS, data);
-        if (data[7:1] !== 7'd0) begin
-          fail($sformatf("read %0d after a core reset, round %0d: status %h", index, round, data[7:0]));
+        if (data[8:1] !== 8'd0) begin
+          fail($sformatf("read %0d after a core reset, round %0d: status %h", index, round, data[8:0]));
         end
       end
       expect_reg(STATUS, 32'h0000_0000, $sformatf("after a core reset, round %0d", round));
--- a/tb/unit/svd_core_tb.sv
+++ b/tb/unit/svd_core_tb.sv
@@ -36,6 +36,7 @@
   logic         results_ready;
   logic         converged;
   logic         load_error;
+  logic         nonfinite_input;
   logic         norm_error;
   logic [7:0]   sweep_count;
   logic         load_valid = 1'b0;
@@ -61,6 +62,7 @@
     .results_ready (results_ready),
     .converged     (converged),
     .load_error    (load_error),
+    .nonfinite_input (nonfinite_input),
     .norm_error    (norm_error),
     .sweep_count   (sweep_count),
     .load_valid    (load_valid),
@@ -209,9 +211,9 @@
   // STATUS
   task automatic check_status();
     logic [15:0] status;
-    status = {sweep_count, 5'd0, norm_error, load_error, converged};
+    status = {sweep_count, 4'd0, nonfinite_input, norm_error, load_error, converged};
     if (status !== expected_status) begin
-      fail($sformatf("status %04h, expected %04h (sweeps, norm_error, load_error, converged)",
+      fail($sformatf("status %04h, expected %04h (sweeps, nonfinite_input, norm_error, load_error, converged)",
                      status, expected_status));
     end
   endtask
@@ -227,7 +229,7 @@
     if (!rst_n && !rst_n_seen && (done || busy || results_ready)) begin
       fail("done, busy or results_ready high in reset");
     end
-    if (rst_n && $isunknown({busy, results_ready, converged, load_error, norm_error, sweep_count,
+    if (rst_n && $isunknown({busy, results_ready, converged, load_error, nonfinite_input, norm_error, sweep_count,
                              load_ready, unload_valid, done})) begin
       fail("control output unknown after reset");
     end
