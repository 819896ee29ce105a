// Correlator engine: one request per pass, its context, and its retired result.
module cor_engine
  import cor_pkg::*;
#(
  parameter logic [1:0] INDEX = 2'd0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // samples and pass state
  input  logic        sample_valid,            // word j for the NCOs
  input  logic        sample_first,
  input  logic [15:0] sample_word,             // word j one cycle later, for the wipe-off
  input  logic [15:0] pass_epoch,
  input  logic        pass_parity,             // parity of the pass that the NCOs run
  input  logic        code_parity,             // parity of the pass at the code bus

  // code bus
  input  logic        code_valid,
  input  logic [4:0]  code_tag,
  input  logic [63:0] code_word,

  // issue and context load
  input  logic        issue,
  input  logic        issue_missed,
  input  logic [7:0]  issue_slot,
  input  logic        load_valid,
  input  logic [1:0]  load_word,
  input  logic [63:0] load_data,

  // pass-end timetable
  input  logic        retire_strobe,
  input  logic        square_strobe,
  input  logic [2:0]  square_index,            // coherent sum to square: I of each tap, then Q
  input  logic        prepare_first,
  input  logic        prepare_second,
  input  logic        prepare_third,
  input  logic        retire_clear,
  input  logic [2:0]  retire_select,           // context word 0 to 3, 4 for header and prompt

  // retired context and result
  output logic [63:0] retire_data,
  output logic [7:0]  retire_slot,
  output logic        retire_result,
  output logic        retire_writeback,

  // E1 code requests
  output logic        code_request,
  output logic [10:0] code_request_fields,     // PRN - 1, word number
  input  logic        code_grant
);

  // ISSUE STATE
  logic       engaged;                         // holds a context for the coming or running pass
  logic       missed;
  logic [7:0] slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engaged <= 1'b0;
    end else if (issue) begin
      engaged <= 1'b1;
    end else if (retire_strobe) begin
      engaged <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      missed <= issue_missed;
      slot <= issue_slot;
    end
  end

  // CONTEXT FIELDS THAT THE PASS DOES NOT CHANGE
  logic             static_clk;
  logic [31:0]      request;
  logic [2:0][31:0] energy;
  logic [15:0]      first_epoch;
  logic [2:0]       passes;

  cor_clock_gate u_static_gate (
    .clk         (clk),
    .enable      (load_valid && load_word != 2'd0),
    .test_enable (scan_en),
    .gated_clk   (static_clk)
  );

  always_ff @(posedge static_clk) begin
    case (load_word)
      2'd1: begin
        request <= load_data[31:0];
      end
      2'd2: begin
        energy[0] <= load_data[63:32];
        energy[1] <= load_data[31:0];
      end
      default: begin
        energy[2] <= load_data[63:32];
        passes <= load_data[15:13];
        first_epoch <= (load_data[15:13] == 3'd0) ? pass_epoch : load_data[31:16];
      end
    endcase
  end

  // NCO AND REPLICA
  logic        step;
  logic        replica_valid;
  logic        replica_first;
  logic        galileo;
  logic [11:0] carrier_index;
  logic [3:0]  tap_carry;
  logic [3:0]  tap_half;
  logic [3:0]  tap_quarter;
  logic [2:0]  tap_chips;
  logic [27:0] phase_out;
  logic [31:0] fraction_out;
  logic [11:0] chip_out;
  logic [9:0]  g1_out;
  logic [9:0]  g2_out;
  logic        code_write;
  logic [5:0]  code_request_word;

  assign step = engaged && !missed && sample_valid;
  assign code_write = code_valid && code_tag[4] && (code_tag[3:2] == INDEX);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replica_valid <= 1'b0;
      replica_first <= 1'b0;
    end else begin
      replica_valid <= step;
      replica_first <= step && sample_first;
    end
  end

  cor_engine_nco u_nco (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .load_valid        (load_valid),
    .load_word         (load_word),
    .load_data         (load_data),
    .request           (request),
    .first_pass        (passes == 3'd0),
    .epoch_low         (pass_epoch[1:0]),
    .prepare_first     (engaged && prepare_first),
    .prepare_second    (engaged && prepare_second),
    .prepare_third     (engaged && prepare_third),
    .step              (step),
    .window_half       (pass_parity),
    .code_write        (code_write),
    .code_write_half   (code_parity ^ code_tag[1]),
    .code_write_slot   (code_tag[0]),
    .code_word         (code_word),
    .request_enable    (engaged && !missed && request[REQ_SYSTEM]),
    .code_request      (code_request),
    .code_request_word (code_request_word),
    .code_grant        (code_grant),
    .galileo           (galileo),
    .carrier_index     (carrier_index),
    .tap_carry         (tap_carry),
    .tap_half          (tap_half),
    .tap_quarter       (tap_quarter),
    .tap_chips         (tap_chips),
    .phase_out         (phase_out),
    .fraction_out      (fraction_out),
    .chip_out          (chip_out),
    .g1_out            (g1_out),
    .g2_out            (g2_out)
  );

  assign code_request_fields = {request[REQ_PRN_LSB +: 5], code_request_word};

  // COHERENT SUMS
  logic [5:0][18:0] sums;

  cor_engine_correlator u_correlator (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .valid         (replica_valid),
    .first         (replica_first),
    .sample        (sample_word),
    .galileo       (galileo),
    .carrier_index (carrier_index),
    .tap_carry     (tap_carry),
    .tap_half      (tap_half),
    .tap_quarter   (tap_quarter),
    .tap_chips     (tap_chips),
    .sums          (sums)
  );

  // RETIRE
  // The finished context is copied out in gap cycle 2, before the next one loads.
  logic        retire_valid;
  logic        retired_missed;
  logic        retired_ends;
  logic        retire_copy;
  logic        retire_clk;
  logic [27:0] retired_phase;
  logic [31:0] retired_fraction;
  logic [11:0] retired_chip;
  logic [9:0]  retired_g1;
  logic [9:0]  retired_g2;
  logic [31:0] retired_request;
  logic [15:0] retired_epoch;
  logic [2:0]  retired_passes;                 // passes accumulated - 1

  assign retire_copy = retire_strobe && engaged;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_valid <= 1'b0;
      retired_missed <= 1'b0;
      retired_ends <= 1'b0;
    end else if (retire_strobe) begin
      retire_valid <= engaged;
      retired_missed <= missed;
      retired_ends <= missed || (passes == request[REQ_DWELL_LSB +: 3]);
    end else if (retire_clear) begin
      retire_valid <= 1'b0;
    end
  end

  cor_clock_gate u_retire_gate (
    .clk         (clk),
    .enable      (retire_copy),
    .test_enable (scan_en),
    .gated_clk   (retire_clk)
  );

  always_ff @(posedge retire_clk) begin
    retired_phase <= phase_out;
    retired_fraction <= fraction_out;
    retired_chip <= chip_out;
    retired_g1 <= g1_out;
    retired_g2 <= g2_out;
    retired_request <= request;
    retired_epoch <= first_epoch;
    retired_passes <= missed ? passes - 3'd1 : passes;
    retire_slot <= slot;
  end

  assign retire_result = retire_valid && retired_ends;
  assign retire_writeback = retire_valid && !retired_ends;

  // ENERGIES
  // One squarer takes the six sums in gap cycles 5 to 10, I of each tap first and then Q.
  // An energy is updated three cycles apart, which leaves time to register its operand
  // and to add the upper half a cycle after the lower half.
  logic             square_operand_valid;
  logic [1:0]       square_tap;
  logic [1:0]       tap_pipe [2];
  logic [1:0]       upper_tap;
  logic             square_valid;
  logic [27:0]      square_sum;
  logic [27:0]      square_carry;
  logic             prompt_capture;
  logic             energy_clk;
  logic [2:0][31:0] retired_energy;
  logic [31:0]      energy_operand;
  logic [31:0]      retired_prompt;            // I_prompt >>> 3, Q_prompt >>> 3

  assign square_tap = square_index[2:1];
  assign square_operand_valid = square_strobe && retire_valid && !retired_missed;
  assign prompt_capture = square_strobe && (square_index == 3'd0) && retire_valid;

  cor_engine_squarer u_squarer (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .valid        (square_operand_valid),
    .operand      (sums[square_index][18:4]),
    .square_valid (square_valid),
    .square_sum   (square_sum),
    .square_carry (square_carry)
  );

  logic square_pending;
  logic operand_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      square_pending <= 1'b0;
    end else begin
      square_pending <= square_operand_valid;
    end
  end

  cor_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (square_operand_valid || square_pending),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    tap_pipe[0] <= square_tap;
    tap_pipe[1] <= tap_pipe[0];
    energy_operand <= retired_energy[tap_pipe[0]];
  end

  logic [31:0] energy_sum;
  logic [31:0] energy_carry;
  logic [16:0] lower_sum;
  logic        upper_valid;
  logic [15:0] upper_sum;
  logic [15:0] upper_carry;
  logic        lower_carry;
  logic        upper_clk;

  assign energy_sum = energy_operand ^ {4'd0, square_sum} ^ {4'd0, square_carry};
  assign energy_carry = ((energy_operand & {4'd0, square_sum}) | (energy_operand & {4'd0, square_carry}) | ({4'd0, square_sum} & {4'd0, square_carry})) << 1;
  assign lower_sum = {1'b0, energy_sum[15:0]} + {1'b0, energy_carry[15:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upper_valid <= 1'b0;
    end else begin
      upper_valid <= square_valid;
    end
  end

  cor_clock_gate u_upper_gate (
    .clk         (clk),
    .enable      (square_valid),
    .test_enable (scan_en),
    .gated_clk   (upper_clk)
  );

  always_ff @(posedge upper_clk) begin
    upper_tap <= tap_pipe[1];
    upper_sum <= energy_sum[31:16];
    upper_carry <= energy_carry[31:16];
    lower_carry <= lower_sum[16];
  end

  cor_clock_gate u_energy_gate (
    .clk         (clk),
    .enable      (retire_copy || prompt_capture || square_valid || upper_valid),
    .test_enable (scan_en),
    .gated_clk   (energy_clk)
  );

  always_ff @(posedge energy_clk) begin
    if (retire_copy) begin
      retired_energy <= energy;
    end else begin
      if (square_valid) begin
        retired_energy[tap_pipe[1]][15:0] <= lower_sum[15:0];
      end
      if (upper_valid) begin
        retired_energy[upper_tap][31:16] <= upper_sum + upper_carry + {15'd0, lower_carry};
      end
    end
    if (prompt_capture) begin
      retired_prompt <= retired_missed ? 32'd0 : {sums[2][18:3], sums[3][18:3]};
    end
  end

  // RETIRED WORDS
  always_comb begin
    case (retire_select)
      3'd0:    retire_data = {retired_phase, 4'd0, retired_fraction};
      3'd1:    retire_data = {retired_chip, retired_g1, retired_g2, retired_request};
      3'd2:    retire_data = {retired_energy[0], retired_energy[1]};
      3'd3:    retire_data = {retired_energy[2], retired_epoch, retired_passes + 3'd1, 13'd0};
      default: retire_data = {2'b01, INDEX, retire_slot, retired_missed, retired_passes, retired_epoch, retired_prompt};
    endcase
  end

endmodule
