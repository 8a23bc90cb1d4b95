--- a/rtl/report.sv
+++ b/rtl/report.sv
@@ -41,7 +41,8 @@
   output logic [31:0] fifo_data,
   output logic        fifo_last,
 
-  output logic [15:0] report_drops
+  output logic [15:0] report_drops,
+  output logic [15:0] missed_bursts      // release 1.1
 );
 
   localparam int SOURCES = 5;
@@ -223,4 +224,16 @@
     end
   end
 
+  // MISSED-BURST COUNTER (release 1.1)
+  // Counts every report of status 1 as it is produced, before the queue, so
+  // that a missed burst whose report is dropped is counted as well. It
+  // saturates at all ones and only the clk_core reset clears it.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      missed_bursts <= 16'd0;
+    end else if (rpt_valid && rpt_status == 4'd1 && missed_bursts != 16'hffff) begin
+      missed_bursts <= missed_bursts + 16'd1;
+    end
+  end
+
 endmodule
--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -31,6 +31,7 @@
   input  logic               status_tracking,
   input  logic               status_confirmed,
   input  logic [15:0]        report_drops,
+  input  logic [15:0]        missed_bursts,
 
   output logic               err_valid,
   output logic [3:0]         err_code,
@@ -46,6 +47,7 @@
   localparam logic [11:0] ADDR_STATUS       = 12'h005;
   localparam logic [11:0] ADDR_DROPS        = 12'h006;
   localparam logic [11:0] ADDR_SAMPLE_INDEX = 12'h007;
+  localparam logic [11:0] ADDR_MISSED       = 12'h008;   // release 1.1
   localparam logic [11:0] ADDR_TAPS         = 12'h010;   // six tap registers from here
 
   localparam logic [31:0] BLOCK_ID = 32'h4253_0001;
@@ -194,6 +196,7 @@
       ADDR_STATUS:       read_data = {25'd0, status_confirmed, status_tracking, status_armed, 1'b0, status_queued};
       ADDR_DROPS:        read_data = {16'd0, report_drops};
       ADDR_SAMPLE_INDEX: read_data = sample_index;
+      ADDR_MISSED:       read_data = {16'd0, missed_bursts};
       default: begin
         if (tap_addr) begin
           case (tap_index[1:0])
--- a/rtl/bsync.sv
+++ b/rtl/bsync.sv
@@ -149,6 +149,7 @@
   logic [MF_TAPS-1:0] mf_sign_q;
   logic [MF_TAPS-1:0] mf_enable;
   logic [15:0]        report_drops;
+  logic [15:0]        missed_bursts;
   logic               cfg_err_valid;
   logic [3:0]         cfg_err_code;
   logic [5:0]         cfg_err_terminal;
@@ -538,6 +539,7 @@
     .status_tracking  (status_tracking),
     .status_confirmed (status_confirmed),
     .report_drops     (report_drops),
+    .missed_bursts    (missed_bursts),
     .err_valid        (cfg_err_valid),
     .err_code         (cfg_err_code),
     .err_terminal     (cfg_err_terminal),
@@ -679,7 +681,8 @@
     .fifo_ready         (egr_wr_ready),
     .fifo_data          (egr_wr_data),
     .fifo_last          (egr_wr_last),
-    .report_drops       (report_drops)
+    .report_drops       (report_drops),
+    .missed_bursts      (missed_bursts)
   );
 
   // SCAN
