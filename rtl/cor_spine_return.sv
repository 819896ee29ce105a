// Return port register of one cluster, split into result beats and code requests.
module cor_spine_return (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        ret_valid,
  input  logic [31:0] ret_data,
  output logic        beat_valid,
  output logic        beat_header,
  output logic        beat_last,
  output logic [31:0] beat_data,
  output logic        request_valid,
  output logic [1:0]  request_engine,
  output logic [4:0]  request_prn,
  output logic [5:0]  request_word
);

  localparam logic [1:0] TYPE_RESULT = 2'd1;
  localparam logic [1:0] TYPE_REQUEST = 2'd2;
  localparam logic [2:0] RESULT_DATA_BEATS = 3'd5;

  // PORT REGISTER
  logic        port_valid;
  logic [31:0] port_data;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= ret_valid;
    end
    port_data <= ret_data;
  end

  // BEAT DECODE
  logic [2:0] beats_left;                        // data beats still to come of the current result
  logic       header;
  logic       request;

  assign header = port_valid && beats_left == 3'd0 && port_data[31:30] == TYPE_RESULT;
  assign request = port_valid && beats_left == 3'd0 && port_data[31:30] == TYPE_REQUEST;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      beats_left <= 3'd0;
    end else if (header) begin
      beats_left <= RESULT_DATA_BEATS;
    end else if (port_valid && beats_left != 3'd0) begin
      beats_left <= beats_left - 3'd1;
    end
  end

  assign beat_valid = header || (port_valid && beats_left != 3'd0);
  assign beat_header = beats_left == 3'd0;
  assign beat_last = beats_left == 3'd1;
  assign beat_data = port_data;

  // CODE REQUEST
  // Registered at the hub and again half way up the spine towards the feeder.
  logic [1:0]       request_stage_valid;
  logic [1:0][12:0] request_stage;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      request_stage_valid <= '0;
    end else begin
      request_stage_valid <= {request_stage_valid[0], request};
    end
    request_stage <= {request_stage[0], port_data[29:17]};
  end

  assign request_valid = request_stage_valid[1];
  assign {request_engine, request_prn, request_word} = request_stage[1];

endmodule
