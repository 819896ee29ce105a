// Scan shift testbench for the top netlist, with the cluster netlist in each cluster instance.
module stibnite_cor_scan_tb;

  localparam int CHAINS = 136;

  logic              core_clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic              result_valid;
  logic [63:0]       result_data;
  logic              ring_out_valid;
  logic [47:0]       ring_out_data;

  always #5 core_clk = ~core_clk;                // shift clock, 100 MHz

  // Both domains shift on the same clock. Functional inputs rest, resets released, shift mode held.
  stibnite_cor dut (
    .core_clk       (core_clk),
    .ring_clk       (core_clk),
    .core_rst_n     (1'b1),
    .ring_rst_n     (1'b1),
    .sample_valid   (1'b0),
    .sample_data    (16'h0),
    .result_valid   (result_valid),
    .result_data    (result_data),
    .result_ready   (1'b0),
    .ring_in_valid  (1'b0),
    .ring_in_data   (48'h0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  scan_flush #(
    .CHAINS(CHAINS)
  ) u_flush (
    .clk      (core_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
