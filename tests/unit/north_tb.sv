// North side with its real FIFOs, registers and memories: packet order, back-pressure and resets.
`timescale 1ns/1ps
module north_tb #(
  parameter int MF_TAPS = 32
);

  // Tap register bits that exist at this MF_TAPS.
  localparam logic [63:0] TAP_BITS = MF_TAPS == 64 ? '1 : (64'd1 << MF_TAPS) - 64'd1;
  localparam logic [31:0] TAP_LO   = TAP_BITS[31:0];
  localparam logic [31:0] TAP_HI   = TAP_BITS[63:32];

  // CLOCKS AND RESETS
  logic clk_core = 1'b0;
  logic clk_fab = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fab_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;

  always #3.52ns clk_core = ~clk_core;

  initial begin
    #1.37ns;
    forever #5ns clk_fab = ~clk_fab;
  end

  logic core_rst_n;
  logic fab_rst_n;
  logic fab_rst_core_n;
  logic core_rst_fab_n;
  logic north_core_rst_n;
  logic north_fab_rst_n;
  logic core_edge_rst_n;
  logic sram_run;
  logic north_core_edge_rst_n;

  logic core_sync_n;

  reset_sync u_core_reset_sync (.clk(clk_core), .arst_n(rst_core_n), .test_mode(test_mode), .rst_n_out(core_rst_n),
    .sync_n_out(core_sync_n));
  reset_sync u_fab_reset_sync (.clk(clk_fab), .arst_n(rst_fab_n), .test_mode(test_mode), .rst_n_out(fab_rst_n),
    .sync_n_out());
  reset_edge u_core_reset_edge (.clk(clk_core), .rst_n_in(core_rst_n), .sync_n_in(core_sync_n), .test_mode(test_mode),
    .sram_run(sram_run), .rst_n_out(core_edge_rst_n));
  reset_cross_sync u_fab_reset_core_sync (.clk(clk_core), .rst_n_in(fab_rst_n), .test_mode(test_mode), .rst_n_out(fab_rst_core_n));
  reset_cross_sync u_core_reset_fab_sync (.clk(clk_fab), .rst_n_in(core_rst_n), .test_mode(test_mode), .rst_n_out(core_rst_fab_n));

  assign north_core_rst_n      = core_rst_n && fab_rst_core_n;
  assign north_fab_rst_n       = fab_rst_n && core_rst_fab_n;
  assign north_core_edge_rst_n = core_edge_rst_n && fab_rst_core_n;

  // SIGNALS
  logic        mac_in_valid = 1'b0;
  logic        mac_in_ready;
  logic [31:0] mac_in_data = '0;
  logic        mac_out_valid;
  logic        mac_out_ready = 1'b0;
  logic [31:0] mac_out_data;

  logic        ing_wr_valid, ing_wr_ready, ing_wr_last, ing_rd_valid, ing_rd_ready, ing_rd_last;
  logic [31:0] ing_wr_data, ing_rd_data;
  logic        egr_wr_valid, egr_wr_ready, egr_wr_last, egr_rd_valid, egr_rd_ready, egr_rd_last;
  logic [31:0] egr_wr_data, egr_rd_data;

  logic        desc_valid;
  logic        desc_ready = 1'b0;
  logic [5:0]  desc_terminal;
  logic [7:0]  desc_seq;
  logic [15:0] desc_payload_len, desc_window_len;
  logic        cfg_req, cfg_write;
  logic [11:0] cfg_addr;
  logic [31:0] cfg_wdata, cfg_rdata;
  logic        mac_ctx_req, mac_ctx_we, mac_ctx_ack, mac_ctx_rvalid;
  logic [5:0]  mac_ctx_terminal;
  logic [63:0] mac_ctx_wdata, mac_ctx_rdata;
  logic        mac_seed_req, mac_seed_we, mac_seed_ack, mac_seed_rvalid;
  logic [9:0]  mac_seed_addr;
  logic [31:0] mac_seed_wdata, mac_seed_rdata;
  logic        resp_valid, resp_ready;
  logic [31:0] resp_header, resp_word0, resp_word1;
  logic [1:0]  resp_len;
  logic        mac_err_valid, cfg_err_valid, seed_err_valid;
  logic [3:0]  mac_err_code, cfg_err_code, seed_err_code;
  logic [5:0]  mac_err_terminal, cfg_err_terminal, seed_err_terminal;
  logic [7:0]  mac_err_seq, cfg_err_seq, seed_err_seq;

  logic        l_write;
  logic [2:0]  l_write_code;
  logic [2:0]  l_code = 3'd4;
  logic [7:0]  thr;
  logic [27:0] energy_floor;
  logic [2:0]  filter_shift;
  logic [MF_TAPS-1:0] mf_sign_i, mf_sign_q, mf_enable;
  logic [15:0] report_drops;
  logic        drops_clear, missed_clear;

  logic        ctx_rd_req = 1'b0;
  logic [5:0]  ctx_rd_terminal = '0;
  logic        ctx_rd_valid;
  logic [63:0] ctx_rd_data;
  logic        ctx_wr_req = 1'b0;
  logic [5:0]  ctx_wr_terminal = '0;
  logic [63:0] ctx_wr_data = '0;
  logic        mac_ctx_write;
  logic [5:0]  mac_ctx_write_terminal;

  logic        seed_req = 1'b0;
  logic [5:0]  seed_req_terminal = '0;
  logic [15:0] seed_req_tag = '0;
  logic        eq_seed_valid;
  logic        eq_seed_ready = 1'b0;
  logic [127:0] eq_seed_data;
  logic [1:0]  eq_seed_beat;
  logic [15:0] eq_seed_tag;
  logic        eq_wb_valid = 1'b0;
  logic        eq_wb_ready;
  logic [9:0]  eq_wb_addr = '0;
  logic [31:0] eq_wb_data = '0;

  logic        rpt_valid = 1'b0;
  logic [3:0]  rpt_status = '0;
  logic [5:0]  rpt_terminal = '0;
  logic [7:0]  rpt_seq = '0;
  logic [31:0] rpt_tmax = '0;
  logic [23:0] rpt_fest = '0;
  logic        burst_err_valid = 1'b0;
  logic [3:0]  burst_err_code = '0;
  logic [5:0]  burst_err_terminal = '0;
  logic [7:0]  burst_err_seq = '0;

  // UNITS UNDER TEST
  cdc_fifo #(.WIDTH(32), .DEPTH(16)) u_ingress_fifo (
    .wr_clk(clk_fab), .wr_rst_n(north_fab_rst_n), .scan_en, .wr_valid(ing_wr_valid), .wr_ready(ing_wr_ready),
    .wr_data(ing_wr_data), .wr_last(ing_wr_last),
    .rd_clk(clk_core), .rd_rst_n(north_core_rst_n), .rd_valid(ing_rd_valid), .rd_ready(ing_rd_ready),
    .rd_data(ing_rd_data), .rd_last(ing_rd_last));

  cdc_fifo #(.WIDTH(32), .DEPTH(16)) u_egress_fifo (
    .wr_clk(clk_core), .wr_rst_n(north_core_rst_n), .scan_en, .wr_valid(egr_wr_valid), .wr_ready(egr_wr_ready),
    .wr_data(egr_wr_data), .wr_last(egr_wr_last),
    .rd_clk(clk_fab), .rd_rst_n(north_fab_rst_n), .rd_valid(egr_rd_valid), .rd_ready(egr_rd_ready),
    .rd_data(egr_rd_data), .rd_last(egr_rd_last));

  mac_if u_mac_if (
    .clk(clk_core), .rst_n(north_core_edge_rst_n), .clk_fab(clk_fab), .fab_rst_n(north_fab_rst_n),
    .in_port_rst_n(north_fab_rst_n && core_rst_n), .core_reset_n(core_rst_n), .egress_rst_n(fab_rst_n),
    .scan_en,
    .mac_in_valid, .mac_in_ready, .mac_in_data, .mac_out_valid, .mac_out_ready, .mac_out_data,
    .ing_wr_valid, .ing_wr_ready, .ing_wr_data, .ing_wr_last, .ing_rd_valid, .ing_rd_ready, .ing_rd_data, .ing_rd_last,
    .egr_rd_valid, .egr_rd_ready, .egr_rd_data, .egr_rd_last,
    .desc_valid, .desc_ready, .desc_terminal, .desc_seq, .desc_payload_len, .desc_window_len,
    .cfg_req, .cfg_write, .cfg_addr, .cfg_wdata, .cfg_rdata,
    .ctx_req(mac_ctx_req), .ctx_write(mac_ctx_we), .ctx_terminal(mac_ctx_terminal), .ctx_wdata(mac_ctx_wdata),
    .ctx_ack(mac_ctx_ack), .ctx_rvalid(mac_ctx_rvalid), .ctx_rdata(mac_ctx_rdata),
    .seed_req(mac_seed_req), .seed_write(mac_seed_we), .seed_addr(mac_seed_addr), .seed_wdata(mac_seed_wdata),
    .seed_ack(mac_seed_ack), .seed_rvalid(mac_seed_rvalid), .seed_rdata(mac_seed_rdata),
    .resp_valid, .resp_ready, .resp_header, .resp_len, .resp_word0, .resp_word1,
    .err_valid(mac_err_valid), .err_code(mac_err_code), .err_terminal(mac_err_terminal), .err_seq(mac_err_seq));

  cfg_regs #(.MF_TAPS(MF_TAPS)) u_cfg_regs (
    .clk(clk_core), .rst_n(core_edge_rst_n), .fab_rst_n(fab_rst_n), .scan_en,
    .cfg_req, .cfg_write, .cfg_addr, .cfg_wdata, .cfg_rdata,
    .l_write, .l_write_code, .l_code, .l_pending(1'b0), .l_pending_code(3'd0),
    .thr, .energy_floor, .filter_shift, .mf_sign_i, .mf_sign_q, .mf_enable,
    .sample_index(32'h1234_5678), .status_queued(3'd2), .status_armed(1'b1), .status_tracking(1'b0),
    .status_confirmed(1'b1), .report_drops, .drops_clear, .missed_clear,
    .err_valid(cfg_err_valid), .err_code(cfg_err_code), .err_terminal(cfg_err_terminal), .err_seq(cfg_err_seq));

  ctx u_ctx (
    .clk(clk_core), .rst_n(core_edge_rst_n), .sram_run, .scan_en,
    .ctx_rd_req, .ctx_rd_terminal, .ctx_rd_valid, .ctx_rd_data,
    .ctx_wr_req, .ctx_wr_terminal, .ctx_wr_data, .mac_ctx_write, .mac_ctx_write_terminal,
    .mac_req(mac_ctx_req), .mac_write(mac_ctx_we), .mac_terminal(mac_ctx_terminal), .mac_wdata(mac_ctx_wdata),
    .mac_ack(mac_ctx_ack), .mac_rvalid(mac_ctx_rvalid), .mac_rdata(mac_ctx_rdata));

  seeds u_seeds (
    .clk(clk_core), .rst_n(core_edge_rst_n), .port_rst_n(core_rst_n), .sram_run, .scan_en,
    .seed_req, .seed_req_terminal, .seed_req_tag,
    .eq_seed_valid, .eq_seed_ready, .eq_seed_data, .eq_seed_beat, .eq_seed_tag,
    .eq_wb_valid, .eq_wb_ready, .eq_wb_addr, .eq_wb_data,
    .mac_req(mac_seed_req), .mac_write(mac_seed_we), .mac_addr(mac_seed_addr), .mac_wdata(mac_seed_wdata),
    .mac_ack(mac_seed_ack), .mac_rvalid(mac_seed_rvalid), .mac_rdata(mac_seed_rdata),
    .err_valid(seed_err_valid), .err_code(seed_err_code), .err_terminal(seed_err_terminal), .err_seq(seed_err_seq));

  report u_report (
    .clk(clk_core), .rst_n(core_rst_n), .north_rst_n(north_core_rst_n), .scan_en,
    .rpt_valid, .rpt_status, .rpt_terminal, .rpt_seq, .rpt_tmax, .rpt_fest,
    .burst_err_valid, .burst_err_code, .burst_err_terminal, .burst_err_seq,
    .seed_err_valid, .seed_err_code, .seed_err_terminal, .seed_err_seq,
    .mac_err_valid, .mac_err_code, .mac_err_terminal, .mac_err_seq,
    .cfg_err_valid, .cfg_err_code, .cfg_err_terminal, .cfg_err_seq,
    .resp_valid, .resp_ready, .resp_header, .resp_len, .resp_word0, .resp_word1,
    .fifo_valid(egr_wr_valid), .fifo_ready(egr_wr_ready), .fifo_data(egr_wr_data), .fifo_last(egr_wr_last),
    .report_drops, .drops_clear, .missed_clear);

  // COUNTER PAIR
  // A second set of registers and report unit, with every input driven by
  // the bench, so that writes, reads and all five report sources land in
  // chosen cycles. Above, the parser picks the write cycle and three of the
  // sources are other units.
  logic        counter_rst_n = 1'b0;
  logic        counter_req = 1'b0;
  logic        counter_write = 1'b0;
  logic [11:0] counter_addr = '0;
  logic [31:0] counter_wdata = '0;
  logic [31:0] counter_rdata;
  logic [4:0]  counter_sources = '0;     // burst report, errors 1, 3, 4 and 5
  logic [3:0]  counter_status = '0;
  logic [15:0] counter_drops, counter_missed;
  logic        counter_drops_clear, counter_missed_clear;
  logic        counter_error;

  cfg_regs #(.MF_TAPS(MF_TAPS)) u_counter_regs (
    .clk(clk_core), .rst_n(counter_rst_n), .fab_rst_n(1'b1), .scan_en,
    .cfg_req(counter_req), .cfg_write(counter_write), .cfg_addr(counter_addr), .cfg_wdata(counter_wdata),
    .cfg_rdata(counter_rdata),
    .l_write(), .l_write_code(), .l_code(3'd4), .l_pending(1'b0), .l_pending_code(3'd0),
    .thr(), .energy_floor(), .filter_shift(), .mf_sign_i(), .mf_sign_q(), .mf_enable(),
    .sample_index(32'd0), .status_queued(3'd0), .status_armed(1'b0), .status_tracking(1'b0),
    .status_confirmed(1'b0), .report_drops(counter_drops), .missed_bursts(counter_missed),
    .drops_clear(counter_drops_clear), .missed_clear(counter_missed_clear),
    .err_valid(counter_error), .err_code(), .err_terminal(), .err_seq());

  // The framer is never given FIFO room, so nothing leaves the queue.
  report u_counter_report (
    .clk(clk_core), .rst_n(counter_rst_n), .north_rst_n(counter_rst_n), .scan_en,
    .rpt_valid(counter_sources[0]), .rpt_status(counter_status), .rpt_terminal(6'd9), .rpt_seq(8'd9),
    .rpt_tmax(32'd0), .rpt_fest(24'd0),
    .burst_err_valid(counter_sources[1]), .burst_err_code(4'd1), .burst_err_terminal(6'd9), .burst_err_seq(8'd9),
    .seed_err_valid(counter_sources[2]), .seed_err_code(4'd3), .seed_err_terminal(6'd9), .seed_err_seq(8'd9),
    .mac_err_valid(counter_sources[3]), .mac_err_code(4'd4), .mac_err_terminal(6'd0), .mac_err_seq(8'd0),
    .cfg_err_valid(counter_sources[4]), .cfg_err_code(4'd5), .cfg_err_terminal(6'd0), .cfg_err_seq(8'd0),
    .resp_valid(1'b0), .resp_ready(), .resp_header(32'd0), .resp_len(2'd0), .resp_word0(32'd0), .resp_word1(32'd0),
    .fifo_valid(), .fifo_ready(1'b0), .fifo_data(), .fifo_last(),
    .report_drops(counter_drops), .missed_bursts(counter_missed),
    .drops_clear(counter_drops_clear), .missed_clear(counter_missed_clear));

  // CHECK BOOKKEEPING
  int errors = 0;
  int checks = 0;

  task automatic fail(input string what);
    errors++;
    $display("FAIL %0t: %s", $realtime, what);
  endtask

  // REFERENCE STATE
  logic [31:0] reg_model [logic [11:0]];
  logic [63:0] ctx_model [64];
  logic [31:0] seed_model [1024];
  logic [31:0] seed_history [1024][$];  // every value each word has held
  typedef logic [31:0] packet_t [$];
  packet_t     expect_mac [$];         // responses and errors 4 and 5, in request order
  packet_t     expect_burst [$];       // burst reports and errors 1, in production order
  int          descriptors_sent [$];
  int          l_writes = 0;
  int          ctx_notices_expected = 0;
  int          ctx_notices_seen = 0;

  task automatic reset_register_model();
    reg_model.delete();
    reg_model[12'h000] = 32'h4253_0001;
    reg_model[12'h001] = 32'd4;
    reg_model[12'h002] = 32'h80;
    reg_model[12'h003] = 32'h100;
    reg_model[12'h004] = 32'd2;
    reg_model[12'h005] = {25'd0, 1'b1, 1'b0, 1'b1, 1'b0, 3'd2};
    reg_model[12'h006] = 32'd0;
    reg_model[12'h007] = 32'h1234_5678;
    reg_model[12'h010] = 32'd0;
    reg_model[12'h011] = 32'd0;
    reg_model[12'h012] = 32'd0;
    reg_model[12'h013] = 32'd0;
    reg_model[12'h014] = TAP_LO;
    reg_model[12'h015] = TAP_HI;
  endtask

  function automatic logic [31:0] header(input int opcode, input int length, input logic [23:0] field);
    return {4'(opcode), 4'(length), field};
  endfunction

  function automatic packet_t error_packet(input int code, input int terminal, input int seq);
    packet_t p;
    p.push_back({4'd9, 8'd0, 4'(code), 2'd0, 6'(terminal), 8'(seq)});
    return p;
  endfunction

  // MAC SENDER ON CLK_FAB
  // Words go out with random gaps. A raised valid stays until the transfer.
  logic [31:0] send_queue [$];
  int          send_gap_percent = 30;
  int          words_sent = 0;

  always @(posedge clk_fab) begin
    if (mac_in_valid && mac_in_ready) begin
      void'(send_queue.pop_front());
      words_sent++;
      mac_in_valid <= 1'b0;
    end
    if (!(mac_in_valid && !mac_in_ready)) begin
      if (send_queue.size() != 0 && $urandom_range(0, 99) >= send_gap_percent) begin
        mac_in_valid <= 1'b1;
        mac_in_data  <= send_queue[0];
      end else begin
        mac_in_valid <= 1'b0;
        mac_in_data  <= '0;
      end
    end
  end

  // MAC RECEIVER ON CLK_FAB
  int          ready_percent = 60;
  logic [31:0] rx_words [$];
  int          rx_packets = 0;
  int          rx_expected_length = -1;
  int          seed_errors = 0;
  logic [31:0] wb_read_headers [$];     // MAC reads of words that write-backs change
  logic [63:0] wb_read_words [$];       // {value when made, with that edge's write-back}
  int          burst_reports_seen = 0;

  task automatic compare_packet(input packet_t got, input packet_t want, input string what);
    checks++;
    if (got.size() != want.size()) begin
      fail($sformatf("%s: %0d words, expected %0d (header %h, expected %h)", what, got.size(), want.size(), got[0], want[0]));
      return;
    end
    foreach (got[i]) begin
      if (got[i] !== want[i]) begin
        fail($sformatf("%s word %0d: %h, expected %h", what, i, got[i], want[i]));
      end
    end
  endtask

  // Production order of everything the framer accepted, taken from its
  // inputs: a response in the cycle it arrives, ahead of reports of the same
  // cycle, which keep their source order.
  bit          order_check = 1'b0;
  logic [31:0] produced [$];

  always @(posedge clk_core) begin
    if (order_check) begin
      if (u_report.resp_valid && !u_report.resp_seen_q) produced.push_back(resp_header);
      for (int i = 0; i < 5; i++) begin
        if (u_report.accept[i]) produced.push_back(u_report.source_packet[i][95:64]);
      end
    end
  end

  task automatic take_packet(input packet_t got);
    logic [3:0] opcode;
    logic [3:0] code;
    opcode = got[0][31:28];
    code   = got[0][19:16];
    rx_packets++;
    if (order_check) begin
      checks++;
      if (produced.size() == 0) fail($sformatf("packet %h received before it was produced", got[0]));
      else if (produced.pop_front() !== got[0]) fail($sformatf("packet %h out of production order", got[0]));
    end
    if (opcode == 4'd8 || (opcode == 4'd9 && code == 4'd1)) begin
      burst_reports_seen++;
      if (expect_burst.size() == 0) begin
        fail($sformatf("unexpected burst report %h", got[0]));
      end else begin
        compare_packet(got, expect_burst.pop_front(), "burst report");
      end
    end else if (opcode == 4'd7 && got[0][9:0] >= 10'(56 * 16)) begin
      checks++;
      if (wb_read_headers.size() == 0 || wb_read_words.size() == 0) begin
        fail($sformatf("unexpected seed read response %h", got[0]));
      end else begin
        logic [63:0] pair;
        pair = wb_read_words.pop_front();
        if (got[0] !== wb_read_headers.pop_front()) fail($sformatf("seed read response %h out of order", got[0]));
        if (got[1] !== pair[63:32] && got[1] !== pair[31:0]) begin
          fail($sformatf("seed read of %h gave %h, expected %h", got[0][9:0], got[1], pair[63:32]));
        end
      end
    end else if (opcode == 4'd9 && code == 4'd3) begin
      seed_error(int'(got[0][13:0]));
    end else begin
      if (expect_mac.size() == 0) begin
        fail($sformatf("unexpected packet %h", got[0]));
      end else begin
        compare_packet(got, expect_mac.pop_front(), $sformatf("response %h", got[0]));
      end
    end
  endtask

  always @(posedge clk_fab) begin
    if (mac_out_valid && mac_out_ready) begin
      if (rx_words.size() == 0) begin
        rx_expected_length = int'(mac_out_data[27:24]) + 1;
      end
      rx_words.push_back(mac_out_data);
      if (rx_words.size() == rx_expected_length) begin
        core_reset_packet_open = 1'b0;
        take_packet(rx_words);
        rx_words.delete();
      end
    end
    mac_out_ready <= $urandom_range(0, 99) < ready_percent;
  end

  // Outputs are zero whenever their valid is low.
  always @(negedge clk_fab) begin
    if (!mac_out_valid && mac_out_data !== '0) fail("mac_out_data not zero while valid is low");
    if (!eq_seed_valid && (eq_seed_data !== '0 || eq_seed_beat !== '0 || eq_seed_tag !== '0)) fail("seed port not zero while valid is low");
  end

  // BURST CONTROL STAND-IN ON CLK_CORE
  int desc_ready_percent = 70;

  always @(posedge clk_core) begin
    if (desc_valid && desc_ready) begin
      if ({desc_terminal, desc_seq} != 14'(descriptors_sent[0] >> 16) || desc_payload_len != 16'(descriptors_sent[0])) begin
        fail($sformatf("descriptor %h/%h/%h, expected %h", desc_terminal, desc_seq, desc_payload_len, descriptors_sent[0]));
      end
      checks++;
      void'(descriptors_sent.pop_front());
    end
    desc_ready <= $urandom_range(0, 99) < desc_ready_percent;
    if (!core_rst_n) begin
      l_code <= 3'd4;
    end else if (l_write) begin
      l_code <= l_write_code;
      l_writes++;
    end
    if (mac_ctx_write) begin
      ctx_notices_seen++;
      checks++;
      if (!(u_ctx.wen && !ctx_wr_req && u_ctx.addr == mac_ctx_write_terminal)) begin
        fail("MAC context write notice not in the cycle of its write");
      end
    end
  end

  // Burst control owns terminals 48 to 63 of the context. Its reads come
  // back exactly two cycles later with the last value written.
  logic [63:0] ctx_read_expect [$];
  int          ctx_read_age [$];
  bit          bc_traffic = 1'b0;

  always @(posedge clk_core) begin
    for (int i = 0; i < ctx_read_age.size(); i++) begin
      ctx_read_age[i]++;
    end
    if (ctx_rd_valid) begin
      checks++;
      if (ctx_read_age.size() == 0 || ctx_read_age[0] != 2) begin
        fail("context read data not two cycles after its request");
      end else if (ctx_rd_data !== ctx_read_expect[0]) begin
        fail($sformatf("context read %h, expected %h", ctx_rd_data, ctx_read_expect[0]));
      end
      if (ctx_read_age.size() != 0) begin
        void'(ctx_read_age.pop_front());
        void'(ctx_read_expect.pop_front());
      end
    end
    ctx_rd_req <= 1'b0;
    ctx_wr_req <= 1'b0;
    if (bc_traffic && core_rst_n) begin
      case ($urandom_range(0, 9))
        0: begin
          logic [5:0] t;
          t = 6'(48 + $urandom_range(0, 15));
          ctx_rd_req      <= 1'b1;
          ctx_rd_terminal <= t;
          ctx_read_expect.push_back(ctx_model[t]);
          ctx_read_age.push_back(-1);
        end
        1: begin
          logic [5:0]  t;
          logic [63:0] d;
          t = 6'(48 + $urandom_range(0, 15));
          d = {$urandom, $urandom};
          ctx_wr_req      <= 1'b1;
          ctx_wr_terminal <= t;
          ctx_wr_data     <= d;
          ctx_model[t] = d;
        end
        default: ;
      endcase
    end
  end

  // Seed requests go to terminals 48 to 55 and write-backs to 48 to 63, so
  // reads meet write-backs still in the buffer. A word must be at least as
  // new as at the request, and may be newer.
  typedef struct { int terminal; int seq; int first [16]; } seed_request_t;
  seed_request_t seed_pending [$];
  int            seed_served = 0;
  int            seed_dropped [$];       // {terminal, seq} skipped on the port, no error seen yet
  int            seed_beat_expect = 0;
  int            seed_ready_percent = 50;
  int            seed_seq = 0;
  bit            seed_req_busy = 1'b0;

  function automatic bit seed_word_ok(input int address, input int first, input logic [31:0] value);
    for (int i = first; i < seed_history[address].size(); i++) begin
      if (seed_history[address][i] === value) return 1'b1;
    end
    return 1'b0;
  endfunction

  // An error report names a request that was dropped at the queue. It may
  // come before or after the port has moved on to the next request.
  task automatic seed_error(input int name);
    seed_errors++;
    checks++;
    foreach (seed_dropped[i]) begin
      if (seed_dropped[i] == name) begin
        seed_dropped.delete(i);
        return;
      end
    end
    foreach (seed_pending[i]) begin
      if ({seed_pending[i].terminal, 8'(seed_pending[i].seq)} == name) begin
        seed_pending.delete(i);
        if (i == 0) seed_beat_expect = 0;
        return;
      end
    end
    fail($sformatf("seed error report for request %h, which was not dropped", name));
  endtask

  task automatic request_seeds(input int terminal);
    seed_request_t r;
    @(negedge clk_core);
    while (seed_req_busy) @(negedge clk_core);
    seed_req_busy = 1'b1;
    r.terminal = terminal;
    r.seq      = seed_seq;
    for (int w = 0; w < 16; w++) r.first[w] = seed_history[terminal * 16 + w].size() - 1;
    seed_pending.push_back(r);
    seed_req          = 1'b1;
    seed_req_terminal = 6'(terminal);
    if ($urandom_range(0, 1) == 0) begin
      wb_focus_terminal = terminal;
      wb_focus_count    = $urandom_range(1, 6);
    end
    seed_req_tag      = {2'd0, 8'(seed_seq), 6'(terminal)};
    seed_seq++;
    @(negedge clk_core);
    seed_req = 1'b0;
    seed_req_busy = 1'b0;
  endtask

  always @(posedge clk_core) begin
    if (eq_seed_valid && eq_seed_ready) begin
      checks++;
      while (seed_pending.size() != 0 && eq_seed_tag != {2'd0, 8'(seed_pending[0].seq), 6'(seed_pending[0].terminal)}) begin
        seed_dropped.push_back({seed_pending[0].terminal, 8'(seed_pending[0].seq)});
        void'(seed_pending.pop_front());
        seed_beat_expect = 0;
      end
      if (seed_pending.size() == 0) begin
        fail($sformatf("seed beat with unknown tag %h", eq_seed_tag));
      end else begin
        if (eq_seed_beat != 2'(seed_beat_expect)) fail($sformatf("seed beat %0d, expected %0d", eq_seed_beat, seed_beat_expect));
        if (beats_read.size() == 0) begin
          fail("seed beat without a bank read");
        end else begin
          logic [127:0] older;
          logic [127:0] newer;
          older = beats_read.pop_front();
          newer = beats_read_newer.pop_front();
          if (eq_seed_data !== older && eq_seed_data !== newer) begin
            fail($sformatf("seed beat %0d of terminal %0d misses a write-back accepted before its read",
                           seed_beat_expect, seed_pending[0].terminal));
          end
        end
        for (int j = 0; j < 4; j++) begin
          int w;
          w = 4 * seed_beat_expect + j;
          if (!seed_word_ok(seed_pending[0].terminal * 16 + w, seed_pending[0].first[w], eq_seed_data[32 * j +: 32])) begin
            fail($sformatf("seed %0d of terminal %0d: %h, older than at the request (%h)", w,
                           seed_pending[0].terminal, eq_seed_data[32 * j +: 32],
                           seed_history[seed_pending[0].terminal * 16 + w][seed_pending[0].first[w]]));
          end
        end
        if (seed_beat_expect == 3) begin
          void'(seed_pending.pop_front());
          seed_served++;
          seed_beat_expect = 0;
        end else begin
          seed_beat_expect++;
        end
      end
    end
    eq_seed_ready <= $urandom_range(0, 99) < seed_ready_percent;
  end

  bit wb_traffic = 1'b0;
  int wb_focus_terminal = 0;
  int wb_focus_count = 0;                // write-backs aimed at a terminal being read
  int wb_stream_count = 0;               // write-backs offered in every cycle

  // The words of each bank read are taken at the edge that makes the read.
  // Every write-back accepted before that edge must be in the beat. One
  // accepted at the same edge may be in it too.
  logic [127:0] beats_read [$];
  logic [127:0] beats_read_newer [$];
  logic [31:0]  mac_read_older;

  function automatic logic [127:0] seed_row(input int base);
    return {seed_model[base + 3], seed_model[base + 2], seed_model[base + 1], seed_model[base]};
  endfunction

  always @(posedge clk_core) begin
    int base;
    base = int'(u_seeds.req_terminal_q[0]) * 16 + 4 * int'(u_seeds.beat_q);
    mac_read_older = seed_model[u_seeds.mac_addr];
    if (!core_rst_n) begin
      beats_read.delete();
      beats_read_newer.delete();
    end else if (u_seeds.issue) begin
      beats_read.push_back(seed_row(base));
    end
    if (eq_wb_valid && eq_wb_ready) begin
      seed_model[eq_wb_addr] = eq_wb_data;
      seed_history[eq_wb_addr].push_back(eq_wb_data);
      eq_wb_valid <= 1'b0;
    end
    if (core_rst_n && u_seeds.issue) begin
      beats_read_newer.push_back(seed_row(base));
    end
    if (core_rst_n && u_seeds.mac_ack && !u_seeds.mac_write && u_seeds.mac_addr >= 10'(56 * 16)) begin
      wb_read_words.push_back({mac_read_older, seed_model[u_seeds.mac_addr]});
    end
    if (!(eq_wb_valid && !eq_wb_ready) && wb_focus_count != 0) begin
      eq_wb_valid <= 1'b1;
      eq_wb_addr  <= 10'(wb_focus_terminal * 16 + $urandom_range(0, 7));
      eq_wb_data  <= $urandom;
      wb_focus_count--;
    end else if (!(eq_wb_valid && !eq_wb_ready) && wb_stream_count != 0) begin
      eq_wb_valid <= 1'b1;
      eq_wb_addr  <= 10'((48 + $urandom_range(0, 15)) * 16 + $urandom_range(0, 15));
      eq_wb_data  <= $urandom;
      wb_stream_count--;
    end else if (!(eq_wb_valid && !eq_wb_ready) && wb_traffic && $urandom_range(0, 1) == 0) begin
      eq_wb_valid <= 1'b1;
      eq_wb_addr  <= 10'((48 + $urandom_range(0, 15)) * 16 + $urandom_range(0, 15));
      eq_wb_data  <= $urandom;
    end
  end

  // WRITE-BACKS AT THE BANKS
  // Every accepted write-back must be written to its bank, in acceptance
  // order and with its own address and data. The banks take one access a
  // cycle, and a bank write while the buffer performs is the write-back.
  logic [3:0]  bank_write;
  logic [7:0]  bank_row [4];
  logic [31:0] bank_din [4];

  for (genvar j = 0; j < 4; j++) begin : g_bank_watch
    assign bank_write[j] = u_seeds.g_bank[j].u_seed.men && u_seeds.g_bank[j].u_seed.wen;
    assign bank_row[j]   = u_seeds.g_bank[j].u_seed.addr;
    assign bank_din[j]   = u_seeds.g_bank[j].u_seed.din;
  end

  logic [41:0] wb_accepted [$];          // {address, data} in acceptance order
  int          wb_written = 0;
  int          wb_skid_full_cycles = 0;  // valid high against a full buffer

  always @(posedge clk_core) begin
    if (!core_rst_n) begin
      wb_accepted.delete();
    end else begin
      if (u_seeds.perform) begin
        checks++;
        if ($countones(bank_write) != 1) begin
          fail($sformatf("seed write-back performed with bank writes %b", bank_write));
        end else if (wb_accepted.size() == 0) begin
          fail("seed write-back written but never accepted");
        end else begin
          logic [41:0] want;
          logic [41:0] got;
          want = wb_accepted.pop_front();
          for (int j = 0; j < 4; j++) begin
            if (bank_write[j]) got = {bank_row[j], 2'(j), bank_din[j]};
          end
          if (got !== want) begin
            fail($sformatf("seed write-back %0d written as %h at %h, expected %h at %h",
                           wb_written, got[31:0], got[41:32], want[31:0], want[41:32]));
          end
        end
        wb_written++;
      end
      if (eq_wb_valid && eq_wb_ready) wb_accepted.push_back({eq_wb_addr, eq_wb_data});
      if (eq_wb_valid && !eq_wb_ready) wb_skid_full_cycles++;
    end
  end

  // Burst reports and burst errors at random.
  bit report_traffic = 1'b0;
  bit flood = 1'b0;                      // two reports every cycle
  int inject_reports = 0;
  int inject_index = 0;

  always @(posedge clk_core) begin
    rpt_valid       <= 1'b0;
    burst_err_valid <= 1'b0;
    if (flood) begin
      rpt_valid          <= 1'b1;
      rpt_status         <= 4'd2;
      rpt_terminal       <= 6'($urandom);
      rpt_seq            <= 8'($urandom);
      rpt_tmax           <= $urandom;
      rpt_fest           <= 24'($urandom);
      burst_err_valid    <= 1'b1;
      burst_err_code     <= 4'd1;
      burst_err_terminal <= 6'($urandom);
      burst_err_seq      <= 8'($urandom);
    end else if (inject_reports != 0 && !rpt_valid && $urandom_range(0, 3) == 0) begin
      rpt_valid    <= 1'b1;
      rpt_status   <= 4'd0;
      rpt_terminal <= 6'(inject_index);
      rpt_seq      <= 8'(inject_index);
      rpt_tmax     <= 32'(inject_index);
      rpt_fest     <= 24'hfff000 + 24'(inject_index);
      inject_index++;
      inject_reports--;
    end else if (report_traffic && north_core_rst_n && $urandom_range(0, 299) == 0) begin
      logic [3:0]  status;
      logic [31:0] tmax;
      logic [23:0] fest;
      status = 4'($urandom_range(0, 2));
      tmax   = $urandom;
      fest   = 24'($urandom);
      rpt_valid    <= 1'b1;
      rpt_status   <= status;
      rpt_terminal <= 6'($urandom);
      rpt_seq      <= 8'($urandom);
      rpt_tmax     <= status == 4'd1 ? 32'd0 : tmax;
      rpt_fest     <= status == 4'd1 ? 24'd0 : fest;
    end else if (report_traffic && north_core_rst_n && $urandom_range(0, 599) == 0) begin
      burst_err_valid    <= 1'b1;
      burst_err_code     <= 4'd1;
      burst_err_terminal <= 6'($urandom);
      burst_err_seq      <= 8'($urandom);
    end
  end

  // The expected packet is taken from the pulse itself, one cycle later.
  // In a flood only the reports that the queue took are expected.

  bit flood_pulses = 1'b0;                // pulses of the flood still on the inputs

  always @(posedge clk_core) begin
    flood_pulses <= flood;
    if (rpt_valid && (!flood_pulses || u_report.accept[0])) begin
      packet_t p;
      p.delete();
      p.push_back({4'd8, 4'd2, 4'd0, rpt_status, 2'd0, rpt_terminal, rpt_seq});
      p.push_back(rpt_tmax);
      p.push_back({{8{rpt_fest[23]}}, rpt_fest});
      expect_burst.push_back(p);
    end
    if (burst_err_valid && (!flood_pulses || u_report.accept[1])) begin
      expect_burst.push_back(error_packet(burst_err_code, burst_err_terminal, burst_err_seq));
    end
  end


  // REQUEST GENERATOR
  // Each request is queued for the sender together with the packets that
  // the receiver must see for it.
  task automatic send(input packet_t words);
    foreach (words[i]) send_queue.push_back(words[i]);
  endtask

  task automatic send_random_request();
    packet_t p;
    packet_t want;
    int      kind;
    kind = $urandom_range(0, 13);
    case (kind)
      0, 1: begin
        logic [5:0] t;
        logic [7:0] s;
        logic [15:0] len;
        t = 6'($urandom);
        s = 8'($urandom);
        len = 16'($urandom);
        p.push_back(header(1, 1, {10'd0, t, s}));
        p.push_back({16'($urandom), len});
        descriptors_sent.push_back({t, s, len});
      end
      2, 3: begin
        logic [11:0] a;
        logic [31:0] v;
        int pick;
        pick = $urandom_range(0, 11);
        a = pick < 4 ? 12'(1 + pick) : pick < 10 ? 12'(16 + pick - 4) : pick == 10 ? 12'h005 : 12'h3a7;
        v = $urandom;
        if (a == 12'h001) v = {$urandom_range(0, 1) ? 29'd0 : 29'($urandom), 3'($urandom_range(0, 5))};
        p.push_back(header(2, 1, {12'd0, a}));
        p.push_back(v);
        if (a == 12'h001) begin
          if (v[2:0] <= 3'd4) reg_model[a] = {29'd0, v[2:0]};
          else want = error_packet(5, 0, 0);
        end else if (a == 12'h002) reg_model[a] = {24'd0, v[7:0]};
        else if (a == 12'h003) reg_model[a] = {4'd0, v[27:0]};
        else if (a == 12'h004) reg_model[a] = {29'd0, v[2:0]};
        else if (a == 12'h011 || a == 12'h013 || a == 12'h015) reg_model[a] = v & TAP_HI;
        else if (a >= 12'h010 && a <= 12'h015) reg_model[a] = v & TAP_LO;
        else want = error_packet(5, 0, 0);
      end
      4, 5: begin
        logic [11:0] a;
        int pick;
        pick = $urandom_range(0, 15);
        a = pick < 8 ? 12'(pick) : pick < 14 ? 12'(16 + pick - 8) : 12'($urandom);
        p.push_back(header(3, 0, {$urandom_range(0, 1) ? 12'hfff : 12'h000, a}));
        want.push_back(header(3, 1, {12'd0, a}));
        want.push_back(reg_model.exists(a) ? reg_model[a] : 32'd0);
      end
      6, 7: begin
        logic [5:0]  t;
        logic [63:0] d;
        t = 6'($urandom_range(0, 47));
        d = {$urandom, $urandom};
        p.push_back(header(4, 2, {18'd0, t}));
        p.push_back(d[63:32]);
        p.push_back(d[31:0]);
        ctx_model[t] = d;
        ctx_notices_expected++;
      end
      8: begin
        logic [5:0] t;
        t = 6'($urandom_range(0, 47));
        p.push_back(header(5, 0, {18'd0, t}));
        want.push_back(header(5, 2, {18'd0, t}));
        want.push_back(ctx_model[t][63:32]);
        want.push_back(ctx_model[t][31:0]);
      end
      9, 10: begin
        logic [9:0]  a;
        logic [31:0] v;
        a = 10'($urandom_range(0, 47 * 16 + 15));
        v = $urandom;
        p.push_back(header(6, 1, {14'd0, a}));
        p.push_back(v);
        seed_model[a] = v;
        seed_history[a].push_back(v);
      end
      11: begin
        logic [9:0] a;
        if ($urandom_range(0, 1) == 0) begin
          a = 10'($urandom_range(0, 47 * 16 + 15));
          want.push_back(header(7, 1, {14'd0, a}));
          want.push_back(seed_model[a]);
        end else begin
          // A word that write-backs change, checked when the read is made.
          a = 10'($urandom_range(56 * 16, 1023));
          wb_read_headers.push_back(header(7, 1, {14'd0, a}));
        end
        p.push_back(header(7, 0, {14'd0, a}));
      end
      default: begin
        // wrong opcode or wrong length, skipped whole
        int len;
        int op;
        len = $urandom_range(0, 15);
        op  = $urandom_range(0, 15);
        if (op >= 1 && op <= 7) begin
          int right;
          right = op == 1 || op == 2 || op == 6 ? 1 : op == 4 ? 2 : 0;
          if (len == right) len = (len + 1) % 16;
        end
        p.push_back(header(op, len, 24'($urandom)));
        for (int i = 0; i < len; i++) p.push_back($urandom);
        want = error_packet(4, 0, 0);
      end
    endcase
    if (want.size() != 0) expect_mac.push_back(want);
    send(p);
  endtask

  task automatic wait_idle(input int limit_cycles);
    int n;
    n = 0;
    while ((send_queue.size() != 0 || expect_mac.size() != 0 || expect_burst.size() != 0 || rx_words.size() != 0
            || descriptors_sent.size() != 0 || seed_pending.size() != 0 || wb_read_headers.size() != 0)
           && n < limit_cycles) begin
      @(posedge clk_fab);
      n++;
    end
    repeat (40) @(posedge clk_fab);
    if (n >= limit_cycles) begin
      fail($sformatf("not idle: %0d words to send, %0d responses, %0d reports, %0d descriptors, %0d seed requests outstanding",
                     send_queue.size(), expect_mac.size(), expect_burst.size(), descriptors_sent.size(), seed_pending.size()));
      send_queue.delete();
      expect_mac.delete();
      expect_burst.delete();
      descriptors_sent.delete();
    end
  endtask

  // RESET CHECKS
  // During rst_core_n alone only a packet already offered may go on.
  bit core_reset_packet_open = 1'b0;

  always @(negedge rst_core_n) begin
    core_reset_packet_open = mac_out_valid || rx_words.size() != 0;
  end

  always @(negedge clk_fab) begin
    if (!rst_core_n && mac_out_valid && !core_reset_packet_open) fail("egress packet offered during rst_core_n");
  end

  // Valid and ready stay low on the north port while a reset holds it.
  always @(negedge clk_fab) begin
    if (!rst_fab_n || !fab_rst_n) begin
      if (mac_in_ready) fail("mac_in_ready high during rst_fab_n");
      if (mac_out_valid) fail("mac_out_valid high during rst_fab_n");
    end
    if (!rst_core_n && mac_in_ready) fail("mac_in_ready high during rst_core_n");
  end

  always @(negedge clk_core) begin
    if (!core_rst_n && (eq_wb_ready || eq_seed_valid)) fail("south port valid or ready high during rst_core_n");
  end

  task automatic pulse(input bit core, input bit fab, input realtime length);
    if (core) rst_core_n = 1'b0;
    if (fab) rst_fab_n = 1'b0;
    #(length);
    rst_core_n = 1'b1;
    rst_fab_n  = 1'b1;
  endtask

  // After rst_fab_n alone, ready rises in the first cycle after the release.
  task automatic check_first_cycle_after_fab_release();
    @(posedge rst_fab_n);
    @(posedge clk_fab);
    @(posedge clk_fab);
    #1ns;
    checks++;
    if (!mac_in_ready) fail("mac_in_ready low in the first cycle after the release of rst_fab_n");
  endtask

  // SCENARIOS
  task automatic random_traffic(input int requests);
    produced.delete();
    order_check    = 1'b1;
    bc_traffic     = 1'b1;
    wb_traffic     = 1'b1;
    report_traffic = 1'b1;
    for (int i = 0; i < requests; i++) begin
      send_random_request();
      if ($urandom_range(0, 19) == 0) fork request_seeds(48 + $urandom_range(0, 7)); join_none
      while (send_queue.size() > 12) @(posedge clk_fab);
    end
    bc_traffic     = 1'b0;
    wb_traffic     = 1'b0;
    report_traffic = 1'b0;
    wait_idle(40000);
    order_check    = 1'b0;
    checks++;
    if (produced.size() != 0) fail($sformatf("%0d produced packets never received", produced.size()));
  endtask

  // A packet that the MAC has started to receive is finished through a core reset.
  // The second response is held whole behind the first, not yet offered,
  // when the reset comes. It must wait for the release.
  task automatic egress_through_core_reset();
    int packets_before;
    ready_percent = 0;
    repeat (4) @(posedge clk_fab);
    for (int t = 3; t < 5; t++) begin
      packet_t want;
      want.push_back(header(5, 2, 24'(t)));
      want.push_back(ctx_model[t][63:32]);
      want.push_back(ctx_model[t][31:0]);
      expect_mac.push_back(want);
      send_queue.push_back(header(5, 0, 24'(t)));
    end
    wait (mac_out_valid);
    @(negedge clk_fab);
    mac_out_ready = 1'b1;
    @(posedge clk_fab);
    #1ns;
    mac_out_ready = 1'b0;
    repeat (30) @(posedge clk_fab);
    fork
      pulse(1'b1, 1'b0, 120ns);
    join_none
    repeat (2) @(posedge clk_fab);
    #1ns;
    checks++;
    if (!mac_out_valid) fail("egress packet dropped by rst_core_n after its first word");
    packets_before = rx_packets;
    ready_percent = 100;

    // With the MAC ready, the started packet ends well inside the reset.
    @(posedge rst_core_n);
    checks++;
    if (rx_packets != packets_before + 1 || rx_words.size() != 0) begin
      fail($sformatf("egress packet not finished during rst_core_n, %0d of its 3 words received at the release",
                     rx_packets > packets_before ? 3 : rx_words.size()));
    end
    reset_register_model();
    wait_idle(4000);
    ready_percent = 60;
    checks++;
    if (mac_out_valid) fail("mac_out_valid still high after the packet");
  endtask

  // A partly received ingress packet is dropped whole by either reset.
  task automatic ingress_reset(input bit core, input bit fab);
    logic [63:0] old;
    old = ctx_model[7];
    send_queue.push_back(header(4, 2, 24'd7));
    send_queue.push_back(32'hdead_0001);
    wait (send_queue.size() == 0);
    repeat (3) @(posedge clk_fab);
    fork
      pulse(core, fab, 40ns);
      if (fab && !core) check_first_cycle_after_fab_release();
    join
    if (core) reset_register_model();
    repeat (30) @(posedge clk_core);
    begin
      packet_t want;
      want.push_back(header(5, 2, 24'd7));
      want.push_back(old[63:32]);
      want.push_back(old[31:0]);
      expect_mac.push_back(want);
      send_queue.push_back(header(5, 0, 24'd7));
    end
    wait_idle(4000);
  endtask

  // With the equalizer stalled the reader holds the first request, so of
  // four requests the last two find the queue full.
  task automatic seed_queue_full();
    int errors_before;
    errors_before = seed_errors;
    seed_ready_percent = 0;
    repeat (4) @(posedge clk_core);
    for (int i = 0; i < 4; i++) begin
      request_seeds(48 + i);
      repeat (3) @(posedge clk_core);
    end
    repeat (100) @(posedge clk_core);
    seed_ready_percent = 50;
    wait_idle(4000);
    checks++;
    if (seed_errors - errors_before != 2) fail($sformatf("%0d seed requests dropped, expected 2", seed_errors - errors_before));
  endtask

  // Write-backs come in every cycle while the reader serves requests. A
  // bank read holds the buffered write-back for that cycle, so the next one
  // waits in the skid, and the port must see ready fall.
  task automatic seed_writeback_skid();
    int full_before;
    int written_before;
    full_before    = wb_skid_full_cycles;
    written_before = wb_written;
    wb_stream_count = 150;
    for (int i = 0; i < 8; i++) begin
      while (seed_pending.size() >= 2) @(posedge clk_core);
      request_seeds(48 + i);
    end
    wait (wb_stream_count == 0);
    wait_idle(4000);
    checks++;
    if (wb_skid_full_cycles - full_before < 16) begin
      fail($sformatf("write-back skid full in %0d cycles, expected at least 16", wb_skid_full_cycles - full_before));
    end
    checks++;
    if (wb_written - written_before < 150 || wb_accepted.size() != 0) begin
      fail($sformatf("%0d write-backs written for 150 streamed, %0d accepted and not written",
                     wb_written - written_before, wb_accepted.size()));
    end
  endtask

  // Reports beyond the queue and the FIFO are dropped and counted.
  task automatic report_drops_counted(input int reports);
    int seen_before;
    int drops_before;
    ready_percent = 0;
    repeat (4) @(posedge clk_fab);
    drops_before = reg_model[12'h006];
    seen_before = burst_reports_seen;
    inject_reports = reports;
    wait (inject_reports == 0);
    repeat (40) @(posedge clk_core);
    checks++;
    if (expect_burst.size() != reports) fail($sformatf("%0d reports injected, %0d expected", expect_burst.size(), reports));
    // The egress buffer holds one report, the FIFO five and a word of the
    // next, and the queue four, so ten are kept.
    expect_burst = expect_burst[0:9];
    ready_percent = 60;
    wait_idle(4000);
    reg_model[12'h006] = drops_before + reports - 10;
    begin
      packet_t want;
      want.push_back(header(3, 1, 24'h006));
      want.push_back(reg_model[12'h006]);
      expect_mac.push_back(want);
      send_queue.push_back(header(3, 0, 24'h006));
    end
    wait_idle(4000);
  endtask

  // Two reports a cycle against a stalled MAC take the drop counter to its
  // limit, where it stays.
  task automatic report_drops_saturate();
    ready_percent = 0;
    repeat (4) @(posedge clk_fab);
    @(negedge clk_core);
    flood = 1'b1;
    repeat (33000) @(posedge clk_core);
    @(negedge clk_core);
    flood = 1'b0;
    repeat (4) @(posedge clk_core);
    ready_percent = 60;
    wait_idle(4000);
    reg_model[12'h006] = 32'h0000_ffff;
    begin
      packet_t want;
      want.push_back(header(3, 1, 24'h006));
      want.push_back(32'h0000_ffff);
      expect_mac.push_back(want);
      send_queue.push_back(header(3, 0, 24'h006));
    end
    wait_idle(4000);
  endtask

  // CLEAR CYCLE
  // The counters of the pair are modelled from the interface rules alone: a
  // queue of four that nothing leaves, counts that stop at 0xFFFF, and a
  // clear that takes effect in the cycle after its write, where the count
  // starts again from zero with the events of that cycle.
  typedef enum {IDLE, READ, WRITE} access_t;

  int    model_queued = 0;
  int    model_drops = 0;
  int    model_missed = 0;
  bit    drops_clear_due = 1'b0;         // the next cycle is a clear cycle
  bit    missed_clear_due = 1'b0;
  bit    counter_read_open = 1'b0;
  int    counter_read_expect = 0;
  string counter_read_name = "";

  function automatic int saturated(input int count);
    return count > 'hffff ? 'hffff : count;
  endfunction

  task automatic counter_reset();
    @(negedge clk_core);
    counter_rst_n   = 1'b0;
    counter_req     = 1'b0;
    counter_write   = 1'b0;
    counter_sources = '0;
    repeat (2) @(negedge clk_core);
    counter_rst_n     = 1'b1;
    model_queued      = 0;
    model_drops       = 0;
    model_missed      = 0;
    drops_clear_due   = 1'b0;
    missed_clear_due  = 1'b0;
    counter_read_open = 1'b0;
  endtask

  // One cycle of the pair. A read is checked in the next cycle against want,
  // or against the model when want is negative.
  task automatic counter_cycle(input logic [4:0] sources, input bit miss, input access_t access,
                               input logic [11:0] address, input int want, input string name);
    int reports;
    int dropped;
    @(negedge clk_core);
    if (counter_read_open) begin
      checks++;
      if (counter_rdata !== 32'(counter_read_expect)) begin
        fail($sformatf("clear cycle, %s: %h, expected %h", counter_read_name, counter_rdata, counter_read_expect));
      end
      counter_read_open = 1'b0;
    end
    if (drops_clear_due || missed_clear_due) begin
      checks++;
      if (counter_error) fail("clear cycle, error report of code 5 for a counter write");
    end

    counter_sources = sources;
    counter_status  = miss ? 4'd1 : 4'(2 * $urandom_range(0, 1));
    counter_req     = access != IDLE;
    counter_write   = access == WRITE;
    counter_addr    = address;
    counter_wdata   = $urandom;
    if (access == READ) begin
      counter_read_open   = 1'b1;
      counter_read_expect = want >= 0 ? want : address == 12'h006 ? model_drops : model_missed;
      counter_read_name   = name;
    end

    // Counts at the end of the cycle
    reports          = $countones(sources);
    dropped          = reports > 4 - model_queued ? reports - (4 - model_queued) : 0;
    model_queued     = model_queued + reports - dropped;
    model_drops      = saturated((drops_clear_due ? 0 : model_drops) + dropped);
    model_missed     = saturated((missed_clear_due ? 0 : model_missed) + int'(sources[0] && miss));
    drops_clear_due  = access == WRITE && address == 12'h006;
    missed_clear_due = access == WRITE && address == 12'h008;
  endtask

  // A clear whose clear cycle drops clear_drops reports, the miss report
  // among them, with drops and a miss in the write cycle as well. The
  // counter stands mid-count or at 0xFFFF before the write.
  task automatic clear_cycle_trial(input logic [11:0] address, input int clear_drops, input bit at_limit);
    string       name;
    string       other_name;
    string       start;
    logic [11:0] other;
    logic [4:0]  clear_sources;
    int          clear_count;
    name       = "REPORT_DROPS";
    other_name = "MISSED_BURSTS";
    other      = 12'h008;
    start      = "mid-count";
    if (address == 12'h008) begin
      name       = "MISSED_BURSTS";
      other_name = "REPORT_DROPS";
      other      = 12'h006;
    end
    if (at_limit) start = "from 0xFFFF";
    counter_reset();

    // Full queue and a count before the write
    counter_cycle(5'b11111, 1'b1, IDLE, 12'h000, -1, "");
    if (at_limit) begin
      while ((address == 12'h006 ? model_drops : model_missed) != 'hffff) begin
        counter_cycle(5'b11111, 1'b1, IDLE, 12'h000, -1, "");
      end
    end else begin
      repeat ($urandom_range(2, 40)) counter_cycle(5'($urandom), 1'($urandom), IDLE, 12'h000, -1, "");
    end
    counter_cycle(5'b00001, 1'b1, READ, address, -1, $sformatf("%s before the write", name));

    // The queue is full, so every report of the clear cycle is dropped, and
    // the burst report among them is the one miss of that cycle.
    clear_sources = 5'b00001;
    while ($countones(clear_sources) < clear_drops) clear_sources[$urandom_range(1, 4)] = 1'b1;
    clear_count = address == 12'h006 ? clear_drops : 1;

    // Write, clear cycle and the cycles after it
    counter_cycle(5'($urandom) | 5'b00001, 1'b1, WRITE, address, -1, "");
    counter_cycle(clear_sources, 1'b1, READ, address, -1, $sformatf("%s read in the clear cycle", name));
    counter_cycle(5'($urandom), 1'($urandom), READ, address, clear_count,
                  $sformatf("%s read after %0d drops and a miss in the clear cycle, %s", name, clear_drops, start));
    counter_cycle(5'($urandom), 1'($urandom), READ, other, -1, $sformatf("%s at a clear of %s", other_name, name));
    counter_cycle(5'd0, 1'b0, READ, address, -1, $sformatf("%s three cycles after the clear cycle", name));
    counter_cycle(5'd0, 1'b0, IDLE, 12'h000, -1, "");
  endtask

  task automatic clear_cycle_events();
    for (int drops = 2; drops <= 5; drops++) begin
      clear_cycle_trial(12'h006, drops, 1'b0);
      clear_cycle_trial(12'h008, drops, 1'b0);
    end
    clear_cycle_trial(12'h006, 5, 1'b1);
    clear_cycle_trial(12'h008, 5, 1'b1);
  endtask

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    reset_register_model();
    for (int t = 0; t < 64; t++) ctx_model[t] = 64'(t) * 64'h0101_0101_0101_0101;
    for (int a = 0; a < 1024; a++) begin
      seed_model[a] = 32'(a) * 32'h0001_0003;
      seed_history[a].push_back(seed_model[a]);
    end

    // Memories start with known words, written through the MAC.
    #45ns;
    rst_core_n = 1'b1;
    rst_fab_n  = 1'b1;
    repeat (20) @(posedge clk_fab);
    ready_percent = 100;
    for (int t = 0; t < 64; t++) begin
      send_queue.push_back(header(4, 2, 24'(t)));
      send_queue.push_back(ctx_model[t][63:32]);
      send_queue.push_back(ctx_model[t][31:0]);
      ctx_notices_expected++;
    end
    for (int a = 0; a < 1024; a++) begin
      send_queue.push_back(header(6, 1, 24'(a)));
      send_queue.push_back(seed_model[a]);
    end
    wait_idle(100000);

    ready_percent = 60;
    random_traffic(1500);
    $display("random traffic done: %0d packets received, %0d checks", rx_packets, checks);

    egress_through_core_reset();
    ingress_reset(1'b0, 1'b1);
    ingress_reset(1'b1, 1'b0);
    ingress_reset(1'b1, 1'b1);
    random_traffic(300);
    seed_queue_full();
    seed_writeback_skid();
    report_drops_counted(14);
    random_traffic(300);
    report_drops_saturate();
    clear_cycle_events();

    repeat (200) @(posedge clk_core);
    checks++;
    if (ctx_notices_seen != ctx_notices_expected) fail($sformatf("%0d MAC context write notices, expected %0d", ctx_notices_seen, ctx_notices_expected));
    checks++;
    if (seed_pending.size() != 0) fail($sformatf("%0d seed requests never served", seed_pending.size()));
    checks++;
    if (seed_dropped.size() != 0) fail($sformatf("%0d seed requests skipped without an error report", seed_dropped.size()));
    checks++;
    if (wb_accepted.size() != 0) fail($sformatf("%0d seed write-backs accepted and never written", wb_accepted.size()));
    $display("%0d packets received, %0d seed requests served, %0d dropped, %0d checks", rx_packets, seed_served, seed_errors, checks);
    $display("%0d seed write-backs written, %0d cycles of write-back valid against a full skid", wb_written, wb_skid_full_cycles);
    $display("%0d passed, %0d failed", checks - errors, errors);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL watchdog");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
