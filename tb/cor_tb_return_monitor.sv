`timescale 1ns/1ps

module cor_tb_return_monitor (
  input logic        core_clk,
  input logic        rst_n,
  input logic        smp_valid,
  input logic        smp_first,
  input logic        smp_epoch,
  input logic [15:0] smp_data,
  input logic        code_valid,
  input logic [4:0]  code_tag,
  input logic [63:0] code_word,
  input logic        issue_valid,
  input logic [11:0] issue_data,
  input logic        ret_valid,
  input logic [31:0] ret_data
);

  localparam int ENGINES = 3;
  localparam int SLOTS = 256;
  localparam int CODE_WORDS = 64;
  localparam int E1_QUARTERS = 16368;
  localparam int REQUEST_FIRST_CYCLE = 1;
  localparam int REQUEST_LAST_CYCLE = 3860;
  localparam int CODE_LATENCY = 96;

  string cluster_name;
  longint cycle = 0;
  int reset_cycles = 0;
  bit watched = 1'b0;                             // the cluster's reset has acted
  longint pass_start = -1;
  int next_epoch = 0;
  int data_beats = 0;                             // result data beats still to come

  // FIRST CONTEXTS BY SLOT
  logic [7:0] context_slot = '0;
  bit context_known [SLOTS];
  logic [31:0] context_request [SLOTS];
  logic [11:0] context_chip [SLOTS];
  logic [1:0] context_quarter [SLOTS];

  // ENGINE WINDOWS
  bit issued [ENGINES];
  bit issued_missed [ENGINES];
  logic [7:0] issued_slot [ENGINES];
  logic [1:0] start_words [ENGINES];
  bit e1_pass [ENGINES];
  logic [4:0] pass_prn [ENGINES];
  int low_word [ENGINES];
  int high_word [ENGINES];
  int requested [ENGINES];                        // -1 when no request is outstanding
  longint request_cycle [ENGINES];
  bit faulted [ENGINES];                          // later beats of this pass not judged

  initial begin
    string path = $sformatf("%m");
    string suffix = ".u_return_monitor";
    cluster_name = path;
    for (int i = 1; i + suffix.len() <= path.len(); i++)
      if (path.substr(i, i + suffix.len() - 1) == suffix) begin
        cluster_name = path.substr(0, i - 1);
        break;
      end
  end

  function automatic void report(int engine, string text);
    if (engine < 0) stibnite_cor_tb.fail($sformatf("%s: %s", cluster_name, text));
    else stibnite_cor_tb.fail($sformatf("%s engine %0d: %s", cluster_name, engine, text));
  endfunction

  function automatic void clear();
    pass_start = -1;
    data_beats = 0;
    for (int s = 0; s < SLOTS; s++) context_known[s] = 1'b0;
    for (int e = 0; e < ENGINES; e++) begin
      issued[e] = 1'b0;
      start_words[e] = 2'b00;
      e1_pass[e] = 1'b0;
      requested[e] = -1;
      faulted[e] = 1'b0;
    end
  endfunction

  // The two start words are w and w + 1, w taken from the position half a chip behind the
  // drift-free start of the pass.
  function automatic void start_pass();
    for (int e = 0; e < ENGINES; e++) begin
      int slot = int'(issued_slot[e]);
      int quarter;
      if (requested[e] >= 0 && !faulted[e])
        report(e, $sformatf("word %0d requested in pass cycle %0d never came", requested[e], request_cycle[e] - pass_start));
      e1_pass[e] = 1'b0;
      requested[e] = -1;
      faulted[e] = 1'b0;
      if (issued[e] && !context_known[slot]) report(e, $sformatf("issue of slot %0d, which has had no first context", slot));
      if (issued[e] && !issued_missed[e] && context_known[slot] && context_request[slot][31]) begin
        if (start_words[e] != 2'b11)
          report(e, $sformatf("E1 pass starts without both start words (b seen %02b)", start_words[e]));
        quarter = 4 * int'(context_chip[slot]) + int'(context_quarter[slot]) + 4092 * (next_epoch % 4);
        quarter = (quarter + E1_QUARTERS - 2) % E1_QUARTERS;
        e1_pass[e] = 1'b1;
        pass_prn[e] = context_request[slot][27:23];
        low_word[e] = quarter / 256;
        high_word[e] = (quarter / 256 + 1) % CODE_WORDS;
      end
      issued[e] = 1'b0;
      start_words[e] = 2'b00;
    end
    pass_start = cycle;
  endfunction

  function automatic void check_request(logic [31:0] beat);
    int e = int'(beat[29:28]);
    int word = int'(beat[22:17]);
    longint pass_cycle = (pass_start < 0) ? -1 : cycle - pass_start;
    string what = $sformatf("code request for PRN %0d word %0d in pass cycle %0d", beat[27:23] + 1, word, pass_cycle);
    string fault = "";
    int next_word;
    stibnite_cor_tb.code_requests_checked++;
    if (e < ENGINES && faulted[e]) return;
    next_word = (e < ENGINES) ? (high_word[e] + 1) % CODE_WORDS : -1;
    if (pass_cycle < REQUEST_FIRST_CYCLE || pass_cycle > REQUEST_LAST_CYCLE)
      fault = $sformatf("outside pass cycles %0d to %0d", REQUEST_FIRST_CYCLE, REQUEST_LAST_CYCLE);
    else if (beat[16:0] != 0) fault = $sformatf("with bits 16:0 set (%08h)", beat);
    else if (e >= ENGINES) fault = "from an engine that the cluster lacks";
    else if (!e1_pass[e]) fault = "outside an E1 pass of the engine";
    else if (beat[27:23] != pass_prn[e]) fault = $sformatf("in a pass for PRN %0d", pass_prn[e] + 1);
    else if (word == low_word[e] || word == high_word[e])
      fault = $sformatf("repeats a word it holds (words %0d and %0d)", low_word[e], high_word[e]);
    else if (word == requested[e]) fault = $sformatf("repeats the request of pass cycle %0d", request_cycle[e] - pass_start);
    else if (word != next_word)
      fault = $sformatf("is not word %0d, the one after words %0d and %0d", next_word, low_word[e], high_word[e]);
    if (fault != "") begin
      report(e, {what, " ", fault});
      if (e < ENGINES) faulted[e] = 1'b1;
      return;
    end
    requested[e] = word;
    request_cycle[e] = cycle;
  endfunction

  function automatic void take_code_word(logic [4:0] tag);
    int e = int'(tag[3:2]);
    int word;
    longint latency;
    string fault = "";
    if (e >= ENGINES) begin
      report(e, $sformatf("code word tagged %05b for an engine that the cluster lacks", tag));
      return;
    end
    if (tag[1]) begin
      start_words[e][tag[0]] = 1'b1;
      return;
    end
    if (faulted[e]) return;
    word = requested[e];
    latency = cycle - request_cycle[e];
    if (!e1_pass[e] || word < 0) fault = $sformatf("code word tagged %05b that it did not ask for", tag);
    else if (tag[0] != low_word[e][0])
      fault = $sformatf("word %0d tagged to replace word %0d, not the lower word %0d", word, high_word[e], low_word[e]);
    else if (latency > CODE_LATENCY) fault = $sformatf("word %0d came %0d cycles after its request", word, latency);
    if (fault != "") begin
      report(e, fault);
      faulted[e] = 1'b1;
      return;
    end
    low_word[e] = high_word[e];
    high_word[e] = word;
    requested[e] = -1;
  endfunction

  always @(posedge core_clk) cycle++;

  always @(negedge core_clk) begin
    if (!rst_n) begin
      if (reset_cycles == 0) clear();
      reset_cycles++;
      if (reset_cycles >= 2) watched = 1'b1;
    end else if (watched) begin
      reset_cycles = 0;

      // pass timetable
      if (smp_epoch) next_epoch = int'(smp_data);
      if (smp_valid && smp_first) start_pass();

      // issues and context words
      if (issue_valid && issue_data[11]) begin
        context_slot = issue_data[7:0];
      end else if (issue_valid && issue_data[10:9] >= ENGINES) begin
        report(int'(issue_data[10:9]), $sformatf("issue %03h for an engine that the cluster lacks", issue_data));
      end else if (issue_valid) begin
        issued[issue_data[10:9]] = 1'b1;
        issued_missed[issue_data[10:9]] = issue_data[8];
        issued_slot[issue_data[10:9]] = issue_data[7:0];
      end
      if (code_valid && !code_tag[4]) begin
        if (code_tag[1:0] == 2'd0) context_quarter[context_slot] = code_word[31:30];
        if (code_tag[1:0] == 2'd1) begin
          context_chip[context_slot] = code_word[63:52];
          context_request[context_slot] = code_word[31:0];
          context_known[context_slot] = 1'b1;
        end
      end else if (code_valid) begin
        take_code_word(code_tag);
      end

      // return beats
      if (ret_valid) begin
        if (data_beats > 0) data_beats--;
        else if (ret_data[31:30] == 2'd1) data_beats = 5;
        else if (ret_data[31:30] == 2'd2) check_request(ret_data);
        else report(-1, $sformatf("return beat %08h is neither a result header nor a code request", ret_data));
      end
    end
  end

endmodule
