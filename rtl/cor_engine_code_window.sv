// Galileo E1 code words of one engine, two per pass for the running and the next pass.
module cor_engine_code_window (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write,
  input  logic        write_half,              // pass parity of the word
  input  logic        write_slot,              // bit 0 of the word number
  input  logic [63:0] write_data,
  input  logic        read_half,
  input  logic [6:0]  chip_index,              // chip [6:0]
  input  logic [5:0]  next_pair,               // chip + 1 modulo the code length, [6:1]
  output logic        chip,
  output logic        next_chip
);

  // STORAGE
  logic [1:0][1:0][63:0] words;                // [half][slot]

  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_quarter
    logic        quarter_clk;
    logic        quarter_write;
    logic [63:0] quarter_word;

    assign quarter_write = write && ({write_half, write_slot} == 2'(quarter));

    cor_clock_gate u_gate (
      .clk         (clk),
      .enable      (quarter_write),
      .test_enable (scan_en),
      .gated_clk   (quarter_clk)
    );

    always_ff @(posedge quarter_clk) begin
      quarter_word <= write_data;
    end

    assign words[quarter / 2][quarter % 2] = quarter_word;
  end

  // READ OF TWO ADJACENT CHIPS
  // The window is split into even and odd chips so that one 128:1 read of each
  // gives a chip and its successor. Only an odd chip can precede a wrap.
  logic [127:0] window;
  logic [63:0]  even_chips;
  logic [63:0]  odd_chips;
  logic [5:0]   even_address;
  logic         even_chip;
  logic         odd_chip;

  assign window = words[read_half];

  for (genvar pair = 0; pair < 64; pair++) begin : g_pair
    assign even_chips[pair] = window[2 * pair];
    assign odd_chips[pair] = window[2 * pair + 1];
  end

  assign even_address = chip_index[0] ? next_pair : chip_index[6:1];
  assign even_chip = even_chips[even_address];
  assign odd_chip = odd_chips[chip_index[6:1]];

  assign chip = chip_index[0] ? odd_chip : even_chip;
  assign next_chip = chip_index[0] ? even_chip : odd_chip;

endmodule
