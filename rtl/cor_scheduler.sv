// Request table, pass picks and first contexts of the correlator pool.
module cor_scheduler (
  input  logic            core_clk,
  input  logic            rst_n,
  input  logic            post_valid,
  input  logic [31:0]     post_word,
  output logic            post_pop,
  input  logic            latch,
  input  logic            latch_valid,
  input  logic [15:0]     latch_epoch,
  output logic            pick_strobe,
  output logic [1:0]      pick_engine,
  output logic [3:0]      pick_valid,
  output logic [3:0][7:0] pick_slot,
  output logic [3:0]      pick_missed,
  output logic            pick_word_valid,
  output logic [1:0]      pick_word_cluster,
  output logic [1:0]      pick_word_engine,
  output logic [31:0]     pick_word,
  input  logic [5:0]      room,
  output logic            reserve_valid,
  output logic [4:0]      reserve_count,
  output logic            context_valid,
  output logic [1:0]      context_cluster,
  output logic [7:0]      context_slot,
  output logic [255:0]    context_data,
  input  logic            context_grant,
  output logic            table_full,
  output logic [10:0]     entries_in_use
);

  // LOCAL RESET
  // The hub sends the core reset one stage early, and it is registered here next to its loads, so
  // that no reset path crosses the die in one cycle.
  logic reset_n;

  always_ff @(posedge core_clk) begin
    reset_n <= rst_n;
  end

  import cor_pkg::*;

  // WINDOW STEPS, counted from the cycle after the latch
  localparam int STEP_FREE = 1;                    // ENGINES steps
  localparam int STEP_SEARCH = 2;                  // eight bank searches of two clusters each
  localparam int STEP_COMPARE = 11;
  localparam int STEP_PICK = 12;                   // ENGINES steps
  localparam int STEP_TAKEN = STEP_PICK + 1;       // pick outputs, ENGINES steps
  localparam int STEP_RETURN = STEP_TAKEN + ENGINES;
  localparam int STEP_READ = STEP_TAKEN + 1;       // 4 x ENGINES steps
  localparam int STEP_UPDATE = STEP_READ + 4 * ENGINES;
  localparam int LIST = 4 * ENGINES;

  // RESET
  // The table is cleared by writing the free code into every line, which
  // costs no reset gate in the entries.
  logic clearing;

  always_ff @(posedge core_clk) begin
    clearing <= !reset_n;
  end

  // LATCH
  logic [5:0]  step;
  logic        advance;
  logic [15:0] epoch_last;
  logic        epoch_known;
  logic        advanced;                           // the epoch moved at this latch
  logic        list_select;                        // list of this round, the other holds the last

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      step <= '0;
      advance <= 1'b0;
      advanced <= 1'b0;
      epoch_known <= 1'b0;
      list_select <= 1'b0;
    end else begin
      advance <= latch && latch_valid && epoch_known && latch_epoch != epoch_last;
      if (latch) begin
        advanced <= latch_valid && epoch_known && latch_epoch != epoch_last;
      end
      if (latch && latch_valid) begin
        epoch_known <= 1'b1;
      end
      if (latch) begin
        step <= 6'(STEP_FREE);
        list_select <= !list_select;
      end else if (step == 6'(STEP_UPDATE)) begin
        step <= '0;
      end else if (step != 6'd0) begin
        step <= step + 6'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (latch && latch_valid) begin
      epoch_last <= latch_epoch;
    end
  end

  // ENTRIES
  localparam logic [2:0] CODE_FLIGHT = 3'b000;
  localparam logic [2:0] CODE_SERVED = 3'b001;
  localparam logic [2:0] CODE_FREE = 3'b010;
  localparam logic [2:0] CODE_NEW = 3'b100;
  localparam logic [2:0] CODE_DUE = 3'b101;

  logic [3:0][5:0]  op_line;
  logic [3:0][3:0]  op_code_write;
  logic [3:0][2:0]  op_code_value;
  logic [3:0]       op_lapped_clear;
  logic [3:0][3:0]  op_lap;
  logic [3:0]       op_final_value;
  logic [1023:0]    eligible;
  logic [1023:0]    missed;
  logic [1023:0]    continuing;
  logic [1023:0]    lapped;
  logic [1023:0]    final_pass;

  cor_sched_entries u_entries (
    .clk         (core_clk),
    .clearing    (clearing),
    .advance     (advance),
    .line        (op_line),
    .code_write  (op_code_write),
    .code_value  (op_code_value),
    .final_value (op_final_value),
    .lapped_clear (op_lapped_clear),
    .lap         (op_lap),
    .eligible    (eligible),
    .missed      (missed),
    .continuing  (continuing),
    .lapped      (lapped),
    .final_pass  (final_pass)
  );

  // POSTING
  logic [9:0]  pointer;
  logic        busy;
  logic        scan_valid;
  logic [5:0]  scan_line;
  logic [15:0] scan_lap;
  logic [15:0] scan_take;
  logic        scan_final;
  logic        table_request;
  logic [9:0]  table_id;
  logic [31:0] table_word;
  logic        table_accept;
  logic        grant_request;
  logic [9:0]  grant_id;

  cor_sched_post u_post (
    .clk             (core_clk),
    .rst_n           (reset_n),
    .post_valid      (post_valid),
    .post_word       (post_word),
    .post_pop        (post_pop),
    .table_full      (table_full),
    .busy            (busy),
    .eligible        (eligible),
    .missed          (missed),
    .pointer         (pointer),
    .scan_valid      (scan_valid),
    .scan_line       (scan_line),
    .scan_lap        (scan_lap),
    .scan_take       (scan_take),
    .scan_final      (scan_final),
    .table_request   (table_request),
    .table_id        (table_id),
    .table_word      (table_word),
    .table_accept    (table_accept),
    .context_valid   (context_valid),
    .context_cluster (context_cluster),
    .context_slot    (context_slot),
    .context_data    (context_data),
    .context_grant   (context_grant),
    .grant_request   (grant_request),
    .grant_id        (grant_id)
  );

  // BANK SEARCH
  logic [63:0]      line_at_pointer;
  logic [63:0]      line_past_pointer;
  logic             job_valid;
  logic [2:0]       job;
  logic [3:0][255:0] cluster_eligible;
  logic [3:0][255:0] cluster_missed;
  logic [3:0][255:0] cluster_continuing;
  logic [3:0][255:0] cluster_final;
  logic [3:0][255:0] cluster_lapped;

  always_comb begin
    for (int l = 0; l < 64; l++) begin
      line_at_pointer[l] = 6'(l) >= pointer[9:4];
      line_past_pointer[l] = 6'(l) > pointer[9:4];
    end
    for (int c = 0; c < 4; c++) begin
      for (int s = 0; s < 256; s++) begin
        cluster_eligible[c][s] = eligible[4 * s + c];
        cluster_missed[c][s] = missed[4 * s + c];
        cluster_continuing[c][s] = continuing[4 * s + c];
        cluster_final[c][s] = final_pass[4 * s + c];
        cluster_lapped[c][s] = lapped[4 * s + c];
      end
    end
  end

  assign job_valid = step >= 6'(STEP_SEARCH) && step < 6'(STEP_SEARCH + 8);
  assign job = 3'(step - 6'(STEP_SEARCH));

  logic [7:0]       job_select;
  logic             result_valid;
  logic [2:0]       result_job;
  logic [1:0]       oldest_found;
  logic [1:0][2:0]  oldest_class;
  logic [1:0][5:0]  oldest_line;
  logic [1:0]       oldest_missed;
  logic [1:0]       keeping_found;
  logic [1:0][2:0]  keeping_class;
  logic [1:0][5:0]  keeping_line;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      job_select <= '0;
      result_valid <= 1'b0;
    end else begin
      job_select <= '0;
      if (step >= 6'(STEP_SEARCH - 1) && step < 6'(STEP_SEARCH + 7)) begin
        job_select[3'(step - 6'(STEP_SEARCH - 1))] <= 1'b1;
      end
      result_valid <= job_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    result_job <= job;
  end

  for (genvar e = 0; e < 2; e++) begin : g_search
    cor_sched_search #(
      .FIRST_CLUSTER (2 * e)
    ) u_search (
      .clk               (core_clk),
      .job_select        (job_select),
      .eligible          (cluster_eligible[2 * e +: 2]),
      .missed            (cluster_missed[2 * e +: 2]),
      .continuing        (cluster_continuing[2 * e +: 2]),
      .final_pass        (cluster_final[2 * e +: 2]),
      .lapped            (cluster_lapped[2 * e +: 2]),
      .line_at_pointer   (line_at_pointer),
      .line_past_pointer (line_past_pointer),
      .pointer_low       (pointer[3:0]),
      .oldest_found      (oldest_found[e]),
      .oldest_class      (oldest_class[e]),
      .oldest_line       (oldest_line[e]),
      .oldest_missed     (oldest_missed[e]),
      .keeping_found     (keeping_found[e]),
      .keeping_class     (keeping_class[e]),
      .keeping_line      (keeping_line[e])
    );
  end

  // PICKS
  logic [3:0] pick_ends;

  cor_sched_pick u_pick (
    .clk            (core_clk),
    .rst_n          (reset_n),
    .result_valid   (result_valid),
    .result_cluster (result_job[2]),
    .result_bank    (result_job[1:0]),
    .oldest_found   (oldest_found),
    .oldest_class   (oldest_class),
    .oldest_line    (oldest_line),
    .oldest_missed  (oldest_missed),
    .keeping_found  (keeping_found),
    .keeping_class  (keeping_class),
    .keeping_line   (keeping_line),
    .round_start    (latch),
    .round_enable   (latch_valid),
    .room           (room),
    .compare        (step == 6'(STEP_COMPARE)),
    .pick           (step >= 6'(STEP_PICK) && step < 6'(STEP_PICK + ENGINES)),
    .engine         (2'(step - 6'(STEP_PICK))),
    .reserve        (step == 6'(STEP_PICK + ENGINES)),
    .pick_strobe    (pick_strobe),
    .pick_engine    (pick_engine),
    .pick_valid     (pick_valid),
    .pick_slot      (pick_slot),
    .pick_missed    (pick_missed),
    .pick_ends      (pick_ends),
    .reserve_valid  (reserve_valid),
    .reserve_count  (reserve_count)
  );

  // PICK LISTS
  // Two rounds are kept: the entries of the last round are in flight until
  // this round has been picked, and its ending ones are freed at the next latch.
  logic [1:0][3:0][ENGINES-1:0]      list_valid;
  logic [1:0][3:0][ENGINES-1:0]      list_ends;
  logic [1:0][3:0][ENGINES-1:0][7:0] list_slot;
  logic [1:0][3:0][ENGINES-1:0]      list_final;     // the next pass ends the request

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      list_valid <= '0;
    end else if (pick_strobe) begin
      for (int c = 0; c < 4; c++) begin
        list_valid[list_select][c][pick_engine] <= pick_valid[c];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (pick_strobe) begin
      for (int c = 0; c < 4; c++) begin
        list_ends[list_select][c][pick_engine] <= pick_ends[c];
        list_slot[list_select][c][pick_engine] <= pick_slot[c];
      end
    end
  end

  // TABLE ACCESS
  typedef enum logic [1:0] {
    RMW_IDLE,
    RMW_WAIT,
    RMW_MERGE
  } rmw_t;

  rmw_t         rmw_state;
  logic [7:0]   rmw_row;
  logic [1:0]   rmw_column;
  logic [1:0]   rmw_engine;
  logic         rmw_decrement;
  logic         update_active;
  logic [3:0]   update_index;
  logic [1:0]   update_cluster;
  logic [1:0]   update_engine;
  logic         update_start;
  logic         sram_enable;
  logic         sram_write;
  logic [7:0]   sram_address;
  logic [127:0] sram_data;
  logic [127:0] table_read;
  logic [127:0] merged;
  logic [2:0]   dwell_left;                        // passes left after this one, less one
  logic         read_request;
  logic [1:0]   read_cluster;
  logic [1:0]   read_engine;
  logic [7:0]   read_slot;
  logic [1:0]   read_tag_valid;
  logic [1:0][1:0] read_tag_cluster;
  logic [1:0][1:0] read_tag_engine;

  // Posting also holds in the latch cycle itself, so the picks see the
  // pointer and the lapped marks exactly as they stand at the latch.
  assign busy = latch || step != 6'd0 || update_active || rmw_state != RMW_IDLE;
  assign table_accept = table_request && !busy;
  assign update_cluster = update_index[1:0];
  assign update_engine = update_index[3:2];
  assign update_start = update_active && rmw_state == RMW_IDLE
                        && list_valid[list_select][update_cluster][update_engine]
                        && !list_ends[list_select][update_cluster][update_engine];

  // pick word reads in fixed steps
  always_comb begin
    read_cluster = '0;
    read_engine = '0;
    read_request = 1'b0;
    for (int i = 0; i < LIST; i++) begin
      if (step == 6'(STEP_READ + i)) begin
        read_cluster = 2'(i % 4);
        read_engine = 2'(i / 4);
      end
    end
    read_slot = list_slot[list_select][read_cluster][read_engine];
    if (step >= 6'(STEP_READ) && step < 6'(STEP_READ + LIST)) begin
      read_request = list_valid[list_select][read_cluster][read_engine];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      rmw_state <= RMW_IDLE;
      update_active <= 1'b0;
      update_index <= '0;
    end else begin
      case (rmw_state)
        RMW_IDLE: begin
          if (table_accept || update_start) begin
            rmw_state <= RMW_WAIT;
          end
        end
        RMW_WAIT: begin
          rmw_state <= RMW_MERGE;
        end
        default: begin
          rmw_state <= RMW_IDLE;
        end
      endcase
      if (step == 6'(STEP_UPDATE)) begin
        update_active <= 1'b1;
        update_index <= '0;
      end else if (update_active && rmw_state == RMW_IDLE) begin
        update_index <= update_index + 4'd1;
        if (update_index == 4'(LIST - 1)) begin
          update_active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (table_accept) begin
      rmw_row <= table_id[9:2];
      rmw_column <= table_id[1:0];
      rmw_decrement <= 1'b0;
    end else if (update_start) begin
      rmw_row <= list_slot[list_select][update_cluster][update_engine];
      rmw_column <= update_cluster;
      rmw_engine <= update_engine;
      rmw_decrement <= 1'b1;
    end
  end

  // Only the dwell field of the table copy counts down. The context has
  // carried the word as posted since the first context was built.
  always_comb begin
    merged = table_read;
    dwell_left = table_read[32 * rmw_column + REQ_DWELL_LSB +: 3] - 3'd1;
    for (int w = 0; w < 4; w++) begin
      if (2'(w) == rmw_column) begin
        if (rmw_decrement) begin
          merged[32 * w + REQ_DWELL_LSB +: 3] = dwell_left;
        end else begin
          merged[32 * w +: 32] = table_word;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (rmw_state == RMW_MERGE && rmw_decrement) begin
      list_final[list_select][rmw_column][rmw_engine] <= dwell_left == 3'd0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
    end else begin
      sram_enable <= read_request || table_accept || update_start || rmw_state == RMW_MERGE;
      sram_write <= rmw_state == RMW_MERGE;
    end
  end

  always_ff @(posedge core_clk) begin
    if (rmw_state == RMW_MERGE) begin
      sram_address <= rmw_row;
    end else if (table_accept) begin
      sram_address <= table_id[9:2];
    end else if (update_start) begin
      sram_address <= list_slot[list_select][update_cluster][update_engine];
    end else begin
      sram_address <= read_slot;
    end
    sram_data <= merged;
  end

  cor_sram_256x128 u_table (
    .clk        (core_clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_data),
    .read_data  (table_read)
  );

  // PICK WORDS
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      read_tag_valid <= '0;
      pick_word_valid <= 1'b0;
    end else begin
      read_tag_valid <= {read_tag_valid[0], read_request};
      pick_word_valid <= read_tag_valid[1];
    end
  end

  always_ff @(posedge core_clk) begin
    read_tag_cluster <= {read_tag_cluster[0], read_cluster};
    read_tag_engine <= {read_tag_engine[0], read_engine};
    pick_word_cluster <= read_tag_cluster[1];
    pick_word_engine <= read_tag_engine[1];
    pick_word <= table_read[32 * read_tag_cluster[1] +: 32];
  end

  // ENTRY UPDATES
  logic [3:0][5:0] request_line;
  logic [3:0][3:0] request_code_write;
  logic [3:0][2:0] request_code_value;
  logic [3:0]      request_lapped_clear;
  logic [3:0][3:0] request_lap;
  logic [3:0]      request_final_value;
  logic [2:0]      release_count;

  always_comb begin
    request_line = '0;
    request_code_write = '0;
    request_code_value = '0;
    request_lapped_clear = '0;
    request_lap = '0;
    request_final_value = '0;
    release_count = '0;

    // ending picks of the round before last leave the table
    for (int k = 0; k < ENGINES; k++) begin
      if (step == 6'(STEP_FREE + k)) begin
        for (int c = 0; c < 4; c++) begin
          if (list_valid[list_select][c][k] && list_ends[list_select][c][k]) begin
            request_line[c] = list_slot[list_select][c][k][7:2];
            request_code_write[c][list_slot[list_select][c][k][1:0]] = 1'b1;
            request_code_value[c] = CODE_FREE;
            release_count = release_count + 3'd1;
          end
        end
      end
    end

    // this round's picks
    if (pick_strobe) begin
      for (int c = 0; c < 4; c++) begin
        if (pick_valid[c]) begin
          request_line[c] = pick_slot[c][7:2];
          request_code_write[c][pick_slot[c][1:0]] = 1'b1;
          request_code_value[c] = CODE_FLIGHT;
        end
      end
    end

    // the last round's other picks come back, due if the epoch moved meanwhile
    for (int k = 0; k < ENGINES; k++) begin
      if (step == 6'(STEP_RETURN + k)) begin
        for (int c = 0; c < 4; c++) begin
          if (list_valid[!list_select][c][k] && !list_ends[!list_select][c][k]) begin
            request_line[c] = list_slot[!list_select][c][k][7:2];
            request_code_write[c][list_slot[!list_select][c][k][1:0]] = 1'b1;
            request_code_value[c] = advanced ? CODE_DUE : CODE_SERVED;
            request_final_value[c] = list_final[!list_select][c][k];
          end
        end
      end
    end

    // allocation
    if (scan_valid) begin
      for (int c = 0; c < 4; c++) begin
        request_line[c] = scan_line;
        request_code_value[c] = CODE_FLIGHT;
        request_lapped_clear[c] = 1'b1;
        for (int b = 0; b < 4; b++) begin
          request_lap[c][b] = scan_lap[4 * b + c];
          request_code_write[c][b] = scan_take[4 * b + c];
        end
      end
    end

    // first context taken by the spine
    if (grant_request) begin
      request_line[grant_id[1:0]] = grant_id[9:4];
      request_code_write[grant_id[1:0]][grant_id[3:2]] = 1'b1;
      request_code_value[grant_id[1:0]] = CODE_NEW;
      request_final_value[grant_id[1:0]] = scan_final;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      op_line <= '0;
      op_code_write <= '1;
      op_code_value <= {4{CODE_FREE}};
      op_lapped_clear <= '1;
      op_lap <= '0;
      op_final_value <= '0;
    end else begin
      op_line <= request_line;
      op_code_write <= request_code_write;
      op_code_value <= request_code_value;
      op_lapped_clear <= request_lapped_clear;
      op_lap <= request_lap;
      op_final_value <= request_final_value;
    end
  end

  // OCCUPANCY
  logic [10:0] in_use_next;

  assign in_use_next = entries_in_use + 11'(scan_valid && (|scan_take)) - 11'(release_count);

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      entries_in_use <= '0;
      table_full <= 1'b0;
    end else begin
      entries_in_use <= in_use_next;
      table_full <= in_use_next == 11'(ENTRIES);
    end
  end

endmodule
