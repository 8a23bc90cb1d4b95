// Unit testbench of the sync core with burst control, a context memory and no north side.
module tb_core #(
  parameter int TAPS = 32
);

  localparam int CYCLES = 24000;
  localparam int EVENTS = 64;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  always #5 clk = ~clk;

  // STIMULUS

  logic [20:0]  west   [CYCLES];   // valid 20, i 19:10, q 9:0
  logic [63:0]  events [EVENTS];   // cycle 63:40, kind 39:38, terminal 37:32, seq 31:24, payload/code 23:8
  logic [15:0]  windows [EVENTS];
  logic [63:0]  conf   [6];        // thr, floor, sign_i, sign_q, enable, filter shift
  logic [63:0]  ctx_mem [64];
  logic [95:0]  mac_writes [4];  // cycle 95:72, terminal 69:64, value 63:0

  // CORE

  logic        dec_valid;
  logic [9:0]  dec_i;
  logic [9:0]  dec_q;
  logic        smp_valid;
  logic [9:0]  smp_i;
  logic [9:0]  smp_q;
  logic [31:0] smp_index;
  logic        smp_first;
  logic [4:0]  smp_stamp;
  logic [4:0]  cycle_stamp;
  logic [31:0] sample_index;
  logic        sum_valid;
  logic [4:0]  sum_stamp;
  logic [28:0] sum_p_re;
  logic [28:0] sum_p_im;
  logic [27:0] sum_r1;
  logic [27:0] sum_r2;
  logic        sum_full;
  logic        dly_valid;
  logic [9:0]  dly_i;
  logic [9:0]  dly_q;
  logic [31:0] dly_index;
  logic        det_valid;
  logic        det_fire;
  logic        trk_start;
  logic        max_valid;
  logic [28:0] max_p_re;
  logic [28:0] max_p_im;
  logic [4:0]  max_stamp;
  logic        trk_confirm;
  logic [31:0] trk_tmax;
  logic        trk_miss;
  logic        est_valid;
  logic [23:0] est_f;
  logic [4:0]  est_stamp;
  logic        est_busy;
  logic [23:0] phase;
  logic        burst_sof;
  logic [15:0] burst_gain;
  logic [15:0] burst_timing;
  logic [15:0] burst_tag;
  logic        fft_valid;
  logic [13:0] fft_i;
  logic [13:0] fft_q;
  logic        fft_sof;
  logic [15:0] fft_timing;
  logic [15:0] fft_tag;
  logic        desc_valid;
  logic        desc_ready;
  logic [5:0]  desc_terminal;
  logic [7:0]  desc_seq;
  logic [15:0] desc_payload_len;
  logic [15:0] desc_window_len;
  logic        l_write;
  logic [2:0]  l_write_code;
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
  logic        ent_free;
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
  logic        mac_ctx_write;
  logic [5:0]  mac_ctx_write_terminal;
  logic        err_valid;
  logic [3:0]  err_code;
  logic [5:0]  err_terminal;
  logic [7:0]  err_seq;

  sample_in u_sample_in (.*);

  corr u_corr (.*);

  detect u_detect (
    .thr          (conf[0][7:0]),
    .energy_floor (conf[1][27:0]),
    .*
  );

  mfilt #(.MF_TAPS(TAPS)) u_mfilt (
    .scan_en   (1'b0),
    .mf_sign_i (conf[2][TAPS-1:0]),
    .mf_sign_q (conf[3][TAPS-1:0]),
    .mf_enable (conf[4][TAPS-1:0]),
    .*
  );

  cfo_est u_cfo_est (.*);

  nco u_nco (.*);

  derot u_derot (.*);

  burst_ctrl u_burst_ctrl (
    .filter_shift           (conf[5][2:0]),
    .*
  );

  // CONTEXT MEMORY

  logic [63:0] mac_value;
  logic [63:0] ctx_read_q;
  logic        ctx_read_valid_q;
  logic        ctx_read_pending_q;

  always_ff @(posedge clk) begin
    ctx_read_pending_q <= ctx_rd_req;
    ctx_read_valid_q   <= ctx_read_pending_q;
    if (ctx_rd_req) begin
      ctx_read_q <= ctx_mem[ctx_rd_terminal];
    end
    if (ctx_wr_req) begin
      ctx_mem[ctx_wr_terminal] <= ctx_wr_data;
    end else if (mac_ctx_write) begin
      ctx_mem[mac_ctx_write_terminal] <= mac_value;
    end
  end

  assign ctx_rd_valid = ctx_read_valid_q;
  assign ctx_rd_data  = ctx_read_valid_q ? ctx_read_q : 64'd0;

  // RUN

  int   period;
  int   next_event;
  logic desc_taken;

  initial begin
    $readmemh("build/unit/core_west.hex", west);
    $readmemh("build/unit/core_events.hex", events);
    $readmemh("build/unit/core_windows.hex", windows);
    $readmemh("build/unit/core_conf.hex", conf);
    $readmemh("build/unit/core_ctx.hex", ctx_mem);
    $readmemh("build/unit/core_mac.hex", mac_writes);
    mac_ctx_write          = 1'b0;
    mac_ctx_write_terminal = '0;
    mac_value              = '0;
    ctx_read_pending_q = 1'b0;
    ctx_read_valid_q   = 1'b0;
    ctx_read_q         = '0;
    dec_valid          = 1'b0;
    dec_i              = '0;
    dec_q              = '0;
    desc_valid         = 1'b0;
    desc_terminal      = '0;
    desc_seq           = '0;
    desc_payload_len   = '0;
    desc_window_len    = '0;
    l_write            = 1'b0;
    l_write_code       = '0;
    next_event         = 0;
    desc_taken         = 1'b0;
    period             = -1;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      period    = cycle;
      dec_valid = west[cycle][20];
      dec_i     = west[cycle][19:10];
      dec_q     = west[cycle][9:0];
      l_write   = 1'b0;
      mac_ctx_write = 1'b0;
      for (int w = 0; w < 4; w++) begin
        if (mac_writes[w][95:72] == 24'(cycle)) begin
          mac_ctx_write          = 1'b1;
          mac_ctx_write_terminal = mac_writes[w][69:64];
          mac_value              = mac_writes[w][63:0];
        end
      end
      if (desc_taken) begin
        desc_valid = 1'b0;
        desc_taken = 1'b0;
      end
      if (!desc_valid && next_event < EVENTS && events[next_event][63:40] <= 24'(cycle)) begin
        if (events[next_event][39:38] == 2'd1) begin
          desc_valid       = 1'b1;
          desc_terminal    = events[next_event][37:32];
          desc_seq         = events[next_event][31:24];
          desc_payload_len = events[next_event][23:8];
          desc_window_len  = windows[next_event];
        end else if (events[next_event][39:38] == 2'd2) begin
          l_write      = 1'b1;
          l_write_code = events[next_event][10:8];
          $display("L %0d %0d", cycle, l_write_code);
        end
        next_event++;
      end
    end
    for (int cycle = CYCLES; cycle < CYCLES + 40; cycle++) begin
      @(negedge clk);
      period    = cycle;
      dec_valid = 1'b0;
    end
    for (int t = 0; t < 64; t++) begin
      $display("C %0d %0d", t, ctx_mem[t]);
    end
    $display("DONE");
    $finish;
  end

  // OBSERVATION

  always @(posedge clk) begin
    if (rst_n) begin
      if (desc_valid && desc_ready) begin
        $display("A %0d", period);
        desc_taken = 1'b1;
      end
      if (l_start) begin
        $display("S %0d", period);
      end
      if (search_start) begin
        $display("T %0d search from %0d for %0d, judging %0d", period, win_start, win_len, u_mfilt.index_q);
      end
      if (trk_start || trk_confirm || trk_miss) begin
        $display("T %0d track start %0d confirm %0d miss %0d tmax %0d", period, trk_start, trk_confirm, trk_miss, trk_tmax);
      end
      if (ctx_rd_req || ctx_wr_req) begin
        $display("T %0d context read %0d write %0d", period, ctx_rd_req, ctx_wr_req);
      end
      if (seed_req) begin
        $display("Q %0d %0d %0d", period, seed_req_terminal, seed_req_tag);
      end
      if (rpt_valid) begin
        $display("R %0d %0d %0d %0d %0d %0d", period, rpt_status, rpt_terminal, rpt_seq, rpt_tmax, rpt_fest);
      end
      if (err_valid) begin
        $display("X %0d %0d %0d %0d", period, err_code, err_terminal, err_seq);
      end
      if (fft_valid) begin
        $display("O %0d %0d %0d %0d %0d %0d", period, fft_sof, fft_i, fft_q, fft_timing, fft_tag);
      end
    end
  end

endmodule
