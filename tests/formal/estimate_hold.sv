// The estimator takes P from a register bank that loads as the matched
// filter's does, so P changes only together with max_valid.
module estimate_hold (
  input wire        clk,
  input wire        rst_n,
  input wire        new_max,
  input wire [28:0] p_re,
  input wire [28:0] p_im,
  input wire [4:0]  p_stamp,
  input wire [2:0]  l_code
);

  // P FROM THE MATCHED FILTER
  reg        max_valid;
  reg [28:0] max_p_re;
  reg [28:0] max_p_im;
  reg [4:0]  max_stamp;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      max_valid <= 1'b0;
      max_p_re  <= 29'd0;
      max_p_im  <= 29'd0;
      max_stamp <= 5'd0;
    end else begin
      max_valid <= new_max;
      if (new_max) begin
        max_p_re  <= p_re;
        max_p_im  <= p_im;
        max_stamp <= p_stamp;
      end
    end
  end

  // ESTIMATOR
  // An unpacked array is exposed with its first element in the top bits.
  wire         est_valid;
  wire         est_busy;
  wire [23:0]  est_f;
  wire [4:0]   est_stamp;
  wire         quad_valid;
  wire         quad_half;
  wire [4:0]   quad_stamp;
  wire [15:0]  quad_x;
  wire [16:0]  quad_y;
  wire [15:0]  x_norm;
  wire [15:0]  y_norm;
  wire [2:0]   settle;
  wire [5:0]   v;
  wire [29:0]  t;
  wire [84:0]  x;
  wire [99:0]  y;
  wire [107:0] z;
  wire [4:0]   cur_t0, cur_t1, cur_t2, cur_t3, cur_t4, cur_t5;
  wire [19:0]  next_x0, next_x1, next_x2, next_x3, next_x4;
  wire [19:0]  next_y0, next_y1, next_y2, next_y3, next_y4;
  wire [17:0]  next_z0, next_z1, next_z2, next_z3, next_z4, next_z5;
  wire         quad_open;
  wire [5:0]   open;

  dut u_dut (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .max_valid (max_valid), .max_p_re (max_p_re),
    .max_p_im (max_p_im), .max_stamp (max_stamp), .l_code (l_code),
    .est_valid (est_valid), .est_f (est_f), .est_stamp (est_stamp), .est_busy (est_busy),
    .quad_valid (quad_valid), .quad_stamp (quad_stamp), .quad_x (quad_x), .quad_y (quad_y),
    .quad_half (quad_half), .x_norm (x_norm), .y_norm (y_norm), .settle_q (settle),
    .v_q (v), .t_q (t), .x_q (x), .y_q (y), .z_q (z),
    .\u_quad_gate.enable (quad_open),
    .\g_vector[0].u_gate.enable (open[0]), .\g_vector[1].u_gate.enable (open[1]),
    .\g_vector[2].u_gate.enable (open[2]), .\g_vector[3].u_gate.enable (open[3]),
    .\g_vector[4].u_gate.enable (open[4]), .\g_vector[5].u_gate.enable (open[5]),
    .\g_vector[0].cur_t (cur_t0), .\g_vector[1].cur_t (cur_t1), .\g_vector[2].cur_t (cur_t2),
    .\g_vector[3].cur_t (cur_t3), .\g_vector[4].cur_t (cur_t4), .\g_vector[5].cur_t (cur_t5),
    .\g_vector[0].next_x (next_x0), .\g_vector[1].next_x (next_x1), .\g_vector[2].next_x (next_x2),
    .\g_vector[3].next_x (next_x3), .\g_vector[4].next_x (next_x4),
    .\g_vector[0].next_y (next_y0), .\g_vector[1].next_y (next_y1), .\g_vector[2].next_y (next_y2),
    .\g_vector[3].next_y (next_y3), .\g_vector[4].next_y (next_y4),
    .\g_vector[0].next_z (next_z0), .\g_vector[1].next_z (next_z1), .\g_vector[2].next_z (next_z2),
    .\g_vector[3].next_z (next_z3), .\g_vector[4].next_z (next_z4), .\g_vector[5].next_z (next_z5)
  );

  // NEXT VALUES
  wire [16:0] x_wide    = {x_norm[15], x_norm};
  wire [16:0] y_wide    = {y_norm[15], y_norm};
  wire [16:0] x_negated = -x_wide;
  wire [16:0] y_negated = -y_wide;

  wire [38:0] quad_now  = {quad_stamp, quad_half, quad_x, quad_y};
  wire [38:0] quad_next = {max_stamp, x_norm[15], x_norm[15] ? x_negated[15:0] : x_norm,
                           x_norm[15] ? y_negated : y_wide};

  wire [5:0] hold;

  assign hold[0] = {t[29:25], x[84:68], y[99:80], z[107:90]} == {cur_t0, next_x0[16:0], next_y0, next_z0};
  assign hold[1] = {t[24:20], x[67:51], y[79:60], z[89:72]} == {cur_t1, next_x1[16:0], next_y1, next_z1};
  assign hold[2] = {t[19:15], x[50:34], y[59:40], z[71:54]} == {cur_t2, next_x2[16:0], next_y2, next_z2};
  assign hold[3] = {t[14:10], x[33:17], y[39:20], z[53:36]} == {cur_t3, next_x3[16:0], next_y3, next_z3};
  assign hold[4] = {t[9:5], x[16:0], y[19:0], z[35:18]} == {cur_t4, next_x4[16:0], next_y4, next_z4};
  assign hold[5] = {t[4:0], z[17:0]} == {cur_t5, next_z5};

  // CLOSED GATES
  always @* begin
    assert (quad_open || quad_now == quad_next);
    assert (&(open | hold));
  end

  // INDUCTIVE STRENGTH
  // The quadrant registers differ from their next value only while a new P
  // is at the input, and a stage from its own only while an estimate is in
  // the stage before or the stage has not yet settled after a reset, which
  // it has once the counter is at 5 - s or below.
  wire [5:0] moving;

  assign moving[0] = quad_valid || settle > 3'd5;
  assign moving[1] = v[5] || settle > 3'd4;
  assign moving[2] = v[4] || settle > 3'd3;
  assign moving[3] = v[3] || settle > 3'd2;
  assign moving[4] = v[2] || settle > 3'd1;
  assign moving[5] = v[1] || settle > 3'd0;

  always @* begin
    assert (max_valid || quad_now == quad_next);
    assert (&(moving | hold));
  end

endmodule
