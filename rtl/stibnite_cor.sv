// Correlator pool top level: ring node, sample buffer, scheduler, spine and four clusters.
module stibnite_cor
  import cor_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   ring_clk,
  input  logic                   core_rst_n,
  input  logic                   ring_rst_n,
  input  logic                   sample_valid,
  input  logic [15:0]            sample_data,
  output logic                   result_valid,
  output logic [63:0]            result_data,
  input  logic                   result_ready,
  input  logic                   ring_in_valid,
  input  logic [47:0]            ring_in_data,
  output logic                   ring_out_valid,
  output logic [47:0]            ring_out_data,
  input  logic                   scan_en,
  input  logic                   test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,       // the top's own chains are stitched by the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // RESETS
  logic                core_reset_n;
  logic                unit_rst_n;
  logic [CLUSTERS-1:0] cluster_rst_n;

  cor_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  // RING NODE
  logic        post_valid;
  logic [31:0] post_word;
  logic        post_pop;
  logic        code_write_valid;
  logic [11:0] code_write_address;
  logic [31:0] code_write_data;
  logic        code_write_pop;
  logic        ring_reset_core_n;
  logic        table_full;
  logic [10:0] entries_in_use;
  logic        overrun;
  logic        epoch_any;
  logic [15:0] epoch_count;

  cor_ring_node u_ring_node (
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .core_unit_rst_n    (unit_rst_n),
    .test_mode          (test_mode),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .post_valid         (post_valid),
    .post_word          (post_word),
    .post_pop           (post_pop),
    .code_write_valid   (code_write_valid),
    .code_write_address (code_write_address),
    .code_write_data    (code_write_data),
    .code_write_pop     (code_write_pop),
    .ring_reset_core_n  (ring_reset_core_n),
    .status_table_full  (table_full),
    .status_entries     (entries_in_use),
    .status_overrun     (overrun),
    .status_epoch_any   (epoch_any),
    .status_epoch       (epoch_count)
  );

  // SAMPLE BUFFER
  logic        replay_start;
  logic [15:0] replay_epoch;
  logic        replay_valid;
  logic        replay_first;
  logic [15:0] replay_word;

  cor_sample_buffer u_sample_buffer (
    .core_clk     (core_clk),
    .rst_n        (unit_rst_n),
    .sample_valid (sample_valid),
    .sample_data  (sample_data),
    .epoch_count  (epoch_count),
    .epoch_any    (epoch_any),
    .overrun      (overrun),
    .replay_start (replay_start),
    .replay_epoch (replay_epoch),
    .replay_valid (replay_valid),
    .replay_first (replay_first),
    .replay_word  (replay_word)
  );

  // SCHEDULER
  logic                     latch;
  logic                     latch_valid;
  logic [15:0]              latch_epoch;
  logic                     pick_strobe;
  logic [1:0]               pick_engine;
  logic [CLUSTERS-1:0]      pick_valid;
  logic [CLUSTERS-1:0][7:0] pick_slot;
  logic [CLUSTERS-1:0]      pick_missed;
  logic                     pick_word_valid;
  logic [1:0]               pick_word_cluster;
  logic [1:0]               pick_word_engine;
  logic [31:0]              pick_word;
  logic [5:0]               room;
  logic                     reserve_valid;
  logic [4:0]               reserve_count;
  logic                     context_valid;
  logic [1:0]               context_cluster;
  logic [7:0]               context_slot;
  logic [255:0]             context_data;
  logic                     context_grant;

  cor_scheduler u_scheduler (
    .core_clk          (core_clk),
    .rst_n             (unit_rst_n),
    .post_valid        (post_valid),
    .post_word         (post_word),
    .post_pop          (post_pop),
    .latch             (latch),
    .latch_valid       (latch_valid),
    .latch_epoch       (latch_epoch),
    .pick_strobe       (pick_strobe),
    .pick_engine       (pick_engine),
    .pick_valid        (pick_valid),
    .pick_slot         (pick_slot),
    .pick_missed       (pick_missed),
    .pick_word_valid   (pick_word_valid),
    .pick_word_cluster (pick_word_cluster),
    .pick_word_engine  (pick_word_engine),
    .pick_word         (pick_word),
    .room              (room),
    .reserve_valid     (reserve_valid),
    .reserve_count     (reserve_count),
    .context_valid     (context_valid),
    .context_cluster   (context_cluster),
    .context_slot      (context_slot),
    .context_data      (context_data),
    .context_grant     (context_grant),
    .table_full        (table_full),
    .entries_in_use    (entries_in_use)
  );

  // SPINE
  logic                      feeder_pending;
  logic                      feeder_hold;
  logic                      feeder_word_valid;
  logic [1:0]                feeder_word_cluster;
  logic [4:0]                feeder_word_tag;
  logic [63:0]               feeder_word;
  logic [CLUSTERS-1:0]       request_valid;
  logic [CLUSTERS-1:0][1:0]  request_engine;
  logic [CLUSTERS-1:0][4:0]  request_prn;
  logic [CLUSTERS-1:0][5:0]  request_word;
  logic [CLUSTERS-1:0]       beat_valid;
  logic [CLUSTERS-1:0]       beat_header;
  logic [CLUSTERS-1:0]       beat_last;
  logic [CLUSTERS-1:0][31:0] beat_data;
  logic                      smp_valid;
  logic                      smp_first;
  logic                      smp_epoch;
  logic [15:0]               smp_data;
  logic [CLUSTERS-1:0]       code_valid;
  logic [4:0]                code_tag;
  logic [63:0]               code_word;
  logic [CLUSTERS-1:0]       issue_valid;
  logic [CLUSTERS-1:0][11:0] issue_data;
  logic [CLUSTERS-1:0]       ret_valid;
  logic [CLUSTERS-1:0][31:0] ret_data;

  cor_spine u_spine (
    .core_clk            (core_clk),
    .core_reset_n        (core_reset_n),
    .unit_rst_n          (unit_rst_n),
    .cluster_rst_n       (cluster_rst_n),
    .epoch_count         (epoch_count),
    .epoch_any           (epoch_any),
    .replay_start        (replay_start),
    .replay_epoch        (replay_epoch),
    .replay_valid        (replay_valid),
    .replay_first        (replay_first),
    .replay_word         (replay_word),
    .latch               (latch),
    .latch_valid         (latch_valid),
    .latch_epoch         (latch_epoch),
    .pick_strobe         (pick_strobe),
    .pick_engine         (pick_engine),
    .pick_valid          (pick_valid),
    .pick_slot           (pick_slot),
    .pick_missed         (pick_missed),
    .context_valid       (context_valid),
    .context_cluster     (context_cluster),
    .context_slot        (context_slot),
    .context_data        (context_data),
    .context_grant       (context_grant),
    .feeder_pending      (feeder_pending),
    .feeder_hold         (feeder_hold),
    .feeder_word_valid   (feeder_word_valid),
    .feeder_word_cluster (feeder_word_cluster),
    .feeder_word_tag     (feeder_word_tag),
    .feeder_word         (feeder_word),
    .request_valid       (request_valid),
    .request_engine      (request_engine),
    .request_prn         (request_prn),
    .request_word        (request_word),
    .beat_valid          (beat_valid),
    .beat_header         (beat_header),
    .beat_last           (beat_last),
    .beat_data           (beat_data),
    .smp_valid           (smp_valid),
    .smp_first           (smp_first),
    .smp_epoch           (smp_epoch),
    .smp_data            (smp_data),
    .code_valid          (code_valid),
    .code_tag            (code_tag),
    .code_word           (code_word),
    .issue_valid         (issue_valid),
    .issue_data          (issue_data),
    .ret_valid           (ret_valid),
    .ret_data            (ret_data)
  );

  // CODE FEEDER
  cor_code_feeder u_code_feeder (
    .core_clk           (core_clk),
    .rst_n              (unit_rst_n),
    .ring_reset_core_n  (ring_reset_core_n),
    .code_write_valid   (code_write_valid),
    .code_write_address (code_write_address),
    .code_write_data    (code_write_data),
    .code_write_pop     (code_write_pop),
    .epoch_phase        (latch_epoch[1:0]),
    .pick_word_valid    (pick_word_valid),
    .pick_word_cluster  (pick_word_cluster),
    .pick_word_engine   (pick_word_engine),
    .pick_word          (pick_word),
    .request_valid      (request_valid),
    .request_engine     (request_engine),
    .request_prn        (request_prn),
    .request_word       (request_word),
    .hold               (feeder_hold),
    .pending            (feeder_pending),
    .word_valid         (feeder_word_valid),
    .word_cluster       (feeder_word_cluster),
    .word_tag           (feeder_word_tag),
    .word               (feeder_word)
  );

  // RESULT COLLECTOR
  cor_result_collector u_result_collector (
    .core_clk      (core_clk),
    .rst_n         (unit_rst_n),
    .scan_en       (scan_en),
    .beat_valid    (beat_valid),
    .beat_header   (beat_header),
    .beat_last     (beat_last),
    .beat_data     (beat_data),
    .reserve_valid (reserve_valid),
    .reserve_count (reserve_count),
    .room          (room),
    .result_valid  (result_valid),
    .result_data   (result_data),
    .result_ready  (result_ready)
  );

  // CLUSTERS
  // The flow replaces these ties when it stitches the top's chains.
  assign scan_out[TOP_SCAN_CHAINS-1:0] = '0;

  cor_cluster u_cluster_0 (
    .core_clk    (core_clk),
    .rst_n       (cluster_rst_n[0]),
    .smp_valid   (smp_valid),
    .smp_first   (smp_first),
    .smp_epoch   (smp_epoch),
    .smp_data    (smp_data),
    .code_valid  (code_valid[0]),
    .code_tag    (code_tag),
    .code_word   (code_word),
    .issue_valid (issue_valid[0]),
    .issue_data  (issue_data[0]),
    .ret_valid   (ret_valid[0]),
    .ret_data    (ret_data[0]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[TOP_SCAN_CHAINS +: CLUSTER_SCAN_CHAINS]),
    .scan_out    (scan_out[TOP_SCAN_CHAINS +: CLUSTER_SCAN_CHAINS])
  );

  cor_cluster u_cluster_1 (
    .core_clk    (core_clk),
    .rst_n       (cluster_rst_n[1]),
    .smp_valid   (smp_valid),
    .smp_first   (smp_first),
    .smp_epoch   (smp_epoch),
    .smp_data    (smp_data),
    .code_valid  (code_valid[1]),
    .code_tag    (code_tag),
    .code_word   (code_word),
    .issue_valid (issue_valid[1]),
    .issue_data  (issue_data[1]),
    .ret_valid   (ret_valid[1]),
    .ret_data    (ret_data[1]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[TOP_SCAN_CHAINS + 1 * CLUSTER_SCAN_CHAINS +: CLUSTER_SCAN_CHAINS]),
    .scan_out    (scan_out[TOP_SCAN_CHAINS + 1 * CLUSTER_SCAN_CHAINS +: CLUSTER_SCAN_CHAINS])
  );

  cor_cluster u_cluster_2 (
    .core_clk    (core_clk),
    .rst_n       (cluster_rst_n[2]),
    .smp_valid   (smp_valid),
    .smp_first   (smp_first),
    .smp_epoch   (smp_epoch),
    .smp_data    (smp_data),
    .code_valid  (code_valid[2]),
    .code_tag    (code_tag),
    .code_word   (code_word),
    .issue_valid (issue_valid[2]),
    .issue_data  (issue_data[2]),
    .ret_valid   (ret_valid[2]),
    .ret_data    (ret_data[2]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[TOP_SCAN_CHAINS + 2 * CLUSTER_SCAN_CHAINS +: CLUSTER_SCAN_CHAINS]),
    .scan_out    (scan_out[TOP_SCAN_CHAINS + 2 * CLUSTER_SCAN_CHAINS +: CLUSTER_SCAN_CHAINS])
  );

  cor_cluster u_cluster_3 (
    .core_clk    (core_clk),
    .rst_n       (cluster_rst_n[3]),
    .smp_valid   (smp_valid),
    .smp_first   (smp_first),
    .smp_epoch   (smp_epoch),
    .smp_data    (smp_data),
    .code_valid  (code_valid[3]),
    .code_tag    (code_tag),
    .code_word   (code_word),
    .issue_valid (issue_valid[3]),
    .issue_data  (issue_data[3]),
    .ret_valid   (ret_valid[3]),
    .ret_data    (ret_data[3]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[TOP_SCAN_CHAINS + 3 * CLUSTER_SCAN_CHAINS +: CLUSTER_SCAN_CHAINS]),
    .scan_out    (scan_out[TOP_SCAN_CHAINS + 3 * CLUSTER_SCAN_CHAINS +: CLUSTER_SCAN_CHAINS])
  );

endmodule
