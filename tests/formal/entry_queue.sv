module entry_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // BURST CONTROL INPUTS
  input  logic [31:0] sample_index,
  input  logic        desc_valid,
  input  logic [5:0]  desc_terminal,
  input  logic [7:0]  desc_seq,
  input  logic [15:0] desc_payload_len,
  input  logic [15:0] desc_window_len,
  input  logic        l_write,
  input  logic [2:0]  l_write_code,
  input  logic [2:0]  filter_shift,
  input  logic        trk_start,
  input  logic        trk_confirm,
  input  logic [31:0] trk_tmax,
  input  logic        trk_miss,
  input  logic        est_busy,
  input  logic        max_valid,
  input  logic        ctx_rd_valid,
  input  logic [63:0] ctx_rd_data,
  input  logic        mac_ctx_write,
  input  logic [5:0]  mac_ctx_write_terminal,

  // SHARED INPUTS
  input  logic        est_valid,
  input  logic [23:0] est_f,

  // NCO INPUTS
  input  logic [4:0]  est_stamp,
  input  logic [4:0]  cycle_stamp,
  input  logic        dly_valid,
  input  logic [31:0] dly_index,

  // BURST CONTROL OUTPUTS
  output logic        desc_ready,
  output logic [2:0]  l_code,
  output logic        l_pending,
  output logic [2:0]  l_pending_code,
  output logic        l_start,
  output logic [2:0]  status_queued,
  output logic        status_armed,
  output logic        status_tracking,
  output logic        status_confirmed,
  output logic        search_start,
  output logic [31:0] win_start,
  output logic [15:0] win_len,
  output logic        ctx_rd_req,
  output logic [5:0]  ctx_rd_terminal,
  output logic        ctx_wr_req,
  output logic [5:0]  ctx_wr_terminal,
  output logic [63:0] ctx_wr_data,
  output logic        seed_req,
  output logic [5:0]  seed_req_terminal,
  output logic [15:0] seed_req_tag,
  output logic        rpt_valid,
  output logic [3:0]  rpt_status,
  output logic [5:0]  rpt_terminal,
  output logic [7:0]  rpt_seq,
  output logic [31:0] rpt_tmax,
  output logic [23:0] rpt_fest,
  output logic        err_valid,
  output logic [3:0]  err_code,
  output logic [5:0]  err_terminal,
  output logic [7:0]  err_seq,

  // QUEUE BETWEEN THEM
  output logic        ent_create,
  output logic [23:0] ent_freq,
  output logic [23:0] ent_offset,
  output logic [15:0] ent_gain,
  output logic [15:0] ent_tag,
  output logic        ent_confirm,
  output logic [31:0] ent_tmax,
  output logic        ent_remove,
  output logic        ent_free,

  // NCO OUTPUTS
  output logic [23:0] phase,
  output logic        burst_sof,
  output logic [15:0] burst_gain,
  output logic [15:0] burst_timing,
  output logic [15:0] burst_tag
);

  burst_ctrl u_burst_ctrl (.*);

  nco u_nco (.*);

endmodule
