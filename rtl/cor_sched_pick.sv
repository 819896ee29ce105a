// Pick rounds: one request per cluster and cycle, oldest first over the free banks.
module cor_sched_pick
  import cor_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            result_valid,
  input  logic            result_cluster,          // clusters 0 and 2, or 1 and 3
  input  logic [1:0]      result_bank,
  input  logic [1:0]      oldest_found,            // per search engine
  input  logic [1:0][2:0] oldest_class,
  input  logic [1:0][5:0] oldest_line,
  input  logic [1:0]      oldest_missed,
  input  logic [1:0]      keeping_found,
  input  logic [1:0][2:0] keeping_class,
  input  logic [1:0][5:0] keeping_line,
  input  logic            round_start,             // the latch
  input  logic            round_enable,            // with round_start: an epoch is complete
  input  logic [5:0]      room,                    // with round_start
  input  logic            compare,
  input  logic            pick,
  input  logic [1:0]      engine,
  input  logic            reserve,
  output logic            pick_strobe,
  output logic [1:0]      pick_engine,
  output logic [3:0]      pick_valid,
  output logic [3:0][7:0] pick_slot,
  output logic [3:0]      pick_missed,
  output logic [3:0]      pick_ends,
  output logic            reserve_valid,
  output logic [4:0]      reserve_count
);

  localparam int Tokens = 4 * ENGINES;

  // Bank pairs in the order (0,1) (0,2) (0,3) (1,2) (1,3) (2,3); a set bit
  // means the lower bank's candidate ranks ahead.
  function automatic logic [3:0] choose(input logic [3:0] present, input logic [5:0] ahead);
    logic [3:0][3:0] beats;
    int pair;
    pair = 0;
    for (int a = 0; a < 4; a++) begin
      beats[a][a] = 1'b1;
      for (int b = a + 1; b < 4; b++) begin
        beats[a][b] = ahead[pair];
        beats[b][a] = !ahead[pair];
        pair++;
      end
    end
    for (int a = 0; a < 4; a++) begin
      choose[a] = present[a];
      for (int b = 0; b < 4; b++) begin
        choose[a] = choose[a] && (!present[b] || beats[a][b]);
      end
    end
  endfunction

  function automatic logic [5:0] rank(input logic [3:0][8:0] key);
    int pair;
    pair = 0;
    rank = '0;
    for (int a = 0; a < 4; a++) begin
      for (int b = a + 1; b < 4; b++) begin
        rank[pair] = key[a] <= key[b];
        pair++;
      end
    end
  endfunction

  // BANK CANDIDATES
  // First: the oldest eligible request of the bank. Spare: the oldest whose
  // pass leaves the request in the table, for use once the room runs out.
  logic [3:0][3:0]      first_found;
  logic [3:0][3:0][8:0] first_key;
  logic [3:0][3:0]      first_missed;
  logic [3:0][3:0]      spare_found;
  logic [3:0][3:0][8:0] spare_key;

  always_ff @(posedge clk) begin
    if (result_valid) begin
      for (int e = 0; e < 2; e++) begin
        first_found[2 * e + int'(result_cluster)][result_bank] <= oldest_found[e];
        first_key[2 * e + int'(result_cluster)][result_bank] <= {oldest_class[e], oldest_line[e]};
        first_missed[2 * e + int'(result_cluster)][result_bank] <= oldest_missed[e];
        spare_found[2 * e + int'(result_cluster)][result_bank] <= keeping_found[e];
        spare_key[2 * e + int'(result_cluster)][result_bank] <= {keeping_class[e], keeping_line[e]};
      end
    end
  end

  // RANKING
  logic [3:0][5:0] first_ahead;
  logic [3:0][5:0] spare_ahead;
  logic [3:0][3:0] first_needs;                   // the candidate's pass ends its request

  always_ff @(posedge clk) begin
    if (compare) begin
      for (int c = 0; c < 4; c++) begin
        first_ahead[c] <= rank(first_key[c]);
        spare_ahead[c] <= rank(spare_key[c]);
        for (int b = 0; b < 4; b++) begin
          first_needs[c][b] <= !(spare_found[c][b] && spare_key[c][b][5:0] == first_key[c][b][5:0]);
        end
      end
    end
  end

  // PICK STEP
  // Every cluster's two choices are formed first; the room token then only
  // selects between them, which keeps it off the long paths.
  logic [3:0][3:0] bank_free;
  logic [Tokens-1:0] tokens;                       // thermometer, bit i: more than i tokens left
  logic            enabled;
  logic [3:0][3:0] first_choice;
  logic [3:0][3:0] spare_choice;
  logic [3:0][7:0] first_slot;
  logic [3:0][7:0] spare_slot;
  logic [3:0]      first_chosen_missed;
  logic [3:0]      wants;                          // the first choice ends its request
  logic [3:0]      room_ok;
  logic [3:0]      ahead_wants;                         // thermometer of the wants of lower clusters
  logic [3:0][3:0] choice;
  logic [3:0]      chosen;
  logic [3:0][7:0] chosen_slot;
  logic [3:0]      chosen_missed;
  logic [3:0]      chosen_ends;
  logic [2:0]      wanted;
  logic [2:0]      granted;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      first_choice[c] = choose(bank_free[c] & first_found[c], first_ahead[c]);
      spare_choice[c] = choose(bank_free[c] & spare_found[c], spare_ahead[c]);
      wants[c] = |(first_choice[c] & first_needs[c]);
      first_chosen_missed[c] = |(first_choice[c] & first_missed[c]);
      first_slot[c] = '0;
      spare_slot[c] = '0;
      for (int b = 0; b < 4; b++) begin
        first_slot[c] = first_slot[c] | ({8{first_choice[c][b]}} & {first_key[c][b][5:0], 2'(b)});
        spare_slot[c] = spare_slot[c] | ({8{spare_choice[c][b]}} & {spare_key[c][b][5:0], 2'(b)});
      end
    end

    // tokens in cluster order
    ahead_wants = '0;
    for (int c = 0; c < 4; c++) begin
      room_ok[c] = tokens[0];
      for (int k = 0; k < 3; k++) begin
        room_ok[c] = room_ok[c] && (!ahead_wants[k] || tokens[k + 1]);
      end
      for (int k = 3; k > 0; k--) begin
        ahead_wants[k] = ahead_wants[k] || (wants[c] && ahead_wants[k - 1]);
      end
      ahead_wants[0] = ahead_wants[0] || wants[c];
    end

    wanted = '0;
    granted = '0;
    for (int c = 0; c < 4; c++) begin
      choice[c] = room_ok[c] ? first_choice[c] : spare_choice[c];
      chosen[c] = enabled && (room_ok[c] ? |first_choice[c] : |spare_choice[c]);
      chosen_slot[c] = room_ok[c] ? first_slot[c] : spare_slot[c];
      chosen_ends[c] = enabled && room_ok[c] && wants[c];
      chosen_missed[c] = enabled && room_ok[c] && first_chosen_missed[c];
      wanted = wanted + 3'(wants[c]);
      granted = granted + 3'(chosen_ends[c]);
    end
  end

  // ROUND STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enabled <= 1'b0;
      tokens <= '0;
      reserve_count <= '0;
    end else if (round_start) begin
      enabled <= round_enable;
      for (int i = 0; i < Tokens; i++) begin
        tokens[i] <= room > 6'(i);
      end
      reserve_count <= '0;
    end else if (pick) begin
      tokens <= tokens >> wanted;
      reserve_count <= reserve_count + 5'(granted);
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (round_start) begin
        bank_free[c] <= '1;
      end else if (pick) begin
        bank_free[c] <= bank_free[c] & ~choice[c];
      end
    end
  end

  // OUTPUTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_strobe <= 1'b0;
      pick_engine <= '0;
      pick_valid <= '0;
      pick_slot <= '0;
      pick_missed <= '0;
      pick_ends <= '0;
      reserve_valid <= 1'b0;
    end else begin
      pick_strobe <= pick;
      pick_engine <= engine;
      pick_valid <= pick ? chosen : 4'b0;
      pick_slot <= chosen_slot;
      pick_missed <= pick ? chosen_missed : 4'b0;
      pick_ends <= pick ? chosen_ends : 4'b0;
      reserve_valid <= reserve;
    end
  end

endmodule
