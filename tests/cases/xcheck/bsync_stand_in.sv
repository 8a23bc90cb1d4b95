// Stand-in for bsync with the same ports, to show that the reset check fails on an unknown output.
module bsync #(
  parameter int MF_TAPS = 32
) (
  input  logic         dec_valid,
  input  logic [9:0]   dec_i,
  input  logic [9:0]   dec_q,
  output logic         fft_valid,
  output logic [13:0]  fft_i,
  output logic [13:0]  fft_q,
  output logic         fft_sof,
  output logic [15:0]  fft_timing,
  output logic [15:0]  fft_tag,
  output logic         eq_seed_valid,
  input  logic         eq_seed_ready,
  output logic [127:0] eq_seed_data,
  output logic [1:0]   eq_seed_beat,
  output logic [15:0]  eq_seed_tag,
  input  logic         eq_wb_valid,
  output logic         eq_wb_ready,
  input  logic [9:0]   eq_wb_addr,
  input  logic [31:0]  eq_wb_data,
  input  logic         mac_in_valid,
  output logic         mac_in_ready,
  input  logic [31:0]  mac_in_data,
  output logic         mac_out_valid,
  input  logic         mac_out_ready,
  output logic [31:0]  mac_out_data,
  input  logic         clk_core,
  input  logic         clk_fab,
  input  logic         rst_core_n,
  input  logic         rst_fab_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  assign fft_valid = 1'b0;
  assign fft_i = '0;
  assign fft_q = '0;
  assign fft_sof = 1'b0;
  assign fft_timing = '0;
  assign fft_tag = '0;
  assign eq_seed_valid = 1'b0;
  assign eq_seed_data = '0;
  assign eq_seed_beat = '0;
  assign eq_seed_tag = '0;
  assign mac_out_valid = 1'b0;
  assign mac_out_data = '0;
  assign scan_out = '0;

  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n)
      eq_wb_ready <= 1'b0;
    else
      eq_wb_ready <= 1'b1;

`ifndef UNDRIVEN_READY
  always_ff @(posedge clk_fab or negedge rst_fab_n)
    if (!rst_fab_n)
      mac_in_ready <= 1'b0;
    else
      mac_in_ready <= 1'b1;
`endif

endmodule
