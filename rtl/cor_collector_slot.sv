// One result slot of the collector, six beats that shift in and shift out.
module cor_collector_slot (
  input  logic        core_clk,
  input  logic        scan_en,
  input  logic        shift,
  input  logic [31:0] beat_in,
  output logic [31:0] beat_out
);

  logic             slot_clk;
  logic [5:0][31:0] beats;

  cor_clock_gate u_gate (
    .clk         (core_clk),
    .enable      (shift),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  // Alternate beats are stored inverted, so that each flop takes the inverted output of the one
  // before it and the kit's QN-only flops need no inverter between them.
  always_ff @(posedge slot_clk) begin
    beats[5] <= ~beat_in;
    for (int i = 0; i < 5; i++) begin
      beats[i] <= ~beats[i+1];
    end
  end

  assign beat_out = beats[0];

endmodule
