// Result slots between the cluster return ports and the result stream.
module cor_result_collector
  import cor_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // return beats, decoded by the spine
  input  logic [CLUSTERS-1:0]       beat_valid,
  input  logic [CLUSTERS-1:0]       beat_header,
  input  logic [CLUSTERS-1:0]       beat_last,
  input  logic [CLUSTERS-1:0][31:0] beat_data,

  // room for final passes
  input  logic                      reserve_valid,
  input  logic [4:0]                reserve_count,
  output logic [5:0]                room,

  // result stream
  output logic                      result_valid,
  output logic [63:0]               result_data,
  input  logic                      result_ready
);

  // LOCAL RESET
  // The hub sends the core reset one stage early, and it is registered here next to its loads, so
  // that no reset path crosses the die in one cycle.
  logic reset_n;

  always_ff @(posedge core_clk) begin
    reset_n <= rst_n;
  end

  // Slots are taken in arrival order, so slot s = LANES row + lane. A result fills its slot
  // for six cycles, and at most one result of each cluster fills at a time, so the results
  // filling at once have consecutive slot numbers and lie in different lanes. Each lane is one
  // 32-bit bus that feeds only its own slots.
  localparam int LANES = CLUSTERS;
  localparam int ROWS = RESULT_SLOTS / LANES;
  localparam int COUNT_BITS = 6;

  // SLOT ALLOCATION
  logic [1:0]                     write_lane;
  logic [ROWS-1:0]                write_row;
  logic [CLUSTERS-1:0][1:0]       fill_lane;     // slot of the result each cluster is sending
  logic [CLUSTERS-1:0][ROWS-1:0]  fill_row;
  logic [CLUSTERS-1:0]            header;
  logic [CLUSTERS-1:0][1:0]       header_lane;
  logic [CLUSTERS-1:0][ROWS-1:0]  header_row;
  logic [2:0]                     headers;
  logic [2:0]                     write_advance;

  always_comb begin
    headers = '0;
    for (int c = 0; c < CLUSTERS; c++) begin
      logic [2:0] position;
      header[c] = beat_valid[c] && beat_header[c];
      position = {1'b0, write_lane} + headers;
      header_lane[c] = position[1:0];
      header_row[c] = position[2] ? {write_row[ROWS-2:0], write_row[ROWS-1]} : write_row;
      headers = headers + 3'(header[c]);
    end
    write_advance = {1'b0, write_lane} + headers;
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      write_lane <= '0;
      write_row <= ROWS'(1);
    end else begin
      write_lane <= write_advance[1:0];
      if (write_advance[2]) begin
        write_row <= {write_row[ROWS-2:0], write_row[ROWS-1]};
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int c = 0; c < CLUSTERS; c++) begin
      if (header[c]) begin
        fill_lane[c] <= header_lane[c];
        fill_row[c] <= header_row[c];
      end
    end
  end

  // LANE REGISTERS
  // A header is stored in the layout of the low half of result beat 0, with the cluster number
  // where the engine number was.
  logic [LANES-1:0]           lane_valid;
  logic [LANES-1:0]           lane_last;
  logic [LANES-1:0][ROWS-1:0] lane_row;
  logic [LANES-1:0][31:0]     lane_word;
  logic [LANES-1:0]           lane_valid_next;
  logic [LANES-1:0]           lane_last_next;
  logic [LANES-1:0][ROWS-1:0] lane_row_next;
  logic [LANES-1:0][31:0]     lane_word_next;

  always_comb begin
    lane_valid_next = '0;
    lane_last_next = '0;
    lane_row_next = '0;
    lane_word_next = '0;
    for (int c = 0; c < CLUSTERS; c++) begin
      logic [1:0]      lane;
      logic [ROWS-1:0] row;
      logic [31:0]     word;
      lane = header[c] ? header_lane[c] : fill_lane[c];
      row = header[c] ? header_row[c] : fill_row[c];
      if (header[c]) begin
        word = {beat_data[c][15:0], beat_data[c][19:16], 2'b00, beat_data[c][27:20], 2'(c)};
      end else begin
        word = beat_data[c];
      end
      for (int b = 0; b < LANES; b++) begin
        if (beat_valid[c] && lane == 2'(b)) begin
          lane_valid_next[b] = 1'b1;
          lane_last_next[b] = lane_last_next[b] | beat_last[c];
          lane_row_next[b] = lane_row_next[b] | row;
          lane_word_next[b] = lane_word_next[b] | word;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= lane_valid_next;
    end
    lane_last <= lane_last_next;
    lane_row <= lane_row_next;
    lane_word <= lane_word_next;
  end

  // SLOTS
  logic                             read_now;
  logic [RESULT_SLOTS-1:0]          read_slot;   // oldest stored result
  logic [RESULT_SLOTS-1:0]          slot_shift;
  logic [RESULT_SLOTS-1:0][31:0]    slot_head;

  for (genvar s = 0; s < RESULT_SLOTS; s++) begin : g_slot
    localparam int LANE = s % LANES;
    localparam int ROW = s / LANES;

    assign slot_shift[s] = (lane_valid[LANE] && lane_row[LANE][ROW]) || (read_now && read_slot[s]);

    cor_collector_slot u_slot (
      .core_clk (core_clk),
      .scan_en  (scan_en),
      .shift    (slot_shift[s]),
      .beat_in  (lane_word[LANE]),
      .beat_out (slot_head[s])
    );
  end

  // READ-OUT
  // Each read takes the oldest slot's lowest beat into one half of the output register and
  // shifts the slot. Two reads make a result beat, offered once its second half is in.
  logic [31:0]     head_word;
  logic [2:0]      read_step;                    // 0 to 5 within the result
  logic            read_done;
  logic            load_low;
  logic            load_high;
  logic [COUNT_BITS-1:0] complete;               // results in slots with all beats in
  logic [COUNT_BITS-1:0] committed;              // stored plus reserved
  logic [COUNT_BITS-1:0] committed_next;
  logic [2:0]      arrivals;

  always_comb begin
    head_word = '0;
    for (int s = 0; s < RESULT_SLOTS; s++) begin
      head_word = head_word | ({32{read_slot[s]}} & slot_head[s]);
    end
  end

  assign read_now = complete != '0 && !result_valid;
  assign read_done = read_now && read_step == 3'd5;
  assign load_low = read_now && (read_step == 3'd0 || read_step == 3'd3 || read_step == 3'd5);
  assign load_high = read_now && (read_step == 3'd1 || read_step == 3'd2 || read_step == 3'd4);

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      read_step <= '0;
      read_slot <= RESULT_SLOTS'(1);
      result_valid <= 1'b0;
    end else begin
      if (read_done) begin
        read_step <= '0;
        read_slot <= {read_slot[RESULT_SLOTS-2:0], read_slot[RESULT_SLOTS-1]};
      end else if (read_now) begin
        read_step <= read_step + 3'd1;
      end
      if (read_now && read_step[0]) begin
        result_valid <= 1'b1;
      end else if (result_ready) begin
        result_valid <= 1'b0;
      end
    end
  end

  cor_collector_half u_low (
    .core_clk (core_clk),
    .rst_n    (reset_n),
    .scan_en  (scan_en),
    .load     (load_low),
    .word     (head_word),
    .half     (result_data[31:0])
  );

  cor_collector_half u_high (
    .core_clk (core_clk),
    .rst_n    (reset_n),
    .scan_en  (scan_en),
    .load     (load_high),
    .word     (head_word),
    .half     (result_data[63:32])
  );

  // ROOM
  always_comb begin
    arrivals = '0;
    for (int b = 0; b < LANES; b++) begin
      arrivals = arrivals + 3'(lane_valid[b] && lane_last[b]);
    end
    committed_next = committed - COUNT_BITS'(read_done);
    if (reserve_valid) begin
      committed_next = committed_next + COUNT_BITS'(reserve_count);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      complete <= '0;
      committed <= '0;
      room <= 6'(RESULT_SLOTS);
    end else begin
      complete <= complete + COUNT_BITS'(arrivals) - COUNT_BITS'(read_done);
      committed <= committed_next;
      room <= 6'(RESULT_SLOTS) - committed_next;
    end
  end

endmodule
