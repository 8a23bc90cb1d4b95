`timescale 1ns/1ps
module tap_regs_tb #(
  parameter int TAPS = 48
);

  localparam realtime CORE_PERIOD   = 6.25;
  localparam realtime FAB_PERIOD    = 10.0;
  localparam realtime FAB_FIRST     = 3.333;   // clk_fab rising edges never meet those of clk_core
  localparam realtime PULSE         = 50.0;    // at least 30 ns
  localparam realtime PULSE_OFFSET  = 2.0;     // reset edges away from both clocks
  localparam realtime WATCHDOG      = 200.0e3; // about ten times a whole run
  localparam int      WAIT_LIMIT    = 1000;    // clk_fab edges for a word to be taken or a response to come
  localparam int      QUIET         = 200;     // clk_fab edges with no packet at the end
  localparam int      RANDOM_WORDS  = 4;
  localparam int      REGISTERS     = 6;
  localparam logic [11:0] FIRST_ADDRESS = 12'h010;

  // Tap register bits that exist at this TAPS.
  localparam logic [63:0] TAP_BITS = (64'd1 << TAPS) - 64'd1;
  localparam logic [31:0] LO_MASK  = TAP_BITS[31:0];
  localparam logic [31:0] HI_MASK  = TAP_BITS[63:32];

  // PORTS
  logic         clk_core = 1'b0;
  logic         clk_fab = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_fab_n = 1'b0;
  logic         fft_valid;
  logic [13:0]  fft_i;
  logic [13:0]  fft_q;
  logic         fft_sof;
  logic [15:0]  fft_timing;
  logic [15:0]  fft_tag;
  logic         eq_seed_valid;
  logic [127:0] eq_seed_data;
  logic [1:0]   eq_seed_beat;
  logic [15:0]  eq_seed_tag;
  logic         eq_wb_ready;
  logic         mac_in_valid = 1'b0;
  logic         mac_in_ready;
  logic [31:0]  mac_in_data = '0;
  logic         mac_out_valid;
  logic         mac_out_ready = 1'b1;
  logic [31:0]  mac_out_data;
  logic [7:0]   scan_out;

  bsync #(.MF_TAPS(TAPS)) dut (
    .dec_valid     (1'b0),
    .dec_i         (10'd0),
    .dec_q         (10'd0),
    .fft_valid     (fft_valid),
    .fft_i         (fft_i),
    .fft_q         (fft_q),
    .fft_sof       (fft_sof),
    .fft_timing    (fft_timing),
    .fft_tag       (fft_tag),
    .eq_seed_valid (eq_seed_valid),
    .eq_seed_ready (1'b1),
    .eq_seed_data  (eq_seed_data),
    .eq_seed_beat  (eq_seed_beat),
    .eq_seed_tag   (eq_seed_tag),
    .eq_wb_valid   (1'b0),
    .eq_wb_ready   (eq_wb_ready),
    .eq_wb_addr    (10'd0),
    .eq_wb_data    (32'd0),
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
  initial begin
    #(CORE_PERIOD / 2);
    forever begin
      clk_core = 1'b1;
      #(CORE_PERIOD / 2);
      clk_core = 1'b0;
      #(CORE_PERIOD / 2);
    end
  end

  initial begin
    #(FAB_FIRST);
    forever begin
      clk_fab = 1'b1;
      #(FAB_PERIOD / 2);
      clk_fab = 1'b0;
      #(FAB_PERIOD / 2);
    end
  end

  // REGISTERS
  function automatic string register_name(int index);
    case (index)
      0: return "MF_SIGN_I_LO";
      1: return "MF_SIGN_I_HI";
      2: return "MF_SIGN_Q_LO";
      3: return "MF_SIGN_Q_HI";
      4: return "MF_ENABLE_LO";
      5: return "MF_ENABLE_HI";
      default: return "unknown";
    endcase
  endfunction

  function automatic logic [11:0] register_address(int index);
    return FIRST_ADDRESS + 12'(index);
  endfunction

  function automatic logic [31:0] register_mask(int index);
    return index % 2 == 0 ? LO_MASK : HI_MASK;
  endfunction

  function automatic logic [31:0] reset_value(int index);
    return index >= 4 ? register_mask(index) : 32'd0;
  endfunction

  logic [31:0] expected [REGISTERS];

  function automatic void expect_reset();
    for (int r = 0; r < REGISTERS; r++)
      expected[r] = reset_value(r);
  endfunction

  // RESULTS
  string phase = "start";
  int    passed = 0;
  int    failed = 0;
  int    error_reports = 0;
  int    other_packets = 0;
  bit    finishing = 1'b0;

  function automatic void check(bit ok, string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s: %s", phase, what);
    end
  endfunction

  task automatic finish_run(string reason);
    if (finishing)
      return;
    finishing = 1'b1;
    if (reason != "")
      check(1'b0, reason);
    $display("summary TAPS %0d: %0d error reports, %0d other packets, %0.0f ns", TAPS, error_reports, other_packets, $realtime);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("TAP REGS PASS");
      $finish;
    end else begin
      $display("TAP REGS FAIL");
      $fatal(1, "tap register checks failed at TAPS %0d", TAPS);
    end
  endtask

  initial begin
    #(WATCHDOG);
    finish_run("watchdog expired");
  end

  // EGRESS
  // Every packet is taken whole and queued for the reads. An error report or
  // any other packet fails on arrival.
  //
  // The north ports are driven and sampled at the falling edge of clk_fab.
  // In a Verilator run with mac_in driven from a task in the time step of
  // the rising edge, mac_in_valid reached the valid flop of the input skid
  // buffer at that same edge but not its gated data register, and the first
  // word was lost. mac_out_ready stays high, so a word seen here is taken
  // at the next rising edge.
  logic [31:0] out_packet [0:15];
  int          out_words = 0;
  logic [31:0] response_headers [$];
  logic [31:0] response_values [$];

  always @(negedge clk_fab) begin
    if (mac_out_valid && mac_out_ready) begin
      out_packet[out_words] = mac_out_data;
      out_words++;
      if (out_words == 1 + int'(out_packet[0][27:24])) begin
        out_words = 0;
        case (out_packet[0][31:28])
          4'd3: begin
            response_headers.push_back(out_packet[0]);
            response_values.push_back(out_packet[0][27:24] == 4'd1 ? out_packet[1] : 32'hx);
          end
          4'd9: begin
            error_reports++;
            check(1'b0, $sformatf("error report %h, code %0d", out_packet[0], out_packet[0][19:16]));
          end
          default: begin
            other_packets++;
            check(1'b0, $sformatf("unexpected packet %h", out_packet[0]));
          end
        endcase
      end
    end
  end

  // INGRESS
  // Each word is presented at a falling edge and taken at the next rising
  // edge with mac_in_ready high. Valid stays up between words, so a packet
  // or a run of packets ends with end_words.
  task automatic send_word(logic [31:0] word);
    int edges;
    @(negedge clk_fab);
    mac_in_valid = 1'b1;
    mac_in_data = word;
    edges = 0;
    while (!mac_in_ready) begin
      @(negedge clk_fab);
      edges++;
      if (edges > WAIT_LIMIT) begin
        finish_run($sformatf("mac_in_ready low for %0d clk_fab edges with word %h", WAIT_LIMIT, word));
        return;
      end
    end
    @(posedge clk_fab);
  endtask

  task automatic end_words();
    @(negedge clk_fab);
    mac_in_valid = 1'b0;
    mac_in_data = '0;
  endtask

  task automatic write_register(int index, logic [31:0] value);
    send_word(32'h2100_0000 | 32'(register_address(index)));
    send_word(value);
    end_words();
    expected[index] = value & register_mask(index);
  endtask

  // Reads go out back to back and their responses are compared in order.
  task automatic check_all(string after);
    logic [31:0] header;
    logic [31:0] value;
    int          edges;
    for (int r = 0; r < REGISTERS; r++)
      send_word(32'h3000_0000 | 32'(register_address(r)));
    end_words();
    for (int r = 0; r < REGISTERS; r++) begin
      edges = 0;
      while (response_headers.size() == 0) begin
        @(negedge clk_fab);
        edges++;
        if (edges > WAIT_LIMIT) begin
          finish_run($sformatf("%s read after %s: no response in %0d clk_fab edges", register_name(r), after, WAIT_LIMIT));
          return;
        end
      end
      header = response_headers.pop_front();
      value = response_values.pop_front();
      check(header === (32'h3100_0000 | 32'(register_address(r))),
            $sformatf("%s read after %s answered by header %h", register_name(r), after, header));
      check(value === expected[r],
            $sformatf("%s read %h after %s, expected %h", register_name(r), value, after, expected[r]));
    end
  endtask

  // RESETS
  // The pins fall and rise between clock edges. Both clocks run throughout,
  // and the first word goes out once mac_in_ready has risen.
  task automatic pulse_reset(bit core, bit fab);
    @(posedge clk_fab);
    #(PULSE_OFFSET);
    if (core)
      rst_core_n = 1'b0;
    if (fab)
      rst_fab_n = 1'b0;
    #(PULSE);
    rst_core_n = 1'b1;
    rst_fab_n = 1'b1;
    wait_ready();
  endtask

  task automatic wait_ready();
    int edges;
    edges = 0;
    do begin
      @(negedge clk_fab);
      edges++;
      if (edges > WAIT_LIMIT) begin
        finish_run("mac_in_ready stays low after the reset");
        return;
      end
    end while (!mac_in_ready);
  endtask

  // RANDOM WORDS
  logic [31:0] random_state = 32'h1;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // SEQUENCE
  initial begin
    int seed;
    logic [31:0] patterns [$];

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'(seed) ^ 32'h5eed_0001;
    $display("tap_regs_tb: TAPS %0d, seed %0d, masks %h %h", TAPS, seed, LO_MASK, HI_MASK);

    // Both resets from time zero
    #(PULSE + PULSE_OFFSET);
    rst_core_n = 1'b1;
    rst_fab_n = 1'b1;
    wait_ready();

    phase = "reset";
    expect_reset();
    check_all("both resets");

    // Write and read back
    phase = "patterns";
    for (int r = 0; r < REGISTERS; r++) begin
      patterns = '{32'hffff_ffff, 32'h0000_0000, 32'haaaa_aaaa, 32'h5555_5555};
      for (int k = 0; k < RANDOM_WORDS; k++)
        patterns.push_back(next_random());
      foreach (patterns[k]) begin
        write_register(r, patterns[k]);
        check_all($sformatf("write %h to %s", patterns[k], register_name(r)));
      end
    end

    // rst_fab_n alone keeps the registers
    phase = "fab reset";
    for (int r = 0; r < REGISTERS; r++)
      write_register(r, next_random() | ~register_mask(r));
    check_all("writes before rst_fab_n");
    pulse_reset(1'b0, 1'b1);
    check_all("rst_fab_n alone");

    // rst_core_n alone clears them
    phase = "core reset";
    pulse_reset(1'b1, 1'b0);
    expect_reset();
    check_all("rst_core_n alone");
    for (int r = 0; r < REGISTERS; r++)
      write_register(r, next_random());
    check_all("writes after rst_core_n");

    // Both resets again
    phase = "both resets";
    pulse_reset(1'b1, 1'b1);
    expect_reset();
    check_all("both resets");

    // No packet may follow
    phase = "end";
    repeat (QUIET) @(negedge clk_fab);
    check(out_words == 0 && response_headers.size() == 0 && !mac_out_valid,
          $sformatf("%0d responses and %0d words of a packet left over", response_headers.size(), out_words));
    check(error_reports == 0, $sformatf("%0d error reports in the run", error_reports));
    finish_run("");
  end

endmodule
