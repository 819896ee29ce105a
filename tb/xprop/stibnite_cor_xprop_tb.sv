`timescale 1ns / 1ps

// Four-state reset testbench: from power-up X, no control output is unknown once reset has acted.
module stibnite_cor_xprop_tb;

  localparam real CORE_HALF_NS = 1.018250 / 2.0;        // 982.08 MHz
  localparam real RING_HALF_NS = 5.0;                   // 100 MHz
  localparam int  CHAINS = 136;
  localparam int  CORE_RESET_EDGES = 6;                 // result_valid low at this edge after core_rst_n falls
  localparam int  RING_RESET_EDGES = 3;                 // ring_out_valid low at this edge after ring_rst_n falls
  localparam int  NODE = 4;

  // Flit operations
  localparam logic [2:0] OP_WRITE = 3'd1;
  localparam logic [2:0] OP_READ = 3'd2;
  localparam logic [2:0] OP_READ_ANSWERED = 3'd5;

  logic              core_clk = 1'b0;
  logic              ring_clk = 1'b0;
  logic              core_rst_n;
  logic              ring_rst_n;
  logic              sample_valid;
  logic [15:0]       sample_data;
  logic              result_valid;
  logic [63:0]       result_data;
  logic              result_ready;
  logic              ring_in_valid;
  logic [47:0]       ring_in_data;
  logic              ring_out_valid;
  logic [47:0]       ring_out_data;
  logic [CHAINS-1:0] scan_out;

  always #(CORE_HALF_NS) core_clk = ~core_clk;
  always #(RING_HALF_NS) ring_clk = ~ring_clk;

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
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ({CHAINS{1'b0}}),
    .scan_out       (scan_out)
  );

  // CHECKS
  // Each domain's outputs are sampled on the falling edge, once its reset has taken effect: the
  // valids and scan outputs in every cycle, the data whenever its valid is high.
  int  core_edges = 0;
  int  ring_edges = 0;
  int  core_checked = 0;
  int  ring_checked = 0;
  int  unknowns = 0;
  bit  core_armed = 1'b0;
  bit  ring_armed = 1'b0;

  task automatic report(input string what);
    unknowns++;
    if (unknowns <= 10) $display("%0t ns: %s", $realtime, what);
  endtask

  always @(posedge core_clk) begin
    core_edges++;
    if (core_edges == CORE_RESET_EDGES) core_armed = 1'b1;
  end

  always @(posedge ring_clk) begin
    ring_edges++;
    if (ring_edges == RING_RESET_EDGES) ring_armed = 1'b1;
  end

  always @(negedge core_clk) begin
    if (core_armed) begin
      core_checked++;
      if ($isunknown(result_valid)) report($sformatf("result_valid is %b", result_valid));
      else if (result_valid && $isunknown(result_data)) report($sformatf("result_data is %h while valid", result_data));
      if ($isunknown(scan_out)) report("scan_out has unknown bits");
    end
  end

  always @(negedge ring_clk) begin
    if (ring_armed) begin
      ring_checked++;
      if ($isunknown(ring_out_valid)) report($sformatf("ring_out_valid is %b", ring_out_valid));
      else if (ring_out_valid && $isunknown(ring_out_data)) report($sformatf("ring_out_data is %h while valid", ring_out_data));
    end
  end

  // RING TRAFFIC
  int flits_in = 0;
  int flits_out = 0;
  int id_answers = 0;

  always @(negedge ring_clk) begin
    if (ring_armed && ring_out_valid === 1'b1) begin
      flits_out++;
      if (ring_out_data[47:45] == OP_READ_ANSWERED && ring_out_data[44:40] == NODE
          && ring_out_data[39:32] == 8'h00 && ring_out_data[31:0] == 32'h5343_0100)
        id_answers++;
    end
  end

  task automatic send_flit(input logic [2:0] operation, input int node, input logic [7:0] address,
                           input logic [31:0] data);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {operation, 5'(node), address, data};
    flits_in++;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  // SAMPLES AND RESULT BACK-PRESSURE
  // A sample word every fourth core cycle, and result_ready low one cycle in three.
  bit   traffic = 1'b0;
  int   core_cycle = 0;
  logic [15:0] lfsr = 16'hace1;

  always @(negedge core_clk) begin
    core_cycle++;
    if (traffic) begin
      lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
      sample_valid = (core_cycle % 4) == 0;
      sample_data = lfsr;
      result_ready = (core_cycle % 3) != 0;
    end
  end

  // RESET AND TRAFFIC
  // Both resets are low from power-up for 50 ns, past the 40 ns minimum, with both clocks running.
  initial begin
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    sample_valid = 1'b0;
    sample_data = '0;
    result_ready = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    #50;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;

    // Idle
    repeat (20) @(negedge ring_clk);

    // Register reads and writes, and a flit for another node
    traffic = 1'b1;
    send_flit(OP_READ, NODE, 8'h00, 32'h0);
    send_flit(OP_READ, NODE, 8'h04, 32'h0);
    send_flit(OP_READ, 3, 8'h00, 32'h0);
    send_flit(OP_WRITE, NODE, 8'h10, {1'b0, 3'd0, 5'd0, 9'd3, 14'd100});   // GPS PRN 1, dwell 1
    send_flit(OP_WRITE, NODE, 8'h10, {1'b1, 3'd1, 5'd4, -9'sd2, 14'd800}); // E1 PRN 5, dwell 2
    send_flit(OP_WRITE, NODE, 8'h14, 32'h0);
    for (int quarter = 0; quarter < 4; quarter++) send_flit(OP_WRITE, NODE, 8'h18, 32'h1234_5678 * (quarter + 1));
    send_flit(OP_READ, NODE, 8'h08, 32'h0);
    send_flit(OP_READ, NODE, 8'h04, 32'h0);

    // Idle with samples running
    repeat (40) @(negedge ring_clk);

    // A core reset alone in mid-traffic, then a ring reset alone
    core_rst_n = 1'b0;
    #50;
    core_rst_n = 1'b1;
    send_flit(OP_READ, NODE, 8'h04, 32'h0);
    repeat (20) @(negedge ring_clk);
    ring_rst_n = 1'b0;
    #50;
    ring_rst_n = 1'b1;
    repeat (RING_RESET_EDGES + 1) @(negedge ring_clk);
    send_flit(OP_READ, NODE, 8'h00, 32'h0);
    repeat (20) @(negedge ring_clk);

    // VERDICT
    $display("core cycles checked %0d, ring cycles checked %0d, flits %0d in and %0d out, ID answered %0d times",
             core_checked, ring_checked, flits_in, flits_out, id_answers);
    if (unknowns == 0 && id_answers == 2 && flits_out == flits_in) $display("XPROP PASS");
    else if (unknowns != 0) $display("XPROP FAIL: %0d unknown output samples", unknowns);
    else $display("XPROP FAIL: the ring did not answer as specified");
    $finish;
  end

endmodule
