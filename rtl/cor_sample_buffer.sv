// Sample ring of two epochs in four SRAMs, and the replay of the latched epoch.
module cor_sample_buffer
  import cor_pkg::*;
(
  input  logic        core_clk,
  input  logic        rst_n,

  input  logic        sample_valid,
  input  logic [15:0] sample_data,

  output logic [15:0] epoch_count,
  output logic        epoch_any,
  output logic        overrun,

  input  logic        replay_start,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] replay_epoch,              // its parity names the half to replay
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        replay_valid,
  output logic        replay_first,
  output logic [15:0] replay_word
);

  // LOCAL RESET
  // The hub sends the core reset one stage early, and it is registered here next to its loads, so
  // that no reset path crosses the die in one cycle.
  logic reset_n;

  always_ff @(posedge core_clk) begin
    reset_n <= rst_n;
  end

  localparam int SRAMS = 4;
  localparam int ROW_WORDS = 8;
  localparam int LAST_WORD = EPOCH_WORDS - 1;
  localparam int LAST_ROW = LAST_WORD / ROW_WORDS;
  localparam int BUFFER_ROWS = 6;                // read-ahead rows, sized for the overwrite hazard
  localparam int LEAD_COUNT = REPLAY_LEAD - 3;

  // INPUT REGISTERS
  logic        word_valid;
  logic [15:0] word_data;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= sample_valid;
    end
    word_data <= sample_data;
  end

  // WORD SPACING
  logic [1:0] spacing;                           // cycles before the next word can be taken
  logic       take;

  assign take = word_valid && spacing == 2'd0;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      spacing <= 2'd0;
      overrun <= 1'b0;
    end else begin
      if (take) begin
        spacing <= 2'd2;
      end else if (spacing != 2'd0) begin
        spacing <= spacing - 2'd1;
      end
      if (word_valid && spacing != 2'd0) begin
        overrun <= 1'b1;
      end
    end
  end

  // EPOCH POSITION
  logic [11:0] word_index;
  logic        final_word;                       // word_index is the epoch's last
  logic        row_complete;

  assign row_complete = take && (word_index[2:0] == 3'd7 || final_word);

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      word_index <= '0;
      final_word <= 1'b0;
      epoch_count <= '0;
      epoch_any <= 1'b0;
    end else if (take) begin
      if (final_word) begin
        word_index <= '0;
        final_word <= 1'b0;
        epoch_count <= epoch_count + 16'd1;
        epoch_any <= 1'b1;
      end else begin
        word_index <= word_index + 12'd1;
        final_word <= word_index == 12'(LAST_WORD - 1);
      end
    end
  end

  // ROW ASSEMBLY
  // The row register drives the SRAM write data directly. A completed row is written in the next cycle,
  // before the following word can arrive, and the half row at the end of an epoch leaves stale words in
  // its upper half, which no replay reads.
  logic [127:0] row_data;

  always_ff @(posedge core_clk) begin
    for (int slot = 0; slot < ROW_WORDS; slot++) begin
      if (take && word_index[2:0] == 3'(slot)) begin
        row_data[16 * slot +: 16] <= word_data;
      end
    end
  end

  // SRAM ACCESS
  // One access per cycle for all four SRAMs. A row write takes priority and delays the reader by a cycle.
  logic [SRAMS-1:0] sram_enable;
  logic             sram_write;
  logic [7:0]       sram_address;
  logic [SRAMS-1:0] capture_select;              // SRAM whose read data is on its outputs
  logic [127:0]     sram_read_data [SRAMS];
  logic [127:0]     read_data;

  logic             reading;
  logic             read_half;
  logic [8:0]       read_row;
  logic             read_now;
  logic [2:0]       allocated;                   // buffer rows filled or on their way

  assign read_now = reading && allocated != 3'(BUFFER_ROWS) && !row_complete;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      sram_enable <= '0;
      capture_select <= '0;
    end else begin
      if (row_complete) begin
        sram_enable <= SRAMS'(1) << {epoch_count[0], word_index[11]};
      end else if (read_now) begin
        sram_enable <= SRAMS'(1) << {read_half, read_row[8]};
      end else begin
        sram_enable <= '0;
      end
      capture_select <= sram_write ? '0 : sram_enable;
    end
  end

  always_ff @(posedge core_clk) begin
    sram_write <= row_complete;
    sram_address <= row_complete ? word_index[10:3] : read_row[7:0];
  end

  for (genvar index = 0; index < SRAMS; index++) begin : g_sram
    cor_sram_256x128 u_sram (
      .clk        (core_clk),
      .enable     (sram_enable[index]),
      .write      (sram_write),
      .address    (sram_address),
      .write_data (row_data),
      .read_data  (sram_read_data[index])
    );
  end

  always_comb begin
    read_data = '0;
    for (int index = 0; index < SRAMS; index++) begin
      read_data = read_data | (sram_read_data[index] & {128{capture_select[index]}});
    end
  end

  // READER
  // Rows of the latched epoch are read as soon as the buffer has room, so that the first rows are safe
  // before the epoch after next can overwrite them. A start that comes while the previous replay's rows
  // are still being read waits for them.
  logic start_pending;
  logic pending_half;
  logic start_reading;
  logic start_half;

  assign start_reading = !reading && (replay_start || start_pending);
  assign start_half = replay_start ? replay_epoch[0] : pending_half;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      reading <= 1'b0;
      start_pending <= 1'b0;
    end else if (start_reading) begin
      reading <= 1'b1;
      start_pending <= 1'b0;
    end else begin
      if (replay_start) begin
        start_pending <= 1'b1;
      end
      if (read_now && read_row == 9'(LAST_ROW)) begin
        reading <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (start_reading) begin
      read_half <= start_half;
      read_row <= '0;
    end else if (read_now) begin
      read_row <= read_row + 9'd1;
    end
    if (replay_start) begin
      pending_half <= replay_epoch[0];
    end
  end

  // READ-AHEAD BUFFER
  logic [127:0] buffer [BUFFER_ROWS];
  logic [2:0]   fill_slot;
  logic [2:0]   head_slot;
  logic         capture;
  logic         release_row;

  assign capture = capture_select != '0;

  always_ff @(posedge core_clk) begin
    for (int slot = 0; slot < BUFFER_ROWS; slot++) begin
      if (capture && fill_slot == 3'(slot)) begin
        buffer[slot] <= read_data;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      fill_slot <= '0;
      head_slot <= '0;
      allocated <= '0;
    end else begin
      if (capture) begin
        fill_slot <= fill_slot == 3'(BUFFER_ROWS - 1) ? '0 : fill_slot + 3'd1;
      end
      if (release_row) begin
        head_slot <= head_slot == 3'(BUFFER_ROWS - 1) ? '0 : head_slot + 3'd1;
      end
      if (read_now && !release_row) begin
        allocated <= allocated + 3'd1;
      end else if (release_row && !read_now) begin
        allocated <= allocated - 3'd1;
      end
    end
  end

  // REPLAY OUTPUT
  logic [5:0]  lead;                             // cycles before the output starts
  logic        leading;
  logic        emitting;
  logic [11:0] emit_index;
  logic        emit_last;
  logic        lead_done;

  assign lead_done = leading && lead == 6'd0;
  assign release_row = emitting && (emit_index[2:0] == 3'd7 || emit_last);

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      leading <= 1'b0;
      emitting <= 1'b0;
      replay_valid <= 1'b0;
      replay_first <= 1'b0;
    end else begin
      if (replay_start) begin
        leading <= 1'b1;
      end else if (lead_done) begin
        leading <= 1'b0;
      end
      if (lead_done) begin
        emitting <= 1'b1;
      end else if (release_row && emit_last) begin
        emitting <= 1'b0;
      end
      replay_valid <= emitting;
      replay_first <= emitting && emit_index == '0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (replay_start) begin
      lead <= 6'(LEAD_COUNT);
    end else if (leading) begin
      lead <= lead - 6'd1;
    end
    if (lead_done) begin
      emit_index <= '0;
      emit_last <= 1'b0;
    end else if (emitting) begin
      emit_index <= emit_index + 12'd1;
      emit_last <= emit_index == 12'(LAST_WORD - 1);
    end
    replay_word <= buffer[head_slot][16 * emit_index[2:0] +: 16];
  end

endmodule
