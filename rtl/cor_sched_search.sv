// Oldest eligible requests of one bank, for two clusters, one bank per cycle.
module cor_sched_search #(
  parameter int FIRST_CLUSTER = 0,                 // this engine serves FIRST_CLUSTER and the next
  parameter int SPLIT = 2                          // tree levels before the pipeline register
) (
  input  logic            clk,
  input  logic [7:0]      job_select,              // one-hot, bit 4 x cluster + bank
  input  logic [1:0][255:0] eligible,              // per cluster, entries by slot ID[9:2]
  input  logic [1:0][255:0] missed,
  input  logic [1:0][255:0] continuing,
  input  logic [1:0][255:0] final_pass,
  input  logic [1:0][255:0] lapped,
  input  logic [63:0]     line_at_pointer,         // line >= pointer[9:4]
  input  logic [63:0]     line_past_pointer,       // line > pointer[9:4]
  input  logic [3:0]      pointer_low,
  output logic            oldest_found,            // any eligible request
  output logic [2:0]      oldest_class,
  output logic [5:0]      oldest_line,
  output logic            oldest_missed,
  output logic            keeping_found,           // only passes that leave the request in the table
  output logic [2:0]      keeping_class,
  output logic [5:0]      keeping_line
);

  localparam int Nodes = 64 >> SPLIT;

  // LEAVES
  // The class is the rank key above the line: bit 2 clear for a request that
  // has had a pass, bit 1 clear when lapped, bit 0 clear at or above the
  // pointer. The smallest class wins, and the lower line on a tie.
  logic                  wrap;
  logic [1:0][63:0]      leaf_valid;               // per search and line
  logic [63:0][2:0]      leaf_class;
  logic [63:0]           leaf_missed;

  // The job select is one-hot and comes straight from a register, because
  // it fans out to every leaf and sets the length of the first stage.
  always_comb begin
    wrap = 1'b0;
    for (int j = 0; j < 8; j++) begin
      wrap = wrap || (job_select[j] && {2'(j % 4), 1'(FIRST_CLUSTER / 2), 1'(j / 4)} < pointer_low);
    end
    for (int l = 0; l < 64; l++) begin
      logic candidate;
      logic final_bit;
      logic lapped_bit;
      logic continuing_bit;
      candidate = 1'b0;
      final_bit = 1'b0;
      lapped_bit = 1'b0;
      continuing_bit = 1'b0;
      leaf_missed[l] = 1'b0;
      for (int j = 0; j < 8; j++) begin
        candidate = candidate || (job_select[j] && eligible[j / 4][4 * l + j % 4]);
        leaf_missed[l] = leaf_missed[l] || (job_select[j] && missed[j / 4][4 * l + j % 4]);
        final_bit = final_bit || (job_select[j] && final_pass[j / 4][4 * l + j % 4]);
        lapped_bit = lapped_bit || (job_select[j] && lapped[j / 4][4 * l + j % 4]);
        continuing_bit = continuing_bit || (job_select[j] && continuing[j / 4][4 * l + j % 4]);
      end
      leaf_valid[0][l] = candidate;
      leaf_valid[1][l] = candidate && !leaf_missed[l] && !final_bit;
      leaf_class[l] = {!continuing_bit, !lapped_bit, wrap ? !line_past_pointer[l] : !line_at_pointer[l]};
    end
  end

  // FIRST TREE LEVELS
  logic [1:0][63:0]      node_valid;
  logic [1:0][63:0][2:0] node_class;
  logic [1:0][63:0][5:0] node_index;
  logic [63:0]           node_missed;

  always_comb begin
    node_missed = leaf_missed;
    for (int t = 0; t < 2; t++) begin
      for (int n = 0; n < 64; n++) begin
        node_valid[t][n] = leaf_valid[t][n];
        node_class[t][n] = leaf_class[n];
        node_index[t][n] = '0;
      end
      for (int level = 0; level < SPLIT; level++) begin
        for (int n = 0; n < (32 >> level); n++) begin
          logic upper;
          upper = !node_valid[t][2 * n]
                  || (node_valid[t][2 * n + 1] && node_class[t][2 * n + 1] < node_class[t][2 * n]);
          node_index[t][n] = upper ? node_index[t][2 * n + 1] | 6'(1 << level) : node_index[t][2 * n];
          node_class[t][n] = upper ? node_class[t][2 * n + 1] : node_class[t][2 * n];
          if (t == 0) begin
            node_missed[n] = upper ? node_missed[2 * n + 1] : node_missed[2 * n];
          end
          node_valid[t][n] = node_valid[t][2 * n] || node_valid[t][2 * n + 1];
        end
      end
    end
  end

  // PIPELINE REGISTER
  logic [1:0][Nodes-1:0]      stage_valid;
  logic [1:0][Nodes-1:0][2:0] stage_class;
  logic [1:0][Nodes-1:0][5:0] stage_index;
  logic [Nodes-1:0]           stage_missed;

  always_ff @(posedge clk) begin
    for (int t = 0; t < 2; t++) begin
      for (int n = 0; n < Nodes; n++) begin
        stage_valid[t][n] <= node_valid[t][n];
        stage_class[t][n] <= node_class[t][n];
        stage_index[t][n] <= node_index[t][n];
      end
    end
    for (int n = 0; n < Nodes; n++) begin
      stage_missed[n] <= node_missed[n];
    end
  end

  // LAST TREE LEVELS
  logic [1:0][Nodes-1:0]      last_valid;
  logic [1:0][Nodes-1:0][2:0] last_class;
  logic [1:0][Nodes-1:0][5:0] last_index;
  logic [Nodes-1:0]           last_missed;

  always_comb begin
    last_valid = stage_valid;
    last_class = stage_class;
    last_index = stage_index;
    last_missed = stage_missed;
    for (int t = 0; t < 2; t++) begin
      for (int level = SPLIT; level < 6; level++) begin
        for (int n = 0; n < (32 >> level); n++) begin
          logic upper;
          upper = !last_valid[t][2 * n]
                  || (last_valid[t][2 * n + 1] && last_class[t][2 * n + 1] < last_class[t][2 * n]);
          last_index[t][n] = upper ? last_index[t][2 * n + 1] | 6'(1 << level) : last_index[t][2 * n];
          last_class[t][n] = upper ? last_class[t][2 * n + 1] : last_class[t][2 * n];
          if (t == 0) begin
            last_missed[n] = upper ? last_missed[2 * n + 1] : last_missed[2 * n];
          end
          last_valid[t][n] = last_valid[t][2 * n] || last_valid[t][2 * n + 1];
        end
      end
    end
  end

  assign oldest_found = last_valid[0][0];
  assign oldest_class = last_class[0][0];
  assign oldest_line = last_index[0][0];
  assign oldest_missed = last_missed[0];
  assign keeping_found = last_valid[1][0];
  assign keeping_class = last_class[1][0];
  assign keeping_line = last_index[1][0];

endmodule
