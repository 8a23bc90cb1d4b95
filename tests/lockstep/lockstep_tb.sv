`timescale 1ns/1ps

module lockstep_tb;

  // TIMING
  localparam real FAB_PERIOD_NS  = 10.0;
  localparam int  FAB_PERIOD_PS  = 10000;
  localparam int  PHASES         = 8;          // clk_fab phases over a clk_core period
  localparam int  RESET_MIN_PS   = 30000;      // three clk_fab cycles
  localparam int  RESET_MAX_PS   = 600000;
  localparam int  EDGE_GAP_PS    = 20;         // no reset edge comes closer to a clock edge

  // TRAFFIC
  localparam int  ARM_LEAD       = 40;         // clk_core cycles from a descriptor to its preamble
  localparam int  RESET_EVERY    = 10000;      // mean clk_core cycles between resets
  localparam int  QUIET_EVERY    = 150;        // one packet in this many starts a quiet phase
  localparam int  POLL_WAIT      = 300;        // clk_fab cycles between STATUS reads
  localparam int  BURSTS_AHEAD   = 6;
  localparam int  MAC_TERMINALS  = 48;         // bursts use terminals below, MAC seed writes the rest
  localparam int  CONTEXT_SETTLE = 400;        // clk_core cycles for the last context write to land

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
  int  phase_index = 0;                      // clk_fab starts (phase_index + 1/2) / PHASES of a clk_core period in
  bit  sweep = 1'b0;
  bit  no_resets = 1'b0;                 // random traffic with no reset after the first
  int  core_period_ps;
  int  core_half_ps;
  int  fab_phase_ps;
  bit  configured = 1'b0;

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

  // ACCESS AFTER RESET
  // From a reset on, a MAC word is offered and held until it is taken, so it
  // meets the first clk_fab edge after the north side's release. After a
  // clk_core reset a write-back is held the same way, with eq_seed_ready high.
  bit  mac_offer_held = 1'b0;
  bit  south_offer_held = 1'b0;
  int  reset_kind = 3;                       // 1 rst_core_n, 2 rst_fab_n, 3 both
  int  north_up_edges = 0;                   // edges since release 1.6's north side left reset
  int  core_up_edges = 0;
  int  words_first [4];                      // offered at the first edge after the release
  int  write_backs_first [4];
  int  seed_ready_first [4];
  int  word_taken_at [4][2];                 // edge of the take after the release, least and most
  int  write_back_taken_at [4][2];

  task automatic note_taken(ref int taken_at [4][2], input int kind, input int at);
    if (taken_at[kind][1] == 0 || at < taken_at[kind][0])
      taken_at[kind][0] = at;
    if (at > taken_at[kind][1])
      taken_at[kind][1] = at;
  endtask

  // CLOCKS
  initial begin
    wait (configured);
    #(core_period_ns / 2.0);
    forever begin
      clk_core = 1'b1;
      #(core_period_ns / 2.0);
      clk_core = 1'b0;
      #(core_period_ns / 2.0);
    end
  end

  initial begin
    wait (configured);
    #(fab_phase_ps / 1000.0);
    forever begin
      clk_fab = 1'b1;
      #(FAB_PERIOD_NS / 2.0);
      clk_fab = 1'b0;
      #(FAB_PERIOD_NS / 2.0);
    end
  end

  int fab_cycle = 0;                         // counted by the MAC process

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

    packet_position = 0;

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
    fab_cycle++;
    north_up_edges = dut.u_release.north_fab_rst_n === 1'b1 ? north_up_edges + 1 : 0;
    if (mac_offer_held && north_up_edges == 1) begin
      if (mac_in_valid !== 1'b1)
        $fatal(1, "lockstep_tb: no MAC word offered at the first clk_fab edge after the release (%0.3f ns)", $realtime);
      words_first[reset_kind]++;
    end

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
      marked_offer = 1'b0;
      if (core_cleared) begin
        // a clk_core reset empties the descriptor queue, so settings may follow
        core_cleared = 1'b0;
        l_code = 4;
        phase = SETTINGS;
        settings_left = between(MAC, 1, 8);
        settings_phases++;
      end
      if (!stopping) begin
        make_packet();
        mac_offer_held = 1'b1;
      end
    end else if (mac_in_valid && mac_in_ready) begin
      if (mac_offer_held) begin
        mac_offer_held = 1'b0;
        note_taken(word_taken_at, reset_kind, north_up_edges);
      end
      if (marked_offer) begin
        marked_offer = 1'b0;
        seen[TAKE] = now_ps();
      end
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

    if (packet_position == packet_length && marked_edge > 0 && fab_cycle >= marked_edge) begin
      packet[0] = marked_header;
      packet_length = 1;
      packet_position = 0;
      marked_edge = 0;
      marked_offer = 1'b1;
    end else if (packet_position == packet_length && !stopping && !north_hold && chance(MAC, 30)) begin
      make_packet();
    end

    if (packet_position < packet_length
        && ((mac_in_valid && !mac_in_ready) || mac_offer_held || marked_offer || chance(MAC, 70))) begin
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
      if (egress_position == 0 && mac_out_data == marked_answer && seen[FRAME] >= 0)
        answer_words = 1;
      else if (answer_words > 0 && ++answer_words == 3)
        seen[OUT] = now_ps();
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
    mac_out_ready <= egress_steady || chance(EGRESS, ready_percent);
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
    core_up_edges = dut.u_release.core_rst_n === 1'b1 ? core_up_edges + 1 : 0;
    if (south_offer_held && core_up_edges == 1) begin
      if (eq_wb_valid !== 1'b1 || eq_seed_ready !== 1'b1)
        $fatal(1, "lockstep_tb: no write-back or no seed-ready at the first clk_core edge after the release (%0.3f ns)", $realtime);
      write_backs_first[reset_kind]++;
      seed_ready_first[reset_kind]++;
    end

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

    if (eq_wb_valid && eq_wb_ready) begin
      write_backs++;
      if (eq_wb_addr == last_seed_write)
        write_backs_met++;
      if (south_offer_held) begin
        south_offer_held = 1'b0;
        note_taken(write_back_taken_at, reset_kind, core_up_edges);
      end
    end
    eq_seed_ready <= south_offer_held || chance(SOUTH, seed_percent);
    if (!(eq_wb_valid && !eq_wb_ready)) begin
      if (!stopping && (south_offer_held || chance(SOUTH, 4))) begin
        eq_wb_valid <= 1'b1;
        eq_wb_addr <= chance(SOUTH, 15) ? last_seed_write : 10'(draw(SOUTH));
        eq_wb_data <= draw(SOUTH);
      end else begin
        eq_wb_valid <= 1'b0;
      end
    end
  end

  always @(negedge rst_core_n)
    south_offer_held = !stopping;

  // RESETS
  // A reset falls at a random time, at least EDGE_GAP_PS from every edge of
  // either clock, and lasts the minimum of 30 ns or longer.
  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  function automatic bit clear_at(longint at);
    longint core_phase = at % core_half_ps;
    longint fab_phase = (at - fab_phase_ps) % 5000;
    if (fab_phase < 0)
      fab_phase += 5000;
    return core_phase >= EDGE_GAP_PS && core_phase <= core_half_ps - EDGE_GAP_PS &&
           fab_phase >= EDGE_GAP_PS && fab_phase <= 5000 - EDGE_GAP_PS;
  endfunction

  function automatic longint clear_of_edges(longint at);
    for (int tries = 0; tries < 100; tries++) begin
      if (clear_at(at))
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

  task automatic pulse_reset(int kind, longint start_ps, int length_ps);
    longint end_ps = clear_of_edges(start_ps + length_ps);
    #((start_ps - now_ps()) / 1000.0);
    reset_kind = kind;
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
  endtask

  // RESET SWEEP
  // A case stops the MAC after some traffic, waits until nothing is in flight
  // on the north side and no burst is scheduled, and sends a context read
  // twice, a whole number of common periods of the two clocks apart. The first
  // pass times the crossings, and a reset of minimum length cuts the second
  // inside the chosen cycle.
  typedef enum int {TAKE, PUSH, POP, FRAME, OUT, EVENTS} event_t;

  localparam int    SWEEP_TRAFFIC_MIN = 200;        // clk_core cycles of traffic ahead of a case
  localparam int    SWEEP_TRAFFIC_MAX = 2000;
  localparam int    SWEEP_QUIET       = 16;         // clk_core cycles with nothing in flight
  localparam int    SWEEP_WAIT        = 200000;     // clk_core cycles to reach a state
  localparam int    SWEEP_REDO        = 8;
  localparam int    MAX_OFFSETS       = 40;
  localparam string RESET_NAME [4]    = '{"", "rst_core_n", "rst_fab_n", "both"};
  localparam string CROSSING_NAME [2] = '{"packet", "report"};
  localparam string CLOCK_NAME [2]    = '{"clk_fab", "clk_core"};

  bit          north_hold = 1'b0;                   // the MAC starts no packet of its own
  bit          egress_steady = 1'b0;                // mac_out_ready held high
  bit          sweep_done = 1'b0;
  int          marked_edge = 0;                     // clk_fab edge that offers the marked packet
  bit          marked_offer = 1'b0;
  logic [31:0] marked_header = '1;
  logic [31:0] marked_answer = '1;
  longint      seen [EVENTS] = '{-1, -1, -1, -1, -1};
  int          answer_words = 0;
  longint      common_ps;                           // the edges of both clocks repeat with this period
  longint      replay_ps;                           // between the two passes, a whole number of those
  int          sweep_cases [4][2][2][MAX_OFFSETS];  // kind, crossing, clock, offset
  int          sweep_cycles [4][2][2];
  int          sweep_total = 0;
  int          sweep_redone = 0;
  int          sweep_no_room = 0;

  always @(posedge clk_fab)
    if (dut.u_release.u_ingress_fifo.wr_push === 1'b1 && dut.u_release.u_ingress_fifo.wr_data === marked_header
        && seen[PUSH] < 0)
      seen[PUSH] = now_ps();

  always @(posedge clk_core) begin
    if (dut.u_release.ing_rd_valid === 1'b1 && dut.u_release.ing_rd_ready === 1'b1
        && dut.u_release.ing_rd_data === marked_header && seen[POP] < 0)
      seen[POP] = now_ps();
    if (dut.u_release.egr_wr_valid === 1'b1 && dut.u_release.egr_wr_ready === 1'b1
        && dut.u_release.egr_wr_data === marked_answer && seen[POP] >= 0 && seen[FRAME] < 0)
      seen[FRAME] = now_ps();
  end

  function automatic bit north_quiet();
    return packet_position == packet_length && !mac_in_valid && !mac_out_valid && !marked_offer
        && !mac_offer_held && !south_offer_held
        && dut.u_release.status_queued == 3'd0 && dut.u_release.status_armed === 1'b0
        && dut.u_release.status_tracking === 1'b0 && dut.u_release.status_confirmed === 1'b0
        && dut.u_release.u_ingress_fifo.wr_ptr_q === dut.u_release.u_ingress_fifo.rd_ptr_q
        && dut.u_release.u_egress_fifo.wr_ptr_q === dut.u_release.u_egress_fifo.rd_ptr_q
        && dut.u_release.u_mac_if.in_valid === 1'b0
        && dut.u_release.u_mac_if.u_parser.state_q == 0
        && dut.u_release.u_report.count_q === 3'd0 && dut.u_release.u_report.active_q === 1'b0
        && dut.u_release.u_mac_if.u_egress_buffer.sending_q === 1'b0
        && dut.u_release.u_mac_if.u_egress_buffer.load_index_q === 2'd0;
  endfunction

  task automatic wait_quiet();
    int quiet = 0;
    int waited = 0;
    while (quiet < SWEEP_QUIET) begin
      @(posedge clk_core);
      quiet = north_quiet() ? quiet + 1 : 0;
      if (++waited > SWEEP_WAIT)
        $fatal(1, "lockstep_tb: the north side is still busy after %0d clk_core cycles", SWEEP_WAIT);
    end
  endtask

  // Clock 0 is clk_fab, 1 clk_core.
  function automatic longint edge_time(int clock, longint index);
    return clock == 0 ? fab_phase_ps + index * FAB_PERIOD_PS : core_half_ps + index * core_period_ps;
  endfunction

  function automatic longint edge_before(int clock, longint at);
    return clock == 0 ? (at - fab_phase_ps) / FAB_PERIOD_PS : (at - core_half_ps) / core_period_ps;
  endfunction

  function automatic int crossing_cycles(int clock, longint from_ps, longint to_ps);
    return int'(edge_before(clock, to_ps - 1) - edge_before(clock, from_ps) + 1);
  endfunction

  // The reset falls (phase_index + 1/2) / PHASES into the part of the cycle
  // that lies in the crossing, or the nearest time clear of both clocks'
  // edges, so the runs of one period move it through the cycle.
  function automatic longint assertion_time(int clock, longint from_ps, longint to_ps, int offset);
    longint cycle_start = edge_time(clock, edge_before(clock, from_ps) + offset);
    longint period = clock == 0 ? FAB_PERIOD_PS : core_period_ps;
    longint low = cycle_start > from_ps ? cycle_start : from_ps;
    longint high = cycle_start + period < to_ps ? cycle_start + period : to_ps;
    longint at = low + (high - low) * (2 * phase_index + 1) / (2 * PHASES);
    for (longint step = 0; step < high - low; step++) begin
      if (at + step < high && clear_at(at + step))
        return at + step;
      if (at - step > low && clear_at(at - step))
        return at - step;
    end
    return -1;
  endfunction

  task automatic marked_pass(int at_edge, output longint times [EVENTS]);
    int waited = 0;
    foreach (seen[e])
      seen[e] = -1;
    answer_words = 0;
    marked_edge = at_edge;
    while (seen[OUT] < 0 && waited < SWEEP_WAIT) begin
      @(posedge clk_core);
      waited++;
    end
    times = seen;
  endtask

  // One case: returns the cycles of the crossing in the clock, as measured.
  task automatic sweep_case(int kind, int crossing, int clock, int offset, output int cycles);
    longint measured [EVENTS];
    longint from_ps;
    longint to_ps;
    longint at_ps;
    int     start_edge;
    int     common_edges = int'(common_ps / FAB_PERIOD_PS);
    int     replay_edges = int'(replay_ps / FAB_PERIOD_PS);
    int     terminal;
    bit     redo;

    for (int attempt = 0; attempt <= SWEEP_REDO; attempt++) begin
      north_hold = 1'b0;
      egress_steady = 1'b0;
      repeat (between(RESETS, SWEEP_TRAFFIC_MIN, SWEEP_TRAFFIC_MAX))
        @(posedge clk_core);
      north_hold = 1'b1;
      egress_steady = 1'b1;
      wait_quiet();

      // measuring pass, on the common period of both clocks
      terminal = below(RESETS, 64);
      marked_header = {4'd5, 4'd0, 18'd0, 6'(terminal)};
      marked_answer = {4'd5, 4'd2, 18'd0, 6'(terminal)};
      start_edge = fab_cycle + 4;
      start_edge += (common_edges - start_edge % common_edges) % common_edges;
      marked_pass(start_edge, measured);
      foreach (measured[e])
        if (measured[e] < 0)
          $fatal(1, "lockstep_tb: the marked packet %08h was not answered in the measuring pass", marked_header);
      from_ps = crossing == 0 ? measured[PUSH] : measured[FRAME];
      to_ps = crossing == 0 ? measured[POP] : measured[OUT];
      cycles = crossing_cycles(clock, from_ps, to_ps);
      if (cycles > MAX_OFFSETS)
        $fatal(1, "lockstep_tb: a crossing of %0d cycles", cycles);
      if (offset >= cycles)
        return;
      at_ps = assertion_time(clock, from_ps, to_ps, offset);
      if (at_ps < 0) begin
        sweep_no_room++;
        return;
      end

      // the same pass again, cut by the reset
      wait_quiet();
      if (fab_cycle + 2 >= start_edge + replay_edges)
        $fatal(1, "lockstep_tb: no room for the second pass");
      foreach (seen[e])
        seen[e] = -1;
      answer_words = 0;
      marked_edge = start_edge + replay_edges;
      #((at_ps + replay_ps - now_ps()) / 1000.0);
      redo = 1'b0;
      foreach (measured[e])
        if (measured[e] < at_ps ? seen[e] != measured[e] + replay_ps : seen[e] >= 0)
          redo = 1'b1;
      if (redo) begin
        // something else moved on the north side, so this pass is not the one measured
        sweep_redone++;
        continue;
      end
      pulse_reset(kind, now_ps(), RESET_MIN_PS);
      wait_quiet();
      sweep_cases[kind][crossing][clock][offset]++;
      sweep_total++;
      return;
    end
    $fatal(1, "lockstep_tb: the second pass left the measured crossing %0d times", SWEEP_REDO + 1);
  endtask

  task automatic run_sweep();
    int cycles;
    for (int kind = 1; kind <= 3; kind++)
      for (int crossing = 0; crossing < 2; crossing++)
        for (int clock = 0; clock < 2; clock++) begin
          cycles = 1;
          for (int offset = 0; offset < cycles; offset++) begin
            sweep_case(kind, crossing, clock, offset, cycles);
            if (cycles > sweep_cycles[kind][crossing][clock])
              sweep_cycles[kind][crossing][clock] = cycles;
          end
        end
    north_hold = 1'b0;
    egress_steady = 1'b0;
    sweep_done = 1'b1;
  endtask

  initial begin
    longint now;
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

    if (sweep) begin
      run_sweep();
    end else if (!no_resets) begin
      forever begin
        repeat (between(RESETS, RESET_EVERY / 4, 2 * RESET_EVERY))
          @(posedge clk_core);
        if (stopping)
          break;
        kind = between(RESETS, 1, 3);
        length_ps = chance(RESETS, 50) ? RESET_MIN_PS : between(RESETS, RESET_MIN_PS, RESET_MAX_PS);
        now = now_ps();
        pulse_reset(kind, clear_of_edges(now + between(RESETS, 100, 20000)), length_ps);
      end
    end
  end

  // MAIN
  function automatic int common_period(int a, int b);
    int x = a;
    int y = b;
    while (y != 0) begin
      int r = x % y;
      x = y;
      y = r;
    end
    return a / x * b;
  endfunction

  function automatic string offsets(int kind, int crossing, int clock);
    string text = "";
    for (int offset = 0; offset < sweep_cycles[kind][crossing][clock]; offset++)
      text = {text, offset ? " " : "", $sformatf("%0d", sweep_cases[kind][crossing][clock][offset])};
    return text;
  endfunction

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cycles=%d", run_cycles))
      run_cycles = 200000;
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 6.25;
    if (!$value$plusargs("phase=%d", phase_index))
      phase_index = 0;
    sweep = $test$plusargs("sweep");
    no_resets = $test$plusargs("no_resets");
    core_period_ps = int'(core_period_ns * 1000.0);
    core_half_ps = core_period_ps / 2;
    fab_phase_ps = (2 * phase_index + 1) * core_period_ps / (2 * PHASES);
    common_ps = common_period(FAB_PERIOD_PS, core_period_ps);
    replay_ps = common_ps * ((1200000 + common_ps - 1) / common_ps);
    for (int stream = 0; stream < STREAMS; stream++) begin
      random_state[stream] = 32'h9e37_79b9 ^ (seed * 32'h0101_0101) ^ (stream << 20);
      for (int k = 0; k < 16; k++)
        void'(draw(stream_t'(stream)));
    end
    settings_left = between(MAC, 2, 8);
    configured = 1'b1;
    $display("lockstep run: seed %0d, %0s at %0.3f ns, clk_fab phase %0d of %0d (first edge at %0.3f ns)",
             seed, sweep ? "reset sweep" : $sformatf("%0d clk_core cycles", run_cycles), core_period_ns,
             phase_index, PHASES, fab_phase_ps / 1000.0);

    if (sweep)
      wait (sweep_done);
    else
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
    for (int kind = 1; kind <= 3; kind++)
      $display("lockstep access: after %0s, %0d MAC words at the first clk_fab edge, taken at edge %0d to %0d; %0d write-backs and %0d seed-ready at the first clk_core edge, taken at edge %0d to %0d",
               RESET_NAME[kind], words_first[kind], word_taken_at[kind][0], word_taken_at[kind][1],
               write_backs_first[kind], seed_ready_first[kind], write_back_taken_at[kind][0], write_back_taken_at[kind][1]);
    if (sweep) begin
      for (int kind = 1; kind <= 3; kind++)
        for (int crossing = 0; crossing < 2; crossing++)
          for (int clock = 0; clock < 2; clock++)
            $display("lockstep sweep: %0s in the %0s crossing by %0s cycle: %0d cycles, cases %0s",
                     RESET_NAME[kind], CROSSING_NAME[crossing], CLOCK_NAME[clock],
                     sweep_cycles[kind][crossing][clock], offsets(kind, crossing, clock));
      $display("lockstep sweep: %0d cases, %0d passes redone, %0d cycles without room clear of the edges",
               sweep_total, sweep_redone, sweep_no_room);
    end
    $finish;
  end

endmodule
