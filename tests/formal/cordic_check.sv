module cordic_check (
  input wire        clk,
  input wire        rst_n,
  input wire        scan_en,
  input wire        max_valid,
  input wire [28:0] max_p_re,
  input wire [28:0] max_p_im,
  input wire [4:0]  max_stamp,
  input wire [2:0]  l_code
);

  // RELEASE 1.6
  // An unpacked array is exposed with its first element in the top bits.
  wire         old_valid;
  wire [23:0]  old_f;
  wire [4:0]   old_stamp;
  wire         old_busy;
  wire         quad_valid;
  wire [4:0]   quad_stamp;
  wire [15:0]  quad_x;
  wire [16:0]  quad_y;
  wire         quad_half;
  wire [5:0]   old_v;
  wire [29:0]  old_t;
  wire [84:0]  old_x;
  wire [99:0]  old_y;
  wire [107:0] old_z;

  gold u_old (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .max_valid (max_valid), .max_p_re (max_p_re),
    .max_p_im (max_p_im), .max_stamp (max_stamp), .l_code (l_code),
    .est_valid (old_valid), .est_f (old_f), .est_stamp (old_stamp), .est_busy (old_busy),
    .quad_valid (quad_valid), .quad_stamp (quad_stamp), .quad_x (quad_x), .quad_y (quad_y),
    .quad_half (quad_half), .v_q (old_v), .t_q (old_t), .x_q (old_x), .y_q (old_y), .z_q (old_z)
  );

  // RELEASE 1.7
  wire        new_valid;
  wire [23:0] new_f;
  wire [4:0]  new_stamp;
  wire        new_busy;
  wire [6:0]  step;
  wire [4:0]  stamp;
  wire [16:0] x;
  wire [16:0] y;
  wire [17:0] z;

  mutant u_new (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .max_valid (max_valid), .max_p_re (max_p_re),
    .max_p_im (max_p_im), .max_stamp (max_stamp), .l_code (l_code),
    .est_valid (new_valid), .est_f (new_f), .est_stamp (new_stamp), .est_busy (new_busy),
    .step_q (step), .stamp_q (stamp), .x_q (x), .y_q (y), .z_q (z)
  );

  // MAXIMA SEEN
  // seen[k] is high when max_valid was high k + 1 cycles ago.
  reg [7:0] seen;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen <= 8'd0;
    end else begin
      seen <= {seen[6:0], max_valid};
    end
  end

  // The estimate of a maximum is due 8 cycles after it. A maximum in any of
  // the 6 cycles after it (seen[6:1] by then) supersedes it, and one in the
  // 7th (seen[0]) does not.
  wire superseded = |seen[6:1];

  // PORTS
  always @* begin
    assert (new_busy == old_busy);
    assert (!new_valid || (old_valid && new_f == old_f && new_stamp == old_stamp));
    assert (old_valid == seen[7]);
    assert (new_valid == (seen[7] && !superseded));
  end

  // A run with CORDIC_PORTS_ONLY defined checks the rules alone, so that a
  // counterexample is known to break one of them.
`ifndef CORDIC_PORTS_ONLY
  // INDUCTIVE STRENGTH
  // in_flight[p] is high while 1.6 holds a maximum before its pair p of
  // iterations, in the quadrant registers for p = 0 and in stage p after.
  // 1.7's step marks the latest of them, and its iteration registers then
  // hold what that stage holds. The bounds on x and y are those that let
  // 17 bits give the same sums as 1.6's 20.
  wire [6:0] in_flight = {old_v[0], old_v[1], old_v[2], old_v[3], old_v[4], old_v[5], quad_valid};
  wire [6:0] latest    = in_flight & (~in_flight + 7'd1);

  always @* begin
    assert (seen[6:0] == in_flight);
    assert (step == latest);
  end

  wire signed [16:0] y_signed = y;
  wire [19:0]        y_wide   = {{3{y[16]}}, y};

  // x starts at 2^15 at most and grows by at most 2^15 >> i in iteration i.
  function [16:0] x_bound(input integer pair);
    case (pair)
      0:       x_bound = 17'd32768;
      1:       x_bound = 17'd81920;
      2:       x_bound = 17'd94208;
      3:       x_bound = 17'd97280;
      4:       x_bound = 17'd98048;
      default: x_bound = 17'd98240;
    endcase
  endfunction

  genvar p;
  generate
    for (p = 0; p <= 6; p = p + 1) begin : g_pair
      wire [4:0]  stage_stamp;
      wire [17:0] stage_z;

      if (p == 0) begin : g_quad
        assign stage_stamp = quad_stamp;
        assign stage_z     = {quad_half, 17'd0};
      end else begin : g_stage
        assign stage_stamp = old_t[5 * (6 - p) +: 5];
        assign stage_z     = old_z[18 * (6 - p) +: 18];
      end

      always @* begin
        assert (!step[p] || (stamp == stage_stamp && z == stage_z));
      end

      if (p < 6) begin : g_carry
        wire [16:0] stage_x;
        wire [19:0] stage_y;

        if (p == 0) begin : g_quad
          assign stage_x = {1'b0, quad_x};
          assign stage_y = {{3{quad_y[16]}}, quad_y};
        end else begin : g_stage
          assign stage_x = old_x[17 * (5 - p) +: 17];
          assign stage_y = old_y[20 * (5 - p) +: 20];
        end

        always @* begin
          assert (!step[p] || (x == stage_x && y_wide == stage_y));
          assert (!step[p] || (x <= x_bound(p) && y_signed >= -17'sd32768 && y_signed <= 17'sd32768));
        end
      end
    end
  endgenerate
`endif

endmodule
