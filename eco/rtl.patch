Release 1.3 RTL patch: a write to REPORT_DROPS or MISSED_BURSTS clears that counter.
Applied by make eco-src to a copy of rtl/ under build/eco/src (patch -p1).

--- a/rtl/bsync.sv
+++ b/rtl/bsync.sv
@@ -150,6 +150,8 @@
   logic [MF_TAPS-1:0] mf_enable;
   logic [15:0]        report_drops;
   logic [15:0]        missed_bursts;
+  logic               drops_clear;          // release 1.3
+  logic               missed_clear;         // release 1.3
   logic               cfg_err_valid;
   logic [3:0]         cfg_err_code;
   logic [5:0]         cfg_err_terminal;
@@ -544,6 +546,8 @@
     .status_confirmed (status_confirmed),
     .report_drops     (report_drops),
     .missed_bursts    (missed_bursts),
+    .drops_clear      (drops_clear),
+    .missed_clear     (missed_clear),
     .err_valid        (cfg_err_valid),
     .err_code         (cfg_err_code),
     .err_terminal     (cfg_err_terminal),
@@ -689,7 +693,9 @@
     .fifo_data          (egr_wr_data),
     .fifo_last          (egr_wr_last),
     .report_drops       (report_drops),
-    .missed_bursts      (missed_bursts)
+    .missed_bursts      (missed_bursts),
+    .drops_clear        (drops_clear),
+    .missed_clear       (missed_clear)
   );
 
   // SCAN
--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -32,6 +32,8 @@
   input  logic               status_confirmed,
   input  logic [15:0]        report_drops,
   input  logic [15:0]        missed_bursts,
+  output logic               drops_clear,      // release 1.3
+  output logic               missed_clear,     // release 1.3
 
   output logic               err_valid,
   output logic [3:0]         err_code,
@@ -73,6 +75,8 @@
   logic        l_write_q;
   logic [2:0]  l_write_code_q;
   logic        err_q;
+  logic        drops_clear_q;        // release 1.3
+  logic        missed_clear_q;       // release 1.3
 
   // ADDRESS DECODE
   assign write     = cfg_req && cfg_write;
@@ -88,6 +92,8 @@
       ADDR_THRESHOLD: writable = 1'b1;
       ADDR_FLOOR:     writable = 1'b1;
       ADDR_SHIFT:     writable = 1'b1;
+      ADDR_DROPS:     writable = 1'b1;     // release 1.3: the write clears
+      ADDR_MISSED:    writable = 1'b1;     // release 1.3: the write clears
       default:        writable = tap_addr;
     endcase
   end
@@ -231,9 +237,13 @@
       l_write_q      <= 1'b0;
       l_write_code_q <= 3'd0;
       err_q          <= 1'b0;
+      drops_clear_q  <= 1'b0;
+      missed_clear_q <= 1'b0;
     end else begin
-      l_write_q <= write && cfg_addr == ADDR_L_CODE && l_code_ok;
-      err_q     <= write && !writable;
+      l_write_q      <= write && cfg_addr == ADDR_L_CODE && l_code_ok;
+      err_q          <= write && !writable;
+      drops_clear_q  <= write && cfg_addr == ADDR_DROPS;
+      missed_clear_q <= write && cfg_addr == ADDR_MISSED;
       if (write && cfg_addr == ADDR_L_CODE) begin
         l_write_code_q <= cfg_wdata[2:0];
       end
@@ -243,6 +253,11 @@
   assign l_write      = l_write_q;
   assign l_write_code = l_write_code_q;
 
+  // A counter write clears in the cycle after it, so the clear leaves
+  // from a register: the counters' next-state logic then starts from it.
+  assign drops_clear  = drops_clear_q;
+  assign missed_clear = missed_clear_q;
+
   assign err_valid    = err_q;
   assign err_code     = 4'd5;
   assign err_terminal = 6'd0;
--- a/rtl/report.sv
+++ b/rtl/report.sv
@@ -42,7 +42,9 @@
   output logic        fifo_last,
 
   output logic [15:0] report_drops,
-  output logic [15:0] missed_bursts      // release 1.1
+  output logic [15:0] missed_bursts,     // release 1.1
+  input  logic        drops_clear,       // release 1.3
+  input  logic        missed_clear       // release 1.3
 );
 
   localparam int SOURCES = 5;
@@ -79,6 +81,8 @@
   logic        drops_clk;
   logic        missed;
   logic        missed_clk;
+  logic [15:0] drops_base;
+  logic [15:0] missed_base;
 
   // SOURCES
   // Source order sets the queue order of reports produced in one cycle.
@@ -219,9 +223,13 @@
     end
   end
 
+  // A clear (release 1.3) counts from zero: the drops of its own cycle are
+  // added to zero instead of to the count, so none is lost.
+  assign drops_base = drops_clear ? 16'd0 : report_drops;
+
   clock_gate u_drops_gate (
     .clk         (clk),
-    .enable      (drops != 3'd0 || !rst_n),
+    .enable      (drops != 3'd0 || drops_clear || !rst_n),
     .test_enable (scan_en),
     .gclk        (drops_clk)
   );
@@ -229,20 +237,22 @@
   always_ff @(posedge drops_clk or negedge rst_n) begin
     if (!rst_n) begin
       report_drops <= 16'd0;
-    end else if (drops != 3'd0) begin
-      report_drops <= 17'(report_drops) + 17'(drops) > 17'hffff ? 16'hffff : report_drops + 16'(drops);
+    end else if (drops != 3'd0 || drops_clear) begin
+      report_drops <= 17'(drops_base) + 17'(drops) > 17'hffff ? 16'hffff : drops_base + 16'(drops);
     end
   end
 
   // MISSED-BURST COUNTER (release 1.1)
   // Counts every report of status 1 as it is produced, before the queue, so
   // that a missed burst whose report is dropped is counted as well. It
-  // saturates at all ones and only the clk_core reset clears it.
-  assign missed = rpt_valid && rpt_status == 4'd1 && missed_bursts != 16'hffff;
+  // saturates at all ones. From release 1.3 a clear counts from zero, so a
+  // miss in the clear's own cycle leaves the count at one.
+  assign missed_base = missed_clear ? 16'd0 : missed_bursts;
+  assign missed      = rpt_valid && rpt_status == 4'd1 && missed_base != 16'hffff;
 
   clock_gate u_missed_gate (
     .clk         (clk),
-    .enable      (missed || !rst_n),
+    .enable      (missed || missed_clear || !rst_n),
     .test_enable (scan_en),
     .gclk        (missed_clk)
   );
@@ -250,8 +260,8 @@
   always_ff @(posedge missed_clk or negedge rst_n) begin
     if (!rst_n) begin
       missed_bursts <= 16'd0;
-    end else if (missed) begin
-      missed_bursts <= missed_bursts + 16'd1;
+    end else if (missed || missed_clear) begin
+      missed_bursts <= missed_base + 16'(missed);
     end
   end
 
