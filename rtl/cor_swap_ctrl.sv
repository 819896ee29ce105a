// Context bank ports: loads for issues, write-backs after passes, first contexts from the scheduler.
module cor_swap_ctrl
  import cor_pkg::*;
#(
  parameter int ENGINE_COUNT = ENGINES
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  // issue port and code bus, from the input registers
  input  logic                             issue_valid,
  input  logic [11:0]                      issue_data,
  input  logic                             context_valid,           // first-context word on the code bus
  input  logic [1:0]                       context_index,
  input  logic [63:0]                      code_word,

  // write-back timetable
  input  logic                             writeback_strobe,
  input  logic [1:0]                       writeback_engine,
  input  logic [1:0]                       writeback_word,
  input  logic [ENGINE_COUNT-1:0][63:0]    retire_data,
  input  logic [ENGINE_COUNT-1:0][7:0]     retire_slot,
  input  logic [ENGINE_COUNT-1:0]          retire_writeback,

  // issues and context words to the engines
  output logic [ENGINE_COUNT-1:0]          engine_issue,
  output logic                             issue_missed,
  output logic [7:0]                       issue_slot,
  output logic [ENGINE_COUNT-1:0]          load_valid,
  output logic [ENGINE_COUNT-1:0][1:0]     load_word,
  output logic [ENGINE_COUNT-1:0][63:0]    load_data,

  // banks
  output logic [3:0]                       bank_enable,
  output logic [3:0]                       bank_write,
  output logic [3:0][7:0]                  bank_address,
  output logic [63:0]                      bank_write_data,
  input  logic [3:0][63:0]                 bank_read_data
);

  // ISSUE DECODE
  logic       context_issue;
  logic       first_context;
  logic [1:0] issue_engine;

  logic [ENGINE_COUNT-1:0] issue_decoded;

  assign context_issue = issue_valid && !issue_data[11];
  assign first_context = issue_valid && issue_data[11];
  assign issue_engine = issue_data[10:9];

  for (genvar engine = 0; engine < ENGINE_COUNT; engine++) begin : g_issue
    assign issue_decoded[engine] = context_issue && (issue_engine == 2'(engine));
  end

  // The engines see an issue a cycle later, so the retiring context keeps its slot in the gap's first cycles.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_issue <= '0;
    end else begin
      engine_issue <= issue_decoded;
    end
  end

  always_ff @(posedge clk) begin
    if (context_issue) begin
      issue_missed <= issue_data[8];
      issue_slot <= issue_data[7:0];
    end
  end

  // LOAD SEQUENCERS
  // Word k is read k cycles after the issue and reaches the engine 3 cycles after its read.
  logic [ENGINE_COUNT-1:0][2:0] load_step;
  logic [ENGINE_COUNT-1:0][1:0] load_bank;
  logic [ENGINE_COUNT-1:0][5:0] load_row;

  for (genvar engine = 0; engine < ENGINE_COUNT; engine++) begin : g_load
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        load_step[engine] <= 3'd0;
      end else if (issue_decoded[engine]) begin
        load_step[engine] <= 3'd1;
      end else if (load_step[engine] != 3'd0) begin
        load_step[engine] <= (load_step[engine] == 3'd6) ? 3'd0 : load_step[engine] + 3'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (issue_decoded[engine]) begin
        load_bank[engine] <= issue_data[1:0];
        load_row[engine] <= issue_data[7:2];
      end
    end

    assign load_valid[engine] = (load_step[engine] >= 3'd3);
    assign load_word[engine] = 2'(load_step[engine] - 3'd3);
  end

  // FIRST CONTEXTS
  // Word 0 comes with its issue, words 1 to 3 in the next three cycles.
  logic [7:0] first_slot;
  logic [7:0] first_word_slot;
  logic       first_word;

  always_ff @(posedge clk) begin
    if (first_context) begin
      first_slot <= issue_data[7:0];
    end
  end

  assign first_word = context_valid;
  assign first_word_slot = first_context ? issue_data[7:0] : first_slot;

  // WRITE-BACKS
  logic       writeback;
  logic [7:0] writeback_slot;

  assign writeback = writeback_strobe && retire_writeback[writeback_engine];
  assign writeback_slot = retire_slot[writeback_engine];

  // BANK PORT REGISTERS
  // The timetable keeps every source in its own cycles, so a bank sees one access at a time.
  logic [3:0]      enable_next;
  logic [3:0]      write_next;
  logic [3:0][7:0] address_next;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      enable_next[bank] = 1'b0;
      write_next[bank] = 1'b0;
      address_next[bank] = 8'd0;
      if (context_issue && issue_data[1:0] == 2'(bank)) begin
        enable_next[bank] = 1'b1;
        address_next[bank] = {issue_data[7:2], 2'd0};
      end
      for (int engine = 0; engine < ENGINE_COUNT; engine++) begin
        if (load_step[engine] != 3'd0 && load_step[engine] <= 3'd3 && load_bank[engine] == 2'(bank)) begin
          enable_next[bank] = 1'b1;
          address_next[bank] = {load_row[engine], load_step[engine][1:0]};
        end
      end
      if (first_word && first_word_slot[1:0] == 2'(bank)) begin
        enable_next[bank] = 1'b1;
        write_next[bank] = 1'b1;
        address_next[bank] = {first_word_slot[7:2], context_index};
      end
      if (writeback && writeback_slot[1:0] == 2'(bank)) begin
        enable_next[bank] = 1'b1;
        write_next[bank] = 1'b1;
        address_next[bank] = {writeback_slot[7:2], writeback_word};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_enable <= 4'd0;
      bank_write <= 4'd0;
    end else begin
      bank_enable <= enable_next;
      bank_write <= write_next;
    end
  end

  always_ff @(posedge clk) begin
    bank_address <= address_next;
  end

  logic data_clk;

  cor_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (first_word || writeback),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    bank_write_data <= first_word ? code_word : retire_data[writeback_engine];
  end

  // BANK READ REGISTERS
  logic [3:0]       read_done;
  logic [3:0][63:0] read_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done <= 4'd0;
    end else begin
      read_done <= bank_enable & ~bank_write;
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_read
    logic        read_clk;
    logic [63:0] read_word;

    cor_clock_gate u_read_gate (
      .clk         (clk),
      .enable      (read_done[bank]),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
      read_word <= bank_read_data[bank];
    end

    assign read_data[bank] = read_word;
  end

  for (genvar engine = 0; engine < ENGINE_COUNT; engine++) begin : g_engine_data
    assign load_data[engine] = read_data[load_bank[engine]];
  end

endmodule
