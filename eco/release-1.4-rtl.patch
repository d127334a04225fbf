--- a/rtl/svd_regs.sv
+++ b/rtl/svd_regs.sv
@@ -63,6 +63,8 @@
   logic         write_transfer;
   logic         start_write;
   logic         settings_write;
+  logic         settings_address;
+  logic         settings_dropped;
   logic [31:0]  read_value;
 
   logic         status_capture;
@@ -81,10 +83,11 @@
   logic         start_illegal;
   logic         config_error;
   logic         start_refused;
+  logic         write_ignored;
   logic         core_acked;
   logic         core_released;
   logic         word_shown;
-  logic [8:0]   status_view;
+  logic [9:0]   status_view;
   logic [7:0]   sweep_view;
 
   // SYNCHRONIZERS
@@ -127,6 +130,9 @@
   assign write_transfer = transfer & cfg_write;
   assign start_write = write_transfer & (cfg_addr == ADDR_CONTROL) & cfg_wdata[0];
   assign settings_write = write_transfer & ~pending & ~job_running;
+  assign settings_address = (cfg_addr == ADDR_SIZE) | (cfg_addr == ADDR_TOL_LO)
+                          | (cfg_addr == ADDR_TOL_HI) | (cfg_addr == ADDR_SWEEP_LIMIT);
+  assign settings_dropped = write_transfer & (pending | job_running) & settings_address;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -297,6 +303,19 @@
     end
   end
 
+  // The flag of a settings write that was dropped, under the complement of the condition
+  // under which settings_write takes it. Only an accepted start and a register port reset
+  // clear it.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      write_ignored <= 1'b0;
+    end else if (start_accept) begin
+      write_ignored <= 1'b0;
+    end else if (settings_dropped) begin
+      write_ignored <= 1'b1;
+    end
+  end
+
   // READ DATA
   // A pending start reads as the new job, and no word is shown before a valid one has arrived.
   // The view follows core_in_reset in the same cycle, one edge ahead of the state it clears.
@@ -310,11 +329,12 @@
   assign status_view[6] = start_refused | (pending & core_in_reset);
   assign status_view[7] = core_in_reset;
   assign status_view[8] = word_shown & status_held[WORD_NONFINITE];
+  assign status_view[9] = write_ignored;
   assign sweep_view = word_shown ? status_held[WORD_SWEEPS_LSB +: 8] : 8'd0;
 
   always_comb begin
     case (cfg_addr)
-      ADDR_STATUS:      read_value = {23'd0, status_view};
+      ADDR_STATUS:      read_value = {22'd0, status_view};
       ADDR_SIZE:        read_value = {18'd0, job_cols, 1'b0, job_rows};
       ADDR_TOL_LO:      read_value = job_tolerance[31:0];
       ADDR_TOL_HI:      read_value = job_tolerance[63:32];
