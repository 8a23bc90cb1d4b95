// Unit testbench of the frequency estimator and the derotator.
module tb_cordic;

  localparam int EST_CASES = 16000;
  localparam int ROT_CASES = 4000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic [63:0] est_stim [EST_CASES];   // l_code 61:59, valid 58, re 57:29, im 28:0
  logic [63:0] rot_stim [ROT_CASES];   // sof 63, gain 62:47, valid 46, phase 45:22, i 19:10, q 9:0

  // ESTIMATOR

  logic        max_valid;
  logic [28:0] max_p_re;
  logic [28:0] max_p_im;
  logic [2:0]  l_code;
  logic        est_valid;
  logic [23:0] est_f;
  logic [4:0]  est_stamp;
  logic        est_busy;
  logic [4:0]  cycle_q;

  cfo_est u_cfo_est (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .max_valid (max_valid),
    .max_p_re  (max_p_re),
    .max_p_im  (max_p_im),
    .max_stamp (cycle_q),
    .l_code    (l_code),
    .est_valid (est_valid),
    .est_f     (est_f),
    .est_stamp (est_stamp),
    .est_busy  (est_busy)
  );

  // DEROTATOR

  logic        dly_valid;
  logic [9:0]  dly_i;
  logic [9:0]  dly_q;
  logic [23:0] phase;
  logic        burst_sof;
  logic [15:0] burst_gain;
  logic        fft_valid;
  logic [13:0] fft_i;
  logic [13:0] fft_q;
  logic        fft_sof;
  logic [15:0] fft_timing;
  logic [15:0] fft_tag;

  derot u_derot (
    .clk          (clk),
    .rst_n        (rst_n),
    .dly_valid    (dly_valid),
    .dly_i        (dly_i),
    .dly_q        (dly_q),
    .phase        (phase),
    .burst_sof    (burst_sof),
    .burst_gain   (burst_gain),
    .burst_timing (16'h1234),
    .burst_tag    (16'h5678),
    .fft_valid    (fft_valid),
    .fft_i        (fft_i),
    .fft_q        (fft_q),
    .fft_sof      (fft_sof),
    .fft_timing   (fft_timing),
    .fft_tag      (fft_tag)
  );

  // RUN

  int cycle;

  always_ff @(posedge clk) begin
    cycle_q <= cycle_q + 5'd1;
  end

  initial begin
    $readmemh("build/unit/cordic_est.hex", est_stim);
    $readmemh("build/unit/cordic_rot.hex", rot_stim);
    cycle_q    = '0;
    max_valid  = 1'b0;
    max_p_re   = '0;
    max_p_im   = '0;
    l_code     = '0;
    dly_valid  = 1'b0;
    dly_i      = '0;
    dly_q      = '0;
    phase      = '0;
    burst_sof  = 1'b0;
    burst_gain = '0;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    for (cycle = 0; cycle < EST_CASES + 2 || cycle < ROT_CASES + 2; cycle++) begin
      @(negedge clk);
      if (cycle < EST_CASES) begin
        max_valid = est_stim[cycle][58];
        max_p_re  = est_stim[cycle][57:29];
        max_p_im  = est_stim[cycle][28:0];
        l_code    = est_stim[cycle][61:59];
      end else begin
        max_valid = 1'b0;
      end
      if (cycle < ROT_CASES) begin
        dly_valid = rot_stim[cycle][46];
        dly_i     = rot_stim[cycle][19:10];
        dly_q     = rot_stim[cycle][9:0];
      end else begin
        dly_valid = 1'b0;
      end
      if (cycle >= 2 && cycle - 2 < ROT_CASES) begin
        phase     = rot_stim[cycle-2][45:22];
        burst_sof = rot_stim[cycle-2][63];
        if (rot_stim[cycle-2][63]) begin
          burst_gain = rot_stim[cycle-2][62:47];
        end
      end else begin
        burst_sof = 1'b0;
      end
    end
    repeat (30) @(posedge clk);
    $display("DONE");
    $finish;
  end

  always @(posedge clk) begin
    if (est_valid) begin
      $display("F %0d %0d %0d", $signed(est_f), 5'(cycle_q - est_stamp), l_code);
    end
    if (max_valid) begin
      $display("M");
    end
    if (fft_valid) begin
      $display("O %0d %0d %0d %0d %0d", $signed(fft_i), $signed(fft_q), fft_sof, fft_timing, fft_tag);
    end
  end

endmodule
