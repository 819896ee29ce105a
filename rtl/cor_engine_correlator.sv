// Carrier wipe-off and the six coherent sums of one engine.
module cor_engine_correlator (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             valid,              // replica of a sample word is ready
  input  logic             first,              // word 0 of the pass
  input  logic [15:0]      sample,
  input  logic             galileo,
  input  logic [11:0]      carrier_index,
  input  logic [3:0]       tap_carry,
  input  logic [3:0]       tap_half,
  input  logic [3:0]       tap_quarter,
  input  logic [2:0]       tap_chips,
  output logic [5:0][18:0] sums                // early I, early Q, prompt I, prompt Q, late I, late Q
);

  // REPLICAS
  // Offsets from the late tap are 0, T and 2T; a carry moves a tap to the next chip.
  logic [11:0] replica;                        // bit 4 * tap + sample, taps early, prompt, late; 1 is -1

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic carry;
      logic half_bit;
      logic quarter_bit;

      carry = tap_carry[k];
      half_bit = tap_half[k];
      quarter_bit = tap_quarter[k];
      if (galileo) begin
        replica[k] = ((carry || half_bit) ? tap_chips[1] : tap_chips[0]) ^ !half_bit;
        replica[4 + k] = ((carry || (half_bit && quarter_bit)) ? tap_chips[1] : tap_chips[0]) ^ half_bit ^ quarter_bit;
        replica[8 + k] = (carry ? tap_chips[1] : tap_chips[0]) ^ half_bit;
      end else begin
        replica[k] = carry ? tap_chips[2] : tap_chips[1];
        replica[4 + k] = carry ? (half_bit ? tap_chips[2] : tap_chips[1]) : (half_bit ? tap_chips[1] : tap_chips[0]);
        replica[8 + k] = carry ? tap_chips[1] : tap_chips[0];
      end
    end
  end

  // CARRIER WIPE-OFF
  logic signed [3:0][4:0] wiped_i;
  logic signed [3:0][4:0] wiped_q;

  // Cosine and sine are 1 and 2 in magnitude, so each product is a shift and a sign.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [2:0]        index;
      logic              cosine_double;
      logic              cosine_negative;
      logic              sine_negative;
      logic signed [4:0] in_phase;
      logic signed [4:0] quadrature;
      logic signed [4:0] in_phase_cosine;
      logic signed [4:0] in_phase_sine;
      logic signed [4:0] quadrature_cosine;
      logic signed [4:0] quadrature_sine;

      index = carrier_index[3 * k +: 3];
      cosine_double = (index[0] == index[1]);
      cosine_negative = index[2] ^ index[1];
      sine_negative = index[2];

      in_phase = sample[4 * k] ? 5'sd3 : 5'sd1;
      quadrature = sample[4 * k + 2] ? 5'sd3 : 5'sd1;

      in_phase_cosine = cosine_double ? in_phase <<< 1 : in_phase;
      in_phase_sine = cosine_double ? in_phase : in_phase <<< 1;
      quadrature_cosine = cosine_double ? quadrature <<< 1 : quadrature;
      quadrature_sine = cosine_double ? quadrature : quadrature <<< 1;

      if (sample[4 * k + 1] ^ cosine_negative) begin
        in_phase_cosine = -in_phase_cosine;
      end
      if (sample[4 * k + 1] ^ sine_negative) begin
        in_phase_sine = -in_phase_sine;
      end
      if (sample[4 * k + 3] ^ cosine_negative) begin
        quadrature_cosine = -quadrature_cosine;
      end
      if (sample[4 * k + 3] ^ sine_negative) begin
        quadrature_sine = -quadrature_sine;
      end

      wiped_i[k] = in_phase_cosine + quadrature_sine;
      wiped_q[k] = quadrature_cosine - in_phase_sine;
    end
  end

  // PIPELINE CONTROL
  logic wiped_valid;
  logic wiped_first;
  logic tap_valid;
  logic tap_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wiped_valid <= 1'b0;
      wiped_first <= 1'b0;
      tap_valid <= 1'b0;
      tap_first <= 1'b0;
    end else begin
      wiped_valid <= valid;
      wiped_first <= valid && first;
      tap_valid <= wiped_valid;
      tap_first <= wiped_first;
    end
  end

  // WIPED SAMPLES
  // Each wiped sample is the sum of an odd and an even term (one of the two products is doubled),
  // so bit 0 is always 1: only bits 4 to 1 are registered. A register for bit 0 would be a
  // constant that synthesis removes, and the netlist would lose its partner in the RTL.
  logic        pipe_clk;
  logic [3:0][4:1] held_i_upper;
  logic [3:0][4:1] held_q_upper;
  logic [3:0][4:0] held_i;
  logic [3:0][4:0] held_q;
  logic [11:0]     held_replica;

  cor_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (valid || wiped_valid),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  always_ff @(posedge pipe_clk) begin
    for (int k = 0; k < 4; k++) begin
      held_i_upper[k] <= wiped_i[k][4:1];
      held_q_upper[k] <= wiped_q[k][4:1];
    end
    held_replica <= replica;
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      held_i[k] = {held_i_upper[k], 1'b1};
      held_q[k] = {held_q_upper[k], 1'b1};
    end
  end

  // TAP SUMS OF FOUR SAMPLES
  // A replica of -1 negates the sample: ones' complement here, the +1s as a count.
  logic [5:0][6:0] tap_sums;
  logic [5:0][6:0] held_sums;

  always_comb begin
    for (int tap = 0; tap < 3; tap++) begin
      logic [6:0] sum_i;
      logic [6:0] sum_q;

      sum_i = 7'd0;
      sum_q = 7'd0;
      for (int k = 0; k < 4; k++) begin
        logic flip;

        flip = held_replica[4 * tap + k];
        sum_i = sum_i + {{2{held_i[k][4] ^ flip}}, held_i[k] ^ {5{flip}}} + {6'd0, flip};
        sum_q = sum_q + {{2{held_q[k][4] ^ flip}}, held_q[k] ^ {5{flip}}} + {6'd0, flip};
      end
      tap_sums[2 * tap] = sum_i;
      tap_sums[2 * tap + 1] = sum_q;
    end
  end

  always_ff @(posedge pipe_clk) begin
    held_sums <= tap_sums;
  end

  // COHERENT SUMS
  logic sum_clk;

  cor_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (tap_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    for (int index = 0; index < 6; index++) begin
      if (tap_first) begin
        sums[index] <= {{12{held_sums[index][6]}}, held_sums[index]};
      end else begin
        sums[index] <= sums[index] + {{12{held_sums[index][6]}}, held_sums[index]};
      end
    end
  end

endmodule
