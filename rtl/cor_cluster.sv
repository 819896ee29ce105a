// Correlator cluster: engines, swap controller and four context banks.
module cor_cluster
  import cor_pkg::*;
(
  input  logic                           core_clk,
  input  logic                           rst_n,

  input  logic                           smp_valid,
  input  logic                           smp_first,
  input  logic                           smp_epoch,
  input  logic [15:0]                    smp_data,

  input  logic                           code_valid,
  input  logic [4:0]                     code_tag,
  input  logic [63:0]                    code_word,

  input  logic                           issue_valid,
  input  logic [11:0]                    issue_data,

  output logic                           ret_valid,
  output logic [31:0]                    ret_data,

  input  logic                           scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                           test_mode,      // only the top's reset synchronizers use it
  input  logic [CLUSTER_SCAN_CHAINS-1:0] scan_in,        // chains are stitched by the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [CLUSTER_SCAN_CHAINS-1:0] scan_out
);

  // TIMETABLE, in pin cycles of the frame: pass cycles 0 to 4091, then gap cycles 0 to 15
  localparam logic [12:0] FRAME_LAST = 13'(FRAME_CYCLES - 1);
  localparam logic [12:0] FIRST_SEEN = 13'd1;                      // smp_first in the input register
  localparam logic [12:0] EPOCH_SEEN = 13'(EPOCH_WORDS + 1);       // smp_epoch in the input register
  localparam logic [12:0] RETIRE_COPY = 13'(EPOCH_WORDS + 2);      // NCO state final
  localparam logic [12:0] SQUARE_START = 13'(EPOCH_WORDS + 5);     // coherent sums final
  localparam logic [12:0] PREPARE_START = 13'(EPOCH_WORDS + 11);   // all context words loaded
  localparam logic [12:0] WRITEBACK_START = 13'd3;                 // banks written in pass cycles 4 to 19
  localparam logic [12:0] RESULT_START = 13'd23;                   // beats leave in pass cycles 24 to 53
  localparam logic [12:0] RETIRE_END = 13'd60;
  localparam logic [12:0] CODE_LAST = 13'd3859;                    // last request leaves in pass cycle 3860

  assign scan_out = '0;

  // INPUT REGISTERS
  logic        reset_n;
  logic        smp_valid_q;
  logic        smp_first_q;
  logic        smp_epoch_q;
  logic [15:0] smp_data_q;
  logic        code_valid_q;
  logic [4:0]  code_tag_q;
  logic [63:0] code_word_q;
  logic        issue_valid_q;
  logic [11:0] issue_data_q;

  always_ff @(posedge core_clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      smp_valid_q <= 1'b0;
      smp_first_q <= 1'b0;
      smp_epoch_q <= 1'b0;
      code_valid_q <= 1'b0;
      issue_valid_q <= 1'b0;
    end else begin
      smp_valid_q <= smp_valid;
      smp_first_q <= smp_first && smp_valid;
      smp_epoch_q <= smp_epoch;
      code_valid_q <= code_valid;
      issue_valid_q <= issue_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    smp_data_q <= smp_data;
    code_tag_q <= code_tag;
    code_word_q <= code_word;
    issue_data_q <= issue_data;
  end

  // SAMPLE PIPELINE, EPOCH AND PASS PARITY
  // The NCOs take word j a cycle after the input register, and the wipe-off a cycle after that.
  logic        word_valid;
  logic        word_first;
  logic [15:0] word_delayed;
  logic [15:0] sample_word;
  logic [15:0] pass_epoch;
  logic        pass_parity;
  logic        code_parity;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      word_valid <= 1'b0;
      word_first <= 1'b0;
      pass_parity <= 1'b0;
    end else begin
      word_valid <= smp_valid_q;
      word_first <= smp_first_q;
      pass_parity <= pass_parity ^ smp_first_q;
    end
  end

  always_ff @(posedge core_clk) begin
    word_delayed <= smp_data_q;
    sample_word <= word_delayed;
    if (smp_epoch_q) begin
      pass_epoch <= smp_data_q;
    end
  end

  assign code_parity = pass_parity ^ smp_first_q;

  // FRAME COUNTER
  // Both strobes set the count, so the first frame after reset is timed from its epoch strobe.
  logic        frame_known;
  logic [12:0] frame_cycle;
  logic [12:0] frame_next;

  always_comb begin
    if (smp_first_q) begin
      frame_next = FIRST_SEEN + 13'd1;
    end else if (smp_epoch_q) begin
      frame_next = EPOCH_SEEN + 13'd1;
    end else if (frame_cycle == FRAME_LAST) begin
      frame_next = 13'd0;
    end else begin
      frame_next = frame_cycle + 13'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      frame_known <= 1'b0;
      frame_cycle <= 13'd0;
    end else begin
      frame_known <= frame_known || smp_first_q || smp_epoch_q;
      frame_cycle <= frame_next;
    end
  end

  // TIMETABLE STROBES, decoded a cycle ahead
  logic        next_known;
  logic [12:0] square_offset;
  logic [12:0] writeback_offset;
  logic [12:0] result_offset;
  logic        square_strobe;
  logic [2:0]  square_index;
  logic        retire_strobe;
  logic        prepare_first;
  logic        prepare_second;
  logic        prepare_third;
  logic        writeback_strobe;
  logic [1:0]  writeback_engine;
  logic [1:0]  writeback_word;
  logic        result_strobe;
  logic [1:0]  result_engine;
  logic [2:0]  result_beat;
  logic        retire_clear;
  logic        code_open;
  logic [2:0]  retire_select;

  assign next_known = frame_known || smp_first_q || smp_epoch_q;
  assign square_offset = frame_next - SQUARE_START;
  assign writeback_offset = frame_next - WRITEBACK_START;
  assign result_offset = frame_next - RESULT_START;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      retire_strobe <= 1'b0;
      square_strobe <= 1'b0;
      prepare_first <= 1'b0;
      prepare_second <= 1'b0;
      prepare_third <= 1'b0;
      writeback_strobe <= 1'b0;
      result_strobe <= 1'b0;
      retire_clear <= 1'b0;
      code_open <= 1'b0;
    end else begin
      retire_strobe <= next_known && (frame_next == RETIRE_COPY);
      square_strobe <= next_known && (square_offset < 13'd6);
      prepare_first <= next_known && (frame_next == PREPARE_START);
      prepare_second <= next_known && (frame_next == PREPARE_START + 13'd1);
      prepare_third <= next_known && (frame_next == PREPARE_START + 13'd2);
      writeback_strobe <= next_known && (writeback_offset < 13'(4 * ENGINES));
      result_strobe <= next_known && (result_offset < 13'(8 * ENGINES)) && (result_offset[2:0] < 3'd6);
      retire_clear <= next_known && (frame_next == RETIRE_END);
      code_open <= next_known && (frame_next <= CODE_LAST);
    end
  end

  // Squares: I of early, prompt and late, then Q
  logic [2:0] square_order;

  always_comb begin
    case (square_offset[2:0])
      3'd0:    square_order = 3'd0;
      3'd1:    square_order = 3'd2;
      3'd2:    square_order = 3'd4;
      3'd3:    square_order = 3'd1;
      3'd4:    square_order = 3'd3;
      default: square_order = 3'd5;
    endcase
  end

  always_ff @(posedge core_clk) begin
    square_index <= square_order;
    writeback_engine <= writeback_offset[3:2];
    writeback_word <= writeback_offset[1:0];
    result_engine <= result_offset[4:3];
    result_beat <= result_offset[2:0];
  end

  // Result beats: header, request, early, prompt, late, prompt sums
  always_comb begin
    if (writeback_strobe) begin
      retire_select = {1'b0, writeback_word};
    end else begin
      case (result_beat)
        3'd1:    retire_select = 3'd1;
        3'd2:    retire_select = 3'd2;
        3'd3:    retire_select = 3'd2;
        3'd4:    retire_select = 3'd3;
        default: retire_select = 3'd4;
      endcase
    end
  end

  // SWAP CONTROLLER AND BANKS
  logic [ENGINES-1:0]          engine_issue;
  logic                        issue_missed;
  logic [7:0]                  issue_slot;
  logic [ENGINES-1:0]          load_valid;
  logic [ENGINES-1:0][1:0]     load_word;
  logic [ENGINES-1:0][63:0]    load_data;
  logic [ENGINES-1:0][63:0]    retire_data;
  logic [ENGINES-1:0][7:0]     retire_slot;
  logic [ENGINES-1:0]          retire_result;
  logic [ENGINES-1:0]          retire_writeback;
  logic [3:0]                  bank_enable;
  logic [3:0]                  bank_write;
  logic [3:0][7:0]             bank_address;
  logic [63:0]                 bank_write_data;
  logic [3:0][63:0]            bank_read_data;

  cor_swap_ctrl #(
    .ENGINE_COUNT (ENGINES)
  ) u_swap_ctrl (
    .clk              (core_clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .issue_valid      (issue_valid_q),
    .issue_data       (issue_data_q),
    .context_valid    (code_valid_q && !code_tag_q[4]),
    .context_index    (code_tag_q[1:0]),
    .code_word        (code_word_q),
    .writeback_strobe (writeback_strobe),
    .writeback_engine (writeback_engine),
    .writeback_word   (writeback_word),
    .retire_data      (retire_data),
    .retire_slot      (retire_slot),
    .retire_writeback (retire_writeback),
    .engine_issue     (engine_issue),
    .issue_missed     (issue_missed),
    .issue_slot       (issue_slot),
    .load_valid       (load_valid),
    .load_word        (load_word),
    .load_data        (load_data),
    .bank_enable      (bank_enable),
    .bank_write       (bank_write),
    .bank_address     (bank_address),
    .bank_write_data  (bank_write_data),
    .bank_read_data   (bank_read_data)
  );

  cor_sram_256x64 u_bank_0 (
    .clk        (core_clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (bank_write_data),
    .read_data  (bank_read_data[0])
  );

  cor_sram_256x64 u_bank_1 (
    .clk        (core_clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (bank_write_data),
    .read_data  (bank_read_data[1])
  );

  cor_sram_256x64 u_bank_2 (
    .clk        (core_clk),
    .enable     (bank_enable[2]),
    .write      (bank_write[2]),
    .address    (bank_address[2]),
    .write_data (bank_write_data),
    .read_data  (bank_read_data[2])
  );

  cor_sram_256x64 u_bank_3 (
    .clk        (core_clk),
    .enable     (bank_enable[3]),
    .write      (bank_write[3]),
    .address    (bank_address[3]),
    .write_data (bank_write_data),
    .read_data  (bank_read_data[3])
  );

  // ENGINES
  logic [ENGINES-1:0]       code_request;
  logic [ENGINES-1:0][10:0] code_request_fields;
  logic [ENGINES-1:0]       code_grant;

  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_engine
    cor_engine #(
      .INDEX (2'(engine))
    ) u_engine (
      .clk                 (core_clk),
      .rst_n               (reset_n),
      .scan_en             (scan_en),
      .sample_valid        (word_valid),
      .sample_first        (word_first),
      .sample_word         (sample_word),
      .pass_epoch          (pass_epoch),
      .pass_parity         (pass_parity),
      .code_parity         (code_parity),
      .code_valid          (code_valid_q),
      .code_tag            (code_tag_q),
      .code_word           (code_word_q),
      .issue               (engine_issue[engine]),
      .issue_missed        (issue_missed),
      .issue_slot          (issue_slot),
      .load_valid          (load_valid[engine]),
      .load_word           (load_word[engine]),
      .load_data           (load_data[engine]),
      .retire_strobe       (retire_strobe),
      .square_strobe       (square_strobe),
      .square_index        (square_index),
      .prepare_first       (prepare_first),
      .prepare_second      (prepare_second),
      .prepare_third       (prepare_third),
      .retire_clear        (retire_clear),
      .retire_select       (retire_select),
      .retire_data         (retire_data[engine]),
      .retire_slot         (retire_slot[engine]),
      .retire_result       (retire_result[engine]),
      .retire_writeback    (retire_writeback[engine]),
      .code_request        (code_request[engine]),
      .code_request_fields (code_request_fields[engine]),
      .code_grant          (code_grant[engine])
    );
  end

  // RETURN PORT
  // A result slot that carries a result blocks code requests; the lowest engine asking goes first.
  logic        result_send;
  logic [63:0] result_word;
  logic        request_send;
  logic [31:0] request_beat;

  assign result_send = result_strobe && retire_result[result_engine];
  assign result_word = retire_data[result_engine];

  always_comb begin
    code_grant = '0;
    request_send = 1'b0;
    request_beat = 32'd0;
    for (int engine = ENGINES - 1; engine >= 0; engine--) begin
      if (code_request[engine]) begin
        request_beat = {2'b10, 2'(engine), code_request_fields[engine], 17'd0};
      end
    end
    if (code_open && !result_send) begin
      for (int engine = 0; engine < ENGINES; engine++) begin
        if (code_request[engine] && !request_send) begin
          code_grant[engine] = 1'b1;
          request_send = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      ret_valid <= 1'b0;
      ret_data <= 32'd0;
    end else if (result_send) begin
      ret_valid <= 1'b1;
      ret_data <= (result_beat == 3'd1 || result_beat == 3'd3 || result_beat == 3'd5) ? result_word[31:0] : result_word[63:32];
    end else begin
      ret_valid <= request_send;
      ret_data <= request_send ? request_beat : 32'd0;
    end
  end

endmodule
