// GPS G1 and G2 generator states for a given chip, by jump-ahead.
module cor_sched_jump (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  input  logic [9:0] chip,                         // with start
  output logic       done,                         // stays high until the next start
  output logic [9:0] g1,                           // stage k in bit k-1
  output logic [9:0] g2
);

  // Characteristic polynomials of the two shift registers, x^10 + x^7 + 1
  // and x^10 + x^8 + x^7 + x^4 + x^2 + x + 1. The residue x^chip modulo the
  // polynomial is built by square and multiply, one chip bit per cycle, and
  // then mapped onto the register state.
  localparam logic [10:0] G1_POLYNOMIAL = 11'h481;
  localparam logic [10:0] G2_POLYNOMIAL = 11'h597;

  function automatic logic [9:0] square(input logic [9:0] residue, input logic [10:0] polynomial);
    logic [18:0] wide;
    wide = '0;
    for (int k = 0; k < 10; k++) begin
      wide[2 * k] = residue[k];
    end
    for (int i = 18; i >= 10; i--) begin
      if (wide[i]) begin
        wide = wide ^ (19'(polynomial) << (i - 10));
      end
    end
    return wide[9:0];
  endfunction

  function automatic logic [9:0] times_x(input logic [9:0] residue, input logic [10:0] polynomial);
    logic [10:0] wide;
    wide = {residue, 1'b0};
    if (wide[10]) begin
      wide = wide ^ polynomial;
    end
    return wide[9:0];
  endfunction

  function automatic logic [9:0] g1_shift(input logic [9:0] state);
    return {state[8:0], state[2] ^ state[9]};
  endfunction

  function automatic logic [9:0] g2_shift(input logic [9:0] state);
    return {state[8:0], state[1] ^ state[2] ^ state[5] ^ state[7] ^ state[8] ^ state[9]};
  endfunction

  // Sum of residue bit k times the state k chips after all ones.
  function automatic logic [9:0] g1_state(input logic [9:0] residue);
    logic [9:0] column;
    column = '1;
    g1_state = '0;
    for (int k = 0; k < 10; k++) begin
      if (residue[k]) begin
        g1_state = g1_state ^ column;
      end
      column = g1_shift(column);
    end
  endfunction

  function automatic logic [9:0] g2_state(input logic [9:0] residue);
    logic [9:0] column;
    column = '1;
    g2_state = '0;
    for (int k = 0; k < 10; k++) begin
      if (residue[k]) begin
        g2_state = g2_state ^ column;
      end
      column = g2_shift(column);
    end
  endfunction

  // SQUARE AND MULTIPLY
  logic [9:0] residue_g1;
  logic [9:0] residue_g2;
  logic [9:0] exponent;
  logic [3:0] count;
  logic       running;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      done <= 1'b0;
      count <= '0;
    end else if (start) begin
      running <= 1'b1;
      done <= 1'b0;
      count <= '0;
    end else if (running) begin
      count <= count + 4'd1;
      if (count == 4'd9) begin
        running <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      residue_g1 <= 10'd1;
      residue_g2 <= 10'd1;
      exponent <= chip;
    end else if (running) begin
      exponent <= {exponent[8:0], 1'b0};
      if (exponent[9]) begin
        residue_g1 <= times_x(square(residue_g1, G1_POLYNOMIAL), G1_POLYNOMIAL);
        residue_g2 <= times_x(square(residue_g2, G2_POLYNOMIAL), G2_POLYNOMIAL);
      end else begin
        residue_g1 <= square(residue_g1, G1_POLYNOMIAL);
        residue_g2 <= square(residue_g2, G2_POLYNOMIAL);
      end
    end
  end

  assign g1 = g1_state(residue_g1);
  assign g2 = g2_state(residue_g2);

endmodule
