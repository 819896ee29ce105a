`timescale 1ns/1ps

module stibnite_cor_port_trace (
  input logic         core_clk,
  input logic         ring_clk,
  input logic         result_valid,
  input logic [63:0]  result_data,
  input logic         ring_out_valid,
  input logic [47:0]  ring_out_data,
  input logic [135:0] scan_out
);

  localparam longint unsigned HASH_START = 64'hcbf29ce484222325;
  localparam longint unsigned HASH_PRIME = 64'd1099511628211;
  localparam longint CHECKPOINT_EDGES = 4096;

  longint unsigned core_hash = HASH_START;
  longint unsigned ring_hash = HASH_START;
  longint core_edges = 0;
  longint ring_edges = 0;

  function automatic longint unsigned fold(longint unsigned hash, logic [63:0] word);
    return (hash ^ word) * HASH_PRIME;
  endfunction

  // CORE DOMAIN OUTPUTS
  // Sampled at the falling edge, half a cycle after the outputs switch, so that the hash does not
  // depend on the order of events within the rising edge.
  always @(negedge core_clk) begin
    core_hash = fold(core_hash, {63'd0, result_valid});
    core_hash = fold(core_hash, result_data);
    core_hash = fold(core_hash, scan_out[63:0]);
    core_hash = fold(core_hash, scan_out[127:64]);
    core_hash = fold(core_hash, {56'd0, scan_out[135:128]});
    core_edges++;
    if (core_edges % CHECKPOINT_EDGES == 0) begin
      $display("TRACE edge %0d %0d %016h %016h", core_edges, ring_edges, core_hash, ring_hash);
    end
  end

  // RING DOMAIN OUTPUTS
  always @(negedge ring_clk) begin
    ring_hash = fold(ring_hash, {63'd0, ring_out_valid});
    ring_hash = fold(ring_hash, {16'd0, ring_out_data});
    ring_edges++;
  end

  final $display("TRACE final %0d %0d %016h %016h", core_edges, ring_edges, core_hash, ring_hash);

endmodule

bind stibnite_cor_tb stibnite_cor_port_trace u_port_trace (
  .core_clk       (core_clk),
  .ring_clk       (ring_clk),
  .result_valid   (result_valid),
  .result_data    (result_data),
  .ring_out_valid (ring_out_valid),
  .ring_out_data  (ring_out_data),
  .scan_out       (scan_out)
);
