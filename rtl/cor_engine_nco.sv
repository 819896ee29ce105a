// Carrier and code NCOs of one engine, with the tap positions of four samples a cycle.
module cor_engine_nco
  import cor_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // context load and preparation
  input  logic        load_valid,
  input  logic [1:0]  load_word,
  input  logic [63:0] load_data,
  input  logic [31:0] request,
  input  logic        first_pass,              // no pass made yet
  input  logic [1:0]  epoch_low,               // epoch of the coming pass, mod 4
  input  logic        prepare_first,           // preparation steps, engaged engine only
  input  logic        prepare_second,
  input  logic        prepare_third,

  // stepping, one sample word a cycle
  input  logic        step,
  input  logic        window_half,             // pass parity

  // E1 code words from the code bus
  input  logic        code_write,
  input  logic        code_write_half,
  input  logic        code_write_slot,
  input  logic [63:0] code_word,

  // E1 code requests
  input  logic        request_enable,
  output logic        code_request,
  output logic [5:0]  code_request_word,
  input  logic        code_grant,

  // tap geometry of the word that stepped, one cycle later
  output logic        galileo,
  output logic [11:0] carrier_index,           // 3 bits per sample
  output logic [3:0]  tap_carry,               // late tap of each sample past the late chip
  output logic [3:0]  tap_half,                // fraction bit 31 of the late tap
  output logic [3:0]  tap_quarter,             // fraction bit 30 of the late tap
  output logic [2:0]  tap_chips,               // late chip and the two after it; 1 is -1

  // context position for the write-back
  output logic [27:0] phase_out,               // carrier phase [31:4]
  output logic [31:0] fraction_out,
  output logic [11:0] chip_out,
  output logic [9:0]  g1_out,
  output logic [9:0]  g2_out
);

  localparam logic [11:0] GPS_LENGTH = 12'd1023;
  localparam logic [11:0] E1_LENGTH = 12'd4092;

  // STATE
  // The code state is the late tap of sample 0: chip and fraction of p - T.
  // The carrier phase keeps bits [31:4] only, since every phase is a multiple of 16 * 1025.
  logic [27:0] phase;
  logic [19:0] carrier_step;                   // 1025 d, the carrier step [31:4]
  logic [20:0] carrier_step_3;                 // three carrier steps
  logic [31:0] fraction;
  logic [11:0] chip;
  logic [12:0] rate_offset;                    // 11 d
  logic [14:0] rate_offset_3;                  // 33 d
  logic [9:0]  g1;
  logic [9:0]  g2;
  logic [9:0]  tap_mask;                       // G2 stages of the PRN
  logic        borrow;
  logic [15:0] window_quarter;                 // nominal late position in quarter chips, unreduced
  logic [5:0]  high_word;                      // higher word of the E1 window
  logic [5:0]  next_pair;                      // late chip + 1 modulo the code length, [6:1]
  logic        chip_step;                      // the next step carries into the next chip

  logic        state_clk;
  logic        state_enable;

  assign state_enable = load_valid || prepare_first || prepare_second || prepare_third || step || code_grant;

  cor_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (state_enable),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  // REQUEST FIELDS
  logic       request_galileo;
  logic [4:0] prn_index;
  logic [8:0] doppler;
  logic [13:0] code_phase;

  assign request_galileo = request[REQ_SYSTEM];
  assign prn_index = request[REQ_PRN_LSB +: 5];
  assign doppler = request[REQ_DOPPLER_LSB +: 9];
  assign code_phase = request[REQ_PHASE_LSB +: 14];

  // G2 PHASE SELECTOR
  function automatic logic [9:0] stages(input int first, input int second);
    stages = (10'd1 << (first - 1)) | (10'd1 << (second - 1));
  endfunction

  logic [9:0] prn_mask;

  always_comb begin
    case (prn_index)
      5'd0:  prn_mask = stages(2, 6);
      5'd1:  prn_mask = stages(3, 7);
      5'd2:  prn_mask = stages(4, 8);
      5'd3:  prn_mask = stages(5, 9);
      5'd4:  prn_mask = stages(1, 9);
      5'd5:  prn_mask = stages(2, 10);
      5'd6:  prn_mask = stages(1, 8);
      5'd7:  prn_mask = stages(2, 9);
      5'd8:  prn_mask = stages(3, 10);
      5'd9:  prn_mask = stages(2, 3);
      5'd10: prn_mask = stages(3, 4);
      5'd11: prn_mask = stages(5, 6);
      5'd12: prn_mask = stages(6, 7);
      5'd13: prn_mask = stages(7, 8);
      5'd14: prn_mask = stages(8, 9);
      5'd15: prn_mask = stages(9, 10);
      5'd16: prn_mask = stages(1, 4);
      5'd17: prn_mask = stages(2, 5);
      5'd18: prn_mask = stages(3, 6);
      5'd19: prn_mask = stages(4, 7);
      5'd20: prn_mask = stages(5, 8);
      5'd21: prn_mask = stages(6, 9);
      5'd22: prn_mask = stages(1, 3);
      5'd23: prn_mask = stages(4, 6);
      5'd24: prn_mask = stages(5, 7);
      5'd25: prn_mask = stages(6, 8);
      5'd26: prn_mask = stages(7, 9);
      5'd27: prn_mask = stages(8, 10);
      5'd28: prn_mask = stages(1, 6);
      5'd29: prn_mask = stages(2, 7);
      5'd30: prn_mask = stages(3, 8);
      default: prn_mask = stages(4, 9);
    endcase
  end

  // PREPARATION ARITHMETIC
  logic [11:0] length;
  logic [12:0] epoch_chips;
  logic [12:0] chip_sum;
  logic [12:0] chip_wrapped;
  logic [11:0] chip_adjusted;
  logic [11:0] chip_before;
  logic [19:0] doppler_20;
  logic [12:0] doppler_13;
  logic [15:0] quarter_base;
  logic [15:0] quarter_reduced;

  assign length = galileo ? E1_LENGTH : GPS_LENGTH;

  // First E1 pass starts 1023 (e mod 4) chips on
  always_comb begin
    if (!request_galileo || !first_pass) begin
      epoch_chips = 13'd0;
    end else begin
      case (epoch_low)
        2'd0:    epoch_chips = 13'd0;
        2'd1:    epoch_chips = 13'd1023;
        2'd2:    epoch_chips = 13'd2046;
        default: epoch_chips = 13'd3069;
      endcase
    end
  end
  assign chip_sum = {1'b0, chip} + epoch_chips;
  assign chip_wrapped = chip_sum - {1'b0, E1_LENGTH};
  assign chip_adjusted = chip_wrapped[12] ? chip_sum[11:0] : chip_wrapped[11:0];

  assign chip_before = (chip == 12'd0) ? length - 12'd1 : chip - 12'd1;

  assign doppler_20 = {{11{doppler[8]}}, doppler};
  assign doppler_13 = {{4{doppler[8]}}, doppler};

  // Position - 1/2 chip of the pass start without drift, as the code feeder picks its words
  always_comb begin
    case (epoch_low)
      2'd0:    quarter_base = 16'd16366;
      2'd1:    quarter_base = 16'd20458;
      2'd2:    quarter_base = 16'd24550;
      default: quarter_base = 16'd28642;
    endcase
  end

  always_comb begin
    if (window_quarter[15]) begin
      quarter_reduced = window_quarter + 16'(E1_PHASES);
    end else if (window_quarter >= 16'(E1_PHASES)) begin
      quarter_reduced = window_quarter - 16'(E1_PHASES);
    end else begin
      quarter_reduced = window_quarter;
    end
  end

  // STEP ARITHMETIC
  logic [31:0] rate_1;
  logic [31:0] rate_2;
  logic [31:0] rate_3;
  logic [31:0] rate_4;
  logic [2:0]  position_1;                     // carry and fraction bits 31 and 30
  logic [2:0]  position_2;
  logic [2:0]  position_3;
  logic [32:0] position_4;
  logic        position_8;                     // carry of eight samples
  logic [27:0] step_1;
  logic [27:0] step_2;
  logic [27:0] step_3;
  logic [27:0] step_4;
  logic [2:0]  carrier_1;
  logic [2:0]  carrier_2;
  logic [2:0]  carrier_3;
  logic [27:0] phase_4;
  logic [11:0] chip_next;
  logic        chip_last;
  logic [5:0]  pair_after;
  logic        g1_feedback;
  logic        g2_feedback;
  logic        g2_feedback_2;

  assign rate_1 = 32'h1000_0000 + {{19{rate_offset[12]}}, rate_offset};
  assign rate_2 = 32'h2000_0000 + {{18{rate_offset[12]}}, rate_offset, 1'b0};
  assign rate_3 = 32'h3000_0000 + {{17{rate_offset_3[14]}}, rate_offset_3};
  assign rate_4 = 32'h4000_0000 + {{17{rate_offset[12]}}, rate_offset, 2'b0};

  assign position_1 = 3'(({1'b0, fraction} + {1'b0, rate_1}) >> 30);
  assign position_2 = 3'(({1'b0, fraction} + {1'b0, rate_2}) >> 30);
  assign position_3 = 3'(({1'b0, fraction} + {1'b0, rate_3}) >> 30);
  assign position_8 = 1'(({1'b0, fraction} + {1'b0, rate_4, 1'b0}) >> 32);
  assign position_4 = {1'b0, fraction} + {1'b0, rate_4};

  assign step_1 = {{8{carrier_step[19]}}, carrier_step};
  assign step_2 = {{7{carrier_step[19]}}, carrier_step, 1'b0};
  assign step_3 = {{7{carrier_step_3[20]}}, carrier_step_3};
  assign step_4 = {{6{carrier_step[19]}}, carrier_step, 2'b0};

  assign carrier_1 = 3'((phase + step_1) >> 25);
  assign carrier_2 = 3'((phase + step_2) >> 25);
  assign carrier_3 = 3'((phase + step_3) >> 25);
  assign phase_4 = phase + step_4;

  assign chip_last = (chip == length - 12'd1);
  assign chip_next = chip_last ? 12'd0 : chip + 12'd1;
  assign pair_after = (chip_last || chip == length - 12'd2) ? 6'd0 : 6'((chip + 12'd2) >> 1);

  assign g1_feedback = g1[2] ^ g1[9];
  assign g2_feedback = g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9];
  assign g2_feedback_2 = g2[0] ^ g2[1] ^ g2[4] ^ g2[6] ^ g2[7] ^ g2[8];

  // STATE UPDATE
  // Stepping comes first in the chain to keep the adders off the load multiplexers.
  // The carry of the word after next is known now, so the chip update needs no adder.
  always_ff @(posedge state_clk) begin
    if (step) begin
      phase <= phase_4;
      fraction <= position_4[31:0];
      chip_step <= position_8 && !position_4[32];
      if (chip_step) begin
        chip <= chip_next;
        next_pair <= pair_after;
        g1 <= {g1[8:0], g1_feedback};
        g2 <= {g2[8:0], g2_feedback};
      end
    end else if (load_valid && load_word == 2'd0) begin
      phase <= load_data[63:36];
      fraction <= load_data[31:0];
    end else if (load_valid && load_word == 2'd1) begin
      chip <= load_data[63:52];
      g1 <= load_data[51:42];
      g2 <= load_data[41:32];
    end else if (prepare_first) begin
      galileo <= request_galileo;
      if (request_galileo) begin
        borrow <= (fraction[31:30] == 2'b00);
        fraction[31:30] <= fraction[31:30] - 2'd1;
      end else begin
        borrow <= !fraction[31];
        fraction[31] <= !fraction[31];
      end
      chip <= chip_adjusted;
      carrier_step <= {doppler_20[9:0], 10'd0} + doppler_20;
      rate_offset <= {doppler_13[9:0], 3'd0} + {doppler_13[11:0], 1'b0} + doppler_13;
      tap_mask <= prn_mask;
      window_quarter <= quarter_base - {2'b00, code_phase};
    end else if (prepare_second) begin
      if (borrow) begin
        chip <= chip_before;
      end
      carrier_step_3 <= {carrier_step[19], carrier_step} + {carrier_step, 1'b0};
      rate_offset_3 <= {{2{rate_offset[12]}}, rate_offset} + {rate_offset[12], rate_offset, 1'b0};
      window_quarter <= quarter_reduced;
      chip_step <= position_4[32];
    end else if (prepare_third) begin
      next_pair <= chip_next[6:1];
      high_word <= window_quarter[13:8] + 6'd1;
    end
    if (code_grant) begin
      high_word <= high_word + 6'd1;
    end
  end

  // CHIPS AROUND THE LATE TAP
  logic [9:0] g2_shift_1;
  logic [9:0] g2_shift_2;
  logic [2:0] gps_chips;
  logic       e1_chip;
  logic       e1_next_chip;
  logic [2:0] chips;

  assign g2_shift_1 = {g2[8:0], g2_feedback};
  assign g2_shift_2 = {g2[7:0], g2_feedback, g2_feedback_2};

  assign gps_chips[0] = g1[9] ^ (^(tap_mask & g2));
  assign gps_chips[1] = g1[8] ^ (^(tap_mask & g2_shift_1));
  assign gps_chips[2] = g1[7] ^ (^(tap_mask & g2_shift_2));

  cor_engine_code_window u_window (
    .clk        (clk),
    .scan_en    (scan_en),
    .write      (code_write),
    .write_half (code_write_half),
    .write_slot (code_write_slot),
    .write_data (code_word),
    .read_half  (window_half),
    .chip_index (chip[6:0]),
    .next_pair  (next_pair),
    .chip       (e1_chip),
    .next_chip  (e1_next_chip)
  );

  assign chips = galileo ? {gps_chips[2], e1_next_chip, e1_chip} : gps_chips;

  // TAP GEOMETRY
  logic [11:0] carrier_next;
  logic [3:0]  carry_next;
  logic [3:0]  half_next;
  logic [3:0]  quarter_next;

  assign carrier_next = {carrier_3, carrier_2, carrier_1, phase[27:25]};
  assign carry_next = {position_3[2], position_2[2], position_1[2], 1'b0};
  assign half_next = {position_3[1], position_2[1], position_1[1], fraction[31]};
  assign quarter_next = {position_3[0], position_2[0], position_1[0], fraction[30]};

  logic geometry_clk;

  cor_clock_gate u_geometry_gate (
    .clk         (clk),
    .enable      (step),
    .test_enable (scan_en),
    .gated_clk   (geometry_clk)
  );

  always_ff @(posedge geometry_clk) begin
    carrier_index <= carrier_next;
    tap_carry <= carry_next;
    tap_half <= half_next;
    tap_quarter <= quarter_next;
    tap_chips <= chips;
  end

  // E1 CODE REQUESTS
  // Raised when the late tap enters the higher word, one word ahead from the next state.
  logic [5:0] word_ahead;

  assign word_ahead = (step && chip_step) ? chip_next[11:6] : chip[11:6];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      code_request <= 1'b0;
    end else begin
      code_request <= request_enable && !code_grant && (word_ahead == high_word);
    end
  end

  assign code_request_word = high_word + 6'd1;

  // WRITE-BACK POSITION
  logic carry_out;

  assign phase_out = phase;
  assign fraction_out[29:0] = fraction[29:0];
  assign fraction_out[31:30] = galileo ? fraction[31:30] + 2'd1 : {!fraction[31], fraction[30]};
  assign carry_out = galileo ? (fraction[31:30] == 2'b11) : fraction[31];
  assign chip_out = carry_out ? chip_next : chip;
  assign g1_out = g1;
  assign g2_out = g2;

endmodule
