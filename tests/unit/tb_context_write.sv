// Unit testbench of the context write data of burst control.
module tb_context_write;

  localparam int CYCLES = 20000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // STIMULUS

  logic [95:0] stim [CYCLES];   // see context_write.py for the fields
  logic [63:0] ctx_mem [64];

  logic        desc_valid;
  logic [5:0]  desc_terminal;
  logic [7:0]  desc_seq;
  logic [15:0] desc_payload_len;
  logic [15:0] desc_window_len;
  logic        trk_start;
  logic        trk_confirm;
  logic        trk_miss;
  logic        est_valid;
  logic [23:0] est_f;
  logic        est_busy;
  logic        max_valid;
  logic [2:0]  filter_shift;
  logic        mac_ctx_write;
  logic [5:0]  mac_ctx_write_terminal;
  logic [31:0] sample_index;

  // DEVICE

  logic        desc_ready;
  logic [2:0]  l_code;
  logic        l_pending;
  logic [2:0]  l_pending_code;
  logic        l_start;
  logic [2:0]  status_queued;
  logic        status_armed;
  logic        status_tracking;
  logic        status_confirmed;
  logic        search_start;
  logic [31:0] win_start;
  logic [15:0] win_len;
  logic        ent_create;
  logic [23:0] ent_freq;
  logic [23:0] ent_offset;
  logic [15:0] ent_gain;
  logic [15:0] ent_tag;
  logic        ent_confirm;
  logic [31:0] ent_tmax;
  logic        ent_remove;
  logic        ctx_rd_req;
  logic [5:0]  ctx_rd_terminal;
  logic        ctx_rd_valid;
  logic [63:0] ctx_rd_data;
  logic        ctx_wr_req;
  logic [5:0]  ctx_wr_terminal;
  logic [63:0] ctx_wr_data;
  logic        seed_req;
  logic [5:0]  seed_req_terminal;
  logic [15:0] seed_req_tag;
  logic        rpt_valid;
  logic [3:0]  rpt_status;
  logic [5:0]  rpt_terminal;
  logic [7:0]  rpt_seq;
  logic [31:0] rpt_tmax;
  logic [23:0] rpt_fest;
  logic        err_valid;
  logic [3:0]  err_code;
  logic [5:0]  err_terminal;
  logic [7:0]  err_seq;

  burst_ctrl u_burst_ctrl (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .l_write      (1'b0),
    .l_write_code (3'd0),
    .trk_tmax     (sample_index),
    .ent_free     (1'b1),
    .*
  );

  // CONTEXT MEMORY
  // A read answers two cycles after its request, as the context unit does.

  logic        read_pending_q;
  logic        read_valid_q;
  logic [63:0] read_q;

  always_ff @(posedge clk) begin
    read_pending_q <= ctx_rd_req;
    read_valid_q   <= read_pending_q;
    if (ctx_rd_req) begin
      read_q <= ctx_mem[ctx_rd_terminal];
    end
  end

  assign ctx_rd_valid = read_valid_q;
  assign ctx_rd_data  = read_valid_q ? read_q : 64'd0;

  // RUN

  int cycle;

  initial begin
    $readmemh("build/unit/context_write_stim.hex", stim);
    $readmemh("build/unit/context_write_ctx.hex", ctx_mem);
    read_pending_q         = 1'b0;
    read_valid_q           = 1'b0;
    read_q                 = '0;
    sample_index           = '0;
    desc_valid             = 1'b0;
    desc_terminal          = '0;
    desc_seq               = '0;
    desc_payload_len       = '0;
    desc_window_len        = '0;
    trk_start              = 1'b0;
    trk_confirm            = 1'b0;
    trk_miss               = 1'b0;
    est_valid              = 1'b0;
    est_f                  = '0;
    est_busy               = 1'b0;
    max_valid              = 1'b0;
    filter_shift           = 3'd2;
    mac_ctx_write          = 1'b0;
    mac_ctx_write_terminal = '0;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    for (cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      $display("W %0d %0d", cycle, ctx_wr_data);
      if (ctx_rd_valid) begin
        $display("K %0d %0d", cycle, ctx_rd_data);
      end
      if (ctx_wr_req) begin
        $display("B %0d", cycle);
      end
      desc_valid             = stim[cycle][0];
      desc_terminal          = stim[cycle][6:1];
      desc_seq               = stim[cycle][14:7];
      desc_payload_len       = stim[cycle][30:15];
      desc_window_len        = stim[cycle][46:31];
      trk_start              = stim[cycle][47];
      trk_confirm            = stim[cycle][48];
      trk_miss               = stim[cycle][49];
      est_valid              = stim[cycle][50];
      est_f                  = stim[cycle][74:51];
      est_busy               = stim[cycle][75];
      max_valid              = stim[cycle][76];
      filter_shift           = stim[cycle][79:77];
      mac_ctx_write          = stim[cycle][80];
      mac_ctx_write_terminal = stim[cycle][86:81];
      sample_index           = sample_index + 32'd1;
    end
    $display("DONE");
    $finish;
  end

endmodule
