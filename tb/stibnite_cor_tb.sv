`timescale 1ns/1ps

module stibnite_cor_tb;

  // FORMATS AND LIMITS
  localparam int EPOCH_WORDS = 4092;
  localparam int FRAME_CYCLES = 4108;
  localparam int ENGINES = 3;
  localparam int ENTRIES = 1024;
  localparam int FIFO_WORDS = 8;
  localparam int MAX_SAMPLE_WORDS = 10 * EPOCH_WORDS;
  localparam int MAX_REQUESTS = 1024;
  localparam int MAX_EXPECT = 16384;
  localparam int MAX_POSTS = 8192;
  localparam int MAX_EPOCHS = 512;
  localparam int MAX_BURSTS = 1024;
  localparam logic [4:0] NODE = 5'd4;
  localparam logic [31:0] ID_VALUE = 32'h5343_0100;

  localparam logic [2:0] OP_NONE = 3'd0;
  localparam logic [2:0] OP_WRITE = 3'd1;
  localparam logic [2:0] OP_READ = 3'd2;
  localparam logic [2:0] OP_WRITE_ACK = 3'd3;
  localparam logic [2:0] OP_WRITE_NACK = 3'd4;
  localparam logic [2:0] OP_READ_ACK = 3'd5;
  localparam logic [2:0] OP_READ_NACK = 3'd6;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h04;
  localparam logic [7:0] REG_EPOCH = 8'h08;
  localparam logic [7:0] REG_POST = 8'h10;
  localparam logic [7:0] REG_CODE_ADDR = 8'h14;
  localparam logic [7:0] REG_CODE_DATA = 8'h18;

  localparam int ANSWER_DROPPED = 2;
  localparam int POST_OPEN = 0;
  localparam int POST_DONE = 1;
  localparam int POST_DOOMED = 2;                 // core reset: must not come back after release
  localparam int POST_MAYBE_LOST = 3;             // ring reset: may still be in the FIFO

  // CLOCKS AND PINS
  real core_period = 1.01825;
  real ring_period = 10.0;
  string test_name = "";

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic sample_valid = 1'b0;
  logic [15:0] sample_data = '0;
  logic result_valid;
  logic [63:0] result_data;
  logic result_ready = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [47:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [47:0] ring_out_data;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [135:0] scan_in = '0;
  logic [135:0] scan_out;

  longint core_cycle = 0;
  longint ring_cycle = 0;
  realtime last_core_edge = 0.0;
  realtime last_ring_edge = 0.0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  // The ring clock starts off phase with the core clock, since the two are asynchronous.
  initial begin
    #3.3;
    forever begin
      #(ring_period / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  stibnite_cor dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .sample_valid   (sample_valid),
    .sample_data    (sample_data),
    .result_valid   (result_valid),
    .result_data    (result_data),
    .result_ready   (result_ready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ERRORS
  int errors = 0;
  bit verbose = 1'b0;

  function automatic void fail(string text);
    errors++;
    $display("ERROR cycle %0d: %s", core_cycle, text);
    if (errors == 60) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, errors);
      $error("bench failed");
      $finish;
    end
  endfunction

  // CASE DATA
  logic [16:0] sample_file [MAX_SAMPLE_WORDS];
  logic [32:0] request_file [MAX_REQUESTS];
  logic [127:0] expect_file [MAX_EXPECT];
  logic [127:0] code_file [1024];
  int file_epochs = 0;
  int file_requests = 0;
  int index_of_word [logic [31:0]];               // request word with dwell cleared

  function automatic logic [31:0] base_word(logic [31:0] word);
    return {word[31], 3'd0, word[27:0]};
  endfunction

  function automatic logic [31:0] with_dwell(logic [31:0] word, int dwell);
    logic [2:0] field = 3'(dwell - 1);
    return {word[31], field, word[27:0]};
  endfunction

  function automatic int dwell_of(logic [31:0] word);
    return int'(word[30:28]) + 1;
  endfunction

  function automatic bit phase_in_range(logic [31:0] word);
    return word[31] ? (word[13:0] < 14'd16368) : (word[13:0] < 14'd2046);
  endfunction

  function automatic logic [31:0] request_word(int index);
    return request_file[index % file_requests][31:0];
  endfunction

  task automatic load_case(string name);
    string base = {"tests/cases/", name};
    int words = 0;
    for (int i = 0; i < MAX_SAMPLE_WORDS; i++) sample_file[i] = 17'h10000;
    for (int i = 0; i < MAX_REQUESTS; i++) request_file[i] = 33'h1_0000_0000;
    for (int i = 0; i < MAX_EXPECT; i++) expect_file[i] = '0;
    for (int i = 0; i < 1024; i++) code_file[i] = '0;
    $readmemh({base, ".samples"}, sample_file);
    $readmemh({base, ".requests"}, request_file);
    $readmemh({base, ".expect"}, expect_file);
    $readmemh({base, ".codes"}, code_file);
    while (words < MAX_SAMPLE_WORDS && !sample_file[words][16]) words++;
    while (file_requests < MAX_REQUESTS && !request_file[file_requests][32]) file_requests++;
    file_epochs = words / EPOCH_WORDS;
    if (file_epochs == 0 || words % EPOCH_WORDS != 0 || file_requests == 0)
      fail($sformatf("case %s: %0d sample words and %0d requests do not make whole epochs", name, words, file_requests));
    for (int i = file_requests - 1; i >= 0; i--) index_of_word[base_word(request_file[i][31:0])] = i;
    $display("case %s: %0d epochs, %0d requests", name, file_epochs, file_requests);
  endtask

  // SAMPLE STATE
  bit sample_enable = 1'b0;
  int sample_interval = 3;
  longint sample_stop_at = 64'h7fff_ffff_ffff;    // words taken
  longint sample_hold_word = -1;                  // this word waits for sample_hold_cycle
  longint sample_hold_cycle = 0;
  bit overrun_request = 1'b0;
  longint words_taken = 0;
  longint last_taken_cycle = -100;
  int epochs_done = 0;
  longint epoch_done_cycle [MAX_EPOCHS];
  int epoch_source [MAX_EPOCHS];
  bit overrun_now = 1'b0;

  function automatic logic [15:0] sample_word(longint index);
    int epoch = int'(index / EPOCH_WORDS);
    int word = int'(index % EPOCH_WORDS);
    return sample_file[epoch_source[epoch] * EPOCH_WORDS + word][15:0];
  endfunction

  function automatic void reset_epoch_sources();
    for (int n = 0; n < MAX_EPOCHS; n++) epoch_source[n] = (file_epochs > 0) ? n % file_epochs : 0;
  endfunction

  // STATUS HISTORY, for register copies that lag the core
  realtime history_time [$];
  int history_epochs [$];
  bit history_overrun [$];

  function automatic void history_push();
    history_time.push_back($realtime);
    history_epochs.push_back(core_rst_n ? epochs_done : 0);
    history_overrun.push_back(core_rst_n ? overrun_now : 1'b0);
  endfunction

  // RESET VIEW
  // Edge numbers are the values of core_cycle and ring_cycle: the first edge after a pin change
  // made when the counter reads C is edge C + 1.
  realtime core_low_since = 0.0;
  realtime core_high_since = -1.0e9;
  realtime ring_low_since = 0.0;
  realtime ring_high_since = -1.0e9;
  int core_resets = 0;
  longint core_release_cycle = 0;
  longint core_fall_edge = 0;                     // core_cycle when core_rst_n fell
  longint core_rise_edge = -1;                    // core_cycle when it rose
  longint core_fall_ring = 0;                     // ring_cycle when core_rst_n fell
  longint core_rise_ring = -1;
  longint core_previous_rise_ring = -100;
  longint ring_fall_edge = 0;
  longint ring_rise_edge = -1;
  bit sample_edge_probe = 1'b0;                   // a decoy word one edge before the first taken

  function automatic bit core_surely_in_reset(realtime at);
    return !core_rst_n && (at - core_low_since >= 4.0 * ring_period);
  endfunction

  function automatic bit core_surely_running(realtime at);
    return core_rst_n && (at - core_high_since >= 15.0 * ring_period);
  endfunction

  // In scan test mode the reset synchronizers are bypassed, so every reset must act at least one
  // edge before the edge that the reset table gives. The bench checks that edge minus one.
  function automatic int core_edges();
    return test_mode ? 5 : 6;
  endfunction

  function automatic int ring_edges();
    return test_mode ? 2 : 3;
  endfunction

  // Core logic takes a sample word at this core edge
  function automatic bit core_takes(longint edge_number);
    return core_rise_edge > core_fall_edge && edge_number >= core_rise_edge + core_edges();
  endfunction

  // result_valid must be low after this core edge
  function automatic bit core_output_off(longint edge_number);
    if (edge_number < core_fall_edge + core_edges()) return 1'b0;
    return core_rise_edge < core_fall_edge || edge_number < core_rise_edge + core_edges();
  endfunction

  // In scan test mode an offered beat may go at any edge of a core reset.
  function automatic bit scan_reset_open();
    return test_mode && core_fall_edge > core_rise_edge;
  endfunction

  // The ring node handles the flit sampled at this ring edge
  function automatic bit node_handles(longint edge_number);
    if (edge_number < ring_fall_edge + ring_edges()) return 1'b1;
    return ring_rise_edge > ring_fall_edge && edge_number >= ring_rise_edge + ring_edges();
  endfunction

  // In scan test mode the edge before the checked one may go either way.
  function automatic bit node_open(longint edge_number);
    if (!test_mode) return 1'b0;
    if (edge_number == ring_fall_edge + 1) return 1'b1;
    return ring_rise_edge > ring_fall_edge && edge_number == ring_rise_edge + 1;
  endfunction

  // POST and CODE_DATA sampled at this ring edge must be refused
  function automatic bit core_seen_in_reset(longint edge_number);
    if (edge_number < core_fall_ring + ring_edges()) return 1'b0;
    return core_rise_ring < core_fall_ring || edge_number < core_rise_ring + (test_mode ? 1 : 3);
  endfunction

  // The ring side surely sees the core running at this ring edge. It sees a release at a delay
  // that the specification leaves open, so this waits for 15 ring edges.
  function automatic bit core_seen_running(longint edge_number);
    if (core_rise_ring > core_fall_ring) return edge_number >= core_rise_ring + 15;
    return edge_number < core_fall_ring + (test_mode ? 1 : 3) && edge_number >= core_previous_rise_ring + 15;
  endfunction

  // SCOREBOARD
  logic [31:0] post_word [MAX_POSTS];
  int post_index [MAX_POSTS];
  int post_state [MAX_POSTS];
  bit post_required [MAX_POSTS];
  int post_tag [MAX_POSTS];
  int post_epoch_at [MAX_POSTS];
  int post_predicted [MAX_POSTS];
  longint post_cycle [MAX_POSTS];
  realtime post_time [MAX_POSTS];
  int post_result [MAX_POSTS];
  int post_count = 0;
  int pending [$];
  int post_tag_next = 0;
  bit post_required_next = 1'b1;
  int alloc_count = 0;
  bit id_predictable = 1'b1;
  int acked_since_reset = 0;
  int retired_since_reset = 0;
  longint retire_cycles [$];

  int result_post [MAX_POSTS];
  int result_id [MAX_POSTS];
  int result_first [MAX_POSTS];
  bit result_missed [MAX_POSTS];
  int result_passes [MAX_POSTS];
  longint result_cycle [MAX_POSTS];
  bit result_checked [MAX_POSTS];
  int result_count = 0;
  int unchecked_energies = 0;
  int missed_count = 0;

  bit burst_checks = 1'b0;
  int burst_count = 0;
  longint burst_start_cycle [MAX_BURSTS];
  realtime burst_start_time [MAX_BURSTS];
  int burst_results [MAX_BURSTS];
  int burst_max_first [MAX_BURSTS];
  int burst_min_first [MAX_BURSTS];
  int burst_cluster_count [4];
  int burst_cluster_banks [4];
  longint last_result_cycle = -100000;

  function automatic int newest_epoch();
    return epochs_done - 1;
  endfunction

  function automatic int alive_posts();
    while (retire_cycles.size() > 0 && retire_cycles[0] < core_cycle - 2 * FRAME_CYCLES - 2000) begin
      void'(retire_cycles.pop_front());
      retired_since_reset++;
    end
    return acked_since_reset - retired_since_reset;
  endfunction

  function automatic void register_post(logic [31:0] word);
    int k = post_count;
    if (post_count >= MAX_POSTS) begin
      fail("too many posts for the bench");
      return;
    end
    post_count++;
    post_word[k] = word;
    post_index[k] = index_of_word.exists(base_word(word)) ? index_of_word[base_word(word)] : -1;
    post_state[k] = !core_rst_n ? POST_DOOMED : (!ring_rst_n ? POST_MAYBE_LOST : POST_OPEN);
    post_required[k] = post_required_next;
    post_tag[k] = post_tag_next;
    post_epoch_at[k] = newest_epoch();
    post_cycle[k] = core_cycle;
    post_time[k] = $realtime;
    post_result[k] = -1;
    post_predicted[k] = (id_predictable && alloc_count < ENTRIES) ? alloc_count : -1;
    alloc_count++;
    acked_since_reset++;
    pending.push_back(k);
  endfunction

  function automatic bit expected_row(int k, int first, int passes, output logic [127:0] row);
    int index = post_index[k];
    int source;
    row = '0;
    if (index < 0 || first < 0 || first + passes > MAX_EPOCHS) return 1'b0;
    source = epoch_source[first];
    if (source + passes > file_epochs) return 1'b0;
    for (int m = 1; m < passes; m++)
      if (epoch_source[first + m] != source + m) return 1'b0;
    if (post_word[k][31] && (source % 4) != (first % 4)) return 1'b0;
    row = expect_file[((index * file_epochs) + source) * 8 + passes - 1];
    return 1'b1;
  endfunction

  // A normal result's last pass replayed epoch first + passes - 1, the epoch its pass had latched.
  function automatic void note_burst(int id, int first);
    int cluster = id % 4;
    int bank = (id / 4) % 4;
    if (core_cycle - last_result_cycle > 1500 || burst_count == 0) begin
      if (burst_count < MAX_BURSTS) burst_count++;
      burst_start_cycle[burst_count - 1] = core_cycle;
      burst_start_time[burst_count - 1] = $realtime;
      burst_results[burst_count - 1] = 0;
      burst_max_first[burst_count - 1] = -1;
      burst_min_first[burst_count - 1] = 1 << 30;
      for (int c = 0; c < 4; c++) begin
        burst_cluster_count[c] = 0;
        burst_cluster_banks[c] = 0;
      end
    end
    last_result_cycle = core_cycle;
    burst_results[burst_count - 1]++;
    if (first > burst_max_first[burst_count - 1]) burst_max_first[burst_count - 1] = first;
    if (first < burst_min_first[burst_count - 1]) burst_min_first[burst_count - 1] = first;
    if (burst_checks) begin
      if (burst_cluster_banks[cluster][bank])
        fail($sformatf("two results of one pass from cluster %0d bank %0d (ID %0d)", cluster, bank, id));
      if (burst_cluster_count[cluster] == ENGINES)
        fail($sformatf("more than %0d results of one pass from cluster %0d (ID %0d)", ENGINES, cluster, id));
    end
    burst_cluster_banks[cluster][bank] = 1'b1;
    burst_cluster_count[cluster]++;
  endfunction

  function automatic void take_result(logic [63:0] beat0, logic [63:0] beat1, logic [63:0] beat2);
    logic [31:0] word = beat0[63:32];
    int first = int'(beat0[31:16]);
    bit missed = beat0[15];
    int passes = int'(beat0[14:12]) + 1;
    int id = int'(beat0[9:0]);
    int found = -1;
    int slot = -1;
    int dwell = dwell_of(word);
    int r;
    logic [127:0] row;
    string who;

    for (int s = 0; s < pending.size() && found < 0; s++)
      if (post_word[pending[s]] == word && post_predicted[pending[s]] == id) begin
        found = pending[s];
        slot = s;
      end
    for (int s = 0; s < pending.size() && found < 0; s++)
      if (post_word[pending[s]] == word && post_predicted[pending[s]] < 0) begin
        found = pending[s];
        slot = s;
      end
    for (int s = 0; s < pending.size() && found < 0; s++)
      if (post_word[pending[s]] == word) begin
        found = pending[s];
        slot = s;
      end
    if (found < 0) begin
      fail($sformatf("result for word %08h ID %0d, which is not outstanding", word, id));
      return;
    end
    pending.delete(slot);
    post_state[found] = POST_DONE;
    who = $sformatf("post %0d (word %08h, ID %0d, first epoch %0d, passes %0d)", found, word, id, first, passes);
    if (missed) who = {who, " missed"};
    if (verbose) $display("result %s", who);

    r = result_count;
    result_count++;
    post_result[found] = r;
    result_post[r] = found;
    result_id[r] = id;
    result_first[r] = first;
    result_missed[r] = missed;
    result_passes[r] = passes;
    result_cycle[r] = core_cycle;
    result_checked[r] = 1'b0;
    retire_cycles.push_back(core_cycle);
    if (missed) missed_count++;

    // BEAT 0
    if (beat0[11:10] != 2'b00) fail({who, ": beat 0 bits 11:10 are not 0"});
    if (!missed && passes != dwell) fail($sformatf("%s: ended normally after %0d of %0d passes", who, passes, dwell));
    if (missed && passes >= dwell) fail($sformatf("%s: missed flag with all %0d passes made", who, dwell));
    if (first < post_epoch_at[found])
      fail($sformatf("%s: first epoch before epoch %0d, the newest complete at posting", who, post_epoch_at[found]));
    if (!missed && first + passes - 1 > newest_epoch())
      fail($sformatf("%s: last pass on an epoch not yet complete (newest %0d)", who, newest_epoch()));
    if (missed && first + passes + 1 > newest_epoch())
      fail($sformatf("%s: missed although epoch %0d is not complete yet (newest %0d)", who, first + passes + 1,
                     newest_epoch()));
    if (post_predicted[found] >= 0 && post_predicted[found] != id)
      fail($sformatf("%s: expected ID %0d from the allocation order", who, post_predicted[found]));
    foreach (pending[s])
      if (post_predicted[pending[s]] == id && post_state[pending[s]] == POST_OPEN)
        fail($sformatf("%s: ID still held by outstanding post %0d", who, pending[s]));

    // BEATS 1 AND 2
    if (expected_row(found, first, passes, row)) begin
      result_checked[r] = 1'b1;
      if (beat1 != row[127:64] || beat2[63:32] != row[63:32] || beat2[31:0] != (missed ? 32'd0 : row[31:0]))
        fail($sformatf("%s: energies %08h %08h %08h prompt %08h, expected %08h %08h %08h prompt %08h", who,
                       beat1[63:32], beat1[31:0], beat2[63:32], beat2[31:0], row[127:96], row[95:64], row[63:32],
                       missed ? 32'd0 : row[31:0]));
    end else begin
      unchecked_energies++;
    end

    note_burst(id, missed ? -1 : first + passes - 1);
  endfunction

  // RESULT PORT
  int ready_percent = 100;
  bit ready_hold = 1'b0;
  int ready_budget = 0;                           // beats to take while the stream is held
  bit shown_valid = 1'b0;
  bit shown_ready = 1'b0;
  logic [63:0] shown_data = '0;
  logic [63:0] beats [3];
  int beat_count = 0;
  longint beats_taken = 0;

  always @(negedge core_clk) begin
    // transfer at the last edge
    if (shown_valid && shown_ready) begin
      beats[beat_count] = shown_data;
      beat_count++;
      beats_taken++;
      if (beat_count == 3) begin
        take_result(beats[0], beats[1], beats[2]);
        beat_count = 0;
      end
    end else if (shown_valid && !shown_ready && !core_output_off(core_cycle) && !scan_reset_open()) begin
      if (!result_valid) fail("result_valid fell before its beat was taken");
      else if (result_data != shown_data)
        fail($sformatf("result_data changed from %016h to %016h while waiting for ready", shown_data, result_data));
    end
    if (core_output_off(core_cycle)) begin
      beat_count = 0;
      if (result_valid)
        fail($sformatf("result_valid high at core edge %0d, %0d edges after core_rst_n fell", core_cycle,
                       core_cycle - core_fall_edge));
    end

    // ready for the next edge
    if (ready_budget > 0) begin
      result_ready = result_valid;
      if (result_valid) ready_budget--;
    end else if (ready_hold) result_ready = 1'b0;
    else if (ready_percent >= 100) result_ready = 1'b1;
    else result_ready = ($urandom_range(99) < ready_percent);
    shown_valid = result_valid && core_cycle >= 5;
    shown_ready = result_ready;
    shown_data = result_data;

    drive_samples();
  end

  // SAMPLE PORT
  function automatic void drive_samples();
    longint next = core_cycle + 1;
    sample_valid = 1'b0;
    if (sample_edge_probe && !test_mode && next == core_rise_edge + 5) begin
      sample_valid = 1'b1;
      sample_data = ~sample_word(0);
      return;
    end
    if (!sample_enable || !core_takes(next)) return;
    if (overrun_request && next == last_taken_cycle + 1) begin
      sample_valid = 1'b1;
      sample_data = ~sample_word(words_taken);
      overrun_request = 1'b0;
      return;
    end
    if (words_taken >= sample_stop_at) return;
    if (next - last_taken_cycle < sample_interval) return;
    if (words_taken == sample_hold_word && next < sample_hold_cycle) return;
    sample_valid = 1'b1;
    sample_data = sample_word(words_taken);
  endfunction

  always @(posedge core_clk) begin
    core_cycle++;
    last_core_edge = $realtime;
    if (sample_valid && core_takes(core_cycle)) begin
      if (core_cycle - last_taken_cycle >= 3) begin
        words_taken++;
        last_taken_cycle = core_cycle;
        if (words_taken % EPOCH_WORDS == 0) begin
          epoch_done_cycle[epochs_done] = core_cycle;
          epochs_done++;
          history_push();
        end
      end else if (!overrun_now) begin
        overrun_now = 1'b1;
        history_push();
      end
    end
  end

  always @(posedge ring_clk) begin
    ring_cycle++;
    last_ring_edge = $realtime;
  end

  // OUTPUT VALIDS MOVE ONLY ON CLOCK EDGES
  always @(result_valid)
    if ($realtime > 1.0 && ($realtime - last_core_edge) > 0.001)
      fail($sformatf("result_valid changed at %0t, between core_clk edges", $realtime));

  always @(ring_out_valid)
    if ($realtime > 1.0 && ($realtime - last_ring_edge) > 0.001)
      fail($sformatf("ring_out_valid changed at %0t, between ring_clk edges", $realtime));

  // RING DRIVER AND MONITOR
  logic [47:0] ring_queue [$];
  int ring_queue_seq [$];
  int ring_next_seq = 0;
  bit flight_valid [$];
  logic [47:0] flight_data [$];
  int flight_seq [$];
  realtime flight_capture [$];
  longint flight_edge [$];
  longint last_post_edge = -100;
  longint last_fast_post_edge = -1000;            // a POST less than four ring edges after the one before
  int answer_state [int];
  logic [2:0] answer_op [int];
  logic [31:0] answer_data [int];
  logic [11:0] code_address_model = '0;
  int code_refusals = 0;
  int early_refusals = 0;

  function automatic logic [47:0] flit(logic [2:0] op, logic [4:0] node, logic [7:0] address, logic [31:0] data);
    return {op, node, address, data};
  endfunction

  function automatic int ring_send(logic [47:0] data);
    int seq = ring_next_seq;
    ring_next_seq++;
    ring_queue.push_back(data);
    ring_queue_seq.push_back(seq);
    return seq;
  endfunction

  task automatic ring_wait(int seq, output logic [2:0] op, output logic [31:0] data);
    while (!answer_state.exists(seq)) @(posedge ring_clk);
    op = answer_op[seq];
    data = answer_data[seq];
  endtask

  task automatic ring_access(logic [2:0] op_in, logic [7:0] address, logic [31:0] data_in, output logic [2:0] op,
                             output logic [31:0] data);
    int seq = ring_send(flit(op_in, NODE, address, data_in));
    ring_wait(seq, op, data);
  endtask

  function automatic void window_range(realtime from, output int epochs_low, output int epochs_high,
                                       output bit overrun_low, output bit overrun_high);
    int at = 0;
    epochs_low = 0;
    epochs_high = 0;
    overrun_low = 1'b0;
    overrun_high = 1'b0;
    for (int i = 0; i < history_time.size(); i++)
      if (history_time[i] <= from) at = i;
    if (history_time.size() == 0) return;
    epochs_low = history_epochs[at];
    epochs_high = history_epochs[at];
    overrun_low = history_overrun[at];
    overrun_high = history_overrun[at];
    for (int i = at + 1; i < history_time.size(); i++) begin
      if (history_epochs[i] < epochs_low) epochs_low = history_epochs[i];
      if (history_epochs[i] > epochs_high) epochs_high = history_epochs[i];
      if (history_overrun[i] < overrun_low) overrun_low = history_overrun[i];
      if (history_overrun[i] > overrun_high) overrun_high = history_overrun[i];
    end
  endfunction

  function automatic void check_copies(logic [31:0] status, logic [31:0] epoch, bit status_read, realtime at);
    int epochs_low;
    int epochs_high;
    bit overrun_low;
    bit overrun_high;
    int value;
    window_range(at - 100.0 * ring_period, epochs_low, epochs_high, overrun_low, overrun_high);
    if (core_surely_in_reset(at - 2.0 * ring_period)) begin
      epochs_low = 0;
      overrun_low = 1'b0;
    end
    if (status_read) begin
      if (status[15:6] != 0 || status[31:27] != 0) fail($sformatf("STATUS %08h has unused bits set", status));
      if (status[26:16] > ENTRIES) fail($sformatf("STATUS %08h counts more than 1,024 entries", status));
      if (status[3] != (status[26:16] == ENTRIES)) fail($sformatf("STATUS %08h: table full bit and count disagree", status));
      if (status[4] < overrun_low || status[4] > overrun_high)
        fail($sformatf("STATUS %08h: overrun bit should be %0d", status, overrun_high));
      value = (epochs_high > 0) ? 1 : 0;
      if (int'(status[5]) > value || int'(status[5]) < ((epochs_low > 0) ? 1 : 0))
        fail($sformatf("STATUS %08h: epoch bit wrong, %0d to %0d epochs complete", status, epochs_low, epochs_high));
      if (core_surely_in_reset(at) && at - core_low_since > 8.0 * ring_period) begin
        if (!status[0]) fail($sformatf("STATUS %08h: core in reset but bit 0 clear", status));
        if (status[26:16] != 0 || status[5:3] != 0) fail($sformatf("STATUS %08h: copies not 0 in core reset", status));
      end
      if (core_surely_running(at) && status[0]) fail($sformatf("STATUS %08h: core running but bit 0 set", status));
    end else begin
      if (epoch[31:16] != 0) fail($sformatf("EPOCH %08h has upper bits set", epoch));
      if (int'(epoch[15:0]) < epochs_low || int'(epoch[15:0]) > epochs_high)
        fail($sformatf("EPOCH %0d, expected %0d to %0d", epoch[15:0], epochs_low, epochs_high));
      if (core_surely_in_reset(at) && at - core_low_since > 8.0 * ring_period && epoch != 0)
        fail($sformatf("EPOCH %08h in core reset", epoch));
    end
  endfunction

  // A refused POST is an error where the specification leaves no reason for it: the core is
  // running, the table cannot be full, and posts have come no faster than one every fourth ring
  // edge for long enough to empty the request FIFO of an earlier burst.
  function automatic bit post_must_be_taken(longint edge_number);
    return core_seen_running(edge_number) && alive_posts() < ENTRIES && edge_number - last_fast_post_edge > 200;
  endfunction

  function automatic void check_answer(logic [47:0] sent, logic [47:0] seen, int seq, realtime at, longint edge_number);
    logic [2:0] op = sent[47:45];
    logic [7:0] address = sent[39:32];
    logic [31:0] data = sent[31:0];
    logic [2:0] answer = seen[47:45];
    string what = $sformatf("flit %012h answered %012h", sent, seen);
    bit core_in_reset = core_seen_in_reset(edge_number);
    bit core_running = core_seen_running(edge_number);

    if (seen[44:32] != sent[44:32]) fail({what, ": node or register changed"});
    answer_op[seq] = answer;
    answer_data[seq] = seen[31:0];

    if (op == OP_WRITE) begin
      if (seen[31:0] != data) fail({what, ": a write answer changed the data"});
      case (address)
        REG_POST: begin
          if (answer == OP_WRITE_ACK) begin
            if (!phase_in_range(data)) fail({what, ": out-of-range code phase acknowledged"});
            if (core_in_reset) fail({what, ": POST acknowledged with the core in reset"});
            register_post(data);
          end else if (answer == OP_WRITE_NACK) begin
            if (phase_in_range(data) && post_must_be_taken(edge_number)) begin
              early_refusals++;
              if (early_refusals <= 5)
                fail($sformatf("%s: POST at ring edge %0d refused with at most %0d requests alive and no post faster than one every fourth ring edge since edge %0d",
                               what, edge_number, alive_posts(), last_fast_post_edge));
              else errors++;
            end
          end else begin
            fail({what, ": not a write answer"});
          end
        end
        REG_CODE_ADDR: begin
          if (answer != OP_WRITE_ACK) fail({what, ": CODE_ADDR write not acknowledged"});
          code_address_model = data[11:0];
        end
        REG_CODE_DATA: begin
          if (answer == OP_WRITE_ACK) begin
            if (core_in_reset) fail({what, ": CODE_DATA acknowledged with the core in reset"});
            code_address_model = code_address_model + 12'd1;
          end else if (answer == OP_WRITE_NACK) begin
            if (core_running) code_refusals++;
          end else begin
            fail({what, ": not a write answer"});
          end
        end
        default: if (answer != OP_WRITE_NACK) fail({what, ": write to a read-only or unused register not refused"});
      endcase
    end else begin
      case (address)
        REG_ID: begin
          if (answer != OP_READ_ACK || seen[31:0] != ID_VALUE) fail({what, ": ID read wrong"});
        end
        REG_STATUS: begin
          if (answer != OP_READ_ACK) fail({what, ": STATUS read refused"});
          else check_copies(seen[31:0], 32'd0, 1'b1, at);
        end
        REG_EPOCH: begin
          if (answer != OP_READ_ACK) fail({what, ": EPOCH read refused"});
          else check_copies(32'd0, seen[31:0], 1'b0, at);
        end
        REG_CODE_ADDR: begin
          if (answer != OP_READ_ACK || seen[31:0] != {20'd0, code_address_model})
            fail($sformatf("%s: CODE_ADDR should read %03h", what, code_address_model));
        end
        default: begin
          if (answer != OP_READ_NACK || seen[31:0] != data) fail({what, ": read of a write-only or unused register not refused"});
        end
      endcase
    end
  endfunction

  always @(negedge ring_clk) begin
    bit sent_valid;
    logic [47:0] sent_data;
    int seq;
    realtime at;
    longint edge_number;

    // answer of the flit sent one cycle ago
    if (flight_valid.size() > 0) begin
      sent_valid = flight_valid.pop_front();
      sent_data = flight_data.pop_front();
      seq = flight_seq.pop_front();
      at = flight_capture.pop_front();
      edge_number = flight_edge.pop_front();
      if (edge_number >= 3 && !node_open(edge_number)) begin
        if (ring_out_valid && !(sent_valid && node_handles(edge_number)))
          fail($sformatf("ring_out_valid high after ring edge %0d (flit sent %0d, ring_rst_n fell at %0d, rose at %0d)",
                         edge_number, sent_valid, ring_fall_edge, ring_rise_edge));
        if (!ring_out_valid && sent_valid && node_handles(edge_number))
          fail($sformatf("flit %012h sampled at ring edge %0d was not passed on (ring_rst_n fell at %0d, rose at %0d)",
                         sent_data, edge_number, ring_fall_edge, ring_rise_edge));
      end
      if (sent_valid && !ring_out_valid && seq >= 0) begin
        answer_op[seq] = OP_NONE;
        answer_data[seq] = '0;
        answer_state[seq] = ANSWER_DROPPED;
      end
      if (sent_valid && ring_out_valid) begin
        if (sent_data[44:40] == NODE && (sent_data[47:45] == OP_WRITE || sent_data[47:45] == OP_READ)) begin
          check_answer(sent_data, ring_out_data, seq, at, edge_number);
        end else if (ring_out_data != sent_data) begin
          fail($sformatf("flit %012h for another node or without a request came out as %012h", sent_data, ring_out_data));
        end
        if (seq >= 0) answer_state[seq] = 1;
      end
    end

    // next flit
    if (ring_queue.size() > 0) begin
      ring_in_valid = 1'b1;
      ring_in_data = ring_queue.pop_front();
      seq = ring_queue_seq.pop_front();
      if (ring_in_data[47:45] == OP_WRITE && ring_in_data[44:32] == {NODE, REG_POST}) begin
        if (ring_cycle + 1 - last_post_edge < 4) last_fast_post_edge = ring_cycle + 1;
        last_post_edge = ring_cycle + 1;
      end
    end else begin
      ring_in_valid = 1'b0;
      ring_in_data = {3'd0, 5'd0, 8'd0, 32'(ring_cycle * 32'h9e37_79b9)};
      seq = -1;
    end
    flight_valid.push_back(ring_in_valid);
    flight_data.push_back(ring_in_data);
    flight_seq.push_back(seq);
    flight_capture.push_back($realtime + ring_period / 2.0);
    flight_edge.push_back(ring_cycle + 1);
  end

  // FIRMWARE ACCESSES
  function automatic int post_send(logic [31:0] word);
    return ring_send(flit(OP_WRITE, NODE, REG_POST, word));
  endfunction

  task automatic post_wait(logic [31:0] word, output logic [2:0] op);
    logic [31:0] data;
    int seq = post_send(word);
    ring_wait(seq, op, data);
  endtask

  // Firmware posts no faster than one every fourth ring edge, the rate that the table keeps up with,
  // and repeats a refused post.
  task automatic post_until_taken(logic [31:0] word);
    logic [2:0] op = OP_WRITE_NACK;
    while (op != OP_WRITE_ACK) begin
      while (ring_queue.size() > 0 || ring_cycle + 1 - last_post_edge < 4) @(posedge ring_clk);
      post_wait(word, op);
      if (op != OP_WRITE_ACK) repeat (20) @(posedge ring_clk);
    end
  endtask

  // Firmware posts one request at a time and retries a refusal.
  task automatic post_batch(logic [31:0] words [$]);
    foreach (words[i]) post_until_taken(words[i]);
  endtask

  // Back-to-back posts, one flit per ring cycle
  task automatic post_burst(logic [31:0] words [$], output logic [2:0] answers [$]);
    int seqs [$];
    logic [2:0] op;
    logic [31:0] data;
    answers.delete();
    foreach (words[i]) seqs.push_back(post_send(words[i]));
    foreach (seqs[i]) begin
      ring_wait(seqs[i], op, data);
      answers.push_back(op);
    end
  endtask

  task automatic read_register(logic [7:0] address, output logic [31:0] value);
    logic [2:0] op;
    ring_access(OP_READ, address, 32'hdead_beef, op, value);
  endtask

  task automatic load_code(int prn);
    int seqs [$];
    logic [2:0] op;
    logic [31:0] data;
    int refused = 1;
    int tries = 0;
    int row0 = 32 * (prn - 1);
    while (refused > 0 && tries < 4) begin
      refused = 0;
      tries++;
      seqs.delete();
      seqs.push_back(ring_send(flit(OP_WRITE, NODE, REG_CODE_ADDR, 32'(4 * row0))));
      for (int r = row0; r < row0 + 32; r++)
        for (int q = 0; q < 4; q++)
          seqs.push_back(ring_send(flit(OP_WRITE, NODE, REG_CODE_DATA, code_file[r][32 * q +: 32])));
      foreach (seqs[i]) begin
        ring_wait(seqs[i], op, data);
        if (op != OP_WRITE_ACK) refused++;
      end
    end
    if (refused > 0) fail($sformatf("code of PRN %0d refused %0d times", prn, refused));
  endtask

  // RESETS
  // Reset pins change a quarter period away from the nearest edge, outside every setup window.
  task automatic core_reset_assert();
    @(negedge core_clk);
    #(0.25 * core_period);
    core_rst_n = 1'b0;
    core_low_since = $realtime;
    core_fall_edge = core_cycle;
    core_previous_rise_ring = core_rise_ring;
    core_fall_ring = ring_cycle;
    core_resets++;
    foreach (pending[s]) post_state[pending[s]] = POST_DOOMED;
    history_push();
  endtask

  // With probe set, a decoy word comes one edge before the first edge that takes a word.
  task automatic core_reset_release(bit probe);
    int kept [$];
    @(posedge core_clk);
    #(0.25 * core_period);
    foreach (pending[s])
      if (post_state[pending[s]] != POST_DOOMED) kept.push_back(pending[s]);
    pending = kept;
    words_taken = 0;
    last_taken_cycle = -100;
    epochs_done = 0;
    overrun_now = 1'b0;
    alloc_count = 0;
    id_predictable = 1'b1;
    acked_since_reset = 0;
    retired_since_reset = 0;
    retire_cycles.delete();
    beat_count = 0;
    reset_epoch_sources();
    sample_edge_probe = probe;
    core_rst_n = 1'b1;
    core_high_since = $realtime;
    core_release_cycle = core_cycle;
    core_rise_edge = core_cycle;
    core_rise_ring = ring_cycle;
    history_push();
  endtask

  task automatic ring_reset_assert();
    @(negedge ring_clk);
    #(0.25 * ring_period);
    ring_rst_n = 1'b0;
    ring_low_since = $realtime;
    ring_fall_edge = ring_cycle;
    id_predictable = 1'b0;
    foreach (pending[s])
      if ($realtime - post_time[pending[s]] < 40.0 * ring_period) post_state[pending[s]] = POST_MAYBE_LOST;
  endtask

  task automatic ring_reset_release();
    @(posedge ring_clk);
    #(0.25 * ring_period);
    ring_rst_n = 1'b1;
    ring_high_since = $realtime;
    ring_rise_edge = ring_cycle;
    code_address_model = '0;
  endtask

  task automatic wait_cycles(longint count);
    longint last = core_cycle + count;
    if (count > 3) #(real'(count - 2) * core_period);
    while (core_cycle < last) @(posedge core_clk);
  endtask

  // Both resets are released with samples already flowing, so that the first word taken is checked
  // at its edge in every run.
  task automatic start_bench(string name);
    load_case(name);
    reset_epoch_sources();
    history_push();
    #60.0;
    ring_reset_release();
    sample_enable = 1'b1;
    core_reset_release(1'b1);
    repeat (30) @(posedge ring_clk);
  endtask

  task automatic wait_epochs(int count);
    wait (epochs_done >= count);
    @(posedge core_clk);
  endtask

  task automatic wait_required();
    bit open = 1'b1;
    while (open) begin
      open = 1'b0;
      foreach (pending[s])
        if (post_required[pending[s]] && post_state[pending[s]] == POST_OPEN) open = 1'b1;
      if (open) wait_cycles(64);
    end
  endtask

  task automatic wait_ring_idle();
    while (ring_queue.size() > 0 || flight_valid.size() > 1) @(posedge ring_clk);
    repeat (3) @(posedge ring_clk);
  endtask

  function automatic int results_with_tag(int tag);
    int count = 0;
    for (int r = 0; r < result_count; r++)
      if (post_tag[result_post[r]] == tag) count++;
    return count;
  endfunction

  // END OF RUN
  task automatic finish_run();
    int open = 0;
    wait_ring_idle();
    if (beat_count != 0) fail($sformatf("a result stopped after %0d beats", beat_count));
    foreach (pending[s]) begin
      int k = pending[s];
      if (post_required[k] && post_state[k] == POST_OPEN) begin
        open++;
        if (open <= 10) fail($sformatf("post %0d (word %08h) has no result", k, post_word[k]));
      end
    end
    $display("run %s: %0d posts, %0d results (%0d missed, %0d without an expected row), %0d posts and %0d code words refused, %0d cycles",
             test_name, post_count, result_count, missed_count, unchecked_energies, early_refusals, code_refusals, core_cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
      $error("bench failed");
    end
    $finish;
  endtask

  task automatic watchdog(longint cycles);
    fork
      begin
        int shown = 0;
        #(real'(cycles) * core_period);
        foreach (pending[s])
          if (post_required[pending[s]] && post_state[pending[s]] == POST_OPEN && shown < 10) begin
            shown++;
            $display("open: post %0d (word %08h, dwell %0d, posted at cycle %0d, epoch %0d complete)", pending[s],
                     post_word[pending[s]], dwell_of(post_word[pending[s]]), post_cycle[pending[s]], post_epoch_at[pending[s]]);
          end
        fail($sformatf("watchdog: run %s did not finish within %0d cycles", test_name, cycles));
        $display("BENCH FAIL %s: watchdog", test_name);
        $error("bench watchdog");
        $finish;
      end
    join_none
  endtask

  // TESTS
  bit posting_on = 1'b0;
  bit table_filled = 1'b0;
  int fill_acks_after_full = 0;

  function automatic int find_burst(longint cycle);
    for (int b = burst_count - 1; b >= 0; b--)
      if (burst_start_cycle[b] >= cycle - 60 && burst_start_cycle[b] <= cycle + 60) return b;
    return -1;
  endfunction

  task automatic wait_burst_start();
    int seen = burst_count;
    wait (burst_count != seen);
  endtask

  // SUSTAINED WORKLOAD
  task automatic test_workload();
    logic [31:0] words [$];
    int run_first = 0;
    int best_first = 0;
    int best_last = 0;
    realtime span;
    real rate;
    bit prn_checked [32];
    watchdog(80000);
    start_bench("workload");
    burst_checks = 1'b1;
    load_code(5);
    // The second pass gives each cluster one E1 request on all three engines, so that they ask for
    // the same code word in the same cycle. The other passes take the case's first 48 requests,
    // whose GPS requests use all 32 PRNs.
    for (int i = 0; i < 5 * 12; i++) begin
      if (i >= 12 && i < 24) words.push_back(with_dwell(request_word(27 + 4 * (i % 4)), 1));
      else words.push_back(with_dwell(request_word(i < 12 ? i : i - 12), 1));
    end
    post_batch(words);
    if (epochs_done != 0) fail("the workload was not posted before the first epoch completed");
    wait_required();

    // every C/A code against the model
    for (int r = 0; r < result_count; r++)
      if (!post_word[result_post[r]][31] && result_checked[r]) prn_checked[post_word[result_post[r]][27:23]] = 1'b1;
    for (int p = 0; p < 32; p++)
      if (!prn_checked[p]) fail($sformatf("no GPS result of PRN %0d was compared with the model", p + 1));

    for (int b = 0; b < burst_count; b++) begin
      if (burst_results[b] != 12) begin
        fail($sformatf("pass %0d returned %0d results: an engine sat out", b, burst_results[b]));
        run_first = b + 1;
      end else if (b - run_first > best_last - best_first) begin
        best_first = run_first;
        best_last = b;
      end
      if (b > 0) $display("pass %0d: %0d results, %0d cycles after the one before", b, burst_results[b],
                          burst_start_cycle[b] - burst_start_cycle[b - 1]);
    end
    if (best_last - best_first < 4) begin
      fail("fewer than four whole passes in steady state");
    end else begin
      span = real'(burst_start_cycle[best_last] - burst_start_cycle[best_first]) * core_period;
      rate = 12.0 * (best_last - best_first) * 1.0e6 / span;
      $display("FIGURE requests_per_ms %0.1f", rate);
      if (rate < 2865.0) fail($sformatf("%0.1f requests per millisecond, below 2,865", rate));
    end
  endtask

  // GPS AGAINST THE MODEL, WITH ONE RESULT OF ROOM AND A LATE SECOND EPOCH
  // The stream is held from the start. Passes 1 and 2 take IDs 0 to 23, dwell 1, and fill the
  // collector's 24 results. One result is let out in the middle of pass 2, so the latch of pass 3
  // finds one result of room. There, cluster 0 has ID 24 (dwell 2) and 28 (dwell 1) eligible, and
  // cluster 1 has 25 and 29 (dwell 1). Spent in strobe order, the one token goes to ID 25, the
  // engine 0 pick of cluster 1, and ID 28 must wait: pass 3 returns ID 25 alone.
  task automatic test_gps();
    logic [31:0] words [$];
    int dwell;
    longint held_from;
    longint released;
    int burst;
    int order [$];
    watchdog(80000);
    start_bench("gps");
    ready_hold = 1'b1;

    // Samples stop right after epoch 0, an even epoch whose last row is half full, and come back
    // four passes later, so that every request gets its first pass on epoch 0.
    sample_stop_at = EPOCH_WORDS;
    for (int i = 0; i < file_requests; i++) begin
      if (i < 24) dwell = 1;
      else if (i < 30) dwell = (i == 24 || i == 26 || i == 27) ? 2 : 1;
      else dwell = (i % 3 == 0 && dwell_of(request_word(i)) > 1) ? 2 : 1;
      words.push_back(with_dwell(request_word(i), dwell));
    end
    post_batch(words);
    fork
      begin
        wait_epochs(1);
        wait_cycles(4 * FRAME_CYCLES);
        if (epochs_done != 1) fail("samples did not stop after epoch 0");
        sample_stop_at = 64'h7fff_ffff_ffff;
      end
    join_none

    // ONE RESULT OF ROOM
    wait (result_valid);
    held_from = core_cycle;
    wait_cycles(1500);
    ready_budget = 3;
    wait (ready_budget == 0);
    wait_cycles(FRAME_CYCLES);
    released = core_cycle;
    ready_hold = 1'b0;
    ready_percent = 60;
    wait (result_count >= 25 && core_cycle > released + 3000);
    for (int r = 0; r < 25; r++) order.push_back(result_id[r]);
    for (int r = 0; r < 24; r++)
      if (order[r] / 12 != r / 12 || order[r] >= 24)
        fail($sformatf("result %0d of the held stream is ID %0d, not one of pass %0d", r, order[r], r / 12 + 1));
    burst = -1;
    for (int b = burst_count - 1; b >= 0; b--)
      if (burst_start_cycle[b] > released + 300) burst = b;
    if (burst < 0 || burst_results[burst] != 1 || order[24] != 25)
      fail($sformatf("pass 3, with one result of room, returned %0d results, the first ID %0d; expected ID 25 alone",
                     burst < 0 ? 0 : burst_results[burst], order[24]));
    $display("one result of room: held from cycle %0d, pass 3 returned ID %0d", held_from, order[24]);
    burst_checks = 1'b1;
    wait_required();
    for (int r = 0; r < result_count; r++)
      if (result_first[r] != 0 || result_missed[r])
        fail($sformatf("ID %0d: first epoch %0d, missed %0d, expected epoch 0 and no miss", result_id[r], result_first[r],
                       result_missed[r]));
  endtask

  // GALILEO E1, FIRST PASSES ON EVERY EPOCH MOD 4
  // Pass start positions, in quarter chips, that put a tap at a code word edge: below, at and above
  // the start of word 1, the start of word 63, both sides of the wrap from word 63 to word 0, and chip
  // 3,069, from which the late tap enters word 63 at pass cycle 3,853 and word 0 is needed last.
  // From chip 0 exactly, the late tap starts a quarter chip back on chip 4,091 and must not read the
  // spare bits of word 63. That request word is also the chip 3,069 start of the epoch before, so it
  // takes PRN 5 to be told apart, and it is posted on epochs 0 mod 4 only, since a ninth request
  // would push a later batch past its epoch. From chip 1 exactly, the late tap steps back to chip 0
  // without a wrap. That start is posted in the last batch only, where it lands on engine 1 of cluster 1.
  localparam int EDGE_STARTS = 10;
  localparam int EDGE_QUARTERS [EDGE_STARTS] = '{255, 256, 257, 16127, 16128, 16367, 0, 1, 12276, 4};
  localparam logic [3:0] EDGE_RESIDUES [EDGE_STARTS] = '{4'hf, 4'hf, 4'hf, 4'hf, 4'hf, 4'hf, 4'h1, 4'hf, 4'hf, 4'h8};
  localparam int EDGE_CHIP_ZERO = 6;
  localparam logic [4:0] EDGE_CHIP_ZERO_PRN = 5'd4;

  function automatic int edge_start(logic [31:0] word, int epoch);
    int quarter;
    if (!word[31]) return -1;
    quarter = (16368 - int'(word[13:0])) % 16368;
    quarter = (quarter + 4092 * (epoch % 4)) % 16368;
    for (int k = 0; k < EDGE_STARTS; k++)
      if (quarter == EDGE_QUARTERS[k] && EDGE_RESIDUES[k][epoch % 4] && (k != EDGE_CHIP_ZERO || word[27:23] == EDGE_CHIP_ZERO_PRN))
        return k;
    return -1;
  endfunction

  // Window start of a pass 0 to 15 quarter chips into a code word, on an epoch 1 to 3 mod 4. Only there
  // does the upper window word depend on the NCO's reduction of its window position by 16,368.
  function automatic bit low_window(logic [31:0] word, int epoch);
    int quarter;
    if (!word[31] || epoch % 4 == 0) return 1'b0;
    quarter = 16366 + 4092 * (epoch % 4) - int'(word[13:0]);
    return quarter >= 16368 && (quarter - 16368) % 256 < 16;
  endfunction

  task automatic post_indices(int indices [$], int first, int count, int longest);
    logic [31:0] words [$];
    for (int i = first; i < first + count && i < indices.size(); i++) begin
      logic [31:0] word = request_word(indices[i]);
      words.push_back(with_dwell(word, dwell_of(word) > longest ? longest : dwell_of(word)));
    end
    post_batch(words);
  endtask

  // Each batch of edge requests is posted right after the epoch of its residue completes, ahead of
  // other new requests, so that its first passes fall on that epoch.
  task automatic test_e1();
    int regular [$];
    int edges [4][$];
    int order [$];
    bit covered [4][EDGE_STARTS];
    bit residue [4];
    bit low_window_seen [4];
    bit before_boundary = 1'b0;
    bit after_boundary = 1'b0;
    int k;
    watchdog(85000);
    start_bench("e1");
    burst_checks = 1'b1;
    ready_percent = 80;
    load_code(5);
    load_code(19);
    load_code(30);
    load_code(12);
    for (int i = 0; i < file_requests; i++) begin
      k = -1;
      for (int m = 0; m < 4 && k < 0; m++)
        if (edge_start(request_word(i), m) >= 0) begin
          k = m;
          edges[m].push_back(i);
        end
      if (k < 0) regular.push_back(i);
    end
    for (int i = 0; i < regular.size(); i++) order.push_back(regular[(i * 7) % regular.size()]);

    post_tag_next = 0;
    post_indices(edges[0], 0, edges[0].size(), 1);
    post_indices(order, 0, 16, 8);
    wait_epochs(1);
    post_tag_next = 1;
    post_indices(order, 16, 16, 1);
    wait_epochs(2);
    post_indices(edges[1], 0, edges[1].size(), 1);
    post_indices(order, 52, order.size() - 52, 1);
    wait_epochs(3);
    post_indices(edges[2], 0, edges[2].size(), 1);

    // This batch is posted well before epoch 3 completes, so that it straddles that completion.
    wait_cycles(6000);
    post_tag_next = 2;
    post_indices(order, 32, 20, 1);
    wait_epochs(4);
    post_tag_next = 3;
    post_indices(edges[3], 0, edges[3].size(), 1);
    wait_required();

    for (int r = 0; r < result_count; r++) begin
      residue[result_first[r] % 4] = 1'b1;
      k = edge_start(post_word[result_post[r]], result_first[r]);
      if (k >= 0) covered[result_first[r] % 4][k] = 1'b1;
      for (int m = 0; m < result_passes[r] && !result_missed[r]; m++)
        if (low_window(post_word[result_post[r]], result_first[r] + m))
          low_window_seen[(result_first[r] + m) % 4] = 1'b1;
      if (post_tag[result_post[r]] == 2 && result_first[r] == 2) before_boundary = 1'b1;
      if (post_tag[result_post[r]] == 2 && result_first[r] == 3) after_boundary = 1'b1;
    end
    for (int m = 0; m < 4; m++) begin
      if (!residue[m]) fail($sformatf("no E1 result had its first pass on an epoch %0d mod 4", m));
      for (int e = 0; e < EDGE_STARTS; e++)
        if (EDGE_RESIDUES[e][m] && !covered[m][e])
          fail($sformatf("no pass started at chip %0.2f on an epoch %0d mod 4", EDGE_QUARTERS[e] / 4.0, m));
    end
    for (int m = 1; m < 4; m++)
      if (!low_window_seen[m]) fail($sformatf("no window started in the first four chips of a word on an epoch %0d mod 4", m));
    if (!before_boundary || !after_boundary) fail("the straddling batch did not straddle the completion of epoch 3");
  endtask

  // TABLE FILLING UNDER A RESIDENT DWELL-8 REQUEST
  task automatic keep_filling();
    int k = 0;
    logic [2:0] op;
    logic [31:0] status;
    while (posting_on) begin
      post_tag_next = 2;
      post_required_next = 1'b0;
      post_wait(with_dwell(request_word(k % 2), 1), op);
      k++;
      if (op == OP_WRITE_ACK) begin
        if (table_filled) fill_acks_after_full++;
        @(posedge ring_clk);
      end else begin
        if (!table_filled) begin
          table_filled = 1'b1;
          read_register(REG_STATUS, status);
          if (!status[1]) fail($sformatf("STATUS %08h right after a refused POST: request FIFO not full", status));
          repeat (70) @(posedge ring_clk);
          read_register(REG_STATUS, status);
          if (status[1] && (status[26:16] != ENTRIES || !status[3]))
            fail($sformatf("STATUS %08h: request FIFO full with the table not full", status));
          $display("table full at cycle %0d after %0d posts, STATUS %08h", core_cycle, post_count, status);
        end
        repeat (40) @(posedge ring_clk);
      end
    end
  endtask

  // EPOCH COMPLETING AROUND THE LATCH
  // Passes repeat every 4,108 cycles from the core reset release, so the latch sits at a fixed
  // phase of that frame. A pass's results leave 4,172 to 4,331 cycles after its latch, which
  // tells which latch first took an epoch. Each epoch completion is placed at a chosen phase,
  // bisecting the latch phase and then trying the cycles before, of and after the latch.
  task automatic latch_sweep(int steps);
    int low;
    int high;
    int phase;
    int epoch;
    int first_burst;
    bit taken;
    bit tested [int];
    longint target;
    longint earliest;
    longint latch_m;
    longint latch_next;
    longint window_low;
    longint window_high;

    wait_epochs(1);
    while (burst_count < 1) @(posedge core_clk);
    low = int'((burst_start_cycle[0] - core_release_cycle - 4331) % FRAME_CYCLES);
    high = low + 159;

    for (int step = 0; step < steps; step++) begin
      if (low < high) phase = (low + high) / 2;
      else if (!tested.exists(low - 1)) phase = low - 1;
      else if (!tested.exists(low)) phase = low;
      else if (!tested.exists(low + 1)) phase = low + 1;
      else break;

      // A phase that the samples reach in this frame without waiting a whole frame splits the window too.
      epoch = epochs_done;
      earliest = core_cycle + 3 * ((longint'(epoch) + 1) * EPOCH_WORDS - words_taken) + 30;
      if (low < high && int'((earliest - core_release_cycle) % FRAME_CYCLES) > phase &&
          int'((earliest - core_release_cycle) % FRAME_CYCLES) < high)
        phase = int'((earliest - core_release_cycle) % FRAME_CYCLES);
      target = core_release_cycle + phase;
      while (target < earliest) target += FRAME_CYCLES;
      sample_hold_word = (longint'(epoch) + 1) * EPOCH_WORDS - 1;
      sample_hold_cycle = target;
      wait_epochs(epoch + 1);
      if (epoch_done_cycle[epoch] != target)
        fail($sformatf("epoch %0d completed in cycle %0d, not %0d", epoch, epoch_done_cycle[epoch], target));
      wait_cycles(target + FRAME_CYCLES + 4700 - core_cycle);

      first_burst = -1;
      for (int b = 0; b < burst_count && first_burst < 0; b++)
        if (burst_max_first[b] >= epoch) first_burst = b;
      if (first_burst < 0) begin
        fail($sformatf("no pass took epoch %0d", epoch));
        return;
      end
      window_low = burst_start_cycle[first_burst] - 4331;
      window_high = burst_start_cycle[first_burst] - 4172;
      latch_m = target - phase;
      latch_next = latch_m + FRAME_CYCLES;
      if (window_high >= latch_m + low && window_low <= latch_m + high) taken = 1'b1;
      else if (window_high >= latch_next + low && window_low <= latch_next + high) taken = 1'b0;
      else begin
        fail($sformatf("epoch %0d completed in %0d was first replayed with results at %0d", epoch, target,
                       burst_start_cycle[first_burst]));
        return;
      end
      if (burst_max_first[first_burst] != epoch)
        fail($sformatf("pass with results at %0d replayed epoch %0d before epoch %0d", burst_start_cycle[first_burst],
                       burst_max_first[first_burst], epoch));
      if (taken) $display("epoch %0d completed at frame phase %0d: taken by the latch of that frame", epoch, phase);
      else $display("epoch %0d completed at frame phase %0d: left for the next frame", epoch, phase);
      if (low == high && taken != (phase < low))
        fail($sformatf("latch decision at phase %0d contradicts the earlier ones (latch phase %0d)", phase, low));
      tested[phase] = 1'b1;
      if (taken && phase + 1 > low) low = phase + 1;
      if (!taken && phase < high) high = phase;
    end
    if (low != high || !tested.exists(low - 1) || !tested.exists(low) || !tested.exists(low + 1))
      fail("the sweep did not try the cycles before, of and after the latch");
    $display("latch: frame phase %0d after the core reset release", low);
  endtask

  // DWELL 2 TO 8, A FULL TABLE AND THE EPOCH LATCH
  task automatic test_dwell();
    logic [31:0] multi [$];
    int long_post;
    watchdog(150000);
    start_bench("dwell");
    burst_checks = 1'b1;
    load_code(5);

    // Post ID 0 is the dwell-8 E1 request of the design review's failing case.
    multi.push_back(request_word(7 * 5 + 2));
    for (int d = 2; d <= 8; d++)
      for (int j = 0; j < 5; j += 2)
        if (!(d == 8 && j == 2)) multi.push_back(request_word((d - 1) * 5 + j));
    long_post = post_count;
    post_tag_next = 1;
    post_batch(multi);

    posting_on = 1'b1;
    fork
      keep_filling();
    join_none
    latch_sweep(12);
    wait_required();
    posting_on = 1'b0;

    if (post_result[long_post] < 0 || result_id[post_result[long_post]] != 0 || result_missed[post_result[long_post]])
      fail("the dwell-8 request at ID 0 did not end normally");
    if (!table_filled) fail("the table never filled");
    $display("posts taken after the table first filled: %0d", fill_acks_after_full);
    if (fill_acks_after_full < 30) fail($sformatf("only %0d posts taken after the table filled", fill_acks_after_full));
  endtask

  // RESULTS HELD LONGER THAN AN EPOCH, ONE BANK CROWDED, IN SCAN TEST MODE
  // The first HOLD_FILL posts are dwell-1 requests that only move the allocation pointer and use up
  // the result room, so the requests under test take IDs beyond those that the other runs reach.
  localparam int HOLD_FILL = 208;
  localparam int HOLD_SPAN = 144;

  task automatic test_hold();
    logic [31:0] words [$];
    bit required [$];
    int tags [$];
    int targets [$];
    int per_epoch [int];
    int previous = -1;
    int long_missed = 0;
    int long_normal = 0;
    int home_long = 0;
    int early_missed = 0;
    int missed_targets = 0;
    test_mode = 1'b1;                             // static from time 0, as in scan test
    watchdog(100000);
    start_bench("e1");
    ready_hold = 1'b1;
    load_code(5);
    load_code(19);
    load_code(30);

    // From the sixth line on, every sixteenth post lands in bank 0 of cluster 0 as a dwell-2
    // target, so the targets compete for one bank. The three oldest posts of clusters 1 to 3 are
    // dwell-2 as well, one for each engine, and miss their final epoch. The oldest post of each
    // other bank of cluster 0 and the posts of clusters 1 to 3 in the last line are dwell-3 and keep
    // their passes going while results are held. The rest are dwell-1, which cannot be picked
    // once the room is gone.
    for (int id = 0; id < HOLD_FILL + HOLD_SPAN; id++) begin
      bit target = id >= HOLD_FILL + 80 && id % 16 == 0;
      bit early = id >= HOLD_FILL && id < HOLD_FILL + 12 && id % 4 != 0;
      bit home = id >= HOLD_FILL && id % 4 == 0 && id % 16 != 0 && home_long < 3;
      bit late = id >= HOLD_FILL + HOLD_SPAN - 16 && id % 4 != 0;
      int dwell = (target || early) ? 2 : ((home || late) ? 3 : 1);
      if (home) home_long++;
      words.push_back(with_dwell(request_word(id % 48), dwell));
      required.push_back(dwell > 1);
      tags.push_back(target ? 1 : (early ? 5 : (dwell == 3 ? 2 : 3)));
    end
    foreach (words[id]) begin
      post_tag_next = tags[id];
      post_required_next = required[id];
      if (tags[id] == 1) targets.push_back(post_count);
      post_until_taken(words[id]);
    end
    post_required_next = 1'b1;

    // The stream opens as epoch 3 completes, so the dwell-3 requests find room for their final
    // passes on epoch 3 and leave through the oldest-first search.
    wait_epochs(4);
    ready_hold = 1'b0;
    ready_percent = 50;
    wait_required();

    foreach (targets[t]) begin
      int r = post_result[targets[t]];
      if (r < 0) continue;
      if (result_id[r] != HOLD_FILL + 80 + 16 * t)
        fail($sformatf("target post %0d got ID %0d, not %0d in bank 0 of cluster 0", targets[t], result_id[r],
                       HOLD_FILL + 80 + 16 * t));
      if (result_first[r] < previous)
        fail($sformatf("target ID %0d had its first pass before an older one of its bank", result_id[r]));
      previous = result_first[r];
      per_epoch[result_first[r]] = per_epoch.exists(result_first[r]) ? per_epoch[result_first[r]] + 1 : 1;
      if (result_missed[r]) missed_targets++;
    end
    if (missed_targets == 0) fail("no target in the crowded bank missed an epoch while results were held");
    foreach (per_epoch[e])
      if (per_epoch[e] > 3) fail($sformatf("%0d requests of one bank had their first pass on epoch %0d", per_epoch[e], e));
    for (int r = 0; r < result_count; r++) begin
      if (post_tag[result_post[r]] == 5 && result_missed[r]) early_missed++;
      if (post_tag[result_post[r]] != 2) continue;
      if (result_missed[r]) begin
        long_missed++;
        if (result_passes[r] != 2)
          fail($sformatf("dwell-3 ID %0d missed after %0d passes: its passes with dwell left were held", result_id[r], result_passes[r]));
      end else begin
        long_normal++;
      end
    end
    $display("dwell-3 results: %0d normal, %0d missed", long_normal, long_missed);
    if (long_normal == 0) fail("no dwell-3 request ended normally after the release");
    if (early_missed == 0) fail("no dwell-2 request of clusters 1 to 3 missed an epoch while results were held");
    scan_mode_resets();
  endtask

  // RESETS IN SCAN TEST MODE
  // The filler requests still stream results. Each reset must act at least one edge before the
  // edge of the reset table, and the port behind it must serve an access in that edge.
  task automatic scan_mode_resets();
    logic [2:0] op;
    logic [31:0] value;
    int seqs [$];
    longint beats_before;
    post_required_next = 1'b0;
    post_tag_next = 4;

    // ring reset while results stream, a flit on every edge across the assertion
    wait (result_valid);
    for (int i = 0; i < 10; i++) void'(ring_send(flit(OP_READ, NODE, REG_STATUS, 32'd0)));
    repeat (4) @(posedge ring_clk);
    beats_before = beats_taken;
    ring_reset_assert();
    repeat (25) @(posedge ring_clk);
    if (beats_taken == beats_before) fail("no result beat was taken while the ring node was in reset");
    ring_queue.delete();
    ring_queue_seq.delete();
    ring_reset_release();
    @(posedge ring_clk);
    seqs.push_back(post_send(with_dwell(request_word(1), 1)));
    ring_wait(seqs[0], op, value);
    if (op != OP_WRITE_ACK)
      fail($sformatf("POST sampled at the second ring edge after the release in scan test mode answered %0d", op));
    read_register(REG_ID, value);

    // core reset with a beat held on the stream
    repeat (20) @(posedge ring_clk);
    ready_hold = 1'b1;
    @(negedge core_clk);
    wait (result_valid);
    wait_ring_idle();
    core_reset_assert();
    @(posedge ring_clk);
    seqs.delete();
    seqs.push_back(post_send(with_dwell(request_word(2), 1)));
    seqs.push_back(post_send(with_dwell(request_word(3), 1)));
    ring_wait(seqs[0], op, value);
    if (op != OP_WRITE_NACK)
      fail($sformatf("POST at the second ring edge after core_rst_n fell in scan test mode answered %0d", op));
    ring_wait(seqs[1], op, value);
    ready_hold = 1'b0;
    repeat (10) @(posedge ring_clk);
    read_register(REG_STATUS, value);
    core_reset_release(1'b0);
    repeat (20) @(posedge ring_clk);
    post_wait(with_dwell(request_word(4), 1), op);
    if (op != OP_WRITE_ACK) fail("POST refused after the core reset in scan test mode");
    read_register(REG_STATUS, value);
    if (value[0]) fail($sformatf("STATUS %08h after the core reset in scan test mode", value));
  endtask

  // REGISTERS, REFUSALS AND EACH RESET ALONE
  task automatic test_ring();
    logic [2:0] op;
    logic [31:0] value;
    logic [31:0] words [$];
    logic [2:0] answers [$];
    logic [7:0] read_only [$] = '{REG_ID, REG_STATUS, REG_EPOCH, 8'h0c, 8'h1c, 8'h20, 8'h80, 8'hff};
    logic [7:0] no_read [$] = '{REG_POST, REG_CODE_DATA, 8'h0c, 8'h1c, 8'h20, 8'hfc};
    logic [31:0] bad [$] = '{32'h0000_07fe, 32'h0180_07ff, 32'h1200_3fff, 32'h8000_3ff0, 32'h8200_3fff};
    int seqs [$];
    int taken;
    bit acked;
    longint beats_before;
    realtime asserted;
    watchdog(80000);
    start_bench("e1");
    burst_checks = 1'b1;
    load_code(5);
    load_code(19);
    load_code(30);
    load_code(12);

    // REGISTERS
    read_register(REG_ID, value);
    read_register(REG_STATUS, value);
    read_register(REG_EPOCH, value);
    foreach (read_only[i]) ring_access(OP_WRITE, read_only[i], 32'h0000_0001, op, value);
    foreach (no_read[i]) ring_access(OP_READ, no_read[i], 32'h1357_9bdf, op, value);
    ring_access(OP_WRITE, REG_CODE_ADDR, 32'h0000_0abc, op, value);
    read_register(REG_CODE_ADDR, value);
    ring_access(OP_WRITE, REG_CODE_ADDR, 32'hffff_ffff, op, value);
    read_register(REG_CODE_ADDR, value);
    ring_access(OP_WRITE, REG_CODE_DATA, 32'h1234_5678, op, value);
    read_register(REG_CODE_ADDR, value);
    if (value != 0) fail("CODE_ADDR did not wrap from 4,095 to 0");
    ring_access(OP_WRITE, REG_CODE_ADDR, 32'h0000_0100, op, value);
    for (int i = 0; i < 4; i++) seqs.push_back(ring_send(flit(OP_WRITE, NODE, REG_CODE_DATA, 32'(i))));
    seqs.push_back(ring_send(flit(OP_READ, NODE, REG_CODE_ADDR, 32'd0)));
    foreach (seqs[i]) ring_wait(seqs[i], op, value);
    if (value != 32'h104) fail($sformatf("CODE_ADDR %03h after four code writes from 100", value));

    // other nodes' flits and answers pass unchanged
    seqs.delete();
    seqs.push_back(ring_send(flit(OP_WRITE, 5'd3, REG_POST, 32'h0000_0001)));
    seqs.push_back(ring_send(flit(OP_READ, 5'd5, REG_ID, 32'h0000_0002)));
    seqs.push_back(ring_send(flit(OP_READ, 5'd31, REG_STATUS, 32'h0000_0003)));
    for (int k = 0; k < 8; k++)
      if (k != OP_WRITE && k != OP_READ) seqs.push_back(ring_send(flit(3'(k), NODE, REG_POST, 32'h0000_0010 + 32'(k))));
    foreach (seqs[i]) ring_wait(seqs[i], op, value);

    // POST REFUSALS AND RATE
    foreach (bad[i]) begin
      post_wait(bad[i], op);
      if (op != OP_WRITE_NACK) fail($sformatf("POST %08h with an out-of-range code phase was not refused", bad[i]));
    end
    post_tag_next = 1;
    for (int i = 0; i < 16; i++) words.push_back(with_dwell(request_word(i), 1));
    post_burst(words, answers);
    taken = 0;
    foreach (answers[i]) begin
      if (answers[i] == OP_WRITE_ACK) taken++;
      else post_until_taken(words[i]);
    end
    if (taken != 16) $display("%0d of 16 back-to-back posts were refused with the table nearly empty", 16 - taken);
    repeat (100) @(posedge ring_clk);
    read_register(REG_STATUS, value);
    if (value[26:16] != 11'd16 || value[3:1] != 0) fail($sformatf("STATUS %08h with 16 requests waiting", value));

    while (words_taken < 1000) @(posedge core_clk);
    overrun_request = 1'b1;
    repeat (120) @(posedge ring_clk);
    read_register(REG_STATUS, value);
    if (!value[4]) fail("STATUS overrun bit not set after a word came one cycle early");
    wait_epochs(1);
    repeat (120) @(posedge ring_clk);
    read_register(REG_EPOCH, value);
    read_register(REG_STATUS, value);
    if (!value[5] || !value[4]) fail($sformatf("STATUS %08h after epoch 0", value));

    // RING RESET ALONE, WHILE RESULTS STREAM
    // Flits keep coming across the assertion, so the monitor sees ring_out_valid fall at the third
    // ring edge exactly.
    wait (result_valid);
    post_tag_next = 2;
    for (int i = 0; i < 24; i++) void'(post_send(with_dwell(request_word(16 + i), 1)));
    for (int i = 0; i < 10; i++) void'(ring_send(flit(OP_READ, NODE, REG_STATUS, 32'd0)));
    repeat (5) @(posedge ring_clk);
    beats_before = beats_taken;
    ring_reset_assert();
    repeat (25) @(posedge ring_clk);
    if (beats_taken == beats_before) fail("no result beat was taken while the ring node was in reset");
    ring_queue.delete();
    ring_queue_seq.delete();

    // The flit sampled at the second ring edge after the release must be dropped, the one at the
    // third must be served.
    ring_reset_release();
    @(posedge ring_clk);
    post_tag_next = 3;
    seqs.delete();
    seqs.push_back(post_send(with_dwell(request_word(40), 1)));
    seqs.push_back(post_send(with_dwell(request_word(41), 1)));
    ring_wait(seqs[0], op, value);
    if (op != OP_NONE) fail($sformatf("POST sampled at ring edge %0d, before the third edge after the release, answered %0d",
                                      ring_rise_edge + 2, op));
    ring_wait(seqs[1], op, value);
    if (op != OP_WRITE_ACK) fail($sformatf("POST sampled at the third ring edge after the release answered %0d", op));
    words.delete();
    for (int i = 42; i < 48; i++) words.push_back(with_dwell(request_word(i), 1));
    post_batch(words);
    read_register(REG_CODE_ADDR, value);
    read_register(REG_EPOCH, value);
    read_register(REG_STATUS, value);

    // CORE RESET ALONE, WHILE RESULTS STREAM
    // The stream is held with a beat offered, which must stay until the sixth core edge after the
    // assertion and be gone after it. POST is served at the second ring edge and refused from the third.
    // The reset comes once a post taken after the ring reset has returned its result.
    while (results_with_tag(3) == 0) wait_cycles(64);
    ready_hold = 1'b1;
    @(negedge core_clk);
    wait (result_valid);
    wait_ring_idle();
    core_reset_assert();
    if (!result_valid) fail("no beat offered when the core reset was asserted");
    @(posedge ring_clk);
    seqs.delete();
    seqs.push_back(post_send(with_dwell(request_word(68), 1)));
    seqs.push_back(post_send(with_dwell(request_word(69), 1)));
    seqs.push_back(ring_send(flit(OP_WRITE, NODE, REG_CODE_DATA, 32'h0)));
    ring_wait(seqs[0], op, value);
    if (op != OP_WRITE_ACK) fail($sformatf("POST at the second ring edge after core_rst_n fell answered %0d", op));
    ring_wait(seqs[1], op, value);
    if (op != OP_WRITE_NACK) fail($sformatf("POST at the third ring edge after core_rst_n fell answered %0d", op));
    ring_wait(seqs[2], op, value);
    if (op != OP_WRITE_NACK) fail($sformatf("CODE_DATA at the fourth ring edge after core_rst_n fell answered %0d", op));
    ready_hold = 1'b0;
    repeat (8) @(posedge ring_clk);
    read_register(REG_ID, value);
    read_register(REG_STATUS, value);
    read_register(REG_EPOCH, value);
    post_wait(with_dwell(request_word(0), 1), op);
    if (op != OP_WRITE_NACK) fail("POST not refused during a core reset");
    ring_access(OP_WRITE, REG_CODE_DATA, 32'h0, op, value);
    if (op != OP_WRITE_NACK) fail("CODE_DATA not refused during a core reset");
    ring_access(OP_WRITE, REG_CODE_ADDR, 32'h0000_0f00, op, value);
    read_register(REG_CODE_ADDR, value);
    repeat (20) @(posedge ring_clk);

    // A decoy word one core edge before the first edge that takes a word would move every sample
    // of the epoch, so the results after the reset show which word was taken first.
    core_reset_release(1'b1);
    post_tag_next = 5;
    seqs.delete();
    for (int i = 0; i < FIFO_WORDS; i++) seqs.push_back(post_send(with_dwell(request_word(48 + i), 1)));
    taken = 0;
    acked = 1'b0;
    foreach (seqs[i]) begin
      ring_wait(seqs[i], op, value);
      if (op == OP_WRITE_ACK) begin
        acked = 1'b1;
        taken++;
      end else if (acked) begin
        fail("POST refused after an earlier one was taken following the core reset");
      end
    end
    if (taken < 3) fail($sformatf("only %0d posts taken after the core reset", taken));
    repeat (150) @(posedge ring_clk);
    read_register(REG_STATUS, value);
    if (value[4] || value[0]) fail($sformatf("STATUS %08h after the core reset", value));
    wait_required();
    if (results_with_tag(5) != taken) fail("not every post taken after the core reset was answered");
  endtask

  // RING RESET ALONE WITH THE TABLE IN USE
  // Samples stop once epoch 1 is complete, so the dwell-8 requests stay resident after one pass each
  // and the copies in STATUS and EPOCH hold still across the ring reset.
  localparam int RESIDENT_REQUESTS = 10;
  localparam int RESET_READS = 80;

  task automatic test_ring_reset();
    logic [2:0] op;
    logic [31:0] value;
    logic [31:0] words [$];
    int dropped;
    int seqs [$];
    int resident;
    longint edge_number;
    watchdog(40000);
    start_bench("gps");
    sample_stop_at = 2 * EPOCH_WORDS;

    // TABLE IN USE
    wait_epochs(2);
    post_required_next = 1'b0;
    for (int i = 0; i < RESIDENT_REQUESTS; i++) words.push_back(with_dwell(request_word(i), 8));
    post_batch(words);
    repeat (200) @(posedge ring_clk);
    read_register(REG_STATUS, value);
    if (value[26:16] != 11'(RESIDENT_REQUESTS) || !value[5])
      fail($sformatf("STATUS %08h before the ring reset, expected %0d entries and an epoch complete", value,
                     RESIDENT_REQUESTS));

    // RING RESET
    wait_ring_idle();
    ring_reset_assert();
    repeat (4) @(posedge ring_clk);
    ring_reset_release();

    // READS FROM THE RELEASE
    // The read sampled at the second ring edge after the release must be dropped. From the third edge
    // on, STATUS and EPOCH alternate on every edge, so the first answers leave before a refresh started
    // after the release can complete and must come from the copy kept through the reset.
    @(posedge ring_clk);
    dropped = ring_send(flit(OP_READ, NODE, REG_STATUS, 32'd0));
    for (int i = 0; i < RESET_READS; i++)
      seqs.push_back(ring_send(flit(OP_READ, NODE, (i % 2 == 0) ? REG_STATUS : REG_EPOCH, 32'd0)));
    ring_wait(dropped, op, value);
    if (op != OP_NONE)
      fail($sformatf("STATUS read sampled at ring edge %0d, the second after the release, answered %0d",
                     ring_rise_edge + 2, op));

    foreach (seqs[i]) begin
      ring_wait(seqs[i], op, value);
      edge_number = ring_rise_edge + 3 + i;
      resident = post_count - result_count;
      if (op != OP_READ_ACK) begin
        fail($sformatf("%s read sampled at ring edge %0d, %0d edges after the release, answered %0d",
                       (i % 2 == 0) ? "STATUS" : "EPOCH", edge_number, 3 + i, op));
      end else if (i % 2 == 0 && (value[26:16] != 11'(resident) || value[2:1] != 0)) begin
        fail($sformatf("STATUS %08h sampled at ring edge %0d, %0d edges after the release: expected %0d entries and neither FIFO full",
                       value, edge_number, 3 + i, resident));
      end
    end
  endtask


  initial begin
    if ($test$plusargs("trace")) begin
      forever begin
        repeat (5000) @(posedge core_clk);
        $display("trace cycle %0d: %0d words, %0d epochs, %0d posts, %0d results, %0d pending, %0d flits queued, %0d bursts",
                 core_cycle, words_taken, epochs_done, post_count, result_count, pending.size(), ring_queue.size(), burst_count);
      end
    end
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    verbose = $test$plusargs("verbose");
    case (test_name)
      "workload": test_workload();
      "gps": test_gps();
      "e1": test_e1();
      "dwell": test_dwell();
      "hold": test_hold();
      "ring": test_ring();
      "ring_reset": test_ring_reset();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
