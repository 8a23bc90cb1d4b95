`timescale 1ns/1ps

module rules_tb;

  // TIMING
  localparam real CORE_PERIOD_NS = 6.25;
  localparam real FAB_PERIOD_NS  = 10.0;
  localparam real FAB_PHASE_NS   = 3.333;
  localparam real RESET_NS       = 30.0;
  localparam int  SETTLE         = 400;          // clk_core cycles for a packet and its answer
  localparam int  WAIT_LIMIT     = 100000;

  // PACKETS
  localparam logic [31:0] MISS_HEADER  = 32'h1100_2a00;   // descriptor of terminal 42
  localparam logic [31:0] MISS_LENGTHS = 32'h0001_0100;   // window 1, payload 256
  localparam logic [31:0] LONG_LENGTHS = 32'h1000_0100;   // window 4096, payload 256
  localparam logic [11:0] ADDR_MISSED  = 12'h008;
  localparam logic [9:0]  SEED_WORD    = {6'd50, 4'd5};
  localparam logic [31:0] MAC_VALUE    = 32'h1234_5678;
  localparam logic [31:0] WB_VALUE     = 32'h0bad_cafe;

  // PORTS
  logic         clk_core = 1'b0;
  logic         clk_fab = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_fab_n = 1'b0;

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

  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  bsync dut (.*);

  // CLOCKS
  initial begin
    #(CORE_PERIOD_NS / 2.0);
    forever begin
      clk_core = 1'b1;
      #(CORE_PERIOD_NS / 2.0);
      clk_core = 1'b0;
      #(CORE_PERIOD_NS / 2.0);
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

  // WEST
  // Low noise, so that every burst ends missed. No sample is offered while
  // rst_core_n is low: the logic ahead of the SRAMs is unknown for the first
  // two edges of a reset, and in this simulator the delay lines' own check
  // then sees a read and a write of an unknown word.
  always @(posedge clk_core) begin
    dec_valid <= rst_core_n;
    dec_i <= 10'($urandom_range(12) - 6);
    dec_q <= 10'($urandom_range(12) - 6);
  end

  // MAC
  int          responses = 0;
  logic [31:0] answer_header;
  logic [31:0] answer_word;
  int          egress_position = 0;
  logic [31:0] egress_header;

  task automatic send(logic [31:0] words [$]);
    foreach (words[k]) begin
      @(posedge clk_fab);
      mac_in_valid <= 1'b1;
      mac_in_data <= words[k];
      do
        @(posedge clk_fab);
      while (!mac_in_ready);
      mac_in_valid <= 1'b0;
      mac_in_data <= '0;
    end
  endtask

  always @(posedge clk_fab) begin
    if (mac_out_valid && mac_out_ready) begin
      if (egress_position == 0)
        egress_header = mac_out_data;
      if (egress_position == 1 && egress_header[31:28] inside {4'd3, 4'd7}) begin
        answer_header = egress_header;
        answer_word = mac_out_data;
        responses++;
      end
      egress_position = egress_position == int'(egress_header[27:24]) ? 0 : egress_position + 1;
    end
  end

  always @(negedge rst_fab_n)
    egress_position = 0;

  task automatic settle(int cycles = SETTLE);
    repeat (cycles)
      @(posedge clk_core);
  endtask

  task automatic read(logic [31:0] header, output logic [31:0] value);
    int earlier = responses;
    int waited = 0;
    send('{header});
    while (responses == earlier) begin
      @(posedge clk_core);
      if (++waited > WAIT_LIMIT)
        $fatal(1, "rules_tb: no answer to %08h", header);
    end
    value = answer_word;
  endtask

  task automatic read_missed(string when);
    logic [31:0] value;
    read(32'h3000_0000 | 32'(ADDR_MISSED), value);
    $display("rules_tb: MISSED_BURSTS %0d %s", value, when);
  endtask

  task automatic misses(int count);
    repeat (count)
      send('{MISS_HEADER, MISS_LENGTHS});
    settle(2000);
  endtask

  task automatic pulse(bit core, bit fab);
    if (core)
      rst_core_n = 1'b0;
    if (fab)
      rst_fab_n = 1'b0;
    #(RESET_NS);
    rst_core_n = 1'b1;
    rst_fab_n = 1'b1;
    settle(20);
  endtask

  // The fabric reset falls inside the write cycle of the clear, where the
  // clear may be performed or not.
  task automatic clear_cut_by_fab_reset();
    fork
      send('{32'h2100_0000 | 32'(ADDR_MISSED), 32'd0});
      begin
        int waited = 0;
        do begin
          @(posedge clk_core);
          #(CORE_PERIOD_NS / 4.0);
          if (++waited > WAIT_LIMIT)
            $fatal(1, "rules_tb: the clear was not written");
        end while (!(dut.u_release.cfg_req === 1'b1 && dut.u_release.cfg_write === 1'b1
                     && dut.u_release.cfg_addr === ADDR_MISSED));
        pulse(1'b0, 1'b1);
      end
    join
  endtask

  // EVENT COUNTER CLEARS
  task automatic counter_scenario();
    misses(3);
    read_missed("before the clear");
    clear_cut_by_fab_reset();
    settle();
    read_missed("after the clear that rst_fab_n met");
    misses(1);
    read_missed("after one more miss");
    pulse(1'b0, 1'b1);
    settle();
    read_missed("after rst_fab_n alone");
    if (dut.clears_met == 0)
      $fatal(1, "rules_tb: no clear was met by rst_fab_n");
    $display("rules_tb: counter scenario reached its rule, %0d clear met by rst_fab_n", dut.clears_met);
  endtask

  // SEED BANKS
  // A write-back to the word that a MAC write has just written meets it.
  task automatic seed_scenario();
    logic [31:0] value;
    fork
      send('{32'h6100_0000 | 32'(SEED_WORD), MAC_VALUE});
      begin
        do
          @(posedge clk_core);
        while (!(dut.u_release.mac_seed_ack === 1'b1 && dut.u_release.mac_seed_we === 1'b1));
        eq_wb_addr <= SEED_WORD;
        eq_wb_data <= WB_VALUE;
        eq_wb_valid <= 1'b1;
        do
          @(posedge clk_core);
        while (!eq_wb_ready);
        eq_wb_valid <= 1'b0;
      end
    join
    settle();
    read(32'h7000_0000 | 32'(SEED_WORD), value);
    $display("rules_tb: seed word 0x%0h read as %08h", SEED_WORD, value);
    if (dut.writes_met == 0)
      $fatal(1, "rules_tb: the write-back did not meet the MAC write");
    $display("rules_tb: seed scenario reached its rule, %0d write that met", dut.writes_met);
  endtask

  // DETECTOR AND MATCHED-FILTER SETTINGS
  // With +breach the threshold is written while a burst is armed, which the
  // MAC must never do.
  task automatic settings_scenario(bit breach);
    int waited = 0;
    send('{MISS_HEADER, LONG_LENGTHS});
    while (!(dut.u_release.status_armed === 1'b1)) begin
      @(posedge clk_core);
      if (++waited > WAIT_LIMIT)
        $fatal(1, "rules_tb: the burst was never armed");
    end
    if (!breach)
      while (dut.u_release.status_queued != 3'd0 || dut.u_release.status_armed !== 1'b0
             || dut.u_release.status_tracking !== 1'b0)
        @(posedge clk_core);
    send('{32'h2100_0002, 32'h0000_0040});
    settle();
    $display("rules_tb: settings scenario reached its rule, THRESHOLD written %0s",
             breach ? "while a burst was armed" : "with no burst scheduled");
  endtask

  // MAIN
  initial begin
    string scenario;
    if (!$value$plusargs("scenario=%s", scenario))
      $fatal(1, "rules_tb: no +scenario");
    #(4 * FAB_PERIOD_NS);
    @(negedge clk_fab);
    rst_fab_n = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    settle();

    case (scenario)
      "counter":  counter_scenario();
      "seed":     seed_scenario();
      "settings": settings_scenario($test$plusargs("breach"));
      default:    $fatal(1, "rules_tb: no scenario %0s", scenario);
    endcase
    settle();
    $finish;
  end

endmodule
