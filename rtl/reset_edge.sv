// Copies of a domain's reset that assert on clock edges, for the logic ahead of the SRAMs.
module reset_edge (
  input  logic clk,
  input  logic rst_n_in,
  input  logic sync_n_in,
  input  logic test_mode,
  output logic sram_run,
  output logic rst_n_out
);

  logic seen_q;
  logic edge_q;

  // seen_q samples the reset as it falls, once an edge, and has a whole cycle
  // to settle before the SRAM enables take it. It takes the synchronizer's
  // output ahead of the reset tree, so it sees the reset before any register
  // that the tree clears can change what the logic ahead of the SRAMs
  // loads. edge_q resets that logic from the second edge, when the SRAMs are
  // already held.
  always_ff @(posedge clk) begin
    seen_q <= sync_n_in;
    edge_q <= seen_q;
  end

  // Both copies release with the reset itself, and scan takes the pin.
  assign sram_run  = test_mode ? rst_n_in : rst_n_in || seen_q;
  assign rst_n_out = test_mode ? rst_n_in : rst_n_in || edge_q;

endmodule
