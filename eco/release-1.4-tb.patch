--- a/tb/svd_engine_tb.sv
+++ b/tb/svd_engine_tb.sv
@@ -20,6 +20,7 @@
   localparam int START_REFUSED = 6;
   localparam int CORE_IN_RESET = 7;
   localparam int NONFINITE     = 8;
+  localparam int WRITE_IGNORED = 9;
 
   localparam logic [31:0] SIZE_RESET        = 32'h0000_2040;
   localparam logic [31:0] SWEEP_LIMIT_RESET = 32'd16;
@@ -33,6 +34,11 @@
   localparam real CFG_PERIOD_NS    = 2.0;
   localparam real CFG_SKEW_NS      = 0.25;
   localparam int  HANDSHAKE_CYCLES = 28;    // two status words 20 ns apart, with margin
+  localparam int  START_PHASES     = 8;     // parts of the core clock period met by the start edge
+  localparam int  PHASE_WAIT       = 64;    // cfg cycles to find a start edge in one part
+  localparam int  JOB_END_CYCLES   = 24;    // a status word 20 ns after the job's end, its crossing, and margin
+  localparam int  RESET_WRITE_MIN  = -8;    // core reset pin against a settings write, in cfg cycles
+  localparam int  RESET_WRITE_MAX  = 2;
   localparam int  STATUS_CYCLES    = 28;    // the first two status transfers after a release, with margin
   localparam int  LOAD_WAIT        = 4000;
   localparam int  MASK_EDGES       = 3;     // the sampled reset falls two or three edges after the pin
@@ -160,6 +166,7 @@
   bit           nonfinite_before = 1'b0;  // the same, before the last accepted start
   int           expect_config_error  = DONT_CARE;
   int           expect_start_refused = DONT_CARE;
+  int           expect_write_ignored = DONT_CARE;
 
   typedef struct {
     string       what;
@@ -528,9 +535,11 @@
 
   // nonfinite_input reads as the other job bits do: low in a core reset, low after an
   // accepted start until the job has taken a beat with an infinity or a NaN, and equal
-  // to what the taken beats held in every word that shows done.
+  // to what the taken beats held in every word that shows done. write_ignored follows
+  // expect_write_ignored, which only a dropped settings write, an accepted start and a
+  // register port reset change.
   function automatic void check_status_rules(input logic [31:0] status);
-    if ($isunknown(status) || status[31:9] != 23'd0)
+    if ($isunknown(status) || status[31:10] != 22'd0)
       fail($sformatf("STATUS %h has unknown or unused bits set", status));
     if (status[CORE_IN_RESET] === 1'b1 && (status[BUSY] !== 1'b0 || status[DONE] !== 1'b0))
       fail($sformatf("STATUS %h shows core_in_reset with busy or done set", status));
@@ -547,12 +556,24 @@
       fail($sformatf("STATUS %h, expected config_error %0d", status, expect_config_error));
     if (expect_start_refused != DONT_CARE && status[START_REFUSED] !== expect_start_refused[0])
       fail($sformatf("STATUS %h, expected start_refused %0d", status, expect_start_refused));
+    if (expect_write_ignored != DONT_CARE && status[WRITE_IGNORED] !== expect_write_ignored[0])
+      fail($sformatf("STATUS %h, expected write_ignored %0d", status, expect_write_ignored));
   endfunction
 
-  task automatic reg_write(input logic [4:0] addr, input logic [31:0] data);
+  task automatic reg_write(input logic [4:0] addr, input logic [31:0] data, input bit chain = 1'b0);
     logic [31:0] unused;
     bit ok;
-    cfg_transfer(1'b1, addr, data, unused, ok);
+    cfg_transfer(1'b1, addr, data, unused, ok, chain);
+  endtask
+
+  // A settings write while a start is pending or a job runs. The register port
+  // drops it, and the next STATUS read shows write_ignored.
+  task automatic reg_write_dropped(input logic [4:0] addr, input logic [31:0] data, input bit chain = 1'b0);
+    logic [31:0] unused;
+    bit ok;
+    cfg_transfer(1'b1, addr, data, unused, ok, chain);
+    if (ok)
+      expect_write_ignored = 1;
   endtask
 
   task automatic reg_read(input logic [4:0] addr, output logic [31:0] data);
@@ -595,6 +616,25 @@
     expect_reg(ADDR_SWEEP_LIMIT, case_limit, what);
   endtask
 
+  // A value for each settings register that differs from the current case's.
+  function automatic logic [31:0] other_setting(input logic [4:0] addr);
+    case (addr)
+      ADDR_SIZE:    return size_word(case_m == 2 ? 4 : 2, case_n == 2 ? 4 : 2);
+      ADDR_TOL_LO:  return ~case_tau[31:0];
+      ADDR_TOL_HI:  return ~case_tau[63:32];
+      default:      return case_limit == 1 ? 2 : 1;
+    endcase
+  endfunction
+
+  function automatic logic [31:0] case_setting(input logic [4:0] addr);
+    case (addr)
+      ADDR_SIZE:    return size_word(case_m, case_n);
+      ADDR_TOL_LO:  return case_tau[31:0];
+      ADDR_TOL_HI:  return case_tau[63:32];
+      default:      return case_limit;
+    endcase
+  endfunction
+
   task automatic expect_reset_values(input string what);
     expect_reg(ADDR_CONTROL, 32'd0, what);
     expect_reg(ADDR_SIZE, SIZE_RESET, what);
@@ -622,12 +662,17 @@
       nonfinite_taken = 1'b0;
     end
     cfg_transfer(1'b1, ADDR_CONTROL, 32'd1, unused, ok, chain);
-    if (!clear || reset_count != resets_before)
+    if (!clear || reset_count != resets_before) begin
+      // The start may have been accepted, which clears write_ignored, or ignored.
+      if (outcome == START_ACCEPTED && expect_write_ignored == 1)
+        expect_write_ignored = DONT_CARE;
       return;
+    end
     case (outcome)
       START_ACCEPTED: begin
         expect_config_error = 0;
         expect_start_refused = 0;
+        expect_write_ignored = 0;
         status_rule = RULE_RUN;
       end
       START_IGNORED: expect_start_refused = 1;
@@ -879,6 +924,7 @@
     status_rule = RULE_NONE;
     expect_config_error = 0;
     expect_start_refused = 0;
+    expect_write_ignored = 0;
     #(hold_ns);
     cfg_rst_n = 1'b1;
     cfg_release_ns = $realtime;
@@ -895,6 +941,7 @@
     cfg_rst_n = 1'b1;
     expect_config_error = 0;
     expect_start_refused = 0;
+    expect_write_ignored = 0;
   endtask
 
   // Waits until the register port shows an idle core out of reset.
@@ -1042,13 +1089,14 @@
   localparam logic [8:0] VIEW_IDLE     = 9'h000;  // the core after its reset
 
   // One STATUS read: config_error and start_refused are the register port's
-  // own and are left out. With core_states the core is reset in the sweep,
-  // and once a read has shown it in or after that reset, the last job's
-  // word must not come back.
+  // own and are left out. write_ignored, also the register port's, is checked
+  // against expect_write_ignored. With core_states the core is reset in the
+  // sweep, and once a read has shown it in or after that reset, the last
+  // job's word must not come back.
   function automatic void check_sweep_view(input string what, input logic [31:0] status, input bit core_states);
     logic [8:0] view;
     view = status[8:0] & VIEW_MASK;
-    if ($isunknown(status) || status[31:9] != 23'd0)
+    if ($isunknown(status) || status[31:10] != 22'd0)
       fail($sformatf("%s: STATUS %h has unknown or unused bits set", what, status));
     else if (view == VIEW_LAST_JOB) begin
       if (sweep_new_state)
@@ -1061,6 +1109,8 @@
       sweep_new_state = 1'b1;
     end else if (view != VIEW_NO_WORD)
       fail($sformatf("%s: STATUS %h is none of the states of the sweep (mixed status word)", what, status));
+    if (expect_write_ignored != DONT_CARE && status[WRITE_IGNORED] !== expect_write_ignored[0])
+      fail($sformatf("%s: STATUS %h, expected write_ignored %0d", what, status, expect_write_ignored));
   endfunction
 
   // Reads STATUS and SWEEP_COUNT in turn while sweep_polling is set. The
@@ -1185,6 +1235,213 @@
              STATUS_CYCLES - 1);
   endtask
 
+  // SETTINGS WRITES
+  // Writes that never change write_ignored: CONTROL without start, the
+  // read-only registers and addresses with no register.
+  task automatic write_other_addresses();
+    logic [4:0]  addresses [6];
+    logic [31:0] values [6];
+    addresses = '{ADDR_CONTROL, ADDR_STATUS, ADDR_SWEEP_COUNT, 5'd7, 5'(8 + random_below(23)), 5'd31};
+    values = '{32'hffff_fffe, 32'hffff_ffff, 32'hffff_ffff, random_word(), random_word(), random_word()};
+    foreach (addresses[i])
+      reg_write(addresses[i], values[i]);
+  endtask
+
+  // Every address but the settings, so that write_ignored shows in STATUS only.
+  task automatic expect_other_addresses(input string what, input int sweeps);
+    logic [31:0] data;
+    for (int addr = 0; addr < 32; addr++) begin
+      if (addr >= ADDR_SIZE && addr <= ADDR_SWEEP_LIMIT)
+        continue;
+      reg_read(addr[4:0], data);
+      if (addr == ADDR_SWEEP_COUNT && data !== sweeps)
+        fail($sformatf("%s: SWEEP_COUNT reads %h, expected %0d", what, data, sweeps));
+      else if (addr != ADDR_STATUS && addr != ADDR_SWEEP_COUNT && data !== 32'd0)
+        fail($sformatf("%s: address %0d reads %h, expected 0", what, addr, data));
+    end
+  endtask
+
+  // A settings write whose outcome the interface leaves open, with STATUS
+  // read in the transfers before and after it and the register read back
+  // last. The read-back tells whether the write was dropped, and
+  // write_ignored in the read after it must agree.
+  task automatic write_open(input logic [4:0] addr, output logic [31:0] read_before, output logic [31:0] read_after,
+                            output bit dropped);
+    logic [31:0] data;
+    logic [31:0] unused;
+    bit ok;
+    cfg_transfer(1'b0, ADDR_STATUS, 32'd0, read_before, ok, 1'b1);
+    cfg_transfer(1'b1, addr, other_setting(addr), unused, ok, 1'b1);
+    cfg_transfer(1'b0, ADDR_STATUS, 32'd0, read_after, ok, 1'b1);
+    cfg_transfer(1'b0, addr, 32'd0, data, ok);
+    dropped = data === case_setting(addr);
+    if (data !== case_setting(addr) && data !== other_setting(addr))
+      fail($sformatf("address %0d reads %h after a write of %h, expected that value or %h",
+                     addr, data, other_setting(addr), case_setting(addr)));
+    check_status_rules(read_before);
+    if (dropped)
+      expect_write_ignored = 1;
+    check_status_rules(read_after);
+  endtask
+
+  // Polls STATUS until it shows the core reset, then writes SWEEP_LIMIT,
+  // reads it back and reads STATUS, in chained transfers, until the register
+  // port shows the core idle again. Every write is taken, and write_ignored
+  // keeps its value. A write followed by a read that shows busy without
+  // core_in_reset came before the first status word after the release.
+  task automatic write_through_core_reset(input string what);
+    logic [31:0] status;
+    logic [31:0] data;
+    bit ok;
+    int limit;
+    int in_reset;
+    int before_word;
+    int writes;
+    wait (core_rst_n === 1'b0);
+    do
+      reg_read(ADDR_STATUS, status);
+    while (status[CORE_IN_RESET] !== 1'b1 && core_rst_n === 1'b0);
+    if (status[CORE_IN_RESET] !== 1'b1) begin
+      fail($sformatf("%s: core_in_reset never read high during the core reset", what));
+      return;
+    end
+    limit = 100;
+    in_reset = 0;
+    before_word = 0;
+    writes = 0;
+    do begin
+      if (status[CORE_IN_RESET] === 1'b1)
+        in_reset++;
+      reg_write(ADDR_SWEEP_LIMIT, limit, 1'b1);
+      cfg_transfer(1'b0, ADDR_SWEEP_LIMIT, 32'd0, data, ok, 1'b1);
+      if (data !== limit)
+        fail($sformatf("%s: SWEEP_LIMIT reads %0d after a write of %0d, STATUS %h before the write", what, data, limit,
+                       status));
+      cfg_transfer(1'b0, ADDR_STATUS, 32'd0, status, ok, 1'b1);
+      check_status_rules(status);
+      if (status[CORE_IN_RESET] === 1'b0 && status[BUSY] === 1'b1)
+        before_word++;
+      limit++;
+      writes++;
+    end while ((status[CORE_IN_RESET] !== 1'b0 || status[BUSY] !== 1'b0) && writes < 40);
+    reg_read(ADDR_STATUS, status);
+    if (status[CORE_IN_RESET] !== 1'b0 || status[BUSY] !== 1'b0)
+      fail($sformatf("%s: STATUS %h, the core did not become idle", what, status));
+    $display("%s: %0d settings writes taken, %0d after a read that showed core_in_reset, %0d before the first status word",
+             what, writes, in_reset, before_word);
+  endtask
+
+  // A settings write in each cfg cycle around a core reset, while a job runs
+  // past its handshake. The pin falls k cycles after the edge that samples
+  // the write. Once a STATUS read has shown core_in_reset, a write in a later
+  // transfer is taken, and while a read after the write still shows the job
+  // running, the write was dropped.
+  task automatic settings_write_at_core_reset();
+    logic [4:0]  settings [4];
+    logic [31:0] read_before;
+    logic [31:0] read_after;
+    bit ok;
+    bit dropped;
+    bit refused;
+    string what;
+    string outcome;
+    int dropped_count;
+
+    settings = '{ADDR_SIZE, ADDR_TOL_LO, ADDR_TOL_HI, ADDR_SWEEP_LIMIT};
+    read_case("min");
+    if (!case_ok)
+      return;
+    outcome = "";
+    dropped_count = 0;
+    for (int k = RESET_WRITE_MIN; k <= RESET_WRITE_MAX; k++) begin
+      what = $sformatf("settings write with the core reset in cycle %0d", k);
+      configure_case();
+      write_start(START_ACCEPTED, ok);
+      cfg_wait(HANDSHAKE_CYCLES);
+      cfg_tick();
+      fork
+        begin
+          cfg_wait(-RESET_WRITE_MIN);
+          write_open(settings[(k - RESET_WRITE_MIN) % 4], read_before, read_after, dropped);
+        end
+        begin
+          #(real'(k - RESET_WRITE_MIN + 4) * CFG_PERIOD_NS - CFG_SKEW_NS + 0.1 + random_offset(CFG_PERIOD_NS - 0.4));
+          pulse_core_reset(RESET_NS, 1'b0);
+        end
+      join
+      if (dropped && read_before[CORE_IN_RESET] === 1'b1)
+        fail($sformatf("%s: dropped, although the STATUS read before it showed %h", what, read_before));
+      if (!dropped && read_after[BUSY] === 1'b1 && read_after[CORE_IN_RESET] === 1'b0)
+        fail($sformatf("%s: taken, although the STATUS read after it showed %h", what, read_after));
+      check_after_core_reset(what, 1'b0, refused);
+      outcome = {outcome, dropped ? "1" : "0"};
+      dropped_count += dropped;
+    end
+    if (dropped_count == 0 || dropped_count == RESET_WRITE_MAX - RESET_WRITE_MIN + 1)
+      fail($sformatf("settings writes around a core reset: dropped %s, the sweep missed the reset", outcome));
+    $display("settings write with the core reset in cycles %0d to %0d, dropped: %s", RESET_WRITE_MIN, RESET_WRITE_MAX,
+             outcome);
+  endtask
+
+  // A settings write near the end of a job. The final unload word is held
+  // back and taken about k cfg cycles before the edge that samples the write.
+  // A write after a STATUS read that showed busy 0 is taken, and a write
+  // before a read that still shows busy is dropped. In between the read-back
+  // decides.
+  task automatic settings_write_at_job_end();
+    logic [4:0]  settings [4];
+    logic [31:0] read_before;
+    logic [31:0] read_after;
+    bit ok;
+    bit dropped;
+    string what;
+    string outcome;
+    int dropped_count;
+    int open_count;
+
+    settings = '{ADDR_SIZE, ADDR_TOL_LO, ADDR_TOL_HI, ADDR_SWEEP_LIMIT};
+    read_case("min");
+    if (!case_ok)
+      return;
+    outcome = "";
+    dropped_count = 0;
+    open_count = 0;
+    for (int k = 0; k < JOB_END_CYCLES; k++) begin
+      what = $sformatf("settings write %0d cfg cycles after the final unload word", k);
+      configure_case();
+      write_start(START_ACCEPTED, ok);
+      fork
+        drive_load(0, case_beats, 0, 1'b0);
+        drive_unload(case_words - 1, 100, job_cycle_bound());
+      join
+      cfg_tick();
+      fork
+        begin
+          cfg_wait(JOB_END_CYCLES);
+          write_open(settings[k % 4], read_before, read_after, dropped);
+        end
+        begin
+          #(real'(JOB_END_CYCLES + 4 - k) * CFG_PERIOD_NS - CFG_SKEW_NS - random_offset(CFG_PERIOD_NS));
+          core_tick();
+          unload_ready = 1'b1;
+        end
+      join
+      if (dropped && read_before[BUSY] === 1'b0)
+        fail($sformatf("%s: dropped, although the STATUS read before it showed %h", what, read_before));
+      if (!dropped && read_after[BUSY] === 1'b1)
+        fail($sformatf("%s: taken, although the STATUS read after it showed %h", what, read_after));
+      if (read_before[BUSY] === 1'b1 && read_after[BUSY] === 1'b0)
+        open_count++;
+      finish_job();
+      outcome = {outcome, dropped ? "1" : "0"};
+      dropped_count += dropped;
+    end
+    if (dropped_count == 0 || dropped_count == JOB_END_CYCLES)
+      fail($sformatf("settings writes at the job's end: dropped %s, the sweep missed the job's end", outcome));
+    $display("settings write 0 to %0d cfg cycles after the final unload word, dropped: %s, %0d decided by the read-back alone",
+             JOB_END_CYCLES - 1, outcome, open_count);
+  endtask
+
   // TESTS
   task automatic test_workload();
     read_case("workload");
@@ -1253,10 +1510,11 @@
     reg_read(ADDR_STATUS, status);
     if (status[BUSY] !== 1'b1 || status[START_REFUSED] !== 1'b1)
       fail($sformatf("start written %s: STATUS %h, expected busy 1 and start_refused 1", phase, status));
-    reg_write(ADDR_SIZE, size_word(case_m == 2 ? 4 : 2, case_n == 2 ? 4 : 2));
-    reg_write(ADDR_TOL_LO, ~case_tau[31:0]);
-    reg_write(ADDR_TOL_HI, ~case_tau[63:32]);
-    reg_write(ADDR_SWEEP_LIMIT, case_limit == 1 ? 2 : 1);
+    reg_write_dropped(ADDR_SIZE, other_setting(ADDR_SIZE));
+    reg_write_dropped(ADDR_TOL_LO, other_setting(ADDR_TOL_LO));
+    reg_write_dropped(ADDR_TOL_HI, other_setting(ADDR_TOL_HI));
+    reg_write_dropped(ADDR_SWEEP_LIMIT, other_setting(ADDR_SWEEP_LIMIT));
+    reg_read(ADDR_STATUS, status);
     expect_case_settings($sformatf("configuration written %s", phase));
   endtask
 
@@ -1364,8 +1622,9 @@
     run_case("load_last_error");
     run_case("min");
 
-    // nonfinite_input with load_error, kept through an ignored start mid-unload and a
-    // start refused for an illegal setting, then cleared by an accepted start
+    // nonfinite_input with load_error, and write_ignored set by a write mid-unload, both
+    // kept through an ignored start mid-unload and a start refused for an illegal
+    // setting, then cleared by an accepted start
     read_case("nonfinite_load_error");
     if (case_ok) begin
       configure_case();
@@ -1385,6 +1644,9 @@
           || status[LOAD_ERROR] !== 1'b1 || status[NONFINITE] !== 1'b1)
         fail($sformatf("start written mid-unload of %s: STATUS %h, expected busy, done, start_refused, load_error and nonfinite_input",
                        case_name, status));
+      reg_write_dropped(ADDR_SWEEP_LIMIT, other_setting(ADDR_SWEEP_LIMIT));
+      reg_read(ADDR_STATUS, status);
+      expect_reg(ADDR_SWEEP_LIMIT, case_limit, "SWEEP_LIMIT written mid-unload");
       drive_unload(case_words, 100, job_cycle_bound());
       finish_job();
       configure(3, 2, case_tau, case_limit);
@@ -1494,9 +1756,11 @@
       return;
     configure_case();
 
-    // mid-load
+    // mid-load, with write_ignored set, which the core reset keeps
     write_start(START_ACCEPTED, ok);
     drive_load(0, case_beats / 2, 0, 1'b0);
+    reg_write_dropped(ADDR_SIZE, other_setting(ADDR_SIZE));
+    reg_read(ADDR_STATUS, status);
     core_reset_now("core reset mid-load");
     expect_case_settings("settings after the core reset");
     run_case("rand2");
@@ -1561,6 +1825,9 @@
     join
     check_after_core_reset("start written during the core reset", 1'b1, refused);
 
+    // settings write in each cfg cycle around a core reset
+    settings_write_at_core_reset();
+
     // nonfinite_input reads 0 after a core reset, both from a finished job and from a
     // load that has taken an infinity
     run_case("nonfinite_min");
@@ -1577,6 +1844,7 @@
   endtask
 
   task automatic cfg_reset_mid_load(input string name);
+    logic [31:0] status;
     bit ok;
     read_case(name);
     if (!case_ok)
@@ -1584,6 +1852,8 @@
     configure_case();
     write_start(START_ACCEPTED, ok);
     drive_load(0, case_beats / 2, 0, 1'b0);
+    reg_write_dropped(ADDR_TOL_HI, other_setting(ADDR_TOL_HI));
+    reg_read(ADDR_STATUS, status);
     fork
       drive_load(case_beats / 2, case_beats, 20, 1'b0);
       cfg_reset_now("register port reset mid-load");
@@ -1594,9 +1864,131 @@
     $display("case %s: unloaded correctly after a register port reset mid-load", case_name);
   endtask
 
+  // A start write, with a register port reset whose pin falls in cfg cycle k
+  // after the edge that samples the write. In the RTL the sampled reset
+  // falls two edges after the pin, at edge k + 2. The current case must be
+  // configured first. The dropped start either runs as a whole job with its
+  // settings, or not at all, and ran tells which.
+  task automatic start_with_cfg_reset(input int k, input string what, output bit ran);
+    logic [31:0] status;
+    bit ok;
+    int reads;
+    fork
+      begin
+        cfg_wait(3);
+        write_start(START_ACCEPTED, ok);
+      end
+      begin
+        cfg_tick();
+        #(real'(k + 4) * CFG_PERIOD_NS + 0.1 + random_offset(CFG_PERIOD_NS - 0.4));
+        cfg_reset_and_check(what);
+      end
+    join
+    core_wait(150);
+    ran = load_ready_seen;
+    if (ran) begin
+      load_and_unload(0, 100);
+      finish_job();
+    end else begin
+      // the last job's results stand, done included
+      job_active = 1'b1;
+      beats_taken = case_beats;
+      words_taken = case_words;
+      done_may_fall = 1'b0;
+      nonfinite_taken = nonfinite_before;
+      reads = 0;
+      do begin
+        reg_read(ADDR_STATUS, status);
+        reads++;
+      end while (status[BUSY] !== 1'b0 && reads < 30);
+      if (status[BUSY] !== 1'b0)
+        fail($sformatf("%s: busy without a job", what));
+    end
+    core_wait(120);
+  endtask
+
+  // Ticks until the edge five edges on, which samples the start written by
+  // start_with_cfg_reset, leads the next core edge by a time in the given
+  // part of the core clock period.
+  task automatic wait_start_phase(input int part, output int lead_ps);
+    longint period_ps;
+    longint low_ps;
+    longint edge_ps;
+    int waited;
+    period_ps = longint'(core_period_ns * 1000.0);
+    low_ps = longint'(core_low_ns * 1000.0);
+    waited = 0;
+    do begin
+      cfg_tick();
+      edge_ps = longint'(($realtime - CFG_SKEW_NS + 5.0 * CFG_PERIOD_NS) * 1000.0);
+      lead_ps = int'(period_ps - (edge_ps - low_ps) % period_ps);
+      waited++;
+    end while ((lead_ps - 1) * START_PHASES / period_ps != part && waited < PHASE_WAIT);
+    if ((lead_ps - 1) * START_PHASES / period_ps != part)
+      fail($sformatf("no start edge in part %0d of %0d of the core clock period within %0d cfg cycles", part,
+                     START_PHASES, PHASE_WAIT));
+  endtask
+
+  // With the sampled reset falling at the edge that samples the start, the
+  // request lasts one cfg cycle, and the core may take it, with the
+  // settings, late in that cycle. Each reset position is run with the start
+  // edge in each part of the core clock period. Every setting of min differs
+  // from its reset value, so a job that takes one fails on its beat count or
+  // its results.
+  task automatic start_phase_sweep();
+    string what;
+    string outcome;
+    string leads;
+    bit ran;
+    int lead_ps;
+    int errors_before;
+    int rounds;
+    int jobs;
+
+    read_case("min");
+    if (!case_ok)
+      return;
+    if (size_word(case_m, case_n) == SIZE_RESET || case_tau[31:0] == 32'd0 || case_tau[63:32] == 32'd0
+        || case_limit == SWEEP_LIMIT_RESET)
+      fail("case min shares a setting with the reset values");
+    errors_before = errors;
+    rounds = 0;
+    jobs = 0;
+    for (int k = -3; k <= 0; k++) begin
+      outcome = "";
+      leads = "";
+      for (int part = 0; part < START_PHASES; part++) begin
+        configure_case();
+        wait_start_phase(part, lead_ps);
+        what = $sformatf("register port reset in start handshake cycle %0d, start edge %0d ps before a core edge", k,
+                         lead_ps);
+        start_with_cfg_reset(k, what, ran);
+        outcome = {outcome, ran ? "1" : "0"};
+        leads = {leads, $sformatf(" %0d", lead_ps)};
+        rounds++;
+        jobs += ran;
+
+        // A job of the wrong size holds the core in its load phase, so the
+        // sweep stops at the first round that fails.
+        if (errors != errors_before) begin
+          $display("%s: the job failed its checks, sweep stopped", what);
+          break;
+        end
+      end
+      $display("register port reset in start handshake cycle %0d, start edge before a core edge by%s ps, job ran: %s",
+               k, leads, outcome);
+      if (errors != errors_before)
+        return;
+    end
+    if (jobs == 0 || jobs == rounds)
+      fail($sformatf("register port reset at the start edge: %0d of %0d starts ran a job, the sweep missed the start edge",
+                     jobs, rounds));
+  endtask
+
   task automatic test_cfg_reset();
     logic [31:0] status;
     bit ok;
+    bit ran;
     string outcome;
 
     // mid-load: the load goes on through the register port reset
@@ -1635,44 +2027,15 @@
     read_case("min");
     outcome = "";
     for (int k = -3; k < HANDSHAKE_CYCLES; k++) begin
-      int reads;
       configure_case();
-      fork
-        begin
-          cfg_wait(3);
-          write_start(START_ACCEPTED, ok);
-        end
-        begin
-          cfg_tick();
-          #(real'(k + 4) * CFG_PERIOD_NS + 0.1 + random_offset(CFG_PERIOD_NS - 0.4));
-          cfg_reset_and_check($sformatf("register port reset in start handshake cycle %0d", k));
-        end
-      join
-      core_wait(150);
-      if (load_ready_seen) begin
-        load_and_unload(0, 100);
-        finish_job();
-        outcome = {outcome, "1"};
-      end else begin
-        // the last job's results stand, done included
-        job_active = 1'b1;
-        beats_taken = case_beats;
-        words_taken = case_words;
-        done_may_fall = 1'b0;
-        nonfinite_taken = nonfinite_before;
-        reads = 0;
-        do begin
-          reg_read(ADDR_STATUS, status);
-          reads++;
-        end while (status[BUSY] !== 1'b0 && reads < 30);
-        if (status[BUSY] !== 1'b0)
-          fail($sformatf("register port reset in start handshake cycle %0d: busy without a job", k));
-        outcome = {outcome, "0"};
-      end
-      core_wait(120);
+      start_with_cfg_reset(k, $sformatf("register port reset in start handshake cycle %0d", k), ran);
+      outcome = {outcome, ran ? "1" : "0"};
     end
     $display("register port reset in start handshake cycles -3 to %0d, job ran: %s", HANDSHAKE_CYCLES - 1, outcome);
 
+    // around the edge that samples the start, in each part of the core clock period
+    start_phase_sweep();
+
     // In each cfg cycle of the status word transfer
     status_sweep_cfg_reset();
     core_wait(120);
@@ -1680,6 +2043,136 @@
     run_case("rand2");
   endtask
 
+  // Each settings register is written in the transfer after an accepted
+  // start, while the start is pending, and in a second job once its
+  // handshake is over. Every STATUS read is checked against
+  // expect_write_ignored.
+  task automatic test_write_ignored();
+    logic [4:0]  settings [4];
+    logic [31:0] status;
+    logic [31:0] unused;
+    bit ok;
+    bit refused;
+
+    settings = '{ADDR_SIZE, ADDR_TOL_LO, ADDR_TOL_HI, ADDR_SWEEP_LIMIT};
+    read_case("min");
+    if (!case_ok)
+      return;
+
+    // taken writes, other addresses and a refused start while idle
+    configure_case();
+    write_other_addresses();
+    reg_read(ADDR_STATUS, status);
+    reg_write(ADDR_SIZE, size_word(3, case_n));
+    write_start(START_ILLEGAL, ok);
+    reg_read(ADDR_STATUS, status);
+    reg_write(ADDR_SIZE, size_word(case_m, case_n));
+
+    foreach (settings[i]) begin
+      // dropped while the start is pending
+      write_start(START_ACCEPTED, ok, 1'b1);
+      reg_write_dropped(settings[i], other_setting(settings[i]));
+      reg_read(ADDR_STATUS, status);
+      reg_read(ADDR_STATUS, status);
+      expect_case_settings($sformatf("address %0d written while the start is pending", settings[i]));
+      load_and_unload(0, 100);
+      finish_job();
+
+      // kept while idle, through taken writes and a refused start
+      write_other_addresses();
+      expect_other_addresses("idle with write_ignored set", case_status[15:8]);
+      reg_write(ADDR_SIZE, size_word(3, case_n));
+      write_start(START_ILLEGAL, ok);
+      reg_read(ADDR_STATUS, status);
+      reg_write(ADDR_SIZE, size_word(case_m, case_n));
+
+      // cleared by an accepted start, then dropped while the job runs
+      write_start(START_ACCEPTED, ok);
+      reg_read(ADDR_STATUS, status);
+      cfg_wait(HANDSHAKE_CYCLES);
+      write_other_addresses();
+      write_start(START_IGNORED, ok);
+      reg_read(ADDR_STATUS, status);
+      reg_write_dropped(settings[i], other_setting(settings[i]));
+      reg_read(ADDR_STATUS, status);
+      write_other_addresses();
+      write_start(START_IGNORED, ok);
+      expect_other_addresses("job running with write_ignored set", 0);
+      expect_case_settings($sformatf("address %0d written while the job runs", settings[i]));
+      load_and_unload(0, 100);
+      finish_job();
+    end
+
+    // a taken write, an accepted start and a dropped write in consecutive transfers
+    reg_write(ADDR_SWEEP_LIMIT, other_setting(ADDR_SWEEP_LIMIT));
+    reg_read(ADDR_STATUS, status);
+    reg_write(ADDR_SWEEP_LIMIT, case_limit, 1'b1);
+    write_start(START_ACCEPTED, ok, 1'b1);
+    cfg_transfer(1'b0, ADDR_STATUS, 32'd0, status, ok, 1'b1);
+    check_status_rules(status);
+    reg_write_dropped(ADDR_SWEEP_LIMIT, other_setting(ADDR_SWEEP_LIMIT));
+    reg_read(ADDR_STATUS, status);
+    expect_reg(ADDR_SWEEP_LIMIT, case_limit, "SWEEP_LIMIT written before and after the start");
+    load_and_unload(0, 100);
+    finish_job();
+
+    // core resets with the bit set and clear, while a job runs
+    write_start(START_ACCEPTED, ok);
+    cfg_wait(HANDSHAKE_CYCLES);
+    reg_write_dropped(ADDR_TOL_LO, other_setting(ADDR_TOL_LO));
+    fork
+      pulse_core_reset(RESET_NS, 1'b0);
+      write_through_core_reset("core reset with write_ignored set");
+    join
+    check_after_core_reset("core reset with write_ignored set", 1'b0, refused);
+    reg_write(ADDR_SWEEP_LIMIT, case_limit);
+    write_start(START_ACCEPTED, ok);
+    cfg_wait(HANDSHAKE_CYCLES);
+    fork
+      pulse_core_reset(RESET_NS, 1'b0);
+      write_through_core_reset("core reset with write_ignored clear");
+    join
+    check_after_core_reset("core reset with write_ignored clear", 1'b0, refused);
+    reg_write(ADDR_SWEEP_LIMIT, case_limit);
+
+    // Register port resets while the core runs a job. A write in the first
+    // cycle after the release is taken, and once a fresh status word shows
+    // the job, writes are dropped again.
+    write_start(START_ACCEPTED, ok);
+    cfg_wait(HANDSHAKE_CYCLES);
+    reg_write_dropped(ADDR_SIZE, other_setting(ADDR_SIZE));
+    reg_read(ADDR_STATUS, status);
+    cfg_tick();
+    #(random_offset(CFG_PERIOD_NS - 0.5));
+    pulse_cfg_reset(RESET_NS);
+    cfg_transfer(1'b0, ADDR_STATUS, 32'd0, status, ok, 1'b0, 1'b1);
+    if (!ok)
+      fail("the STATUS read raised as the register port reset ended was not acknowledged");
+    else
+      check_status_rules(status);
+    cfg_wait(STATUS_CYCLES);
+    reg_write_dropped(ADDR_SIZE, other_setting(ADDR_SIZE));
+    reg_read(ADDR_STATUS, status);
+    expect_reg(ADDR_SIZE, SIZE_RESET, "SIZE written once a fresh status word shows the job");
+    cfg_tick();
+    #(random_offset(CFG_PERIOD_NS - 0.5));
+    pulse_cfg_reset(RESET_NS);
+    cfg_transfer(1'b1, ADDR_SWEEP_LIMIT, 32'd77, unused, ok, 1'b0, 1'b1);
+    if (!ok)
+      fail("the write raised as the register port reset ended was not acknowledged");
+    reg_read(ADDR_STATUS, status);
+    expect_reg(ADDR_SWEEP_LIMIT, 32'd77, "write in the first cycle after the register port reset");
+    cfg_wait(STATUS_CYCLES);
+    reg_write_dropped(ADDR_SWEEP_LIMIT, 32'd78);
+    reg_read(ADDR_STATUS, status);
+    expect_reg(ADDR_SWEEP_LIMIT, 32'd77, "SWEEP_LIMIT written once a fresh status word shows the job");
+    load_and_unload(0, 100);
+    finish_job();
+
+    // settings write in each cfg cycle around the job's end
+    settings_write_at_job_end();
+  endtask
+
   task automatic randomize_core_inputs();
     forever begin
       core_tick();
@@ -1744,6 +2237,7 @@
           cfg_holding = 1'b0;
           expect_config_error = 0;
           expect_start_refused = 0;
+          expect_write_ignored = 0;
         end
       join
       wait_quiet($sformatf("both resets, round %0d", round));
@@ -1813,17 +2307,21 @@
     end
 
     case (test_name)
-      "workload":    test_workload();
-      "random":      test_random();
-      "special":     test_special();
-      "sizes":       test_sizes();
-      "stalls":      test_stalls();
-      "illegal":     test_illegal();
-      "registers":   test_registers();
-      "core_reset":  test_core_reset();
-      "cfg_reset":   test_cfg_reset();
-      "both_resets": test_both_resets();
-      default:       fail($sformatf("unknown test %s", test_name));
+      "workload":      test_workload();
+      "random":        test_random();
+      "special":       test_special();
+      "sizes":         test_sizes();
+      "stalls":        test_stalls();
+      "illegal":       test_illegal();
+      "registers": begin
+        test_registers();
+        test_write_ignored();
+      end
+      "core_reset":    test_core_reset();
+      "cfg_reset":     test_cfg_reset();
+      "both_resets":   test_both_resets();
+      "write_ignored": test_write_ignored();
+      default:         fail($sformatf("unknown test %s", test_name));
     endcase
 
     core_wait(40);
--- a/tb/unit/svd_crossing_tb.sv
+++ b/tb/unit/svd_crossing_tb.sv
@@ -974,11 +974,12 @@
     if (data[7:0] !== 8'h41) begin
       fail($sformatf("start while busy: status %h", data[7:0]));
     end
+    // The writes while pending and busy set write_ignored, which the refused starts keep.
     wait_idle("job after refused starts");
-    expect_reg(STATUS, {23'd0, 9'h040 | final_status(SET_A)}, "job after refused starts");
+    expect_reg(STATUS, {22'd0, 1'b1, 9'h040 | final_status(SET_A)}, "job after refused starts");
     write_settings('{rows: 7'd7, cols: 6'd4, tolerance: 64'd0, limit: 8'd1});
     start_write(EXPECT_ILLEGAL, SET_A);
-    expect_reg(STATUS, {23'd0, 9'h060 | final_status(SET_A)}, "illegal start after a job");
+    expect_reg(STATUS, {22'd0, 1'b1, 9'h060 | final_status(SET_A)}, "illegal start after a job");
     write_settings(SET_B);
     expect_settings(SET_B, "writes after the job");
     run_job(SET_B, "start after refused starts");
