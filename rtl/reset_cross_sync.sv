// Synchronizer of one domain's reset into another, asserted and released on edges.
module reset_cross_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic meta_q;
  logic sync_q;

  // The other domain's reset is sampled like data, so the logic that it
  // clears here changes only on this clock's edges.
  always_ff @(posedge clk) begin
    meta_q <= rst_n_in;
    sync_q <= meta_q;
  end

  // scan controls the reset straight from the pin
  assign rst_n_out = test_mode ? rst_n_in : sync_q;

endmodule
