--- a/tb/bsync_tb.sv
+++ b/tb/bsync_tb.sv
@@ -392,8 +392,373 @@
     end
   end
 
+  // MISSED-BURST COUNTER
+  // Release 1.1. The noise run reads its own case, generated with the counter in the model. After its
+  // case the regs run drives the ports itself: a read swept over the end of a miss, the count driven to
+  // saturation, a write of the register and each reset alone.
+  localparam logic [11:0] ADDR_DROPS        = 12'h006;
+  localparam logic [11:0] ADDR_SAMPLE_INDEX = 12'h007;
+  localparam logic [11:0] ADDR_MISSED       = 12'h008;
+  localparam logic [31:0] CTX_HEADER   = 32'h4200_002a;    // context write of terminal 42
+  localparam logic [31:0] CTX_LOW      = 32'h0000_9b75;    // gain 39,797, no offset
+  localparam logic [31:0] MISS_HEADER  = 32'h1100_2a00;    // descriptor of terminal 42
+  localparam logic [31:0] MISS_LENGTHS = 32'h0001_0100;    // window 1, payload 256
+  localparam int  FEED_PACKETS   = 64;
+  localparam int  ARM_AT         = 60;       // descriptor well after the context write of its terminal
+  localparam int  SAMPLES_FROM   = 200;      // first sample, and so the window's first, well after the arm
+  localparam int  PROBE_AT       = 350;      // read offered at the same cycle in every trial of the sweep
+  localparam int  PROBE_SPAN     = 16;       // windows ending up to 16 cycles before the read
+  localparam int  STALL_UNTIL    = 520;      // the read is performed long before, and its answer waits
+  localparam int  FILL_MISSES    = 12;       // ahead of the swept miss, more than the egress path and queue hold
+  localparam int  MISS_LATENCY   = 10;       // the model's burst end of a miss after its last sample
+  localparam int  MISS_SETTLE    = 200;
+  localparam int  COUNT_LIMIT    = 65535;
+  localparam real COUNTER_LIMIT_NS = 8.0e6;
+
+  bit    counter_test = 1'b0;                // the case is followed by the counter checks
+  bit    counting = 1'b0;
+  int    count_cycle = -1;                   // clk_core edges since the release, the first is 0
+  int    sample_from = 0;
+  bit    mac_taking = 1'b1;
+  int    counter_trials = 0;
+  int    counter_misses = 0;                 // misses caused since the last rst_core_n
+
+  // packets for the MAC to send, each one copies times from its cycle on
+  int          feed_count = 0;
+  int          feed_index = 0;
+  int          feed_position = 0;
+  int          feed_copy = 0;
+  int          feed_at [FEED_PACKETS];
+  int          feed_length [FEED_PACKETS];
+  int          feed_copies [FEED_PACKETS];
+  logic [31:0] feed_words [FEED_PACKETS][3];
+
+  // packets received
+  logic [31:0] egress_header = '0;
+  int          egress_words = 0;
+  int          responses = 0;
+  logic [31:0] response_header = '0;
+  logic [31:0] response = '0;
+  int          miss_reports = 0;
+  int          write_errors = 0;
+
+  task automatic counter_settings();
+    counter_test = test_name == "regs";
+    if (test_name == "noise")
+      case_dir = {case_dir, "_missed"};
+  endtask
+
+  // Every trial stops both clocks, asserts both resets and restarts as at the start of a case, so the
+  // same traffic meets the same phases.
+  task automatic counter_restart();
+    hold_core = 1'b1;
+    hold_fab = 1'b1;
+    #(2 * FAB_PERIOD_NS);
+    reset_edge_time = $realtime;
+    rst_core_n = 1'b0;
+    rst_fab_n = 1'b0;
+    feed_count = 0;
+    feed_index = 0;
+    feed_position = 0;
+    feed_copy = 0;
+    egress_words = 0;
+    mac_in_valid = 1'b0;
+    mac_in_data = '0;
+    dec_valid = 1'b0;
+    counter_misses = 0;
+    #(RESET_NS);
+    hold_core = 1'b0;
+    #(fab_phase_ns);
+    hold_fab = 1'b0;
+    #(4 * FAB_PERIOD_NS);
+    @(negedge clk_fab);
+    rst_fab_n = 1'b1;
+    @(negedge clk_core);
+    rst_core_n = 1'b1;
+    count_cycle = -1;
+  endtask
+
+  task automatic send(int at, int length, logic [31:0] first, logic [31:0] second = '0,
+                      logic [31:0] third = '0, int copies = 1);
+    if (feed_index == feed_count && feed_position == 0) begin
+      feed_count = 0;
+      feed_index = 0;
+    end
+    if (feed_count == FEED_PACKETS) begin
+      finish_run("counter checks queue too many packets");
+      return;
+    end
+    feed_at[feed_count] = at;
+    feed_length[feed_count] = length;
+    feed_copies[feed_count] = copies;
+    feed_words[feed_count][0] = first;
+    feed_words[feed_count][1] = second;
+    feed_words[feed_count][2] = third;
+    feed_count++;
+  endtask
+
+  task automatic send_misses(int count, int at);
+    send(at, 2, MISS_HEADER, MISS_LENGTHS, '0, count);
+    counter_misses += count;
+  endtask
+
+  task automatic read_register(logic [11:0] address, int at, output logic [31:0] value);
+    int earlier;
+    earlier = responses;
+    send(at, 1, 32'h3000_0000 | 32'(address));
+    wait (responses > earlier);
+    if (response_header !== (32'h3100_0000 | 32'(address)))
+      mismatch("mac_out_data", $sformatf("read of %h answered by %h", address, response_header));
+    value = response;
+  endtask
+
+  task automatic check_missed(int expected, string when);
+    logic [31:0] value;
+    read_register(ADDR_MISSED, count_cycle + MISS_SETTLE, value);
+    $display("counter %s: MISSED_BURSTS %0d, expected %0d", when, value, expected);
+    if (value !== 32'(expected))
+      mismatch("MISSED_BURSTS", $sformatf("%s: read %0d, expected %0d", when, value, expected));
+  endtask
+
+  task automatic wait_sent();
+    wait (feed_index == feed_count);
+    repeat (MISS_SETTLE) @(posedge clk_core);
+  endtask
+
+  // END OF A MISS
+  // Twelve misses of one sample arm first and fill the egress path and the report queue while the MAC
+  // is stalled. The last descriptor then misses after a window of its own length, which moves its end
+  // by exactly one cycle per sample. Its report is dropped where the MAC is stalled, so REPORT_DROPS
+  // marks the cycle in which it ends, and the count must step at the same window with the MAC ready.
+  // The read lands in the same cycle of every trial, which SAMPLE_INDEX confirms.
+  task automatic end_trial(logic [11:0] address, int window, bit stalled, output logic [31:0] value);
+    counter_restart();
+    counter_trials++;
+    sample_from = SAMPLES_FROM;
+    mac_taking = !stalled;
+    send(0, 3, CTX_HEADER, '0, CTX_LOW);
+    send(ARM_AT, 2, MISS_HEADER, MISS_LENGTHS, '0, FILL_MISSES);
+    send(ARM_AT, 2, MISS_HEADER, {16'(window), 16'h0100});
+    if (stalled)
+      fork
+        begin
+          automatic int own = counter_trials;
+          wait (count_cycle >= STALL_UNTIL || counter_trials != own);
+          if (counter_trials == own)
+            mac_taking = 1'b1;
+        end
+      join_none
+    read_register(address, PROBE_AT, value);
+  endtask
+
+  task automatic end_sweep();
+    logic [31:0] value;
+    int reach;
+    int first;
+    int base [3];
+    int step [3];
+    string names [3];
+    logic [11:0] addresses [3];
+    names = '{"MISSED_BURSTS (MAC stalled)", "REPORT_DROPS (MAC stalled)", "MISSED_BURSTS (MAC ready)"};
+    addresses = '{ADDR_MISSED, ADDR_DROPS, ADDR_MISSED};
+    end_trial(ADDR_SAMPLE_INDEX, 1, 1'b1, value);
+    reach = value;
+    first = reach - FILL_MISSES - PROBE_SPAN;
+    $display("counter end sweep: the read sees SAMPLE_INDEX %0d, windows %0d to %0d", reach, first,
+             first + PROBE_SPAN + 1);
+    if (first < 2) begin
+      finish_run("counter end sweep: the read comes before the window can end");
+      return;
+    end
+
+    for (int k = 0; k < 3; k++)
+      step[k] = -1;
+    for (int window = first; window <= first + PROBE_SPAN + 1; window++) begin
+      end_trial(ADDR_SAMPLE_INDEX, window, 1'b1, value);
+      if (value != reach)
+        mismatch("SAMPLE_INDEX", $sformatf("window %0d moved the read to index %0d from %0d", window, value, reach));
+      for (int k = 0; k < 3; k++) begin
+        end_trial(addresses[k], window, k != 2, value);
+        $display("counter window %0d: %s %0d", window, names[k], value);
+        if (window == first)
+          base[k] = value;
+        else if (value == base[k] - 1 && step[k] < 0)
+          step[k] = window;
+        else if (value != base[k] - (step[k] < 0 ? 0 : 1))
+          mismatch("mac_out_data", $sformatf("window %0d: %s %0d after %0d", window, names[k], value, base[k]));
+      end
+    end
+
+    // The window that ends in the cycle of the read is the first one that is not counted.
+    $display("counter end sweep: first window not counted %0d (MISSED_BURSTS, MAC stalled), %0d (REPORT_DROPS), %0d (MISSED_BURSTS, MAC ready); the miss ends %0d cycles after its last sample, the model takes %0d",
+             step[0], step[1], step[2], reach - FILL_MISSES - step[1] + 1, MISS_LATENCY);
+    if (step[1] < 0 || step[0] != step[1] || step[2] != step[1])
+      mismatch("MISSED_BURSTS", "the count does not step where the report of the miss is dropped");
+    if (base[0] != FILL_MISSES + 1 || base[2] != FILL_MISSES + 1)
+      mismatch("MISSED_BURSTS", $sformatf("%0d and %0d misses counted before the last one ends, not %0d",
+               base[0] - 1, base[2] - 1, FILL_MISSES));
+    if (base[1] < 2)
+      mismatch("REPORT_DROPS", "the report queue was not full when the last miss ended");
+  endtask
+
+  // SATURATION AND RESETS
+  task automatic saturation();
+    logic [31:0] value;
+    int delivered;
+    int bound;
+    int errors;
+    counter_restart();
+    sample_from = 0;
+    mac_taking = 1'b0;
+    send(0, 3, CTX_HEADER, '0, CTX_LOW);
+
+    // misses with the MAC stalled, so the reports queue up and then drop
+    send_misses(COUNT_LIMIT - 2, ARM_AT);
+    wait_sent();
+    mac_taking = 1'b1;
+    delivered = miss_reports;
+    check_missed(COUNT_LIMIT - 2, "after misses with the MAC stalled");
+    read_register(ADDR_DROPS, count_cycle, value);
+    bound = COUNT_LIMIT - 2 - (miss_reports - delivered);
+    $display("counter: %0d miss reports taken, REPORT_DROPS %0d", miss_reports - delivered, value);
+    if (value < bound || value > COUNT_LIMIT)
+      mismatch("REPORT_DROPS", $sformatf("%0d with %0d miss reports not taken", value, bound));
+
+    // one miss at a time up to the limit and past it
+    for (int step = 1; step <= 4; step++) begin
+      send_misses(1, count_cycle);
+      check_missed(counter_misses < COUNT_LIMIT ? counter_misses : COUNT_LIMIT,
+                   $sformatf("after miss %0d", counter_misses));
+    end
+
+    // misses at the limit with the MAC stalled, so the drop counter saturates too
+    mac_taking = 1'b0;
+    delivered = miss_reports;
+    send_misses(40, count_cycle);
+    wait_sent();
+    mac_taking = 1'b1;
+    check_missed(COUNT_LIMIT, "after 40 more misses with the MAC stalled");
+    read_register(ADDR_DROPS, count_cycle, value);
+    bound = bound + 40 - (miss_reports - delivered);
+    if (bound > COUNT_LIMIT)
+      bound = COUNT_LIMIT;
+    $display("counter: REPORT_DROPS %0d, at least %0d", value, bound);
+    if (value < bound || value > COUNT_LIMIT)
+      mismatch("REPORT_DROPS", $sformatf("%0d, expected at least %0d and at most %0d", value, bound, COUNT_LIMIT));
+
+    // writes are refused with code 5
+    errors = write_errors;
+    send(count_cycle, 2, 32'h2100_0000 | 32'(ADDR_MISSED), 32'h0000_0000);
+    send(count_cycle, 2, 32'h2100_0000 | 32'(ADDR_MISSED), 32'h0000_1234);
+    check_missed(COUNT_LIMIT, "after two writes");
+    $display("counter: %0d error reports of code 5 for the two writes", write_errors - errors);
+    if (write_errors - errors != 2)
+      mismatch("mac_out_data", $sformatf("%0d error reports of code 5 for two writes of MISSED_BURSTS",
+               write_errors - errors));
+
+    // each reset alone
+    counter_pulse(1'b0);
+    check_missed(COUNT_LIMIT, "after rst_fab_n alone");
+    counter_pulse(1'b1);
+    counter_misses = 0;
+    check_missed(0, "after rst_core_n alone");
+    send_misses(1, count_cycle);
+    check_missed(1, "after a miss following rst_core_n");
+  endtask
+
+  task automatic counter_pulse(bit core);
+    @(negedge clk_core);
+    reset_edge_time = $realtime;
+    if (core)
+      rst_core_n = 1'b0;
+    else
+      rst_fab_n = 1'b0;
+    egress_words = 0;
+    #(RESET_NS);
+    rst_core_n = 1'b1;
+    rst_fab_n = 1'b1;
+    repeat (20) @(posedge clk_core);
+  endtask
+
+  task automatic run_counter();
+    fork
+      begin
+        #(COUNTER_LIMIT_NS);
+        finish_run("watchdog expired");
+      end
+    join_none
+    eq_seed_ready = 1'b1;
+    eq_wb_valid = 1'b0;
+    eq_wb_addr = '0;
+    eq_wb_data = '0;
+    counting = 1'b1;
+    end_sweep();
+    if (!finishing)
+      saturation();
+    counting = 1'b0;
+    $display("summary %s counter: %0d trials of the end sweep, %0d miss reports taken in all",
+             test_name, counter_trials, miss_reports);
+  endtask
+
+  always @(posedge clk_core) begin
+    if (counting) begin
+      count_cycle++;
+      dec_valid <= count_cycle + 1 >= sample_from;
+      dec_i <= '0;
+      dec_q <= '0;
+    end
+  end
+
+  always @(posedge clk_fab) begin
+    if (counting) begin
+      // ingress
+      if (mac_in_valid && mac_in_ready) begin
+        feed_position++;
+        if (feed_position == feed_length[feed_index]) begin
+          feed_position = 0;
+          feed_copy++;
+          if (feed_copy == feed_copies[feed_index]) begin
+            feed_copy = 0;
+            feed_index++;
+          end
+        end
+      end
+      if (rst_fab_n && rst_core_n && feed_index < feed_count &&
+          (feed_position != 0 || count_cycle >= feed_at[feed_index])) begin
+        mac_in_valid <= 1'b1;
+        mac_in_data <= feed_words[feed_index][feed_position];
+      end else begin
+        mac_in_valid <= 1'b0;
+        mac_in_data <= '0;
+      end
+
+      // egress
+      if (mac_out_valid && mac_out_ready) begin
+        if (egress_words == 0)
+          egress_header = mac_out_data;
+        else if (egress_header[31:28] == 4'd3)
+          response = mac_out_data;
+        egress_words++;
+        if (egress_words == 1 + int'(egress_header[27:24])) begin
+          egress_words = 0;
+          case (egress_header[31:28])
+            4'd3: begin
+              response_header = egress_header;
+              responses++;
+            end
+            4'd8: if (egress_header[19:16] == 4'd1) miss_reports++;
+            4'd9: if (egress_header[19:16] == 4'd5) write_errors++;
+            default: ;
+          endcase
+        end
+      end
+      mac_out_ready <= mac_taking;
+    end
+  end
+
   // CASE LOADING
   task automatic load_case();
+    counter_settings();
     foreach (meta_mem[k])
       meta_mem[k] = '0;
     meta_mem[0] = ABSENT;
@@ -1420,6 +1785,11 @@
       run_sweep();
     end
 
+    if (counter_test && !finishing) begin
+      running = 1'b0;
+      run_counter();
+    end
+
     finish_run("");
   end
 
