// Packet FIFO between unrelated clocks, with each domain reset alone in mid-packet.
`timescale 1ns/1ps
module cdc_fifo_tb;

  logic        wr_clk = 1'b0;
  logic        rd_clk = 1'b0;
  logic        rst_wr_pin_n = 1'b0;
  logic        rst_rd_pin_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  real         wr_half_ns = 5.0;
  real         rd_half_ns = 3.52;
  int          seed = 1;

  logic        wr_domain_n;
  logic        rd_domain_n;
  logic        wr_seen_rd_n;
  logic        rd_seen_wr_n;
  logic        wr_rst_n;
  logic        rd_rst_n;

  logic        wr_valid;
  logic        wr_ready;
  logic [31:0] wr_data;
  logic        wr_last;
  logic        rd_valid;
  logic        rd_ready;
  logic [31:0] rd_data;
  logic        rd_last;

  int          errors = 0;
  int          checks = 0;

  task automatic fail(input string what);
    errors++;
    $display("FAIL %0t: %s", $realtime, what);
  endtask

  // RESET NETWORK AS IN THE TOP
  reset_sync u_wr_sync (.clk(wr_clk), .arst_n(rst_wr_pin_n), .test_mode(test_mode), .rst_n_out(wr_domain_n),
    .sync_n_out());
  reset_sync u_rd_sync (.clk(rd_clk), .arst_n(rst_rd_pin_n), .test_mode(test_mode), .rst_n_out(rd_domain_n),
    .sync_n_out());
  reset_cross_sync u_wr_in_rd (.clk(rd_clk), .rst_n_in(wr_domain_n), .test_mode(test_mode), .rst_n_out(rd_seen_wr_n));
  reset_cross_sync u_rd_in_wr (.clk(wr_clk), .rst_n_in(rd_domain_n), .test_mode(test_mode), .rst_n_out(wr_seen_rd_n));

  assign wr_rst_n = wr_domain_n && wr_seen_rd_n;
  assign rd_rst_n = rd_domain_n && rd_seen_wr_n;

  cdc_fifo #(.WIDTH(32), .DEPTH(16)) dut (.*);

  always #(wr_half_ns) wr_clk = ~wr_clk;
  always #(rd_half_ns) rd_clk = ~rd_clk;

  // WRITER
  // Word = {packet id[19:0], length[3:0], index[3:0], 4'hA}.
  int unsigned packet_id = 0;
  int          length = 0;
  int          index = 0;
  int          written_packets = 0;
  realtime     completed_at [int unsigned];

  function automatic logic [31:0] word(int unsigned id, int len, int idx);
    return {id[19:0], len[3:0], idx[3:0], 4'hA};
  endfunction

  always @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_valid <= 1'b0;
      wr_data  <= '0;
      wr_last  <= 1'b0;
      index    = 0;
    end else begin
      if (wr_valid && wr_ready) begin
        if (wr_last) begin
          completed_at[packet_id] = $realtime;
          written_packets++;
          packet_id++;
          index = 0;
        end else begin
          index++;
        end
      end
      if (!(wr_valid && !wr_ready)) begin
        if (index == 0) begin
          length = $urandom_range(1, 16);
        end
        wr_valid <= $urandom_range(0, 3) != 0;
        wr_data  <= word(packet_id, length, index);
        wr_last  <= index == length - 1;
      end
    end
  end

  // The writer starts a new packet id after its reset, so the words of a
  // dropped packet can never be confused with a later one.
  always @(negedge wr_rst_n) begin
    packet_id++;
  end

  // READER
  int unsigned expect_id = 0;
  int          expect_index = 0;
  int          expect_length = 0;
  int          read_packets = 0;
  bit          in_packet = 1'b0;
  bit          first_read = 1'b1;

  always @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_ready <= 1'b0;
      in_packet = 1'b0;
    end else begin
      if (in_packet) begin
        checks++;
        if (!rd_valid) begin
          fail($sformatf("read side ran dry inside packet %0d", expect_id));
        end
      end
      if (rd_valid && rd_ready) begin
        checks++;
        if (!in_packet) begin
          if (rd_data[7:4] != 4'd0 || (!first_read && rd_data[31:12] <= expect_id[19:0])) begin
            fail($sformatf("packet start out of order: %h after id %0d", rd_data, expect_id));
          end
          if (!completed_at.exists(rd_data[31:12])) begin
            fail($sformatf("packet %0d seen before its last word was written", rd_data[31:12]));
          end
          expect_id     = rd_data[31:12];
          expect_length = rd_data[11:8] == 4'd0 ? 16 : int'(rd_data[11:8]);
          expect_index  = 0;
          in_packet     = 1'b1;
          first_read    = 1'b0;
        end
        if (rd_data != word(expect_id, expect_length, expect_index) || rd_last != (expect_index == expect_length - 1)) begin
          fail($sformatf("word %h last %b, expected %h", rd_data, rd_last, word(expect_id, expect_length, expect_index)));
        end
        if (rd_last) begin
          in_packet = 1'b0;
          read_packets++;
        end else begin
          expect_index++;
        end
      end
      rd_ready <= $urandom_range(0, 3) != 0;
    end
  end

  // SCENARIO
  task automatic pulse_reset(input int which);
    // 0: write domain, 1: read domain, 2: both
    #($urandom_range(0, 997) * 1.0ns + 0.13ns);
    if (which != 1) rst_wr_pin_n = 1'b0;
    if (which != 0) rst_rd_pin_n = 1'b0;
    #(30ns + $urandom_range(0, 40) * 1.0ns);
    rst_wr_pin_n = 1'b1;
    rst_rd_pin_n = 1'b1;
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if ($test$plusargs("slow_reader")) begin
      wr_half_ns = 3.52;
      rd_half_ns = 5.0;
    end
    #37ns;
    rst_wr_pin_n = 1'b1;
    rst_rd_pin_n = 1'b1;
    for (int round = 0; round < 24; round++) begin
      #(2us);
      pulse_reset(round % 3);
    end
    #(3us);
    checks++;
    if (read_packets < 300) begin
      fail($sformatf("only %0d packets read", read_packets));
    end
    $display("written %0d packets, read %0d, %0d checks", written_packets, read_packets, checks);
    $display("%0d passed, %0d failed", checks - errors, errors);
    $finish;
  end

endmodule
