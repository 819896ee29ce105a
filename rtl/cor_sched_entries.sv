// Per-entry state of the request table.
module cor_sched_entries (
  input  logic            clk,
  input  logic            clearing,               // every line selected, for the table reset
  input  logic            advance,                // the latched epoch has moved on
  input  logic [3:0][5:0] line,                   // per cluster, ID[9:4] of the entries touched
  input  logic [3:0][3:0] code_write,             // per cluster and bank
  input  logic [3:0][2:0] code_value,             // per cluster
  input  logic [3:0]      final_value,            // per cluster, with code_write
  input  logic [3:0]      lapped_clear,           // per cluster, with code_write
  input  logic [3:0][3:0] lap,
  output logic [1023:0]   eligible,               // all vectors by request ID
  output logic [1023:0]   missed,                 // also set on a free entry
  output logic [1023:0]   continuing,             // has had a pass
  output logic [1023:0]   lapped,
  output logic [1023:0]   final_pass
);

  // LINE SELECT
  logic [3:0][63:0] selected;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      for (int l = 0; l < 64; l++) begin
        selected[c][l] = clearing || (line[c] == 6'(l));
      end
    end
  end

  // ENTRIES
  // State codes: 000 in flight or waiting for its context, 001 served,
  // 010 free, 100 new, 101 due, 111 missed. Bit 2 alone makes an entry
  // eligible, and an epoch advance sets one bit at a time. It leaves code
  // 000 alone, so a request in flight is handed back as due when the epoch
  // moved meanwhile.
  // Every bit is stored inverted: the kit's flops have only an inverted
  // output, which then drives the readers without an inverter.
  for (genvar id = 0; id < 1024; id++) begin : g_entry
    localparam int Cluster = id % 4;
    localparam int Bank = (id / 4) % 4;
    localparam int Line = id / 16;

    logic       hit;
    logic       write;
    logic [2:0] code;
    logic [2:0] code_next;
    logic [2:0] code_stored;
    logic       lapped_stored;
    logic       final_stored;

    assign hit = selected[Cluster][Line];
    assign write = hit && code_write[Cluster][Bank];
    assign code = ~code_stored;

    always_comb begin
      if (write) begin
        code_next = code_value[Cluster];
      end else begin
        code_next = {code[2] || (advance && code[0]), code[1] || (advance && code[2] && code[0]), code[0]};
      end
    end

    always_ff @(posedge clk) begin
      code_stored <= ~code_next;
      lapped_stored <= !((hit && lap[Cluster][Bank]) || (!lapped_stored && !(write && lapped_clear[Cluster])));
      if (write) begin
        final_stored <= !final_value[Cluster];
      end
    end

    assign eligible[id] = code[2];
    assign missed[id] = code[1];
    assign continuing[id] = code[0];
    assign lapped[id] = !lapped_stored;
    assign final_pass[id] = !final_stored;
  end

endmodule
