// One half of the result output register, loaded through its own clock gate.
module cor_collector_half (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        load,
  input  logic [31:0] word,
  output logic [31:0] half
);

  logic half_clk;

  // The gate also opens in reset so that the synchronous clear takes effect.
  cor_clock_gate u_gate (
    .clk         (core_clk),
    .enable      (load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (half_clk)
  );

  always_ff @(posedge half_clk) begin
    if (!rst_n) begin
      half <= '0;
    end else begin
      half <= word;
    end
  end

endmodule
