// Both copies see the same inputs, and each shows its queue and framer state
// beside its outputs.
`define REPORT_COPY(copy) \
  wire        copy``_resp_ready, copy``_fifo_valid, copy``_fifo_last; \
  wire [31:0] copy``_fifo_data; \
  wire [15:0] copy``_report_drops, copy``_missed_bursts; \
  wire [1:0]  copy``_head, copy``_index; \
  wire [2:0]  copy``_count, copy``_ahead; \
  wire        copy``_north_up, copy``_active, copy``_from_resp, copy``_resp_seen; \
  wire [95:0] copy``_entry0, copy``_entry1, copy``_entry2, copy``_entry3; \
  wire [3:0]  copy``_open; \
  copy u_``copy ( \
    .clk (clk), .rst_n (rst_n), .north_rst_n (north_rst_n), .scan_en (scan_en), \
    .rpt_valid (rpt_valid), .rpt_status (rpt_status), .rpt_terminal (rpt_terminal), .rpt_seq (rpt_seq), \
    .rpt_tmax (rpt_tmax), .rpt_fest (rpt_fest), \
    .burst_err_valid (burst_err[18]), .burst_err_code (burst_err[17:14]), \
    .burst_err_terminal (burst_err[13:8]), .burst_err_seq (burst_err[7:0]), \
    .seed_err_valid (seed_err[18]), .seed_err_code (seed_err[17:14]), \
    .seed_err_terminal (seed_err[13:8]), .seed_err_seq (seed_err[7:0]), \
    .mac_err_valid (mac_err[18]), .mac_err_code (mac_err[17:14]), \
    .mac_err_terminal (mac_err[13:8]), .mac_err_seq (mac_err[7:0]), \
    .cfg_err_valid (cfg_err[18]), .cfg_err_code (cfg_err[17:14]), \
    .cfg_err_terminal (cfg_err[13:8]), .cfg_err_seq (cfg_err[7:0]), \
    .resp_valid (resp_valid), .resp_ready (copy``_resp_ready), .resp_header (resp_header), \
    .resp_len (resp_len), .resp_word0 (resp_word0), .resp_word1 (resp_word1), \
    .fifo_valid (copy``_fifo_valid), .fifo_ready (fifo_ready), .fifo_data (copy``_fifo_data), \
    .fifo_last (copy``_fifo_last), .report_drops (copy``_report_drops), .missed_bursts (copy``_missed_bursts), \
    .drops_clear (drops_clear), .missed_clear (missed_clear), \
    .head_q (copy``_head), .count_q (copy``_count), .north_up_q (copy``_north_up), .active_q (copy``_active), \
    .from_resp_q (copy``_from_resp), .index_q (copy``_index), .resp_seen_q (copy``_resp_seen), \
    .ahead_q (copy``_ahead), \
    .\g_entry[0].packet_q (copy``_entry0), .\g_entry[1].packet_q (copy``_entry1), \
    .\g_entry[2].packet_q (copy``_entry2), .\g_entry[3].packet_q (copy``_entry3), \
    .\g_entry[0].u_gate.u_icg.enable_latch (copy``_open[0]), \
    .\g_entry[1].u_gate.u_icg.enable_latch (copy``_open[1]), \
    .\g_entry[2].u_gate.u_icg.enable_latch (copy``_open[2]), \
    .\g_entry[3].u_gate.u_icg.enable_latch (copy``_open[3]) \
  ); \
  wire [383:0] copy``_entries = {copy``_entry3, copy``_entry2, copy``_entry1, copy``_entry0};

module report_check (
  input wire        clk,
  input wire        rst_n,
  input wire        north_rst_n,
  input wire        scan_en,
  input wire        rpt_valid,
  input wire [3:0]  rpt_status,
  input wire [5:0]  rpt_terminal,
  input wire [7:0]  rpt_seq,
  input wire [31:0] rpt_tmax,
  input wire [23:0] rpt_fest,
  input wire [18:0] burst_err,
  input wire [18:0] seed_err,
  input wire [18:0] mac_err,
  input wire [18:0] cfg_err,
  input wire        resp_valid,
  input wire [31:0] resp_header,
  input wire [1:0]  resp_len,
  input wire [31:0] resp_word0,
  input wire [31:0] resp_word1,
  input wire        fifo_ready,
  input wire        drops_clear,
  input wire        missed_clear
);

  `REPORT_COPY(gold)
  `REPORT_COPY(mutant)

  // OUTPUTS
  always @* begin
    assert (gold_resp_ready == mutant_resp_ready);
    assert (gold_fifo_valid == mutant_fifo_valid);
    assert (gold_fifo_data == mutant_fifo_data);
    assert (gold_fifo_last == mutant_fifo_last);
    assert (gold_report_drops == mutant_report_drops);
    assert (gold_missed_bursts == mutant_missed_bursts);
  end

  // QUEUE SEEN FROM EACH HEAD
  // The copies agree on every other register, and entry k counted from each
  // head holds the same packet. The entries that no packet fills are cleared
  // in both, so all four places are compared.
  integer k;

  always @* begin
    assert (gold_count == mutant_count);
    assert ({gold_north_up, gold_active, gold_from_resp, gold_index, gold_resp_seen, gold_ahead} ==
            {mutant_north_up, mutant_active, mutant_from_resp, mutant_index, mutant_resp_seen, mutant_ahead});
    for (k = 0; k < 4; k = k + 1) begin
      assert (gold_entries[96 * ((gold_head + k) % 4) +: 96] == mutant_entries[96 * ((mutant_head + k) % 4) +: 96]);
    end
  end

endmodule
