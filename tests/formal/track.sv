module track (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // MATCHED FILTER INPUTS
  input  logic        smp_valid,
  input  logic [9:0]  smp_i,
  input  logic [9:0]  smp_q,
  input  logic [4:0]  sum_stamp,
  input  logic [28:0] sum_p_re,
  input  logic [28:0] sum_p_im,
  input  logic        det_valid,
  input  logic        det_fire,
  input  logic [23:0] mf_sign_i,
  input  logic [23:0] mf_sign_q,
  input  logic [23:0] mf_enable,

  // MATCHED FILTER OUTPUTS
  output logic        max_valid,
  output logic [28:0] max_p_re,
  output logic [28:0] max_p_im,
  output logic [4:0]  max_stamp,
  output logic        trk_confirm,
  output logic [31:0] trk_tmax,
  output logic        trk_miss,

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
  input  logic        est_valid,
  input  logic [23:0] est_f,
  input  logic        est_busy,
  input  logic        ent_free,
  input  logic        ctx_rd_valid,
  input  logic [63:0] ctx_rd_data,
  input  logic        mac_ctx_write,
  input  logic [5:0]  mac_ctx_write_terminal,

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
  output logic        ent_create,
  output logic [23:0] ent_freq,
  output logic [23:0] ent_offset,
  output logic [15:0] ent_gain,
  output logic [15:0] ent_tag,
  output logic        ent_confirm,
  output logic [31:0] ent_tmax,
  output logic        ent_remove,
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

  output logic        armed_start
);

  // The tracking start reaches burst control alone, as in the top. The proof
  // compares it while a burst is armed.
  logic trk_start;

  assign armed_start = trk_start && status_armed;

  mfilt #(
    .MF_TAPS (24)
  ) u_mfilt (.*);

  burst_ctrl u_burst_ctrl (.*);

endmodule
