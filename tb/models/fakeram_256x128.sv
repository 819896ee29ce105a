module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [127:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  // Left uninitialised on purpose: with --x-initial unique the contents start random, as in the kit's model.
  logic [127:0] mem [256];

  // A write reads the old word, and a cycle without ce_in leaves rd_out unknown, as the kit's model does.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
