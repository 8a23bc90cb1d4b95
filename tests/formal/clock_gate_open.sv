// Clock gate that passes every edge, for the hold proofs.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  logic unused_enable;

  assign unused_enable = enable ^ test_enable;
  assign gclk          = clk;

endmodule
