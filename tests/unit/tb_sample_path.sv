// Unit testbench of the west input, correlator, detector and matched filter metric.
module tb_sample_path #(
  parameter int TAPS = 32
);

  localparam int CYCLES = 6000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // STIMULUS

  logic [27:0]  stim [CYCLES];   // l_start 27, l_code 26:24, valid 20, i 19:10, q 9:0
  logic [63:0]  conf [5];        // thr, floor, sign_i, sign_q, enable

  logic         dec_valid;
  logic [9:0]   dec_i;
  logic [9:0]   dec_q;
  logic         l_start;
  logic [2:0]   l_code;
  logic [2:0]   l_next;

  // DEVICES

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

  sample_in u_sample_in (
    .clk          (clk),
    .rst_n        (rst_n),
    .dec_valid    (dec_valid),
    .dec_i        (dec_i),
    .dec_q        (dec_q),
    .l_start      (l_start),
    .smp_valid    (smp_valid),
    .smp_i        (smp_i),
    .smp_q        (smp_q),
    .smp_index    (smp_index),
    .smp_first    (smp_first),
    .smp_stamp    (smp_stamp),
    .cycle_stamp  (cycle_stamp),
    .sample_index (sample_index)
  );

  corr u_corr (
    .clk       (clk),
    .rst_n     (rst_n),
    .l_code    (l_code),
    .smp_valid (smp_valid),
    .smp_i     (smp_i),
    .smp_q     (smp_q),
    .smp_index (smp_index),
    .smp_first (smp_first),
    .smp_stamp (smp_stamp),
    .sum_valid (sum_valid),
    .sum_stamp (sum_stamp),
    .sum_p_re  (sum_p_re),
    .sum_p_im  (sum_p_im),
    .sum_r1    (sum_r1),
    .sum_r2    (sum_r2),
    .sum_full  (sum_full),
    .dly_valid (dly_valid),
    .dly_i     (dly_i),
    .dly_q     (dly_q),
    .dly_index (dly_index)
  );

  detect u_detect (
    .clk          (clk),
    .rst_n        (rst_n),
    .sum_valid    (sum_valid),
    .sum_p_re     (sum_p_re),
    .sum_p_im     (sum_p_im),
    .sum_r1       (sum_r1),
    .sum_r2       (sum_r2),
    .sum_full     (sum_full),
    .thr          (conf[0][7:0]),
    .energy_floor (conf[1][27:0]),
    .det_valid    (det_valid),
    .det_fire     (det_fire)
  );

  mfilt #(.MF_TAPS(TAPS)) u_mfilt (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .l_code       (l_code),
    .smp_valid    (smp_valid),
    .smp_i        (smp_i),
    .smp_q        (smp_q),
    .sum_stamp    (sum_stamp),
    .sum_p_re     (sum_p_re),
    .sum_p_im     (sum_p_im),
    .det_valid    (det_valid),
    .det_fire     (det_fire),
    .mf_sign_i    (conf[2][TAPS-1:0]),
    .mf_sign_q    (conf[3][TAPS-1:0]),
    .mf_enable    (conf[4][TAPS-1:0]),
    .search_start (1'b0),
    .win_start    (32'd0),
    .win_len      (16'd0),
    .trk_start    (trk_start),
    .max_valid    (max_valid),
    .max_p_re     (max_p_re),
    .max_p_im     (max_p_im),
    .max_stamp    (max_stamp),
    .trk_confirm  (trk_confirm),
    .trk_tmax     (trk_tmax),
    .trk_miss     (trk_miss)
  );

  // RUN

  int cycle;

  initial begin
    $readmemh("build/unit/sample_path_stim.hex", stim);
    $readmemh("build/unit/sample_path_conf.hex", conf);
    dec_valid = 1'b0;
    dec_i     = '0;
    dec_q     = '0;
    l_start   = 1'b0;
    l_code    = stim[0][26:24];
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    for (cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      dec_valid = stim[cycle][20];
      dec_i     = stim[cycle][19:10];
      dec_q     = stim[cycle][9:0];
      l_start   = stim[cycle][27];
      l_next    = stim[cycle][26:24];
      @(posedge clk);
      if (l_start) begin
        #1 l_code = l_next;
      end
    end
    @(negedge clk);
    dec_valid = 1'b0;
    repeat (40) @(posedge clk);
    $display("DONE");
    $finish;
  end

  // OBSERVATION

  always @(posedge clk) begin
    if (det_valid) begin
      $display("S %0d %0d %0d %0d %0d", u_mfilt.index_q, $signed(u_mfilt.dp_re[3]), $signed(u_mfilt.dp_im[3]),
               det_fire, u_mfilt.metric_q);
    end
    if (sum_valid) begin
      $display("R %0d %0d %0d %0d %0d", $signed(sum_p_re), $signed(sum_p_im), sum_r1, sum_r2, sum_full);
    end
    if (dly_valid) begin
      $display("E %0d %0d %0d", dly_index, $signed(dly_i), $signed(dly_q));
    end
  end

endmodule
