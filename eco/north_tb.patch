Release 1.3 unit bench patch: the north bench joins the clear strobes of
the configuration registers to the report unit, as the top level does.

--- a/tests/unit/north_tb.sv
+++ b/tests/unit/north_tb.sv
@@ -82,6 +82,7 @@
   logic [2:0]  filter_shift;
   logic [MF_TAPS-1:0] mf_sign_i, mf_sign_q, mf_enable;
   logic [15:0] report_drops;
+  logic        drops_clear, missed_clear;
 
   logic        ctx_rd_req = 1'b0;
   logic [5:0]  ctx_rd_terminal = '0;
@@ -151,7 +152,7 @@
     .l_write, .l_write_code, .l_code, .l_pending(1'b0), .l_pending_code(3'd0),
     .thr, .energy_floor, .filter_shift, .mf_sign_i, .mf_sign_q, .mf_enable,
     .sample_index(32'h1234_5678), .status_queued(3'd2), .status_armed(1'b1), .status_tracking(1'b0),
-    .status_confirmed(1'b1), .report_drops,
+    .status_confirmed(1'b1), .report_drops, .drops_clear, .missed_clear,
     .err_valid(cfg_err_valid), .err_code(cfg_err_code), .err_terminal(cfg_err_terminal), .err_seq(cfg_err_seq));
 
   ctx u_ctx (
@@ -179,7 +180,7 @@
     .cfg_err_valid, .cfg_err_code, .cfg_err_terminal, .cfg_err_seq,
     .resp_valid, .resp_ready, .resp_header, .resp_len, .resp_word0, .resp_word1,
     .fifo_valid(egr_wr_valid), .fifo_ready(egr_wr_ready), .fifo_data(egr_wr_data), .fifo_last(egr_wr_last),
-    .report_drops);
+    .report_drops, .drops_clear, .missed_clear);
 
   // CHECK BOOKKEEPING
   int errors = 0;
