`timescale 1ns/1ps
module reset_edges_tb;

  localparam realtime CORE_PERIOD = 6.25;
  localparam realtime FAB_PERIOD  = 10.0;
  localparam realtime FAB_FIRST   = 3.333;  // clk_fab rising edges never meet those of clk_core
  localparam realtime CORE_CUT    = 2.0;    // reset after a clk_core edge
  localparam realtime FAB_CUT     = 4.0;    // reset after a clk_fab edge
  localparam realtime PULSE       = 40.0;   // at least 30 ns
  localparam int      LENGTH      = 256;    // L after reset
  localparam int      WAIT_LIMIT  = 4000;   // edges to wait for a request
  localparam int      SHOWN       = 8;      // violations printed for each case

  // Watch groups
  localparam int NORTH  = 0;  // clk_core requests of the parser and the drop counter
  localparam int MEMORY = 1;  // inputs of every SRAM macro
  localparam int EGRESS = 2;  // clk_fab inputs of the egress and port buffers

  // PORTS
  logic         clk_core = 1'b0;
  logic         clk_fab = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         rst_fab_n = 1'b1;
  logic         dec_valid = 1'b0;
  logic [9:0]   dec_i = '0;
  logic [9:0]   dec_q = '0;
  logic         fft_valid;
  logic [13:0]  fft_i;
  logic [13:0]  fft_q;
  logic         fft_sof;
  logic [15:0]  fft_timing;
  logic [15:0]  fft_tag;
  logic         eq_seed_valid;
  logic         eq_seed_ready = 1'b1;
  logic [127:0] eq_seed_data;
  logic [1:0]   eq_seed_beat;
  logic [15:0]  eq_seed_tag;
  logic         eq_wb_valid = 1'b0;
  logic         eq_wb_ready;
  logic [9:0]   eq_wb_addr = '0;
  logic [31:0]  eq_wb_data = '0;
  logic         mac_in_valid = 1'b0;
  logic         mac_in_ready;
  logic [31:0]  mac_in_data = '0;
  logic         mac_out_valid;
  logic         mac_out_ready = 1'b1;
  logic [31:0]  mac_out_data;
  logic [7:0]   scan_out;

  bsync dut (
    .dec_valid     (dec_valid),
    .dec_i         (dec_i),
    .dec_q         (dec_q),
    .fft_valid     (fft_valid),
    .fft_i         (fft_i),
    .fft_q         (fft_q),
    .fft_sof       (fft_sof),
    .fft_timing    (fft_timing),
    .fft_tag       (fft_tag),
    .eq_seed_valid (eq_seed_valid),
    .eq_seed_ready (eq_seed_ready),
    .eq_seed_data  (eq_seed_data),
    .eq_seed_beat  (eq_seed_beat),
    .eq_seed_tag   (eq_seed_tag),
    .eq_wb_valid   (eq_wb_valid),
    .eq_wb_ready   (eq_wb_ready),
    .eq_wb_addr    (eq_wb_addr),
    .eq_wb_data    (eq_wb_data),
    .mac_in_valid  (mac_in_valid),
    .mac_in_ready  (mac_in_ready),
    .mac_in_data   (mac_in_data),
    .mac_out_valid (mac_out_valid),
    .mac_out_ready (mac_out_ready),
    .mac_out_data  (mac_out_data),
    .clk_core      (clk_core),
    .clk_fab       (clk_fab),
    .rst_core_n    (rst_core_n),
    .rst_fab_n     (rst_fab_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // CLOCKS
  // Each generator notes the time of its rising edge before it raises the
  // clock, so that every change caused by the edge sees the new time.
  realtime core_rise = -1.0;
  realtime fab_rise = -1.0;
  int      core_cycle = 0;

  initial begin
    #(CORE_PERIOD / 2);
    forever begin
      core_rise = $realtime;
      core_cycle++;
      clk_core = 1'b1;
      #(CORE_PERIOD / 2);
      clk_core = 1'b0;
      #(CORE_PERIOD / 2);
    end
  end

  initial begin
    #(FAB_FIRST);
    forever begin
      fab_rise = $realtime;
      clk_fab = 1'b1;
      #(FAB_PERIOD / 2);
      clk_fab = 1'b0;
      #(FAB_PERIOD / 2);
    end
  end

  // RESULTS
  string case_name = "start";
  int    checks = 0;
  int    errors = 0;
  int    case_violations = 0;
  bit    watching [3] = '{0, 0, 0};

  function automatic void check(bit ok, string what);
    checks++;
    if (ok) begin
      $display("PASS %s: %s", case_name, what);
    end else begin
      errors++;
      $display("FAIL %s: %s", case_name, what);
    end
  endfunction

  // A watched input may change only in the time step of a rising edge of its
  // own clock. A reset that clears a register in the middle of the cycle
  // shows here as a change at the reset's own time.
  function automatic void off_edge(string name, bit fab);
    realtime rise;
    realtime period;
    string   clock;
    rise = fab ? fab_rise : core_rise;
    if ($realtime == rise)
      return;
    period = CORE_PERIOD;
    clock = "clk_core";
    if (fab) begin
      period = FAB_PERIOD;
      clock = "clk_fab";
    end
    case_violations++;
    if (case_violations <= SHOWN)
      $display("VIOLATION %s: %s changed at %0.3f ns, off the %s rising edges at %0.3f and %0.3f ns",
               case_name, name, $realtime, clock, rise, rise + period);
  endfunction

  // WATCHED INPUTS
  // Data and address count only while their valid or enable is high, as in
  // the setup and hold checks of the kit's macros. A valid that falls takes
  // its data along, and its own watch reports that.
  `define WATCH(GROUP, FAB, SIGNAL, QUALIFIER) \
    always @(SIGNAL) if (watching[GROUP] && (QUALIFIER)) off_edge(`"SIGNAL`", FAB);

  `define WATCH_SP(PATH) \
    `WATCH(MEMORY, 0, PATH.A_MEN, 1'b1) \
    `WATCH(MEMORY, 0, PATH.A_WEN, PATH.A_MEN) \
    `WATCH(MEMORY, 0, PATH.A_REN, PATH.A_MEN) \
    `WATCH(MEMORY, 0, PATH.A_ADDR, PATH.A_MEN) \
    `WATCH(MEMORY, 0, PATH.A_DIN, PATH.A_MEN && PATH.A_WEN)

  `define WATCH_2P(PATH) \
    `WATCH(MEMORY, 0, PATH.A_MEN, 1'b1) \
    `WATCH(MEMORY, 0, PATH.A_WEN, PATH.A_MEN) \
    `WATCH(MEMORY, 0, PATH.A_ADDR, PATH.A_MEN) \
    `WATCH(MEMORY, 0, PATH.A_DIN, PATH.A_MEN && PATH.A_WEN) \
    `WATCH(MEMORY, 0, PATH.B_MEN, 1'b1) \
    `WATCH(MEMORY, 0, PATH.B_REN, PATH.B_MEN) \
    `WATCH(MEMORY, 0, PATH.B_ADDR, PATH.B_MEN)

  // Configuration registers
  `WATCH(NORTH, 0, dut.u_cfg_regs.cfg_req, 1'b1)
  `WATCH(NORTH, 0, dut.u_cfg_regs.cfg_write, dut.u_cfg_regs.cfg_req)
  `WATCH(NORTH, 0, dut.u_cfg_regs.cfg_addr, dut.u_cfg_regs.cfg_req)
  `WATCH(NORTH, 0, dut.u_cfg_regs.cfg_wdata, dut.u_cfg_regs.cfg_req)

  // Context SRAM, MAC side
  `WATCH(NORTH, 0, dut.u_ctx.mac_req, 1'b1)
  `WATCH(NORTH, 0, dut.u_ctx.mac_write, dut.u_ctx.mac_req)
  `WATCH(NORTH, 0, dut.u_ctx.mac_terminal, dut.u_ctx.mac_req)
  `WATCH(NORTH, 0, dut.u_ctx.mac_wdata, dut.u_ctx.mac_req)

  // Seed banks, MAC side
  `WATCH(NORTH, 0, dut.u_seeds.mac_req, 1'b1)
  `WATCH(NORTH, 0, dut.u_seeds.mac_write, dut.u_seeds.mac_req)
  `WATCH(NORTH, 0, dut.u_seeds.mac_addr, dut.u_seeds.mac_req)
  `WATCH(NORTH, 0, dut.u_seeds.mac_wdata, dut.u_seeds.mac_req)

  // Descriptor queue
  `WATCH(NORTH, 0, dut.u_burst_ctrl.desc_valid, 1'b1)
  `WATCH(NORTH, 0, dut.u_burst_ctrl.desc_terminal, dut.u_burst_ctrl.desc_valid)
  `WATCH(NORTH, 0, dut.u_burst_ctrl.desc_seq, dut.u_burst_ctrl.desc_valid)
  `WATCH(NORTH, 0, dut.u_burst_ctrl.desc_payload_len, dut.u_burst_ctrl.desc_valid)
  `WATCH(NORTH, 0, dut.u_burst_ctrl.desc_window_len, dut.u_burst_ctrl.desc_valid)

  // Drop counter
  `WATCH(NORTH, 0, dut.u_report.drops, 1'b1)
  `WATCH(NORTH, 0, dut.u_report.drops_clear, 1'b1)

  // SRAM macros
  `WATCH_SP(dut.u_ctx.u_ctx.u_mem)
  `WATCH_SP(dut.u_seeds.g_bank[0].u_seed.u_mem)
  `WATCH_SP(dut.u_seeds.g_bank[1].u_seed.u_mem)
  `WATCH_SP(dut.u_seeds.g_bank[2].u_seed.u_mem)
  `WATCH_SP(dut.u_seeds.g_bank[3].u_seed.u_mem)
  `WATCH_2P(dut.u_corr.u_dl1.u_mem)
  `WATCH_2P(dut.u_corr.u_dl2.u_mem)

  // Egress packet buffer. Its FIFO data is written on clk_core, so it
  // counts only while the FIFO offers a packet.
  `WATCH(EGRESS, 1, dut.u_mac_if.u_egress_buffer.fifo_valid, 1'b1)
  `WATCH(EGRESS, 1, dut.u_mac_if.u_egress_buffer.fifo_data, dut.u_mac_if.u_egress_buffer.fifo_valid)
  `WATCH(EGRESS, 1, dut.u_mac_if.u_egress_buffer.fifo_last, dut.u_mac_if.u_egress_buffer.fifo_valid)
  `WATCH(EGRESS, 1, dut.u_mac_if.u_egress_buffer.out_ready, 1'b1)
  `WATCH(EGRESS, 1, dut.u_mac_if.u_egress_buffer.out_idle, 1'b1)

  // Port buffer
  `WATCH(EGRESS, 1, dut.u_mac_if.u_out_skid.in_valid, 1'b1)
  `WATCH(EGRESS, 1, dut.u_mac_if.u_out_skid.in_data, dut.u_mac_if.u_out_skid.in_valid)
  `WATCH(EGRESS, 1, dut.u_mac_if.u_out_skid.out_ready, 1'b1)

  // WEST
  // A zero sample in every cycle, and one burst of L = 256 where a case asks
  // for it: two equal halves after silence, then the payload.
  int         burst_at = -1;
  int         burst_payload = 0;
  logic [9:0] half_i [LENGTH];
  logic [9:0] half_q [LENGTH];

  function automatic logic [9:0] qpsk(logic bit_value);
    return bit_value ? 10'sd100 : -10'sd100;
  endfunction

  initial begin
    logic [31:0] lfsr;
    lfsr = 32'h1d87_2b41;
    for (int n = 0; n < LENGTH; n++) begin
      lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
      half_i[n] = qpsk(lfsr[3]);
      half_q[n] = qpsk(lfsr[17]);
    end
  end

  always @(posedge clk_core) begin
    int position;
    position = core_cycle - burst_at;
    dec_valid <= 1'b1;
    if (burst_at >= 0 && position >= 0 && position < 2 * LENGTH) begin
      dec_i <= half_i[position % LENGTH];
      dec_q <= half_q[position % LENGTH];
    end else if (burst_at >= 0 && position >= 2 * LENGTH && position < 2 * LENGTH + burst_payload) begin
      dec_i <= half_q[position % LENGTH];
      dec_q <= half_i[(position * 7) % LENGTH];
    end else begin
      dec_i <= '0;
      dec_q <= '0;
    end
  end

  // SOUTH
  // Seed beats are always taken. A write-back is offered when a case asks.
  logic [9:0]  wb_addr_next = '0;
  logic [31:0] wb_data_next = '0;
  bit          wb_request = 1'b0;

  always @(posedge clk_core) begin
    if (eq_wb_valid && eq_wb_ready) begin
      eq_wb_valid <= 1'b0;
    end else if (wb_request) begin
      eq_wb_valid <= 1'b1;
      eq_wb_addr <= wb_addr_next;
      eq_wb_data <= wb_data_next;
      wb_request = 1'b0;
    end
  end

  // NORTH
  // The MAC sends the words of its queue in order and gives up what is left
  // at a reset, so that it starts again with a header.
  logic [31:0] mac_queue [$];
  bit          mac_flush = 1'b0;

  always @(posedge clk_fab) begin
    if (mac_in_valid && mac_in_ready)
      void'(mac_queue.pop_front());
    if (mac_flush) begin
      mac_queue.delete();
      mac_flush = 1'b0;
    end
    mac_in_valid <= mac_queue.size() != 0;
    mac_in_data <= mac_queue.size() != 0 ? mac_queue[0] : 32'd0;
  end

  // Packets to the MAC. Read responses are kept and reports dropped. A word
  // that cannot start a packet, or a header of an unknown length, breaks
  // the framing.
  bit          mac_ready_next = 1'b1;
  logic [31:0] packet [$];
  int          packet_left = 0;
  logic [31:0] responses [$][$];
  int          broken_packets = 0;
  int          headers_in_reset = 0;
  bit          core_pulse = 1'b0;

  function automatic int packet_length(logic [31:0] header);
    case (header[31:28])
      4'd3, 4'd7: return 1;
      4'd5, 4'd8: return 2;
      4'd9:       return 0;
      default:    return -1;
    endcase
  endfunction

  always @(posedge clk_fab) begin
    if (mac_out_valid && mac_out_ready) begin
      if (packet_left == 0) begin
        packet.delete();
        packet.push_back(mac_out_data);
        packet_left = packet_length(mac_out_data);
        if (core_pulse)
          headers_in_reset++;
        if (packet_left < 0 || mac_out_data[27:24] != 4'(packet_left)) begin
          broken_packets++;
          $display("NOTE %s: word %08x at %0.3f ns starts no packet", case_name, mac_out_data, $realtime);
          packet_left = 0;
        end
      end else begin
        packet.push_back(mac_out_data);
        packet_left--;
      end
      if (packet_left == 0 && packet.size() != 0) begin
        if (packet[0][31:28] < 4'd8)
          responses.push_back(packet);
        packet.delete();
      end
    end
    mac_out_ready <= mac_ready_next;
  end

  // MAC REQUESTS
  task automatic send(logic [31:0] words [$]);
    foreach (words[n])
      mac_queue.push_back(words[n]);
  endtask

  task automatic wait_sent();
    int limit;
    limit = WAIT_LIMIT;
    while (mac_queue.size() != 0 && limit > 0) begin
      @(posedge clk_fab);
      limit--;
    end
    repeat (40) @(posedge clk_core);
  endtask

  // Sends a read and returns the data words of its response, or nothing
  // when no response comes.
  task automatic read(logic [31:0] header, output logic [31:0] words [$]);
    int limit;
    words.delete();
    responses.delete();
    send('{header});
    limit = 400;
    while (responses.size() == 0 && limit > 0) begin
      @(posedge clk_fab);
      limit--;
    end
    if (responses.size() == 0) begin
      $display("NOTE %s: no response to %08x", case_name, header);
      return;
    end
    words = responses.pop_front();
    if (words[0][31:28] != header[31:28] || words[0][11:0] != header[11:0]) begin
      $display("NOTE %s: response %08x to %08x", case_name, words[0], header);
      words.delete();
      return;
    end
    void'(words.pop_front());
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] value, output bit ok);
    logic [31:0] words [$];
    read({4'd3, 4'd0, 12'd0, address}, words);
    ok = words.size() == 1;
    value = ok ? words[0] : 32'd0;
  endtask

  function automatic logic [63:0] context_value(int terminal);
    return {8'h5a, 16'(terminal * 977), 24'(terminal * 40503), 16'(39000 + terminal)};
  endfunction

  function automatic logic [31:0] seed_value(logic [9:0] address);
    return {6'h2b, address, 16'hc0de ^ 16'(address * 331)};
  endfunction

  function automatic logic [31:0] ctx_write_header(int terminal);
    return {4'd4, 4'd2, 18'd0, 6'(terminal)};
  endfunction

  // Seeds of these terminals are written and read back.
  int seed_terminals [2] = '{0, 9};

  task automatic write_memories();
    for (int terminal = 0; terminal < 64; terminal++) begin
      logic [63:0] value;
      value = context_value(terminal);
      send('{ctx_write_header(terminal), value[63:32], value[31:0]});
    end
    foreach (seed_terminals[k])
      for (int subband = 0; subband < 16; subband++) begin
        logic [9:0] address;
        address = {6'(seed_terminals[k]), 4'(subband)};
        send('{{4'd6, 4'd1, 14'd0, address}, seed_value(address)});
      end
    wait_sent();
  endtask

  // Every context and seed word that was written must read back as written,
  // but for the one word that the cut access may or may not have changed.
  // A burst write-back changes the offset field alone.
  task automatic check_memories(int cut_terminal, logic [63:0] cut_context, logic [63:0] field_mask,
                                int cut_address, logic [31:0] cut_seed);
    logic [31:0] words [$];
    int context_bad;
    int seed_bad;
    int missing;
    context_bad = 0;
    seed_bad = 0;
    missing = 0;
    for (int terminal = 0; terminal < 64; terminal++) begin
      logic [63:0] seen;
      logic [63:0] old;
      read({4'd5, 4'd0, 18'd0, 6'(terminal)}, words);
      if (words.size() != 2) begin
        missing++;
        continue;
      end
      seen = {words[0], words[1]};
      old = context_value(terminal);
      if (seen == old)
        continue;
      if (terminal == cut_terminal && (seen & field_mask) == (cut_context & field_mask))
        continue;
      context_bad++;
      if (context_bad <= 4)
        $display("NOTE %s: context %0d reads %016x, written %016x", case_name, terminal, seen, old);
    end
    foreach (seed_terminals[k])
      for (int subband = 0; subband < 16; subband++) begin
        logic [9:0] address;
        address = {6'(seed_terminals[k]), 4'(subband)};
        read({4'd7, 4'd0, 14'd0, address}, words);
        if (words.size() != 1) begin
          missing++;
        end else if (words[0] != seed_value(address) && !(address == 10'(cut_address) && words[0] == cut_seed)) begin
          seed_bad++;
          $display("NOTE %s: seed %03x reads %08x, written %08x", case_name, address, words[0], seed_value(address));
        end
      end
    check(missing == 0, $sformatf("%0d context and seed reads unanswered", missing));
    check(context_bad == 0 && seed_bad == 0,
          $sformatf("%0d context and %0d seed words changed besides the cut access", context_bad, seed_bad));
  endtask

  // RESETS
  // A case starts from both resets with the clocks running, released as the
  // bench does: rst_fab_n on a falling edge of clk_fab, then rst_core_n on
  // the next falling edge of clk_core.
  task automatic begin_case(string name);
    case_name = name;
    case_violations = 0;
    watching = '{0, 0, 0};
    burst_at = -1;
    mac_ready_next = 1'b1;
    #(0.5);
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    mac_flush = 1'b1;
    #(PULSE);
    @(negedge clk_fab);
    rst_fab_n = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (20) @(posedge clk_core);
    responses.delete();
    packet_left = 0;
    broken_packets = 0;
    headers_in_reset = 0;
  endtask

  // The reset falls a few ns after the edge that presented the request, and
  // rises on a falling edge of its clock after the pulse.
  task automatic cut(bit core, bit fab, bit after_fab);
    string pin;
    string clock;
    pin = "rst_fab_n";
    if (core)
      pin = "rst_core_n";
    clock = "clk_core";
    if (after_fab)
      clock = "clk_fab";
    $display("cut %s: %s falls at %0.3f ns, %0.3f ns after the %s edge", case_name, pin, $realtime,
             $realtime - (after_fab ? fab_rise : core_rise), clock);
    if (core) begin
      rst_core_n = 1'b0;
      core_pulse = 1'b1;
    end
    if (fab)
      rst_fab_n = 1'b0;
    mac_flush = 1'b1;
    #(PULSE);
    if (core) begin
      @(negedge clk_core);
      rst_core_n = 1'b1;
      repeat (3) @(posedge clk_core);
      core_pulse = 1'b0;
    end
    if (fab) begin
      @(negedge clk_fab);
      rst_fab_n = 1'b1;
      packet.delete();
      packet_left = 0;
    end
    repeat (20) @(posedge clk_core);
  endtask

  task automatic end_case();
    repeat (20) @(posedge clk_core);
    check(case_violations == 0,
          $sformatf("watched inputs changed off their clock edges %0d times", case_violations));
    watching = '{0, 0, 0};
  endtask

  // Waits, an edge at a time, for a request that the expression names.
  `define WAIT_CORE(CONDITION, WHAT) \
    begin \
      int limit; \
      limit = WAIT_LIMIT; \
      do begin \
        @(posedge clk_core); \
        #(0.5); \
        limit--; \
      end while (!(CONDITION) && limit > 0); \
      found = CONDITION; \
      check(found, {WHAT, " presented"}); \
      if (found) #(CORE_CUT - 0.5); \
    end

  `define WAIT_FAB(CONDITION, WHAT) \
    begin \
      int limit; \
      limit = WAIT_LIMIT; \
      do begin \
        @(posedge clk_fab); \
        #(0.5); \
        limit--; \
      end while (!(CONDITION) && limit > 0); \
      found = CONDITION; \
      check(found, {WHAT, " presented"}); \
      if (found) #(FAB_CUT - 0.5); \
    end

  // CASES: RST_FAB_N ALONE IN A CLK_CORE REQUEST
  task automatic fab_threshold();
    bit found;
    logic [31:0] value;
    bit ok;
    begin_case("fab_threshold");
    write_memories();
    watching = '{1, 1, 0};
    send('{32'h2100_0002, 32'h0000_009c});
    `WAIT_CORE(dut.u_cfg_regs.cfg_req && dut.u_cfg_regs.cfg_write && dut.u_cfg_regs.cfg_addr == 12'h002,
               "THRESHOLD write")
    if (found)
      cut(1'b0, 1'b1, 1'b0);
    read_register(12'h002, value, ok);
    check(ok && (value == 32'h80 || value == 32'h9c), $sformatf("THRESHOLD reads %08x, old or new", value));
    check_memories(-1, '0, '0, -1, '0);
    end_case();
  endtask

  task automatic fab_context();
    bit found;
    logic [63:0] value;
    begin_case("fab_context");
    write_memories();
    watching = '{1, 1, 0};
    value = ~context_value(33);
    send('{ctx_write_header(33), value[63:32], value[31:0]});
    `WAIT_CORE(dut.u_ctx.mac_req && dut.u_ctx.mac_write, "context write")
    if (found)
      cut(1'b0, 1'b1, 1'b0);
    check_memories(33, value, '1, -1, '0);
    end_case();
  endtask

  task automatic fab_seed();
    bit found;
    begin_case("fab_seed");
    write_memories();
    watching = '{1, 1, 0};
    send('{32'h6100_0095, 32'h1357_9bdf});
    `WAIT_CORE(dut.u_seeds.mac_req && dut.u_seeds.mac_write, "seed write")
    if (found)
      cut(1'b0, 1'b1, 1'b0);
    check_memories(-1, '0, '0, 'h095, 32'h1357_9bdf);
    end_case();
  endtask

  // A window of zero ends as a miss at the first judged sample.
  task automatic fab_descriptor();
    bit found;
    logic [31:0] missed;
    logic [31:0] status;
    bit ok_missed;
    bit ok_status;
    begin_case("fab_descriptor");
    write_memories();
    watching = '{1, 1, 0};
    send('{32'h1100_0907, 32'h0000_0100});
    `WAIT_CORE(dut.u_burst_ctrl.desc_valid, "descriptor")
    if (found)
      cut(1'b0, 1'b1, 1'b0);
    repeat (1500) @(posedge clk_core);
    read_register(12'h008, missed, ok_missed);
    read_register(12'h005, status, ok_status);
    check(ok_missed && missed <= 1, $sformatf("MISSED_BURSTS reads %0d, at most the one burst", missed));
    check(ok_status && status[4:0] == 5'd0, $sformatf("STATUS reads %08x, nothing queued or armed", status));
    check_memories(-1, '0, '0, -1, '0);
    end_case();
  endtask

  // A write to ID is answered with an error report, which reaches the report
  // queue in the cycle after the write.
  task automatic fab_report();
    bit found;
    logic [31:0] drops;
    bit ok;
    begin_case("fab_report");
    write_memories();
    watching = '{1, 1, 0};
    send('{32'h2100_0000, 32'h0000_0001});
    `WAIT_CORE(dut.u_report.cfg_err_valid, "error report")
    if (found)
      cut(1'b0, 1'b1, 1'b0);
    read_register(12'h006, drops, ok);
    check(ok && drops <= 1, $sformatf("REPORT_DROPS reads %0d, at most the one report", drops));
    check_memories(-1, '0, '0, -1, '0);
    end_case();
  endtask

  // CASES: RST_CORE_N ALONE IN THE EGRESS BUFFER
  // Every packet must arrive whole. A context read answer that arrives must
  // carry the context, and at most the packet on its way or the one held
  // may leave while the reset is asserted.
  task automatic check_egress(int terminal);
    logic [31:0] value;
    bit ok;
    int wrong;
    wrong = 0;
    foreach (responses[n])
      if (responses[n][0][31:28] == 4'd5 &&
          {responses[n][1], responses[n][2]} != context_value(terminal))
        wrong++;
    check(broken_packets == 0 && packet_left == 0,
          $sformatf("%0d words outside a packet, %0d words of a packet missing", broken_packets, packet_left));
    check(wrong == 0, $sformatf("%0d context answers with other data", wrong));
    check(headers_in_reset <= 1, $sformatf("%0d packets started while rst_core_n was asserted", headers_in_reset));
    read_register(12'h000, value, ok);
    check(ok && value == 32'h4253_0001, $sformatf("ID reads %08x after the reset", value));
  endtask

  // A short answer fills the port buffer under a stalled MAC, the context
  // answer waits whole behind it, and the reset falls in the cycle after
  // the port buffer empties.
  task automatic core_start();
    bit found;
    begin_case("core_start");
    write_memories();
    watching = '{0, 1, 1};
    mac_ready_next = 1'b0;
    send('{32'h3000_0000, 32'h5000_000c});
    repeat (80) @(posedge clk_fab);
    mac_ready_next = 1'b1;
    `WAIT_FAB(dut.u_mac_if.u_egress_buffer.out_valid && dut.u_mac_if.u_egress_buffer.out_data == 32'h5200_000c,
              "context answer header")
    if (found)
      cut(1'b1, 1'b0, 1'b1);
    repeat (100) @(posedge clk_fab);
    check_egress(12);
    check_memories(-1, '0, '0, -1, '0);
    end_case();
  endtask

  task automatic core_last_word();
    bit found;
    begin_case("core_last_word");
    write_memories();
    watching = '{0, 1, 1};
    send('{32'h5000_000c});
    `WAIT_FAB(dut.u_mac_if.u_egress_buffer.fifo_valid && dut.u_mac_if.u_egress_buffer.fifo_ready &&
              dut.u_mac_if.u_egress_buffer.fifo_last, "last word of the context answer")
    if (found)
      cut(1'b1, 1'b0, 1'b1);
    repeat (100) @(posedge clk_fab);
    check_egress(12);
    check_memories(-1, '0, '0, -1, '0);
    end_case();
  endtask

  // CASES: RST_CORE_N ALONE IN AN SRAM WRITE
  // A burst of terminal 9 is found and ends, and burst control writes its
  // context back with a new offset.
  task automatic core_writeback();
    bit found;
    begin_case("core_writeback");
    write_memories();
    watching = '{0, 1, 1};
    send('{32'h1100_0901, {16'd2000, 16'd300}});
    wait_sent();
    burst_payload = 300;
    burst_at = core_cycle + 200;
    `WAIT_CORE(dut.u_ctx.ctx_wr_req, "context write-back")
    if (found)
      cut(1'b1, 1'b0, 1'b0);
    burst_at = -1;
    check_memories(9, context_value(9), {24'hffffff, 24'h0, 16'hffff}, -1, '0);
    end_case();
  endtask

  task automatic core_eq_wb();
    bit found;
    begin_case("core_eq_wb");
    write_memories();
    watching = '{0, 1, 1};
    wb_addr_next = 10'h096;
    wb_data_next = 32'hfeed_0096;
    wb_request = 1'b1;
    `WAIT_CORE(dut.u_seeds.g_bank[2].u_seed.u_mem.A_MEN && dut.u_seeds.g_bank[2].u_seed.u_mem.A_WEN,
               "seed write-back")
    if (found)
      cut(1'b1, 1'b0, 1'b0);
    check_memories(-1, '0, '0, 'h096, 32'hfeed_0096);
    end_case();
  endtask

  task automatic core_mac_context();
    bit found;
    logic [63:0] value;
    begin_case("core_mac_context");
    write_memories();
    watching = '{0, 1, 1};
    value = ~context_value(33);
    send('{ctx_write_header(33), value[63:32], value[31:0]});
    `WAIT_CORE(dut.u_ctx.u_ctx.u_mem.A_MEN && dut.u_ctx.u_ctx.u_mem.A_WEN, "MAC context write")
    if (found)
      cut(1'b1, 1'b0, 1'b0);
    check_memories(33, value, '1, -1, '0);
    end_case();
  endtask

  // MAIN
  string only;

  initial begin
    if (!$value$plusargs("case=%s", only))
      only = "";

    // A real falling edge ahead of the first clock edge lets every
    // asynchronous reset act.
    #1;
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;

    if (only == "" || only == "fab_threshold") fab_threshold();
    if (only == "" || only == "fab_context") fab_context();
    if (only == "" || only == "fab_seed") fab_seed();
    if (only == "" || only == "fab_descriptor") fab_descriptor();
    if (only == "" || only == "fab_report") fab_report();
    if (only == "" || only == "core_start") core_start();
    if (only == "" || only == "core_last_word") core_last_word();
    if (only == "" || only == "core_writeback") core_writeback();
    if (only == "" || only == "core_eq_wb") core_eq_wb();
    if (only == "" || only == "core_mac_context") core_mac_context();

    if (checks == 0)
      check(1'b0, {"no case named ", only});
    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0)
      $fatal(1, "reset edges: %0d checks failed", errors);
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL watchdog at %0.3f ns", $realtime);
    $display("%0d passed, %0d failed", checks - errors, errors + 1);
    $fatal(1, "reset edges: watchdog");
  end

endmodule
