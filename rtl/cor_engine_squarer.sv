// Two-stage squarer for the energies of the coherent sums, with a carry-save result.
module cor_engine_squarer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        valid,
  input  logic [14:0] operand,                 // signed, at least -16383
  output logic        square_valid,
  output logic [27:0] square_sum,              // square = sum + carry
  output logic [27:0] square_carry
);

  // MAGNITUDE
  // A negative operand is kept as its ones' complement m, and (m + 1)^2 = m^2 + 2m + 1.
  logic        magnitude_valid;
  logic        negative;
  logic [13:0] magnitude;
  logic        operand_clk;

  cor_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (valid),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    negative <= operand[14];
    magnitude <= operand[13:0] ^ {14{operand[14]}};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      magnitude_valid <= 1'b0;
      square_valid <= 1'b0;
    end else begin
      magnitude_valid <= valid;
      square_valid <= magnitude_valid;
    end
  end

  // FOLDED PARTIAL PRODUCTS
  // Row i holds m[i] at 2i and the cross terms m[i] m[j], j > i, at i + j + 1.
  // Row 14 is the correction for a negative operand.
  logic [14:0][27:0] rows;

  always_comb begin
    for (int i = 0; i < 14; i++) begin
      logic [27:0] row;

      row = ({14'd0, magnitude} >> (i + 1)) << (2 * i + 2);
      row[2 * i] = 1'b1;
      rows[i] = row & {28{magnitude[i]}};
    end
    rows[14] = negative ? {13'd0, magnitude, 1'b1} : 28'd0;
  end

  // CARRY-SAVE TREE, six levels of full adders
  function automatic logic [1:0][27:0] compress(input logic [27:0] a, input logic [27:0] b, input logic [27:0] c);
    compress[0] = a ^ b ^ c;
    compress[1] = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  logic [9:0][27:0] level_1;
  logic [6:0][27:0] level_2;
  logic [4:0][27:0] level_3;
  logic [3:0][27:0] level_4;
  logic [2:0][27:0] level_5;
  logic [1:0][27:0] level_6;

  always_comb begin
    for (int group = 0; group < 5; group++) begin
      level_1[2 * group +: 2] = compress(rows[3 * group], rows[3 * group + 1], rows[3 * group + 2]);
    end
    for (int group = 0; group < 3; group++) begin
      level_2[2 * group +: 2] = compress(level_1[3 * group], level_1[3 * group + 1], level_1[3 * group + 2]);
    end
    level_2[6] = level_1[9];
    level_3[1:0] = compress(level_2[0], level_2[1], level_2[2]);
    level_3[3:2] = compress(level_2[3], level_2[4], level_2[5]);
    level_3[4] = level_2[6];
    level_4[1:0] = compress(level_3[0], level_3[1], level_3[2]);
    level_4[3:2] = level_3[4:3];
    level_5[1:0] = compress(level_4[0], level_4[1], level_4[2]);
    level_5[2] = level_4[3];
    level_6 = compress(level_5[0], level_5[1], level_5[2]);
  end

  logic square_clk;

  cor_clock_gate u_square_gate (
    .clk         (clk),
    .enable      (magnitude_valid),
    .test_enable (scan_en),
    .gated_clk   (square_clk)
  );

  always_ff @(posedge square_clk) begin
    square_sum <= level_6[0];
    square_carry <= level_6[1];
  end

endmodule
