Release 1.3 bench patch: writes of REPORT_DROPS (0x006) and MISSED_BURSTS (0x008) clear the counters.
Applied by make eco-src after the RTL patch to the copy of tb/ under build/eco/src (patch -p1).

What changes against the 1.2 bench:
- The noise and regs runs read the cases noise_clear and regs_clear, generated with the clears in the
  model. The 1.2 cases noise_missed and regs stay as they are for the 1.2 bench, and expect error code 5
  for every write of 0x006 and 0x008 with the count kept.
- Saturation in the regs run no longer expects code 5 for two writes of MISSED_BURSTS at 0xFFFF. Writes of
  0x007, 0x000, 0x005, 0x009 and 0xFFF must still be answered with code 5 and change nothing, and the
  counters are then cleared at the limit, at mid-count and at zero without an error report.
- New checks after the end sweep: a clear swept over the end of a miss, and clears next to rst_fab_n and
  rst_core_n pulses swept over the clear's way to the registers.
- The clear cycle is placed at the ports on its own: rst_fab_n pulses find the write cycle, SAMPLE_INDEX
  gives the read's cycle, and the first window that the sweep keeps must end in the cycle after the write.
  A clear a cycle early or late fails.
- Two writes in consecutive packets, to the same counter and to each counter in both orders, swept over
  the end of a miss and the drops near it. Each pair must leave both counts as the same pair with a write
  of THRESHOLD in place of the other write leaves them.
- read_register and wait_sent step on clk_fab edges instead of waiting on an expression, so the regs run
  keeps the time it took in 1.2.
- The counter watchdog grows from 8 ms to 12 ms of simulated time.

--- a/tb/bsync_tb.sv
+++ b/tb/bsync_tb.sv
@@ -413,7 +413,7 @@
   localparam int  MISS_LATENCY   = 10;       // the model's burst end of a miss after its last sample
   localparam int  MISS_SETTLE    = 200;
   localparam int  COUNT_LIMIT    = 65535;
-  localparam real COUNTER_LIMIT_NS = 8.0e6;
+  localparam real COUNTER_LIMIT_NS = 12.0e6;
 
   bit    counter_test = 1'b0;                // the case is followed by the counter checks
   bit    counting = 1'b0;
@@ -442,10 +442,12 @@
   int          miss_reports = 0;
   int          write_errors = 0;
 
+  // Release 1.3: noise and regs read cases generated with the clears in the model. Their 1.2 cases,
+  // noise_missed and regs, expect error code 5 for writes of 0x006 and 0x008 and no clear.
   task automatic counter_settings();
     counter_test = test_name == "regs";
-    if (test_name == "noise")
-      case_dir = {case_dir, "_missed"};
+    if (test_name == "noise" || test_name == "regs")
+      case_dir = {case_dir, "_clear"};
   endtask
 
   // Every trial stops both clocks, asserts both resets and restarts as at the start of a case, so the
@@ -502,11 +504,15 @@
     counter_misses += count;
   endtask
 
+  // Release 1.3: these waits step on clk_fab edges. The simulator gives every inlined wait on an expression
+  // its own trigger and tests it in every evaluation for the rest of the run, and the clear checks call
+  // these tasks from some thirty places, which doubled the regs run.
   task automatic read_register(logic [11:0] address, int at, output logic [31:0] value);
     int earlier;
     earlier = responses;
     send(at, 1, 32'h3000_0000 | 32'(address));
-    wait (responses > earlier);
+    while (responses <= earlier)
+      @(negedge clk_fab);
     if (response_header !== (32'h3100_0000 | 32'(address)))
       mismatch("mac_out_data", $sformatf("read of %h answered by %h", address, response_header));
     value = response;
@@ -521,7 +527,8 @@
   endtask
 
   task automatic wait_sent();
-    wait (feed_index == feed_count);
+    while (feed_index != feed_count)
+      @(negedge clk_fab);
     repeat (MISS_SETTLE) @(posedge clk_core);
   endtask
 
@@ -646,19 +653,15 @@
     if (value < bound || value > COUNT_LIMIT)
       mismatch("REPORT_DROPS", $sformatf("%0d, expected at least %0d and at most %0d", value, bound, COUNT_LIMIT));
 
-    // writes are refused with code 5
-    errors = write_errors;
-    send(count_cycle, 2, 32'h2100_0000 | 32'(ADDR_MISSED), 32'h0000_0000);
-    send(count_cycle, 2, 32'h2100_0000 | 32'(ADDR_MISSED), 32'h0000_1234);
-    check_missed(COUNT_LIMIT, "after two writes");
-    $display("counter: %0d error reports of code 5 for the two writes", write_errors - errors);
-    if (write_errors - errors != 2)
-      mismatch("mac_out_data", $sformatf("%0d error reports of code 5 for two writes of MISSED_BURSTS",
-               write_errors - errors));
+    // Release 1.3: in 1.2 two writes of MISSED_BURSTS here had to be answered with code 5 and keep the
+    // count. Now only the other read-only and unmapped addresses are refused, and the counters clear.
+    refused_writes();
 
-    // each reset alone
+    // each reset alone, with the clears at the limit between them
     counter_pulse(1'b0);
     check_missed(COUNT_LIMIT, "after rst_fab_n alone");
+    saturated_clears();
+    plain_clears();
     counter_pulse(1'b1);
     counter_misses = 0;
     check_missed(0, "after rst_core_n alone");
@@ -666,6 +669,705 @@
     check_missed(1, "after a miss following rst_core_n");
   endtask
 
+  // EVENT COUNTER CLEARS
+  // Release 1.3. A write of any value to REPORT_DROPS or MISSED_BURSTS clears that counter in the clear
+  // cycle, the cycle after the write, whose events count from zero. After the end sweep the regs run
+  // sweeps a clear over the end of a miss, pulses each reset next to a clear, and then clears both
+  // counters at the limit, at mid-count and at zero.
+  localparam logic [31:0] WRITE_HEADER    = 32'h2100_0000;    // cfg write, address in bits 11:0
+  localparam logic [11:0] ADDR_ID         = 12'h000;
+  localparam logic [11:0] ADDR_THRESHOLD  = 12'h002;
+  localparam logic [11:0] ADDR_STATUS     = 12'h005;
+  localparam logic [11:0] ADDR_UNMAPPED   = 12'h009;
+  localparam logic [11:0] ADDR_TOP        = 12'hfff;
+  localparam logic [31:0] ID_VALUE        = 32'h4253_0001;
+  localparam logic [31:0] THRESHOLD_VALUE = 32'h0000_0080;    // its reset value, so the write changes nothing
+  localparam logic [31:0] LAST_LENGTHS    = 32'h0258_0100;    // window 600, payload 256
+  localparam int  LAST_WINDOW   = 600;
+  localparam int  CLEAR_KINDS   = 5;
+  localparam int  CLEAR_WINDOWS = 12;         // three below the clear cycle to six past the read's cycle
+  localparam int  IDLE_SAMPLES  = 1 << 30;    // sample_from that keeps the west port idle
+  localparam int  COUNTS_AT     = 320;
+  localparam int  CLEAR_AT      = 480;
+  localparam int  FILLER_WRITES = 4;
+  localparam int  BEFORE_MISSES = 12;
+  localparam int  AFTER_MISSES  = 2;
+  localparam int  ACROSS_WINDOW = 560;        // ends about 250 cycles after the latest release
+  localparam int  AFTER_AT      = 700;
+  localparam int  FINAL_AT      = 1000;
+  localparam int  PULSE_EARLY   = 2;          // cycles ahead of the clear's header
+  localparam int  PULSE_LATE    = 12;         // cycles after its last word
+  localparam int  EDGE_PULSES   = 8;          // pulses up to the cycle before the read
+  localparam int  EDGE_READ_AT  = 700;        // after the pulses, before the last window ends
+  localparam int  PAIR_WINDOWS  = 8;          // from a cycle before the first clear cycle
+  localparam int  PAIR_KINDS    = 9;
+  localparam int  NONE = 0;                   // pairs of writes, T for THRESHOLD, M and D for the clears
+  localparam int  MM = 1;
+  localparam int  TM = 2;
+  localparam int  MT = 3;
+  localparam int  DD = 4;
+  localparam int  TD = 5;
+  localparam int  DT = 6;
+  localparam int  MD = 7;
+  localparam int  DM = 8;
+  localparam int  UNSENT = 0;
+  localparam int  CUT    = 1;
+  localparam int  SENT   = 2;
+
+  int clear_window = -1;                     // first window whose miss ends in the clear cycle or later
+  int clear_read_step = -1;                  // window whose miss ends in the read's cycle
+  int clear_drop_steps [$];                  // window at which the read stops seeing each drop
+  int clear_reach = -1;                      // SAMPLE_INDEX that the read after the write returns
+  int clear_trials = 0;
+  int reset_trials = 0;
+  int clear_packet = -1;                     // feed entry of the clear in a reset trial
+  int clear_cycle = -1;                      // clear cycle of the sweep's write, from rst_fab_n pulses
+  int read_cycle = -1;                       // cycle of the read after it, from SAMPLE_INDEX
+  int edge_trials = 0;
+  int pair_trials = 0;
+
+  // The fork outlives the task, so it works on copies of the argument and of the trial number. Waits
+  // in this part step on clk_core edges, because the simulator tests a wait's expression at every change
+  // of count_cycle for the rest of the run, which doubled the run's time.
+  task automatic stall_mac(int release_at);
+    fork
+      begin
+        automatic int own = counter_trials;
+        automatic int ready_at = release_at;
+        while (count_cycle < ready_at && counter_trials == own)
+          @(negedge clk_core);
+        if (counter_trials == own)
+          mac_taking = 1'b1;
+      end
+    join_none
+  endtask
+
+  task automatic wait_cycle(int cycle);
+    while (count_cycle < cycle)
+      @(negedge clk_core);
+  endtask
+
+  // Both clocks stop and restart at the phases of counter_restart with no reset, so a trial meets the
+  // timing of the clear sweep from the state that the run has reached.
+  task automatic counter_resume();
+    sample_from = IDLE_SAMPLES;
+    hold_core = 1'b1;
+    hold_fab = 1'b1;
+    #(2 * FAB_PERIOD_NS);
+    feed_count = 0;
+    feed_index = 0;
+    feed_position = 0;
+    feed_copy = 0;
+    mac_in_valid = 1'b0;
+    mac_in_data = '0;
+    dec_valid = 1'b0;
+    #(RESET_NS);
+    hold_core = 1'b0;
+    #(fab_phase_ns);
+    hold_fab = 1'b0;
+    #(4 * FAB_PERIOD_NS);
+    @(negedge clk_fab);
+    @(negedge clk_core);
+    count_cycle = -1;
+  endtask
+
+  function automatic string counter_name(logic [11:0] address);
+    return pick(address == ADDR_MISSED, "MISSED_BURSTS", "REPORT_DROPS");
+  endfunction
+
+  function automatic string steps_text(int steps [$]);
+    steps_text = "";
+    foreach (steps[k])
+      steps_text = {steps_text, $sformatf(" %0d", steps[k])};
+  endfunction
+
+  // Drops that a clear in the cycle of window from's miss leaves to the read, where each drop moves into
+  // the read's cycle at its own step.
+  function automatic int kept(int window, int from, int read_step, int steps [$]);
+    kept = 0;
+    foreach (steps[k])
+      if (window + read_step - steps[k] >= from && window + read_step - steps[k] < read_step)
+        kept++;
+  endfunction
+
+  // CLEAR SWEEP TRIAL
+  // The end sweep's misses with the seed port stalled, and a last descriptor armed where the swept miss
+  // ends, so that its dropped seed request adds a second drop near that cycle.
+  task automatic clear_trial(logic [11:0] written, logic [11:0] address, int window, bit stalled, bit resume,
+                             output logic [31:0] value);
+    if (resume)
+      counter_resume();
+    else
+      counter_restart();
+    counter_trials++;
+    clear_trials++;
+    clear_traffic(window, stalled);
+    send(PROBE_AT, 2, WRITE_HEADER | 32'(written), written_value(written, window));
+    read_register(address, PROBE_AT, value);
+  endtask
+
+  task automatic clear_traffic(int window, bit stalled);
+    sample_from = SAMPLES_FROM;
+    mac_taking = !stalled;
+    eq_seed_ready = 1'b0;
+    send(0, 3, CTX_HEADER, '0, CTX_LOW);
+    send(ARM_AT, 2, MISS_HEADER, MISS_LENGTHS, '0, FILL_MISSES);
+    send(ARM_AT, 2, MISS_HEADER, {16'(window), 16'h0100});
+    send(ARM_AT, 2, MISS_HEADER, LAST_LENGTHS);
+    if (stalled)
+      stall_mac(STALL_UNTIL);
+  endtask
+
+  function automatic logic [31:0] written_value(logic [11:0] written, int window);
+    return written == ADDR_THRESHOLD ? THRESHOLD_VALUE : {16'(window), 16'h5a5a};
+  endfunction
+
+  // CLEAR IN THE CYCLE OF A MISS
+  // The write and the read after it stay fixed while the miss moves by a cycle per window. After a write of
+  // THRESHOLD the read steps down once for each drop as that drop reaches the read's cycle. After a clear
+  // the read keeps only the events from the clear cycle up to its own, so the first window that keeps the
+  // miss is the one whose miss ends in the clear cycle.
+  task automatic clear_sweep();
+    logic [31:0] value;
+    int first;
+    int read_step;
+    int from;
+    int expected;
+    int fall;
+    int miss_steps [$];
+    int drop_steps [$];
+    int values [CLEAR_KINDS][CLEAR_WINDOWS];
+    string names [CLEAR_KINDS];
+    logic [11:0] written [CLEAR_KINDS];
+    logic [11:0] addresses [CLEAR_KINDS];
+    bit stalled [CLEAR_KINDS];
+    names = '{"MISSED_BURSTS after THRESHOLD (MAC ready)", "REPORT_DROPS after THRESHOLD (MAC stalled)",
+              "MISSED_BURSTS after its clear (MAC ready)", "MISSED_BURSTS after its clear (MAC stalled)",
+              "REPORT_DROPS after its clear (MAC stalled)"};
+    written = '{ADDR_THRESHOLD, ADDR_THRESHOLD, ADDR_MISSED, ADDR_MISSED, ADDR_DROPS};
+    addresses = '{ADDR_MISSED, ADDR_DROPS, ADDR_MISSED, ADDR_MISSED, ADDR_DROPS};
+    stalled = '{1'b0, 1'b1, 1'b0, 1'b1, 1'b1};
+
+    clear_trial(ADDR_THRESHOLD, ADDR_SAMPLE_INDEX, 1, 1'b1, 1'b0, value);
+    clear_reach = value;
+    first = clear_reach - FILL_MISSES - PROBE_SPAN;
+    $display("clear sweep: the read after the write sees SAMPLE_INDEX %0d, windows %0d to %0d", clear_reach,
+             first, first + CLEAR_WINDOWS - 1);
+    if (first < 2) begin
+      finish_run("clear sweep: the read comes before the window can end");
+      return;
+    end
+
+    // trials
+    for (int w = 0; w < CLEAR_WINDOWS; w++) begin
+      clear_trial(ADDR_THRESHOLD, ADDR_SAMPLE_INDEX, first + w, 1'b1, 1'b0, value);
+      if (value != clear_reach)
+        mismatch("SAMPLE_INDEX", $sformatf("window %0d moved the read to index %0d from %0d", first + w, value,
+                 clear_reach));
+      for (int k = 0; k < CLEAR_KINDS; k++) begin
+        clear_trial(written[k], addresses[k], first + w, stalled[k], 1'b0, value);
+        values[k][w] = value;
+        $display("clear window %0d: %s %0d", first + w, names[k], value);
+      end
+    end
+
+    // the read's cycle
+    if (values[0][0] != FILL_MISSES + 1)
+      mismatch("MISSED_BURSTS", $sformatf("%0d misses counted before the read, not %0d", values[0][0],
+               FILL_MISSES + 1));
+    for (int w = 1; w < CLEAR_WINDOWS; w++)
+      for (int k = 0; k < 2; k++) begin
+        fall = values[k][w - 1] - values[k][w];
+        if (fall < 0)
+          mismatch(names[k], $sformatf("window %0d: %0d after %0d", first + w, values[k][w], values[k][w - 1]));
+        for (int n = 0; n < fall; n++)
+          if (k == 0)
+            miss_steps.push_back(first + w);
+          else
+            drop_steps.push_back(first + w);
+      end
+    read_step = miss_steps.size() == 1 ? miss_steps[0] : -1;
+    if (read_step < 0 || !(read_step inside {drop_steps})) begin
+      mismatch("MISSED_BURSTS", $sformatf("MISSED_BURSTS steps at windows%s and REPORT_DROPS at%s, one of each must meet",
+               steps_text(miss_steps), steps_text(drop_steps)));
+      return;
+    end
+
+    // the clear cycle, the first window that either MAC setting keeps
+    from = -1;
+    for (int w = 0; w < CLEAR_WINDOWS && from < 0; w++)
+      if (values[2][w] != 0 || values[3][w] != 0)
+        from = first + w;
+    if (from <= first || from >= read_step) begin
+      mismatch("MISSED_BURSTS", $sformatf("the clear keeps the miss from window %0d, the sweep runs from %0d and the read steps at %0d",
+               from, first, read_step));
+      return;
+    end
+    for (int k = 2; k < CLEAR_KINDS; k++)
+      for (int w = 0; w < CLEAR_WINDOWS; w++) begin
+        expected = kept(first + w, from, read_step, k == 4 ? drop_steps : miss_steps);
+        if (values[k][w] != expected)
+          mismatch(names[k], $sformatf("window %0d: %0d, expected %0d with the clear cycle at window %0d",
+                   first + w, values[k][w], expected, from));
+      end
+    clear_window = from;
+    clear_read_step = read_step;
+    clear_drop_steps = drop_steps;
+    $display("clear sweep: the miss ends in the clear cycle at window %0d and in the read's cycle at %0d, REPORT_DROPS steps at%s",
+             from, read_step, steps_text(drop_steps));
+  endtask
+
+  // THE CLEAR CYCLE AT THE PORTS
+  // The sweep places the clear only relative to the read, so a clear a cycle early would pass it. A
+  // rst_fab_n pulse within the write cycle cuts the write and a later one does not, which places the
+  // write cycle, and SAMPLE_INDEX places the read's cycle, as a sample is taken in every cycle.
+  task automatic edge_trial(int pulse, output logic [31:0] missed, output int fate);
+    clear_packet = -1;
+    counter_restart();
+    counter_trials++;
+    edge_trials++;
+    clear_traffic(1, 1'b0);
+    send(PROBE_AT, 2, WRITE_HEADER | 32'(ADDR_MISSED), written_value(ADDR_MISSED, 1));
+    clear_packet = feed_count - 1;
+    send(PROBE_AT, 1, 32'h3000_0000 | 32'(ADDR_MISSED));
+    fate = -1;
+    if (pulse >= 0) begin
+      if (count_cycle >= pulse - 1) begin
+        finish_run($sformatf("clear cycle: the pulse at cycle %0d comes too early to place", pulse));
+        return;
+      end
+      wait_cycle(pulse - 1);
+      fate = clear_fate();
+      trial_pulse(1'b0);
+    end
+    wait_cycle(EDGE_READ_AT);
+    read_register(ADDR_MISSED, count_cycle, missed);
+  endtask
+
+  task automatic clear_edge();
+    logic [31:0] missed;
+    logic [31:0] cleared;
+    int fate;
+    int expected;
+    bit performed;
+    bit cut;
+    if (clear_window < 0)
+      return;
+    read_cycle = SAMPLES_FROM + clear_reach;
+    edge_trial(-1, cleared, fate);
+    // pulses
+    clear_cycle = -1;
+    cut = 1'b0;
+    for (int pulse = read_cycle - EDGE_PULSES; pulse < read_cycle && !finishing; pulse++) begin
+      edge_trial(pulse, missed, fate);
+      performed = missed == cleared;
+      $display("clear cycle: pulse at cycle %0d, clear %s, MISSED_BURSTS %0d, %0d with no pulse, %s", pulse,
+               pick(fate == UNSENT, "not sent", pick(fate == CUT, "cut", "sent")), missed, cleared,
+               pick(performed, "cleared", "not cleared"));
+      if (fate != SENT)
+        continue;
+      if (!performed && missed != cleared + FILL_MISSES + 1)
+        mismatch("MISSED_BURSTS", $sformatf("clear cycle: pulse at cycle %0d leaves %0d, neither %0d cleared nor %0d kept",
+                 pulse, missed, cleared, cleared + FILL_MISSES + 1));
+      else if (performed && clear_cycle < 0)
+        clear_cycle = pulse;
+      else if (!performed && clear_cycle >= 0)
+        mismatch("MISSED_BURSTS", $sformatf("clear cycle: the pulse at cycle %0d cuts the clear, one at cycle %0d did not",
+                 pulse, clear_cycle));
+      if (!performed)
+        cut = 1'b1;
+    end
+    if (finishing)
+      return;
+    if (clear_cycle < 0 || !cut) begin
+      mismatch("MISSED_BURSTS", $sformatf("clear cycle: no pulse from cycle %0d to %0d parts a cut write from a performed one",
+               read_cycle - EDGE_PULSES, read_cycle - 1));
+      return;
+    end
+    // first window kept
+    expected = clear_read_step - (read_cycle - clear_cycle);
+    $display("clear cycle: the write cycle ends before cycle %0d, the read is performed in cycle %0d, so the first window kept is %0d; the sweep keeps from %0d",
+             clear_cycle, read_cycle, expected, clear_window);
+    if (clear_window != expected)
+      mismatch("MISSED_BURSTS", $sformatf("the clear keeps the miss from window %0d, the cycle after the write is window %0d",
+               clear_window, expected));
+  endtask
+
+  // CLEARS IN CONSECUTIVE PACKETS
+  // Each pair is held against the same pair with THRESHOLD in place of the other write. The windows
+  // run from before the first clear cycle to the reads, so a lost second clear keeps an event.
+  task automatic pair_trial(logic [11:0] first_written, logic [11:0] second_written, int window,
+                            output logic [31:0] missed, output logic [31:0] drops);
+    counter_restart();
+    counter_trials++;
+    pair_trials++;
+    clear_traffic(window, 1'b1);
+    send(PROBE_AT, 2, WRITE_HEADER | 32'(first_written), written_value(first_written, window));
+    send(PROBE_AT, 2, WRITE_HEADER | 32'(second_written), written_value(second_written, window) ^ 32'h0001_0000);
+    read_register(ADDR_MISSED, PROBE_AT, missed);
+    read_register(ADDR_DROPS, PROBE_AT, drops);
+  endtask
+
+  function automatic string written_name(logic [11:0] written);
+    return written == ADDR_THRESHOLD ? "THRESHOLD" : counter_name(written);
+  endfunction
+
+  task automatic consecutive_clears();
+    logic [11:0] firsts [PAIR_KINDS];
+    logic [11:0] seconds [PAIR_KINDS];
+    logic [31:0] missed [PAIR_KINDS][PAIR_WINDOWS];
+    logic [31:0] drops [PAIR_KINDS][PAIR_WINDOWS];
+    string names [PAIR_KINDS];
+    int first;
+    bit between_missed;
+    bit between_drops;
+    bit kept_missed;
+    bit kept_drops;
+    if (clear_window < 0)
+      return;
+    firsts  = '{ADDR_THRESHOLD, ADDR_MISSED, ADDR_THRESHOLD, ADDR_MISSED, ADDR_DROPS, ADDR_THRESHOLD,
+                ADDR_DROPS, ADDR_MISSED, ADDR_DROPS};
+    seconds = '{ADDR_THRESHOLD, ADDR_MISSED, ADDR_MISSED, ADDR_THRESHOLD, ADDR_DROPS, ADDR_DROPS,
+                ADDR_THRESHOLD, ADDR_DROPS, ADDR_MISSED};
+    foreach (names[k])
+      names[k] = $sformatf("%s then %s", written_name(firsts[k]), written_name(seconds[k]));
+    // trials
+    first = clear_window - 1;
+    for (int w = 0; w < PAIR_WINDOWS && !finishing; w++)
+      for (int k = 0; k < PAIR_KINDS; k++) begin
+        pair_trial(firsts[k], seconds[k], first + w, missed[k][w], drops[k][w]);
+        $display("pair window %0d: %s, MISSED_BURSTS %0d, REPORT_DROPS %0d", first + w, names[k], missed[k][w],
+                 drops[k][w]);
+      end
+    if (finishing)
+      return;
+
+    // second clear alone, other counter untouched
+    between_missed = 1'b0;
+    between_drops = 1'b0;
+    for (int w = 0; w < PAIR_WINDOWS; w++) begin
+      pair_check("MISSED_BURSTS", names[MM], names[TM], first + w, missed[MM][w], missed[TM][w]);
+      pair_check("REPORT_DROPS", names[MM], names[NONE], first + w, drops[MM][w], drops[NONE][w]);
+      pair_check("REPORT_DROPS", names[DD], names[TD], first + w, drops[DD][w], drops[TD][w]);
+      pair_check("MISSED_BURSTS", names[DD], names[NONE], first + w, missed[DD][w], missed[NONE][w]);
+      pair_check("MISSED_BURSTS", names[MD], names[MT], first + w, missed[MD][w], missed[MT][w]);
+      pair_check("REPORT_DROPS", names[MD], names[TD], first + w, drops[MD][w], drops[TD][w]);
+      pair_check("MISSED_BURSTS", names[DM], names[TM], first + w, missed[DM][w], missed[TM][w]);
+      pair_check("REPORT_DROPS", names[DM], names[DT], first + w, drops[DM][w], drops[DT][w]);
+      pair_check("MISSED_BURSTS", names[TD], names[NONE], first + w, missed[TD][w], missed[NONE][w]);
+      pair_check("REPORT_DROPS", names[TM], names[NONE], first + w, drops[TM][w], drops[NONE][w]);
+      if (missed[MT][w] > missed[TM][w])
+        between_missed = 1'b1;
+      if (drops[DT][w] > drops[TD][w])
+        between_drops = 1'b1;
+    end
+
+    // windows reach between the clears
+    if (!between_missed || !between_drops)
+      mismatch("MISSED_BURSTS", $sformatf("pair windows %0d to %0d put no event between two clears (MISSED_BURSTS %0d, REPORT_DROPS %0d)",
+               first, first + PAIR_WINDOWS - 1, between_missed, between_drops));
+    kept_missed = 1'b0;
+    kept_drops = 1'b0;
+    for (int w = 0; w < PAIR_WINDOWS; w++) begin
+      kept_missed |= missed[TM][w] != 0;
+      kept_drops |= drops[TD][w] != 0;
+    end
+    if (missed[TM][0] != 0 || drops[TD][0] != 0 || !kept_missed || !kept_drops)
+      mismatch("MISSED_BURSTS", $sformatf("pair windows %0d to %0d do not reach from before the first clear to the read",
+               first, first + PAIR_WINDOWS - 1));
+    $display("pair clears: windows %0d to %0d, %0d trials, an event between the two clears %s",
+             first, first + PAIR_WINDOWS - 1, pair_trials, pick(between_missed && between_drops, "in both counters", "missing"));
+  endtask
+
+  task automatic pair_check(string name, string kind, string reference, int window, logic [31:0] value,
+                            logic [31:0] expected);
+    if (value !== expected)
+      mismatch(name, $sformatf("pair window %0d: %0d after %s, %0d after %s", window, value, kind, expected,
+               reference));
+  endtask
+
+  // CLEARS NEXT TO A RESET
+  // At the pulse the bench notes how far the MAC had sent the clear. One not started is sent after the
+  // release and must clear. One cut by the pulse must not. One sent whole may be lost in the FIFO or the
+  // parser or may have cleared already, and once a pulse finds it performed every later pulse must too.
+  function automatic int clear_fate();
+    if (feed_index < clear_packet || (feed_index == clear_packet && feed_position == 0))
+      return UNSENT;
+    return feed_index == clear_packet ? CUT : SENT;
+  endfunction
+
+  // The MAC gives up the rest of a packet that the pulse cuts and starts again with a header.
+  task automatic trial_pulse(bit core);
+    reset_edge_time = $realtime;
+    if (core)
+      rst_core_n = 1'b0;
+    else
+      rst_fab_n = 1'b0;
+    if (feed_position != 0) begin
+      feed_position = 0;
+      feed_copy++;
+      if (feed_copy == feed_copies[feed_index]) begin
+        feed_copy = 0;
+        feed_index++;
+      end
+    end
+    mac_in_valid = 1'b0;
+    mac_in_data = '0;
+    if (!core)
+      egress_words = 0;
+    #(RESET_NS);
+    rst_core_n = 1'b1;
+    rst_fab_n = 1'b1;
+  endtask
+
+  // Twelve misses behind a stalled MAC, a window armed across the pulse, writes of THRESHOLD around the
+  // clear, the pulse, two misses after it
+  task automatic reset_trial(bit core, logic [11:0] cleared, int pulse, output logic [31:0] missed,
+                             output logic [31:0] drops, output logic [31:0] earlier, output int fate);
+    logic [31:0] value;
+    clear_packet = -1;
+    counter_restart();
+    counter_trials++;
+    reset_trials++;
+    sample_from = SAMPLES_FROM;
+    mac_taking = 1'b0;
+    eq_seed_ready = 1'b1;
+    send(0, 3, CTX_HEADER, '0, CTX_LOW);
+    send_misses(BEFORE_MISSES, ARM_AT);
+    send(ARM_AT, 2, MISS_HEADER, {16'(ACROSS_WINDOW), 16'h0100});
+    stall_mac(COUNTS_AT);
+
+    // counts before the clear
+    read_register(ADDR_MISSED, COUNTS_AT, value);
+    if (value != BEFORE_MISSES)
+      mismatch("MISSED_BURSTS", $sformatf("%0d misses counted before the clear, not %0d", value, BEFORE_MISSES));
+    read_register(ADDR_DROPS, COUNTS_AT, earlier);
+    if (earlier == 0)
+      mismatch("REPORT_DROPS", "no report dropped before the clear");
+
+    // clear and pulse
+    send(CLEAR_AT - 20, 2, FILLER_HEADER, FILLER_VALUE, '0, FILLER_WRITES);
+    send(CLEAR_AT, 2, WRITE_HEADER | 32'(cleared), 32'(pulse));
+    clear_packet = feed_count - 1;
+    send(CLEAR_AT, 2, FILLER_HEADER, FILLER_VALUE, '0, FILLER_WRITES);
+    send(AFTER_AT, 2, MISS_HEADER, MISS_LENGTHS, '0, AFTER_MISSES);
+    fate = -1;
+    if (pulse >= 0) begin
+      if (count_cycle >= pulse - 1) begin
+        finish_run($sformatf("reset clears: the pulse at cycle %0d comes before the counts are read", pulse));
+        return;
+      end
+      wait_cycle(pulse - 1);
+      fate = clear_fate();
+      trial_pulse(core);
+    end
+
+    // counts after
+    wait_cycle(FINAL_AT);
+    read_register(ADDR_MISSED, count_cycle, missed);
+    read_register(ADDR_DROPS, count_cycle, drops);
+  endtask
+
+  task automatic reset_sweep(bit core, logic [11:0] cleared);
+    logic [31:0] missed;
+    logic [31:0] drops;
+    logic [31:0] earlier;
+    int fate;
+    int header_at;
+    int sent_at;
+    int performed_at;
+    int whole;
+    bit performed;
+    bit lost;
+    string name;
+    name = $sformatf("%s with a clear of %s", pick(core, "rst_core_n", "rst_fab_n"), counter_name(cleared));
+    whole = BEFORE_MISSES + 1 + AFTER_MISSES;
+
+    // the way of the clear, from a trial without a pulse
+    header_at = -1;
+    sent_at = -1;
+    fork
+      reset_trial(core, cleared, -1, missed, drops, earlier, fate);
+      while (sent_at < 0) begin
+        @(negedge clk_core);
+        if (clear_packet >= 0 && clear_fate() != UNSENT && header_at < 0)
+          header_at = count_cycle;
+        if (clear_packet >= 0 && clear_fate() == SENT)
+          sent_at = count_cycle;
+      end
+    join
+    $display("reset clears, %s: the MAC takes the clear's header in cycle %0d and its last word in cycle %0d",
+             name, header_at, sent_at);
+
+    // pulses
+    performed_at = -1;
+    for (int pulse = header_at - PULSE_EARLY; pulse <= sent_at + PULSE_LATE; pulse++) begin
+      reset_trial(core, cleared, pulse, missed, drops, earlier, fate);
+      if (cleared == ADDR_MISSED) begin
+        performed = missed == 1 + AFTER_MISSES && drops == earlier;
+        lost = missed == whole && drops == earlier;
+      end else begin
+        performed = drops == 0 && missed == whole;
+        lost = drops == earlier && missed == whole;
+      end
+      $display("reset clears, %s: pulse at cycle %0d, clear %s, MISSED_BURSTS %0d, REPORT_DROPS %0d of %0d%s",
+               name, pulse, pick(fate == UNSENT, "not sent", pick(fate == CUT, "cut", "sent")), missed, drops,
+               earlier, core ? "" : pick(performed, ", cleared", pick(lost, ", not cleared", "")));
+      if (core) begin
+        if (missed != AFTER_MISSES || drops != 0)
+          mismatch(name, $sformatf("pulse at cycle %0d: MISSED_BURSTS %0d and REPORT_DROPS %0d, expected %0d and 0",
+                   pulse, missed, drops, AFTER_MISSES));
+      end else if (!performed && !lost) begin
+        mismatch(name, $sformatf("pulse at cycle %0d: MISSED_BURSTS %0d and REPORT_DROPS %0d fit neither a clear nor none",
+                 pulse, missed, drops));
+      end else if (fate == UNSENT && !performed) begin
+        mismatch(name, $sformatf("pulse at cycle %0d: the clear sent after the release did not clear", pulse));
+      end else if (fate == CUT && performed) begin
+        mismatch(name, $sformatf("pulse at cycle %0d: the clear cut by the pulse cleared", pulse));
+      end else if (fate == SENT && performed_at >= 0 && !performed) begin
+        mismatch(name, $sformatf("pulse at cycle %0d: the clear is lost, though a pulse at cycle %0d found it performed",
+                 pulse, performed_at));
+      end
+      if (!core && fate == SENT && performed && performed_at < 0)
+        performed_at = pulse;
+    end
+    if (!core && performed_at < 0)
+      mismatch(name, "no pulse came after the clear was performed");
+    if (!core)
+      $display("reset clears, %s: pulses from cycle %0d find the clear performed", name, performed_at);
+  endtask
+
+  task automatic clear_resets();
+    reset_sweep(1'b0, ADDR_MISSED);
+    if (!finishing)
+      reset_sweep(1'b0, ADDR_DROPS);
+    if (!finishing)
+      reset_sweep(1'b1, ADDR_MISSED);
+  endtask
+
+  // WRITES STILL REFUSED
+  // With the west port idle SAMPLE_INDEX holds, so a refused write of it must leave it as it was.
+  task automatic refused_writes();
+    logic [31:0] index;
+    logic [31:0] status;
+    logic [31:0] value;
+    int errors;
+    int samples;
+    logic [11:0] refused [5];
+    refused = '{ADDR_SAMPLE_INDEX, ADDR_ID, ADDR_STATUS, ADDR_UNMAPPED, ADDR_TOP};
+    samples = sample_from;
+    sample_from = IDLE_SAMPLES;
+    repeat (MISS_SETTLE) @(posedge clk_core);
+    read_register(ADDR_SAMPLE_INDEX, count_cycle, index);
+    read_register(ADDR_STATUS, count_cycle, status);
+    errors = write_errors;
+    foreach (refused[k])
+      send(count_cycle, 2, WRITE_HEADER | 32'(refused[k]), 32'hffff_ffff);
+
+    // read-back
+    read_register(ADDR_SAMPLE_INDEX, count_cycle, value);
+    if (value !== index)
+      mismatch("SAMPLE_INDEX", $sformatf("%0d after a refused write, %0d before", value, index));
+    read_register(ADDR_ID, count_cycle, value);
+    if (value !== ID_VALUE)
+      mismatch("ID", $sformatf("%h after a refused write", value));
+    read_register(ADDR_STATUS, count_cycle, value);
+    if (value !== status)
+      mismatch("STATUS", $sformatf("%h after a refused write, %h before", value, status));
+    read_register(ADDR_UNMAPPED, count_cycle, value);
+    if (value !== '0)
+      mismatch("mac_out_data", $sformatf("unmapped address %h reads %h after a write", ADDR_UNMAPPED, value));
+    check_missed(COUNT_LIMIT, "after refused writes");
+    read_register(ADDR_DROPS, count_cycle, value);
+    if (value !== COUNT_LIMIT)
+      mismatch("REPORT_DROPS", $sformatf("%0d after refused writes, not %0d", value, COUNT_LIMIT));
+    $display("counter: %0d error reports of code 5 for writes of 0x007, 0x000, 0x005, 0x009 and 0xfff",
+             write_errors - errors);
+    if (write_errors - errors != 5)
+      mismatch("mac_out_data", $sformatf("%0d error reports of code 5 for five refused writes", write_errors - errors));
+    sample_from = samples;
+  endtask
+
+  // CLEARS AT THE LIMIT
+  // Each clear is aimed at the clear cycle that the clear sweep found. A first trial shows that the read
+  // after the write lands where it did in the sweep. Each trial's last window ends as a miss before the next.
+  task automatic saturated_clears();
+    logic [31:0] start;
+    logic [31:0] value;
+    int expected;
+    sample_from = IDLE_SAMPLES;
+    repeat (MISS_SETTLE) @(posedge clk_core);
+    read_register(ADDR_SAMPLE_INDEX, count_cycle, start);
+    clear_trial(ADDR_THRESHOLD, ADDR_SAMPLE_INDEX, clear_window, 1'b1, 1'b1, value);
+    $display("counter: the read after the write sees SAMPLE_INDEX %0d from %0d at the limit, %0d in the sweep",
+             value, start, clear_reach);
+    if (value - start != clear_reach)
+      mismatch("SAMPLE_INDEX", $sformatf("the read at the limit lands %0d samples in, %0d in the sweep",
+               value - start, clear_reach));
+    repeat (LAST_WINDOW + MISS_SETTLE) @(posedge clk_core);
+    check_missed(COUNT_LIMIT, "at the limit before its clear");
+
+    // a miss in the clear cycle
+    clear_trial(ADDR_MISSED, ADDR_MISSED, clear_window, 1'b1, 1'b1, value);
+    $display("counter: MISSED_BURSTS %0d after a clear at the limit in the cycle of a miss, expected 1", value);
+    if (value !== 1)
+      mismatch("MISSED_BURSTS", $sformatf("%0d after a clear at the limit in the cycle of a miss, not 1", value));
+    repeat (LAST_WINDOW + MISS_SETTLE) @(posedge clk_core);
+    check_missed(2, "after the last miss of that trial");
+    read_register(ADDR_DROPS, count_cycle, value);
+    if (value !== COUNT_LIMIT)
+      mismatch("REPORT_DROPS", $sformatf("%0d after the clear of MISSED_BURSTS, not %0d", value, COUNT_LIMIT));
+
+    // a dropped report in the clear cycle
+    expected = kept(clear_window, clear_window, clear_read_step, clear_drop_steps);
+    clear_trial(ADDR_DROPS, ADDR_DROPS, clear_window, 1'b1, 1'b1, value);
+    $display("counter: REPORT_DROPS %0d after a clear at the limit in the cycle of a dropped report, expected %0d",
+             value, expected);
+    if (value !== expected)
+      mismatch("REPORT_DROPS", $sformatf("%0d after a clear at the limit in the cycle of a dropped report, not %0d",
+               value, expected));
+    repeat (LAST_WINDOW + MISS_SETTLE) @(posedge clk_core);
+    counter_misses = 2 + FILL_MISSES + 2;
+    check_missed(counter_misses, "after the clear of REPORT_DROPS");
+    sample_from = 0;
+  endtask
+
+  // CLEARS AT MID-COUNT AND AT ZERO
+  task automatic clear_and_read(logic [11:0] address, logic [31:0] written, string when);
+    logic [31:0] value;
+    send(count_cycle, 2, WRITE_HEADER | 32'(address), written);
+    read_register(address, count_cycle, value);
+    $display("counter: %s %0d in the packet after its clear %s", counter_name(address), value, when);
+    if (value !== '0)
+      mismatch(counter_name(address), $sformatf("%0d in the packet after its clear %s", value, when));
+  endtask
+
+  task automatic plain_clears();
+    logic [31:0] drops;
+    logic [31:0] value;
+    int errors;
+    errors = write_errors;
+    read_register(ADDR_DROPS, count_cycle, drops);
+    if (drops == 0)
+      mismatch("REPORT_DROPS", "zero ahead of its clear at mid-count");
+    clear_and_read(ADDR_MISSED, 32'h0000_1234, "at mid-count");
+    read_register(ADDR_DROPS, count_cycle, value);
+    if (value !== drops)
+      mismatch("REPORT_DROPS", $sformatf("%0d after the clear of MISSED_BURSTS, %0d before", value, drops));
+    send_misses(3, count_cycle);
+    check_missed(3, "after three misses following its clear");
+    clear_and_read(ADDR_DROPS, 32'hffff_ffff, "at mid-count");
+    check_missed(3, "after the clear of REPORT_DROPS");
+    clear_and_read(ADDR_DROPS, 32'h0000_0000, "at zero");
+    clear_and_read(ADDR_MISSED, 32'h8000_0001, "after three misses");
+    clear_and_read(ADDR_MISSED, 32'h0000_0000, "at zero");
+    send_misses(1, count_cycle);
+    check_missed(1, "after a miss following a clear at zero");
+    $display("counter: %0d error reports for six clears", write_errors - errors);
+    if (write_errors - errors != 0)
+      mismatch("mac_out_data", $sformatf("%0d error reports for six clears", write_errors - errors));
+  endtask
+
   task automatic counter_pulse(bit core);
     @(negedge clk_core);
     reset_edge_time = $realtime;
@@ -694,10 +1396,22 @@
     counting = 1'b1;
     end_sweep();
     if (!finishing)
+      clear_sweep();
+    if (!finishing)
+      clear_edge();
+    if (!finishing)
+      consecutive_clears();
+    if (!finishing)
+      clear_resets();
+    if (!finishing)
       saturation();
     counting = 1'b0;
     $display("summary %s counter: %0d trials of the end sweep, %0d miss reports taken in all",
-             test_name, counter_trials, miss_reports);
+             test_name, counter_trials - clear_trials - reset_trials - edge_trials - pair_trials, miss_reports);
+    $display("summary %s clears: %0d trials of the clear sweep, %0d next to a reset, clear cycle at window %0d, read at %0d",
+             test_name, clear_trials, reset_trials, clear_window, clear_read_step);
+    $display("summary %s clears: %0d pulses to find the clear cycle (%0d, read in %0d), %0d trials of clears in consecutive packets",
+             test_name, edge_trials, clear_cycle, read_cycle, pair_trials);
   endtask
 
   always @(posedge clk_core) begin
