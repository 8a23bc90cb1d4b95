`timescale 1ns/1ps

module xcheck_tb;

  localparam int RUN_CYCLES = 3000;

  logic         clk_core = 1'b0;
  logic         clk_fab = 1'b0;
  logic         rst_core_n;
  logic         rst_fab_n;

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

  // MAC PACKETS
  // cfg read of ID, ctx read and seed read of words never written, a
  // descriptor that is armed and misses, a short payload, a write of L
  logic [31:0] packets [0:9] = '{
    32'h3000_0000,
    32'h5000_0005,
    32'h7000_0053,
    32'h1100_0301, 32'h0040_0100,
    32'h1100_0402, 32'h0040_0004,
    32'h2100_0001, 32'h0000_0000,
    32'h3000_0001
  };

  bit checking = 1'b0;
  int unknowns = 0;
  int core_cycle = 0;
  int word = 0;
  int egress_words = 0;

  always #3.52 clk_core = ~clk_core;

  initial begin
    #3.333;
    forever #5 clk_fab = ~clk_fab;
  end

  task automatic check(string clock);
    if ($isunknown({fft_valid, fft_sof, eq_seed_valid, eq_wb_ready, mac_in_ready, mac_out_valid, scan_out})) begin
      unknowns++;
      if (unknowns <= 10)
        $display("unknown control output at %0.2f ns (%s edge): fft_valid %b fft_sof %b eq_seed_valid %b eq_wb_ready %b mac_in_ready %b mac_out_valid %b scan_out %b",
                 $realtime, clock, fft_valid, fft_sof, eq_seed_valid, eq_wb_ready, mac_in_ready, mac_out_valid, scan_out);
    end
  endtask

  always @(posedge clk_core) if (checking) check("clk_core");
  always @(posedge clk_fab) if (checking) check("clk_fab");

  // STIMULUS
  always @(negedge clk_core) begin
    if (checking) begin
      core_cycle++;
      dec_valid <= core_cycle > 20 && core_cycle % 16 != 0;
      dec_i <= 10'(core_cycle * 7);
      dec_q <= 10'(core_cycle * 13);
      eq_wb_valid <= core_cycle == 400;
      eq_wb_addr <= (core_cycle == 400) ? 10'h053 : '0;
      eq_wb_data <= (core_cycle == 400) ? 32'h1234_5678 : '0;
    end
  end

  always @(negedge clk_fab) begin
    if (checking) begin
      if (mac_in_valid && mac_in_ready)
        word++;
      if (mac_out_valid === 1'b1)
        egress_words++;
      mac_in_valid <= word < 10 && core_cycle > 30;
      mac_in_data <= (word < 10 && core_cycle > 30) ? packets[word] : '0;
    end
  end

  // The X is driven on purpose here: a floating reset pin must be caught by the check.
  initial begin
    #1;
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    #1;
    checking = 1'b1;
    #39;
    rst_core_n = 1'b1;
`ifdef FLOATING_RESET
    rst_fab_n = 1'bz;
`else
    rst_fab_n = 1'b1;
`endif
    wait (core_cycle >= RUN_CYCLES);
    $display("%0d of 10 ingress words taken, %0d egress words seen", word, egress_words);
    if (unknowns > 0) begin
      $error("%0d clock edges with an unknown control output", unknowns);
      $display("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
