`timescale 1ns/1ps

module lockstep_tb;

  // TIMING
  localparam real FAB_PERIOD_NS = 10.0;
  localparam real FAB_PHASE_NS  = 3.333;      // off the grid of both periods, as in the bench
  localparam int  RESET_MIN_PS  = 30000;      // three clk_fab cycles
  localparam int  RESET_MAX_PS  = 600000;
  localparam int  EDGE_GAP_PS   = 20;         // no reset edge comes closer to a clock edge

  // TRAFFIC
  localparam int  ARM_LEAD      = 40;         // clk_core cycles from a descriptor to its preamble
  localparam int  RESET_EVERY   = 10000;      // mean clk_core cycles between resets
  localparam int  QUIET_EVERY   = 150;        // one packet in this many starts a quiet phase
  localparam int  POLL_WAIT     = 300;        // clk_fab cycles between STATUS reads
  localparam int  BURSTS_AHEAD  = 6;
  localparam int  MAC_TERMINALS  = 48;        // bursts use terminals below, MAC seed writes the rest
  localparam int  CONTEXT_SETTLE = 400;       // clk_core cycles for the last context write to land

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
  logic         eq_seed_ready = 1'b0;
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
  logic         mac_out_ready = 1'b0;
  logic [31:0]  mac_out_data;

  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  bsync dut (
    .clk_core,
    .clk_fab,
    .rst_core_n,
    .rst_fab_n,
    .dec_valid,
    .dec_i,
    .dec_q,
    .fft_valid,
    .fft_i,
    .fft_q,
    .fft_sof,
    .fft_timing,
    .fft_tag,
    .eq_seed_valid,
    .eq_seed_ready,
    .eq_seed_data,
    .eq_seed_beat,
    .eq_seed_tag,
    .eq_wb_valid,
    .eq_wb_ready,
    .eq_wb_addr,
    .eq_wb_data,
    .mac_in_valid,
    .mac_in_ready,
    .mac_in_data,
    .mac_out_valid,
    .mac_out_ready,
    .mac_out_data,
    .scan_en,
    .test_mode,
    .scan_in,
    .scan_out
  );

  // SETTINGS
  int  seed = 1;
  int  run_cycles = 200000;
  real core_period_ns = 6.25;
  int  core_half_ps;

  // RANDOM NUMBERS
  // Each process draws from its own generator, so that a change in one
  // process leaves the others' sequences alone.
  typedef enum int {WEST, MAC, EGRESS, SOUTH, RESETS, STREAMS} stream_t;
  logic [31:0] random_state [STREAMS];

  function automatic int unsigned draw(stream_t stream);
    logic [31:0] x = random_state[stream];
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state[stream] = x;
    return x;
  endfunction

  function automatic int below(stream_t stream, int limit);
    return draw(stream) % limit;
  endfunction

  function automatic int between(stream_t stream, int low, int high);
    return low + below(stream, high - low + 1);
  endfunction

  function automatic bit chance(stream_t stream, int percent);
    return below(stream, 100) < percent;
  endfunction

  // RUN STATE
  int  core_cycle = 0;
  bit  stopping = 1'b0;                      // no new traffic once set
  bit  north_cut = 1'b0;                     // a reset fell since the MAC last looked
  bit  core_cleared = 1'b0;                  // rst_core_n fell since the MAC last looked
  int  l_code = 4;                           // the last L written, as descriptors after it use it

  // counts for the summary
  int  packets_sent [16];
  int  packets_bad = 0;
  int  packets_cut = 0;
  int  egress_packets [16];
  int  report_status [4];
  int  error_code [16];
  int  bursts_sent = 0;
  int  sof_seen = 0;
  int  east_samples = 0;
  int  beats_taken = 0;
  int  write_backs = 0;
  int  write_backs_met = 0;
  int  settings_phases = 0;
  int  resets [4];
  int  resets_minimum = 0;
  int  resets_mid_packet = 0;

  // CLOCKS
  initial begin
    #(core_period_ns / 2.0);
    forever begin
      clk_core = 1'b1;
      #(core_period_ns / 2.0);
      clk_core = 1'b0;
      #(core_period_ns / 2.0);
    end
  end

  initial begin
    #(FAB_PHASE_NS);
    forever begin
      clk_fab = 1'b1;
      #(FAB_PERIOD_NS / 2.0);
      clk_fab = 1'b0;
      #(FAB_PERIOD_NS / 2.0);
    end
  end

  always @(posedge clk_core)
    core_cycle++;

  // WEST
  // Every descriptor that asks for one gets a preamble of two equal halves of
  // L samples, turned by a frequency offset, and its payload. A burst starts
  // ARM_LEAD cycles after its descriptor at the earliest and 8 to 64 samples
  // after the one before it. Between bursts the port carries low noise.
  typedef struct {
    int    descriptor_cycle;
    int    length;                           // L
    int    payload;
    bit    present;
    int    amplitude;
    real   step;                             // radians a sample
  } burst_t;

  burst_t bursts [$];
  burst_t burst;
  bit     in_burst = 1'b0;
  int     burst_sample = 0;
  int     gap_left = 0;
  int     half_i [256];
  int     half_q [256];
  real    angle = 0.0;

  function automatic logic [9:0] clip(int value);
    return value > 511 ? 10'sd511 : value < -512 ? -10'sd512 : 10'(value);
  endfunction

  task automatic next_sample(output logic [9:0] sample_i, output logic [9:0] sample_q);
    int x;
    int y;
    if (!in_burst) begin
      sample_i = 10'(between(WEST, -6, 6));
      sample_q = 10'(between(WEST, -6, 6));
      return;
    end
    if (burst_sample < 2 * burst.length) begin
      x = half_i[burst_sample % burst.length];
      y = half_q[burst_sample % burst.length];
    end else begin
      x = between(WEST, -burst.amplitude, burst.amplitude);
      y = between(WEST, -burst.amplitude, burst.amplitude);
    end
    sample_i = clip(int'(x * $cos(angle) - y * $sin(angle)) + between(WEST, -3, 3));
    sample_q = clip(int'(x * $sin(angle) + y * $cos(angle)) + between(WEST, -3, 3));
    angle += burst.step;
    burst_sample++;
    if (burst_sample == 2 * burst.length + burst.payload) begin
      in_burst = 1'b0;
      gap_left = between(WEST, 8, 64);
    end
  endtask

  bit west_cleared = 1'b0;

  always @(negedge rst_core_n)
    west_cleared = 1'b1;

  always @(posedge clk_core) begin
    logic [9:0] sample_i;
    logic [9:0] sample_q;
    bit valid;

    // descriptors die with the reset, and so do their bursts
    if (west_cleared) begin
      west_cleared = 1'b0;
      bursts.delete();
      in_burst = 1'b0;
      gap_left = 0;
    end

    if (!in_burst && gap_left == 0 && bursts.size() > 0 && core_cycle >= bursts[0].descriptor_cycle + ARM_LEAD) begin
      burst = bursts.pop_front();
      if (burst.present) begin
        in_burst = 1'b1;
        burst_sample = 0;
        angle = 0.0;
        for (int k = 0; k < burst.length; k++) begin
          half_i[k] = chance(WEST, 50) ? burst.amplitude : -burst.amplitude;
          half_q[k] = chance(WEST, 50) ? burst.amplitude : -burst.amplitude;
        end
      end
    end

    valid = !stopping && (in_burst ? !chance(WEST, 4) : !chance(WEST, 10));
    if (valid) begin
      next_sample(sample_i, sample_q);
      if (!in_burst && gap_left > 0)
        gap_left--;
    end else begin
      sample_i = '0;
      sample_q = '0;
    end
    dec_valid <= valid;
    dec_i <= sample_i;
    dec_q <= sample_q;
  end

  // MAC INGRESS
  // Packets of every opcode, with bad ones among them, go out with random gaps.
  // The detector and matched-filter settings are written only in a settings
  // phase, once a STATUS read has found no descriptor queued and no burst armed,
  // or right after a reset of clk_core, which clears the queue.
  typedef enum int {RUN, QUIET, SETTINGS} phase_t;

  localparam logic [11:0] SETTINGS_ADDR [8] = '{12'h002, 12'h003, 12'h010, 12'h011, 12'h012, 12'h013, 12'h014, 12'h015};
  localparam logic [11:0] OTHER_ADDR [11] = '{12'h000, 12'h001, 12'h004, 12'h005, 12'h006, 12'h007,
                                              12'h008, 12'h009, 12'h00F, 12'h016, 12'hFFF};

  phase_t      phase = SETTINGS;
  logic [31:0] packet [16];
  int          packet_length = 0;
  int          packet_position = 0;
  int          settings_left = 0;
  int          poll_wait = 0;
  bit          poll_sent = 1'b0;
  bit          status_fresh = 1'b0;
  logic [31:0] status_value;
  int          status_outstanding = 0;      // STATUS reads taken and not answered
  int          status_ignore_until = 0;     // a response held through a reset may still come
  logic [9:0]  last_seed_write = '0;
  int          contexts_written = 0;
  burst_t      described;                   // the burst of the descriptor being sent

  function automatic logic [31:0] header(int opcode, int length, logic [23:0] fields);
    return {4'(opcode), 4'(length), fields};
  endfunction

  task automatic make_descriptor();
    int length = 16 << l_code;
    int payload = chance(MAC, 5) ? between(MAC, 1, length - 1) : between(MAC, length, 4 * length);
    int window;

    case (below(MAC, 20))
      0:       window = 0;
      1, 2:    window = between(MAC, 1, length);
      default: window = 2 * length + 600;
    endcase
    packet[0] = header(1, 1, {10'd0, 6'(below(MAC, MAC_TERMINALS)), 8'(draw(MAC))});
    packet[1] = {16'(window), 16'(payload)};
    packet_length = 2;

    described.length = length;
    described.payload = payload;
    described.present = payload >= length && !chance(MAC, 8);
    described.amplitude = between(MAC, 24, 300);
    described.step = (real'(between(MAC, -1000, 1000)) / 1000.0) * 0.2 / real'(length);
  endtask

  task automatic make_settings_write();
    logic [11:0] addr = SETTINGS_ADDR[below(MAC, 8)];
    logic [31:0] value;
    case (addr)
      12'h002: value = between(MAC, 16, 240);
      12'h003: value = 32'd1 << between(MAC, 4, 18);
      12'h014, 12'h015: value = chance(MAC, 70) ? 32'hffff_ffff : draw(MAC);
      default: value = draw(MAC);
    endcase
    packet[0] = header(2, 1, {12'd0, addr});
    packet[1] = value;
    packet_length = 2;
  endtask

  task automatic make_packet();
    int kind = below(MAC, 100);
    int terminal = below(MAC, 64);

    // Every context is written before the first descriptor. An unwritten
    // word is unknown in the four-state simulator, and release 1.6's burst
    // control keeps its write-back data on an unknown change flag where 1.7's
    // gated register takes the unknown word, which is no difference in silicon.
    if (contexts_written < 64) begin
      packet[0] = header(4, 2, {18'd0, 6'(contexts_written)});
      packet[1] = draw(MAC);
      packet[2] = draw(MAC);
      packet_length = 3;
      contexts_written++;
      return;
    end
    if (phase == QUIET && poll_wait == 0 && !poll_sent && status_outstanding == 0 && core_cycle >= status_ignore_until) begin
      packet[0] = header(3, 0, 24'h000005);
      packet_length = 1;
      poll_sent = 1'b1;
      status_fresh = 1'b0;
      return;
    end
    if (phase == SETTINGS && settings_left > 0) begin
      make_settings_write();
      settings_left--;
      if (settings_left == 0)
        phase = RUN;
      return;
    end
    if (phase == RUN && below(MAC, QUIET_EVERY) == 0) begin
      phase = QUIET;
      poll_wait = 0;
      poll_sent = 1'b0;
    end

    if (kind < 22 && phase == RUN && bursts.size() < BURSTS_AHEAD) begin
      make_descriptor();
    end else if (kind < 34) begin
      logic [11:0] addr = OTHER_ADDR[below(MAC, 11)];
      logic [31:0] value = draw(MAC);
      if (addr == 12'h001) begin
        value = below(MAC, 8);
        if (value <= 4)
          l_code = value;
      end else if (addr == 12'h004) begin
        value = below(MAC, 8);
      end
      packet[0] = header(2, 1, {12'd0, addr});
      packet[1] = value;
      packet_length = 2;
    end else if (kind < 48) begin
      logic [11:0] addr = chance(MAC, 80) ? (chance(MAC, 30) ? SETTINGS_ADDR[below(MAC, 8)] : OTHER_ADDR[below(MAC, 11)])
                                          : 12'(draw(MAC));
      packet[0] = header(3, 0, {12'd0, addr});
      packet_length = 1;
    end else if (kind < 56) begin
      packet[0] = header(4, 2, {18'd0, 6'(terminal)});
      packet[1] = draw(MAC);
      packet[2] = draw(MAC);
      packet_length = 3;
    end else if (kind < 64) begin
      packet[0] = header(5, 0, {18'd0, 6'(terminal)});
      packet_length = 1;
    end else if (kind < 74) begin
      last_seed_write = {6'(between(MAC, MAC_TERMINALS, 63)), 4'(draw(MAC))};
      packet[0] = header(6, 1, {14'd0, last_seed_write});
      packet[1] = draw(MAC);
      packet_length = 2;
    end else if (kind < 84) begin
      packet[0] = header(7, 0, {14'd0, 10'(draw(MAC))});
      packet_length = 1;
    end else if (kind < 90) begin
      // unknown opcode, or a known one with the wrong length
      int opcode = chance(MAC, 50) ? (chance(MAC, 20) ? 0 : between(MAC, 8, 15)) : between(MAC, 1, 7);
      int length = below(MAC, 4);
      if (opcode >= 1 && opcode <= 7 && length == (opcode == 4 ? 2 : opcode % 2 == 0 || opcode == 1 ? 1 : 0))
        length = length + 1;
      packet[0] = header(opcode, length, 24'(draw(MAC)));
      for (int k = 1; k <= length; k++)
        packet[k] = draw(MAC);
      packet_length = 1 + length;
      packets_bad++;
    end else begin
      // a read of the counters, which clears and resets move
      packet[0] = header(3, 0, chance(MAC, 50) ? 24'h000006 : 24'h000008);
      packet_length = 1;
    end
  endtask

  always @(posedge clk_fab) begin
    if (north_cut) begin
      north_cut = 1'b0;
      if (packet_position > 0 && packet_position < packet_length) begin
        packets_cut++;
        resets_mid_packet++;
      end
      packet_position = 0;
      packet_length = 0;
      poll_sent = 1'b0;
      status_outstanding = 0;
      status_ignore_until = core_cycle + 400;
      if (core_cleared) begin
        // a clk_core reset empties the descriptor queue, so settings may follow
        core_cleared = 1'b0;
        l_code = 4;
        phase = SETTINGS;
        settings_left = between(MAC, 1, 8);
        settings_phases++;
      end
    end else if (mac_in_valid && mac_in_ready) begin
      if (packet_position == 0)
        packets_sent[packet[0][31:28]]++;
      if (packet_position == 0 && packet[0] == 32'h3000_0005)
        status_outstanding++;
      packet_position++;
      if (packet_position == packet_length && packet[0][31:24] == 8'h11) begin
        described.descriptor_cycle = core_cycle;
        bursts.push_back(described);
        bursts_sent++;
      end
    end

    if (phase == QUIET) begin
      if (poll_wait > 0)
        poll_wait--;
      if (status_fresh) begin
        status_fresh = 1'b0;
        poll_sent = 1'b0;
        if (status_value[2:0] == 3'd0 && status_value[6:4] == 3'd0) begin
          phase = SETTINGS;
          settings_left = between(MAC, 1, 8);
          settings_phases++;
        end else begin
          poll_wait = POLL_WAIT;
        end
      end
    end

    if (packet_position == packet_length && !stopping && chance(MAC, 30)) begin
      make_packet();
      packet_position = 0;
    end

    if (packet_position < packet_length && ((mac_in_valid && !mac_in_ready) || chance(MAC, 70))) begin
      mac_in_valid <= 1'b1;
      mac_in_data <= packet[packet_position];
    end else begin
      mac_in_valid <= 1'b0;
      mac_in_data <= '0;
    end
  end

  // MAC EGRESS
  int          egress_position = 0;
  logic [31:0] egress_header;
  int          ready_mode_left = 0;
  int          ready_percent = 100;

  always @(posedge clk_fab) begin
    if (mac_out_valid && mac_out_ready) begin
      if (egress_position == 0) begin
        egress_header = mac_out_data;
        egress_packets[mac_out_data[31:28]]++;
        if (mac_out_data[31:28] == 4'd8)
          report_status[mac_out_data[17:16]]++;
        if (mac_out_data[31:28] == 4'd9)
          error_code[mac_out_data[19:16]]++;
      end else if (egress_header[31:28] == 4'd3 && egress_header[11:0] == 12'h005 && core_cycle >= status_ignore_until) begin
        // only the answer to the last STATUS read sent counts
        if (status_outstanding > 0)
          status_outstanding--;
        if (status_outstanding == 0 && poll_sent) begin
          status_value = mac_out_data;
          status_fresh = 1'b1;
        end
      end
      egress_position = egress_position == int'(egress_header[27:24]) ? 0 : egress_position + 1;
    end

    if (ready_mode_left == 0) begin
      ready_mode_left = between(EGRESS, 20, 2000);
      case (below(EGRESS, 10))
        0:       ready_percent = 0;
        1, 2:    ready_percent = between(EGRESS, 10, 60);
        default: ready_percent = 100;
      endcase
      if (ready_percent == 0)
        ready_mode_left = between(EGRESS, 20, 400);
    end
    ready_mode_left--;
    mac_out_ready <= chance(EGRESS, ready_percent);
  end

  always @(negedge rst_fab_n)
    egress_position = 0;

  // SOUTH
  // Seed beats are taken in stretches of random readiness. Write-backs go to
  // random words, and now and then to the word of the last MAC seed write, so
  // that the two meet.
  int seed_mode_left = 0;
  int seed_percent = 100;

  always @(posedge clk_core) begin
    if (eq_seed_valid && eq_seed_ready)
      beats_taken++;
    if (fft_valid)
      east_samples++;
    if (fft_sof)
      sof_seen++;

    if (seed_mode_left == 0) begin
      seed_mode_left = between(SOUTH, 50, 3000);
      case (below(SOUTH, 10))
        0:       seed_percent = 0;
        1, 2:    seed_percent = between(SOUTH, 10, 60);
        default: seed_percent = 100;
      endcase
    end
    seed_mode_left--;
    eq_seed_ready <= chance(SOUTH, seed_percent);

    if (eq_wb_valid && eq_wb_ready) begin
      write_backs++;
      if (eq_wb_addr == last_seed_write)
        write_backs_met++;
    end
    if (!(eq_wb_valid && !eq_wb_ready)) begin
      if (!stopping && chance(SOUTH, 4)) begin
        eq_wb_valid <= 1'b1;
        eq_wb_addr <= chance(SOUTH, 15) ? last_seed_write : 10'(draw(SOUTH));
        eq_wb_data <= draw(SOUTH);
      end else begin
        eq_wb_valid <= 1'b0;
      end
    end
  end

  // RESETS
  // A reset falls at a random time, at least EDGE_GAP_PS from every edge of
  // either clock, and lasts the minimum of 30 ns or longer.
  function automatic longint clear_of_edges(longint at);
    longint core_phase;
    longint fab_phase;
    for (int tries = 0; tries < 100; tries++) begin
      core_phase = at % core_half_ps;
      fab_phase = (at - longint'(FAB_PHASE_NS * 1000.0)) % 5000;
      if (fab_phase < 0)
        fab_phase += 5000;
      if (core_phase >= EDGE_GAP_PS && core_phase <= core_half_ps - EDGE_GAP_PS &&
          fab_phase >= EDGE_GAP_PS && fab_phase <= 5000 - EDGE_GAP_PS)
        return at;
      at += 7;
    end
    $fatal(1, "lockstep_tb: no time clear of the clock edges near %0d ps", at);
  endfunction

  always @(negedge rst_fab_n or negedge rst_core_n) begin
    north_cut = 1'b1;
    if (!rst_core_n)
      core_cleared = 1'b1;
  end

  initial begin
    longint now_ps;
    longint start_ps;
    longint end_ps;
    int kind;
    int length_ps;

    // first reset, as in the bench: both fall ahead of the first edge
    #1;
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    #(4 * FAB_PERIOD_NS);
    @(negedge clk_fab);
    rst_fab_n = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    wait (contexts_written == 64);
    repeat (CONTEXT_SETTLE)
      @(posedge clk_core);

    forever begin
      repeat (between(RESETS, RESET_EVERY / 4, 2 * RESET_EVERY))
        @(posedge clk_core);
      if (stopping)
        break;
      kind = between(RESETS, 1, 3);
      length_ps = chance(RESETS, 50) ? RESET_MIN_PS : between(RESETS, RESET_MIN_PS, RESET_MAX_PS);
      now_ps = longint'($realtime * 1000.0);
      start_ps = clear_of_edges(now_ps + between(RESETS, 100, 20000));
      end_ps = clear_of_edges(start_ps + length_ps);
      #((start_ps - now_ps) / 1000.0);
      if (kind != 2)
        rst_core_n = 1'b0;
      if (kind != 1)
        rst_fab_n = 1'b0;
      #((end_ps - start_ps) / 1000.0);
      rst_core_n = 1'b1;
      rst_fab_n = 1'b1;
      resets[kind]++;
      if (length_ps == RESET_MIN_PS)
        resets_minimum++;
    end
  end

  // MAIN
  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cycles=%d", run_cycles))
      run_cycles = 200000;
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 6.25;
    core_half_ps = int'(core_period_ns * 500.0);
    for (int stream = 0; stream < STREAMS; stream++) begin
      random_state[stream] = 32'h9e37_79b9 ^ (seed * 32'h0101_0101) ^ (stream << 20);
      for (int k = 0; k < 16; k++)
        void'(draw(stream_t'(stream)));
    end
    settings_left = between(MAC, 2, 8);
    $display("lockstep run: seed %0d, %0d clk_core cycles at %0.3f ns", seed, run_cycles, core_period_ns);

    wait (core_cycle >= run_cycles);
    stopping = 1'b1;
    repeat (2000)
      @(posedge clk_core);

    $display("lockstep run: packets sent by opcode 1 to 7: %0d %0d %0d %0d %0d %0d %0d, %0d bad, %0d cut by a reset",
             packets_sent[1], packets_sent[2], packets_sent[3], packets_sent[4], packets_sent[5],
             packets_sent[6], packets_sent[7], packets_bad, packets_cut);
    $display("lockstep run: %0d bursts, reports %0d confirmed, %0d missed, %0d cancelled, errors %0d code 1, %0d code 3, %0d code 4, %0d code 5",
             bursts_sent, report_status[0], report_status[1], report_status[2],
             error_code[1], error_code[3], error_code[4], error_code[5]);
    $display("lockstep run: responses %0d cfg, %0d ctx, %0d seed; %0d east samples, %0d with fft_sof; %0d seed beats; %0d write-backs, %0d to the last MAC seed word",
             egress_packets[3], egress_packets[5], egress_packets[7], east_samples, sof_seen, beats_taken,
             write_backs, write_backs_met);
    $display("lockstep run: resets %0d rst_core_n, %0d rst_fab_n, %0d both, %0d of minimum length, %0d cutting a packet; %0d settings phases",
             resets[1], resets[2], resets[3], resets_minimum, resets_mid_packet, settings_phases);
    $finish;
  end

endmodule
