// Reset synchronizer for one clock domain, bypassed in scan test.
module cor_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic synchronized;

  // Both edges of the reset are taken through the synchronizer, because no flop in the design has an
  // asynchronous reset.
  cor_sync #(
    .WIDTH(1)
  ) u_sync (
    .clk (clk),
    .d   (rst_n_in),
    .q   (synchronized)
  );

  assign rst_n_out = test_mode ? rst_n_in : synchronized;

endmodule
