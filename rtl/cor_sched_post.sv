// Request posting: allocation, table write and first context.
module cor_sched_post
  import cor_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          post_valid,
  input  logic [31:0]   post_word,
  output logic          post_pop,
  input  logic          table_full,
  input  logic          busy,                      // a pick window or a table access runs
  input  logic [1023:0] eligible,
  input  logic [1023:0] missed,                    // with eligible low: the entry is free
  output logic [9:0]    pointer,
  output logic          scan_valid,                // entry updates of one group of 16 IDs
  output logic [5:0]    scan_line,
  output logic [15:0]   scan_lap,                  // by ID[3:0]
  output logic [15:0]   scan_take,
  output logic          scan_final,
  output logic          table_request,
  output logic [9:0]    table_id,
  output logic [31:0]   table_word,
  input  logic          table_accept,
  output logic          context_valid,
  output logic [1:0]    context_cluster,
  output logic [7:0]    context_slot,
  output logic [255:0]  context_data,
  input  logic          context_grant,
  output logic          grant_request,             // the new entry may now be picked
  output logic [9:0]    grant_id
);

  typedef enum logic [2:0] {
    IDLE,
    READ,
    DECIDE,
    SETUP,
    BUILD,
    OFFER,
    GRANT
  } state_t;

  state_t      state;
  logic [31:0] word;
  logic [15:0] group;                              // occupied bits of the group at the pointer
  logic [9:0]  taken;
  logic [11:0] chip_count;
  logic [1:0]  fraction;                           // top bits of the code position fraction
  logic [9:0]  g1;
  logic [9:0]  g2;
  logic        jump_start;
  logic        jump_done;
  logic [9:0]  jump_g1;
  logic [9:0]  jump_g2;

  // GROUP SEARCH
  logic [15:0] in_range;
  logic [15:0] free_ahead;
  logic        found;
  logic [3:0]  found_index;
  logic [15:0] below_found;

  always_comb begin
    found = 1'b0;
    found_index = '0;
    for (int i = 0; i < 16; i++) begin
      in_range[i] = 4'(i) >= pointer[3:0];
    end
    free_ahead = in_range & ~group;
    for (int i = 15; i >= 0; i--) begin
      if (free_ahead[i]) begin
        found = 1'b1;
        found_index = 4'(i);
      end
    end
    for (int i = 0; i < 16; i++) begin
      below_found[i] = !found || (4'(i) < found_index);
    end
  end

  assign scan_valid = state == DECIDE && !busy;
  assign scan_line = pointer[9:4];
  assign scan_lap = in_range & below_found;
  assign scan_take = found ? 16'(1) << found_index : 16'b0;
  assign scan_final = word[REQ_DWELL_LSB +: 3] == 3'd0;

  // FIRST POSITION
  // GPS phases are half chips and E1 phases quarter chips; the generator
  // states are those of the late tap's chip, floor(p - 1/2).
  logic [13:0] phase;
  logic [13:0] position;
  logic [9:0]  late_chip;
  logic        galileo;

  always_comb begin
    galileo = word[REQ_SYSTEM];
    phase = word[REQ_PHASE_LSB +: 14];
    if (phase == 14'd0) begin
      position = '0;
    end else if (galileo) begin
      position = 14'(E1_PHASES) - phase;
    end else begin
      position = 14'(GPS_PHASES) - phase;
    end
    late_chip = 10'((11'(GPS_PHASES - 1) - phase[10:0]) >> 1);
  end

  assign jump_start = state == SETUP;

  cor_sched_jump u_jump (
    .clk   (clk),
    .rst_n (rst_n),
    .start (jump_start),
    .chip  (late_chip),
    .done  (jump_done),
    .g1    (jump_g1),
    .g2    (jump_g2)
  );

  // CONTROL
  logic table_pending;

  assign post_pop = state == IDLE && post_valid && !table_full && !busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      pointer <= '0;
      table_pending <= 1'b0;
    end else begin
      if (table_accept) begin
        table_pending <= 1'b0;
      end
      case (state)
        IDLE: begin
          if (post_pop) begin
            state <= READ;
          end
        end
        READ: begin
          if (!busy) begin
            state <= DECIDE;
          end
        end
        DECIDE: begin
          if (busy) begin
            state <= READ;
          end else if (found) begin
            pointer <= {pointer[9:4], found_index} + 10'd1;
            table_pending <= 1'b1;
            state <= SETUP;
          end else begin
            pointer <= {pointer[9:4] + 6'd1, 4'd0};
            state <= READ;
          end
        end
        SETUP: begin
          state <= BUILD;
        end
        BUILD: begin
          if (jump_done && !table_pending) begin
            state <= OFFER;
          end
        end
        OFFER: begin
          if (context_grant) begin
            state <= GRANT;
          end
        end
        GRANT: begin
          if (!busy) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // DATA
  always_ff @(posedge clk) begin
    if (post_pop) begin
      word <= post_word;
    end
    if (state == READ) begin
      group <= eligible[{pointer[9:4], 4'd0} +: 16] | ~missed[{pointer[9:4], 4'd0} +: 16];
    end
    if (state == DECIDE) begin
      taken <= {pointer[9:4], found_index};
    end
    if (state == SETUP) begin
      if (galileo) begin
        chip_count <= position[13:2];
        fraction <= position[1:0];
      end else begin
        chip_count <= {2'b0, position[10:1]};
        fraction <= {position[0], 1'b0};
      end
    end
    if (state == BUILD) begin
      g1 <= galileo ? 10'd0 : jump_g1;
      g2 <= galileo ? 10'd0 : jump_g2;
    end
  end

  // OUTPUTS
  assign table_request = table_pending;
  assign table_id = taken;
  assign table_word = word;
  assign context_valid = state == OFFER;
  assign context_cluster = taken[1:0];
  assign context_slot = taken[9:2];
  assign context_data = {128'd0, chip_count, g1, g2, word, 32'd0, fraction, 30'd0};
  assign grant_request = state == GRANT && !busy;
  assign grant_id = taken;

endmodule
