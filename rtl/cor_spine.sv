// Pass timing, epoch latch, hub port registers and reset distribution of the pool.
module cor_spine
  import cor_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      core_reset_n,      // from the reset synchronizer
  output logic                      unit_rst_n,
  output logic [CLUSTERS-1:0]       cluster_rst_n,

  // sample buffer
  input  logic [15:0]               epoch_count,
  input  logic                      epoch_any,
  output logic                      replay_start,
  output logic [15:0]               replay_epoch,
  input  logic                      replay_valid,
  input  logic                      replay_first,
  input  logic [15:0]               replay_word,

  // scheduler
  output logic                      latch,
  output logic                      latch_valid,
  output logic [15:0]               latch_epoch,
  input  logic                      pick_strobe,
  input  logic [1:0]                pick_engine,
  input  logic [CLUSTERS-1:0]       pick_valid,
  input  logic [CLUSTERS-1:0][7:0]  pick_slot,
  input  logic [CLUSTERS-1:0]       pick_missed,
  input  logic                      context_valid,
  input  logic [1:0]                context_cluster,
  input  logic [7:0]                context_slot,
  input  logic [255:0]              context_data,
  output logic                      context_grant,

  // code feeder
  input  logic                      feeder_pending,
  output logic                      feeder_hold,
  input  logic                      feeder_word_valid,
  input  logic [1:0]                feeder_word_cluster,
  input  logic [4:0]                feeder_word_tag,
  input  logic [63:0]               feeder_word,
  output logic [CLUSTERS-1:0]       request_valid,
  output logic [CLUSTERS-1:0][1:0]  request_engine,
  output logic [CLUSTERS-1:0][4:0]  request_prn,
  output logic [CLUSTERS-1:0][5:0]  request_word,

  // result collector
  output logic [CLUSTERS-1:0]       beat_valid,
  output logic [CLUSTERS-1:0]       beat_header,
  output logic [CLUSTERS-1:0]       beat_last,
  output logic [CLUSTERS-1:0][31:0] beat_data,

  // cluster pins
  output logic                      smp_valid,
  output logic                      smp_first,
  output logic                      smp_epoch,
  output logic [15:0]               smp_data,
  output logic [CLUSTERS-1:0]       code_valid,
  output logic [4:0]                code_tag,
  output logic [63:0]               code_word,
  output logic [CLUSTERS-1:0]       issue_valid,
  output logic [CLUSTERS-1:0][11:0] issue_data,
  input  logic [CLUSTERS-1:0]       ret_valid,
  input  logic [CLUSTERS-1:0][31:0] ret_data
);

  localparam int FRAME_BITS = $clog2(FRAME_CYCLES);
  localparam int SAMPLE_STAGES = LATCH_LEAD - REPLAY_LEAD;   // buffer output to the cluster pins
  localparam int HUB_STAGES = 3;                             // merge, mid-spine, hub
  localparam int CONTEXT_WAIT = 3;                           // decision to the first context word
  localparam int CONTEXT_LEAD = CONTEXT_WAIT + HUB_STAGES;   // decision to the pins
  localparam int CONTEXT_OPEN = 40;                          // pass cycles of first-context writes
  localparam int CONTEXT_CLOSE = 4039;

  // Frame positions are pin cycles: 0 to 15 the gap, 16 + j pass cycle j.
  localparam int LATCH_AT = (GAP_CYCLES - LATCH_LEAD + FRAME_CYCLES) % FRAME_CYCLES;
  localparam int EPOCH_AT = FRAME_CYCLES - SAMPLE_STAGES;    // strobe enters the sample stages
  localparam int ISSUE_AT = FRAME_CYCLES - HUB_STAGES;       // engine 0 enters the merge stage
  localparam int CONTEXT_FIRST = GAP_CYCLES + CONTEXT_OPEN - CONTEXT_LEAD;
  localparam int CONTEXT_LAST = GAP_CYCLES + CONTEXT_CLOSE - 3 - CONTEXT_LEAD;

  localparam logic [FRAME_BITS-1:0] FRAME_END = FRAME_BITS'(FRAME_CYCLES - 1);
  localparam logic [FRAME_BITS-1:0] BEFORE_LATCH = FRAME_BITS'(LATCH_AT - 1);
  localparam logic [FRAME_BITS-1:0] BEFORE_EPOCH = FRAME_BITS'(EPOCH_AT - 1);
  localparam logic [FRAME_BITS-1:0] BEFORE_ISSUE = FRAME_BITS'(ISSUE_AT - 1);
  localparam logic [FRAME_BITS-1:0] BEFORE_CONTEXT = FRAME_BITS'(CONTEXT_FIRST - 1);
  localparam logic [FRAME_BITS-1:0] CONTEXT_END = FRAME_BITS'(CONTEXT_LAST);

  // RESET DISTRIBUTION
  // The clusters register rst_n once more inside, and every top unit registers unit_rst_n once
  // more next to its loads, so the clusters, the top units and the spine leave reset in the same
  // cycle.
  logic reset_stage;
  logic spine_rst_n;

  always_ff @(posedge core_clk) begin
    reset_stage <= core_reset_n;
    cluster_rst_n <= {CLUSTERS{reset_stage}};
    unit_rst_n <= reset_stage;
    spine_rst_n <= unit_rst_n;
  end

  // FRAME COUNTER
  logic [FRAME_BITS-1:0] frame;

  always_ff @(posedge core_clk) begin
    if (!spine_rst_n || frame == FRAME_END) begin
      frame <= '0;
    end else begin
      frame <= frame + 1'b1;
    end
  end

  // EPOCH LATCH
  always_ff @(posedge core_clk) begin
    if (!spine_rst_n) begin
      latch <= 1'b0;
      latch_valid <= 1'b0;
      latch_epoch <= '0;
      replay_start <= 1'b0;
    end else begin
      latch <= frame == BEFORE_LATCH;
      replay_start <= frame == BEFORE_LATCH && epoch_any;
      if (frame == BEFORE_LATCH) begin
        latch_valid <= epoch_any;
        latch_epoch <= epoch_count - 16'd1;
      end
    end
  end

  assign replay_epoch = latch_epoch;

  // SAMPLE STAGES
  logic                           epoch_due;
  logic [SAMPLE_STAGES-1:0]       sample_valid_stage;
  logic [SAMPLE_STAGES-1:0]       sample_first_stage;
  logic [SAMPLE_STAGES-1:0]       sample_epoch_stage;
  logic [SAMPLE_STAGES-1:0][15:0] sample_data_stage;

  always_ff @(posedge core_clk) begin
    if (!spine_rst_n) begin
      epoch_due <= 1'b0;
      sample_valid_stage <= '0;
      sample_first_stage <= '0;
      sample_epoch_stage <= '0;
    end else begin
      epoch_due <= frame == BEFORE_EPOCH && latch_valid;
      sample_valid_stage <= {sample_valid_stage[SAMPLE_STAGES-2:0], replay_valid};
      sample_first_stage <= {sample_first_stage[SAMPLE_STAGES-2:0], replay_first};
      sample_epoch_stage <= {sample_epoch_stage[SAMPLE_STAGES-2:0], epoch_due};
    end
  end

  always_ff @(posedge core_clk) begin
    sample_data_stage[0] <= epoch_due ? latch_epoch : replay_word;
    for (int i = 1; i < SAMPLE_STAGES; i++) begin
      sample_data_stage[i] <= sample_data_stage[i-1];
    end
  end

  assign smp_valid = sample_valid_stage[SAMPLE_STAGES-1];
  assign smp_first = sample_first_stage[SAMPLE_STAGES-1];
  assign smp_epoch = sample_epoch_stage[SAMPLE_STAGES-1];
  assign smp_data = sample_data_stage[SAMPLE_STAGES-1];

  // PICK BUFFER
  logic [CLUSTERS-1:0][ENGINES-1:0]      held_valid;
  logic [CLUSTERS-1:0][ENGINES-1:0]      held_missed;
  logic [CLUSTERS-1:0][ENGINES-1:0][7:0] held_slot;

  always_ff @(posedge core_clk) begin
    if (!spine_rst_n || latch) begin
      held_valid <= '0;
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        if (pick_strobe && pick_engine == 2'(e)) begin
          for (int c = 0; c < CLUSTERS; c++) begin
            held_valid[c][e] <= pick_valid[c];
          end
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      if (pick_strobe && pick_engine == 2'(e)) begin
        for (int c = 0; c < CLUSTERS; c++) begin
          held_missed[c][e] <= pick_missed[c];
          held_slot[c][e] <= pick_slot[c];
        end
      end
    end
  end

  // ISSUE TURNS
  logic [ENGINES-1:0] issue_turn;                // engine whose issues enter the merge stage

  always_ff @(posedge core_clk) begin
    if (!spine_rst_n) begin
      issue_turn <= '0;
    end else begin
      issue_turn <= {issue_turn[ENGINES-2:0], frame == BEFORE_ISSUE};
    end
  end

  // FIRST-CONTEXT WRITES
  // The scheduler holds context_data until the grant, so the words are read from its outputs in
  // steps 3 to 6 and the grant is given with the last. The feeder has the bus whenever it has
  // work, and is held in steps 1 to 3 so that its reads land after the context words.
  logic       context_window;
  logic [2:0] context_step;                      // 0 idle, 1 to 6 after the decision
  logic       context_start;
  logic       context_sending;
  logic [1:0] context_index;

  assign context_start = context_step == 3'd0 && context_valid && context_window && !feeder_pending;
  assign context_sending = context_step >= 3'(CONTEXT_WAIT);
  assign context_index = 2'(context_step - 3'(CONTEXT_WAIT));

  always_ff @(posedge core_clk) begin
    if (!spine_rst_n) begin
      context_window <= 1'b0;
      context_step <= 3'd0;
      context_grant <= 1'b0;
      feeder_hold <= 1'b0;
    end else begin
      if (frame == BEFORE_CONTEXT) begin
        context_window <= 1'b1;
      end else if (frame == CONTEXT_END) begin
        context_window <= 1'b0;
      end

      if (context_start) begin
        context_step <= 3'd1;
      end else if (context_step == 3'(CONTEXT_WAIT + 3)) begin
        context_step <= 3'd0;
      end else if (context_step != 3'd0) begin
        context_step <= context_step + 3'd1;
      end

      context_grant <= context_step == 3'(CONTEXT_WAIT + 2);
      feeder_hold <= context_start || context_step == 3'd1 || context_step == 3'd2;
    end
  end

  // MERGE STAGE INPUTS
  logic [CLUSTERS-1:0]       merge_code_valid;
  logic [4:0]                merge_tag;
  logic [63:0]               merge_word;
  logic [CLUSTERS-1:0]       merge_issue_valid;
  logic [CLUSTERS-1:0][11:0] merge_issue_data;

  always_comb begin
    merge_code_valid = '0;
    merge_tag = feeder_word_tag;
    merge_word = feeder_word;
    for (int c = 0; c < CLUSTERS; c++) begin
      if (context_sending) begin
        merge_code_valid[c] = context_cluster == 2'(c);
      end else begin
        merge_code_valid[c] = feeder_word_valid && feeder_word_cluster == 2'(c);
      end
    end
    if (context_sending) begin
      merge_tag = {3'b000, context_index};
      merge_word = context_data[64*context_index +: 64];
    end
  end

  always_comb begin
    for (int c = 0; c < CLUSTERS; c++) begin
      merge_issue_valid[c] = 1'b0;
      merge_issue_data[c] = '0;
      for (int e = 0; e < ENGINES; e++) begin
        if (issue_turn[e]) begin
          merge_issue_valid[c] = held_valid[c][e];
          merge_issue_data[c] = {1'b0, 2'(e), held_missed[c][e], held_slot[c][e]};
        end
      end
      if (context_step == 3'(CONTEXT_WAIT) && context_cluster == 2'(c)) begin
        merge_issue_valid[c] = 1'b1;
        merge_issue_data[c] = {4'b1000, context_slot};
      end
    end
  end

  // CODE AND ISSUE STAGES
  // Merge next to the scheduler and feeder, one register half way down the spine, and the port
  // registers at the hub.
  logic [HUB_STAGES-1:0][CLUSTERS-1:0]       code_valid_stage;
  logic [HUB_STAGES-1:0][4:0]                code_tag_stage;
  logic [HUB_STAGES-1:0][63:0]               code_word_stage;
  logic [HUB_STAGES-1:0][CLUSTERS-1:0]       issue_valid_stage;
  logic [HUB_STAGES-1:0][CLUSTERS-1:0][11:0] issue_data_stage;

  always_ff @(posedge core_clk) begin
    if (!spine_rst_n) begin
      code_valid_stage <= '0;
      issue_valid_stage <= '0;
    end else begin
      code_valid_stage <= {code_valid_stage[HUB_STAGES-2:0], merge_code_valid};
      issue_valid_stage <= {issue_valid_stage[HUB_STAGES-2:0], merge_issue_valid};
    end
  end

  always_ff @(posedge core_clk) begin
    code_tag_stage <= {code_tag_stage[HUB_STAGES-2:0], merge_tag};
    code_word_stage <= {code_word_stage[HUB_STAGES-2:0], merge_word};
    issue_data_stage <= {issue_data_stage[HUB_STAGES-2:0], merge_issue_data};
  end

  assign code_valid = code_valid_stage[HUB_STAGES-1];
  assign code_tag = code_tag_stage[HUB_STAGES-1];
  assign code_word = code_word_stage[HUB_STAGES-1];
  assign issue_valid = issue_valid_stage[HUB_STAGES-1];
  assign issue_data = issue_data_stage[HUB_STAGES-1];

  // RETURN PORTS
  for (genvar c = 0; c < CLUSTERS; c++) begin : g_return
    cor_spine_return u_return (
      .core_clk       (core_clk),
      .rst_n          (spine_rst_n),
      .ret_valid      (ret_valid[c]),
      .ret_data       (ret_data[c]),
      .beat_valid     (beat_valid[c]),
      .beat_header    (beat_header[c]),
      .beat_last      (beat_last[c]),
      .beat_data      (beat_data[c]),
      .request_valid  (request_valid[c]),
      .request_engine (request_engine[c]),
      .request_prn    (request_prn[c]),
      .request_word   (request_word[c])
    );
  end

endmodule
