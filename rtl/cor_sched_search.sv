// Oldest eligible requests of one bank, for two clusters, one bank per cycle.
module cor_sched_search #(
  parameter int FIRST_CLUSTER = 0,                 // this engine serves FIRST_CLUSTER and the next
  parameter int SPLIT = 4                          // tree levels before the pipeline register
) (
  input  logic            clk,
  input  logic            job_cluster,             // 0 for FIRST_CLUSTER
  input  logic [1:0]      job_bank,
  input  logic [1:0][255:0] eligible,              // per cluster, entries by slot ID[9:2]
  input  logic [1:0][255:0] missed,
  input  logic [1:0][255:0] final_pass,
  input  logic [1:0][255:0] lapped,
  input  logic [63:0]     line_at_pointer,         // line >= pointer[9:4]
  input  logic [63:0]     line_past_pointer,       // line > pointer[9:4]
  input  logic [3:0]      pointer_low,
  output logic            oldest_found,            // any eligible request
  output logic [1:0]      oldest_class,
  output logic [5:0]      oldest_line,
  output logic            oldest_missed,
  output logic            keeping_found,           // only passes that leave the request in the table
  output logic [1:0]      keeping_class,
  output logic [5:0]      keeping_line
);

  localparam int Nodes = 64 >> SPLIT;

  // LEAVES
  // Class 0 is lapped and at or above the pointer, 1 lapped below it, 2 and
  // 3 the same without the lapped mark. Within a class the lowest line wins.
  logic              wrap;
  logic [1:0][3:0][63:0] leaf_valid;               // per search, class and line
  logic [63:0]       leaf_missed;

  always_comb begin
    wrap = {job_bank, 1'(FIRST_CLUSTER / 2), job_cluster} < pointer_low;
    for (int l = 0; l < 64; l++) begin
      logic candidate;
      logic keeping;
      logic ahead;
      logic [1:0] rank;
      candidate = eligible[job_cluster][4 * l + int'(job_bank)];
      leaf_missed[l] = missed[job_cluster][4 * l + int'(job_bank)];
      keeping = candidate && !leaf_missed[l] && !final_pass[job_cluster][4 * l + int'(job_bank)];
      ahead = wrap ? line_past_pointer[l] : line_at_pointer[l];
      rank = {!lapped[job_cluster][4 * l + int'(job_bank)], !ahead};
      for (int q = 0; q < 4; q++) begin
        leaf_valid[0][q][l] = candidate && rank == 2'(q);
        leaf_valid[1][q][l] = keeping && rank == 2'(q);
      end
    end
  end

  // FIRST TREE LEVELS
  logic [1:0][3:0][63:0]      node_valid;
  logic [1:0][3:0][63:0][5:0] node_index;
  logic [3:0][63:0]           node_missed;

  always_comb begin
    node_missed = '0;
    for (int t = 0; t < 2; t++) begin
      for (int q = 0; q < 4; q++) begin
        for (int n = 0; n < 64; n++) begin
          node_valid[t][q][n] = leaf_valid[t][q][n];
          node_index[t][q][n] = '0;
          if (t == 0) begin
            node_missed[q][n] = leaf_missed[n];
          end
        end
        for (int level = 0; level < SPLIT; level++) begin
          for (int n = 0; n < (32 >> level); n++) begin
            if (node_valid[t][q][2 * n]) begin
              node_index[t][q][n] = node_index[t][q][2 * n];
              if (t == 0) begin
                node_missed[q][n] = node_missed[q][2 * n];
              end
            end else begin
              node_index[t][q][n] = node_index[t][q][2 * n + 1] | 6'(1 << level);
              if (t == 0) begin
                node_missed[q][n] = node_missed[q][2 * n + 1];
              end
            end
            node_valid[t][q][n] = node_valid[t][q][2 * n] || node_valid[t][q][2 * n + 1];
          end
        end
      end
    end
  end

  // PIPELINE REGISTER
  logic [1:0][3:0][Nodes-1:0]      stage_valid;
  logic [1:0][3:0][Nodes-1:0][5:0] stage_index;
  logic [3:0][Nodes-1:0]           stage_missed;

  always_ff @(posedge clk) begin
    for (int t = 0; t < 2; t++) begin
      for (int q = 0; q < 4; q++) begin
        for (int n = 0; n < Nodes; n++) begin
          stage_valid[t][q][n] <= node_valid[t][q][n];
          stage_index[t][q][n] <= node_index[t][q][n];
          if (t == 0) begin
            stage_missed[q][n] <= node_missed[q][n];
          end
        end
      end
    end
  end

  // LAST TREE LEVELS
  logic [1:0][3:0][Nodes-1:0]      last_valid;
  logic [1:0][3:0][Nodes-1:0][5:0] last_index;
  logic [3:0][Nodes-1:0]           last_missed;

  always_comb begin
    last_valid = stage_valid;
    last_index = stage_index;
    last_missed = stage_missed;
    for (int t = 0; t < 2; t++) begin
      for (int q = 0; q < 4; q++) begin
        for (int level = SPLIT; level < 6; level++) begin
          for (int n = 0; n < (32 >> level); n++) begin
            if (last_valid[t][q][2 * n]) begin
              last_index[t][q][n] = last_index[t][q][2 * n];
              if (t == 0) begin
                last_missed[q][n] = last_missed[q][2 * n];
              end
            end else begin
              last_index[t][q][n] = last_index[t][q][2 * n + 1] | 6'(1 << level);
              if (t == 0) begin
                last_missed[q][n] = last_missed[q][2 * n + 1];
              end
            end
            last_valid[t][q][n] = last_valid[t][q][2 * n] || last_valid[t][q][2 * n + 1];
          end
        end
      end
    end
  end

  // CLASS ORDER
  always_comb begin
    oldest_found = 1'b0;
    oldest_class = 2'd3;
    oldest_line = last_index[0][3][0];
    oldest_missed = last_missed[3][0];
    keeping_found = 1'b0;
    keeping_class = 2'd3;
    keeping_line = last_index[1][3][0];
    for (int q = 3; q >= 0; q--) begin
      if (last_valid[0][q][0]) begin
        oldest_found = 1'b1;
        oldest_class = 2'(q);
        oldest_line = last_index[0][q][0];
        oldest_missed = last_missed[q][0];
      end
      if (last_valid[1][q][0]) begin
        keeping_found = 1'b1;
        keeping_class = 2'(q);
        keeping_line = last_index[1][q][0];
      end
    end
  end

endmodule
