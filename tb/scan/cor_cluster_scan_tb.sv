// Scan shift testbench for the cluster netlist.
module cor_cluster_scan_tb;

  localparam int CHAINS = 20;

  logic              core_clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic              ret_valid;
  logic [31:0]       ret_data;

  always #5 core_clk = ~core_clk;                // shift clock, 100 MHz

  // Functional inputs rest, reset released, shift mode held.
  cor_cluster dut (
    .core_clk    (core_clk),
    .rst_n       (1'b1),
    .smp_valid   (1'b0),
    .smp_first   (1'b0),
    .smp_epoch   (1'b0),
    .smp_data    (16'h0),
    .code_valid  (1'b0),
    .code_tag    (5'h0),
    .code_word   (64'h0),
    .issue_valid (1'b0),
    .issue_data  (12'h0),
    .ret_valid   (ret_valid),
    .ret_data    (ret_data),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  scan_flush #(
    .CHAINS(CHAINS)
  ) u_flush (
    .clk      (core_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
