--- a/tb/bsync_tb.sv
+++ b/tb/bsync_tb.sv
@@ -1676,6 +1676,111 @@
     if ((running || sweeping) && $realtime != fab_edge_time && $realtime != reset_edge_time && $realtime != scan_release_time)
       mismatch("clk_fab outputs", "valid or ready moved between clk_fab edges");
 
+  // SECOND CASE
+  // backpressure goes on with the case seed_forward once its own case has been compared. Both resets are
+  // pulsed with the clocks running, and every stream starts again from the files of the second case. Both
+  // readies are high wherever no stall holds them low, because the case places a write-back on the edge
+  // that takes a given seed beat.
+  bit part_done = 1'b0;
+
+  task automatic run_part(string name);
+    realtime limit;
+    int cycles_before;
+    running = 1'b0;
+    cycles_before = core_cycle;
+    $display("summary %s: %0d clk_core cycles, east %0d of %0d, report words %0d of %0d, read words %0d of %0d, seed beats %0d of %0d",
+             test_name, core_cycle, east_index, east_count, report_index, report_count,
+             read_index, read_count, seed_index, seed_count);
+    @(negedge clk_core);
+    reset_edge_time = $realtime;
+    rst_core_n = 1'b0;
+    rst_fab_n = 1'b0;
+    dec_valid = 1'b0;
+    dec_i = '0;
+    dec_q = '0;
+    eq_wb_valid = 1'b0;
+    eq_wb_addr = '0;
+    eq_wb_data = '0;
+    eq_seed_ready = 1'b0;
+    mac_in_valid = 1'b0;
+    mac_in_data = '0;
+    mac_out_ready = 1'b0;
+
+    // streams and monitors
+    east_index = 0;
+    wb_index = 0;
+    mac_in_index = 0;
+    report_index = 0;
+    read_index = 0;
+    seed_index = 0;
+    in_position = 0;
+    packet_words = 0;
+    out_waiting = 1'b0;
+    seed_waiting = 1'b0;
+    egress_finishing = 1'b0;
+    last_core_reset = -1;
+    core_alone_resets = 0;
+    compare_north = 1'b1;
+    compare_seeds = 1'b1;
+    north_from = 0;
+    seed_ready_pct = 100;
+    mac_ready_pct = 100;
+    case_dir = {case_dir.substr(0, case_dir.len() - test_name.len() - 2), "/", name};
+    load_case();
+    if (finishing)
+      return;
+    $display("run %s part %s: %0d west words, %0d cycles, %0d east samples, %0d ingress words, %0d write-backs, %0d events",
+             test_name, name, west_count, run_cycles, east_count, mac_in_count, wb_count, event_count);
+
+    limit = (run_cycles + DRAIN_CYCLES + 200) * core_period_ns;
+    fork
+      begin
+        #(limit);
+        if (!part_done)
+          finish_run("watchdog expired in the second case");
+      end
+    join_none
+
+    // release as at the start
+    #(4 * FAB_PERIOD_NS);
+    @(negedge clk_fab);
+    rst_fab_n = 1'b1;
+    @(negedge clk_core);
+    rst_core_n = 1'b1;
+    core_cycle = 0;
+    if (west_count > 0) begin
+      dec_valid = west_mem[0][20];
+      dec_i = west_mem[0][19:10];
+      dec_q = west_mem[0][9:0];
+    end
+    running = 1'b1;
+
+    wait (core_cycle >= run_cycles);
+    while ((report_index < report_count || read_index < read_count || seed_index < seed_count ||
+            mac_in_index < mac_in_count || wb_index < wb_count || packet_words != 0) &&
+           core_cycle < run_cycles + DRAIN_CYCLES)
+      @(posedge clk_core);
+    part_done = 1'b1;
+
+    // end of the second case
+    if (east_index != east_count)
+      mismatch("fft_valid", $sformatf("%s: %0d expected east samples never seen", name, east_count - east_index));
+    if (report_index != report_count)
+      mismatch("mac_out_data", $sformatf("%s: %0d expected report words never seen", name, report_count - report_index));
+    if (read_index != read_count)
+      mismatch("mac_out_data", $sformatf("%s: %0d expected read response words never seen", name, read_count - read_index));
+    if (seed_index != seed_count)
+      mismatch("eq_seed_data", $sformatf("%s: %0d expected seed beats never seen", name, seed_count - seed_index));
+    if (mac_in_index != mac_in_count)
+      mismatch("mac_in_ready", $sformatf("%s: %0d ingress words never taken", name, mac_in_count - mac_in_index));
+    if (wb_index != wb_count)
+      mismatch("eq_wb_ready", $sformatf("%s: %0d write-backs never taken", name, wb_count - wb_index));
+    if (packet_words != 0)
+      mismatch("mac_out_valid", $sformatf("%s: partial packet of %0d words at the end", name, packet_words));
+    running = 1'b0;
+    core_cycle += cycles_before;
+  endtask
+
   // MAIN
   initial begin
     realtime limit;
@@ -1784,6 +1889,8 @@
       $display("run %s sweep: clk_core %0.3f ns, clk_fab %0.3f ns", test_name, core_period_ns, FAB_PERIOD_NS);
       run_sweep();
     end
+    if (test_name == "backpressure" && !finishing)
+      run_part("seed_forward");
 
     if (counter_test && !finishing) begin
       running = 1'b0;
