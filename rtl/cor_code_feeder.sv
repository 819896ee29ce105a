// Galileo E1 code memory and the code words it sends to the engines.
module cor_code_feeder
  import cor_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      rst_n,
  input  logic                      ring_reset_core_n,

  // code memory writes from the ring
  input  logic                      code_write_valid,
  input  logic [11:0]               code_write_address,
  input  logic [31:0]               code_write_data,
  output logic                      code_write_pop,

  // picks of the next pass
  input  logic [1:0]                epoch_phase,       // latched epoch mod 4
  input  logic                      pick_word_valid,
  input  logic [1:0]                pick_word_cluster,
  input  logic [1:0]                pick_word_engine,
  input  logic [31:0]               pick_word,

  // code requests from the return ports
  input  logic [CLUSTERS-1:0]       request_valid,
  input  logic [CLUSTERS-1:0][1:0]  request_engine,
  input  logic [CLUSTERS-1:0][4:0]  request_prn,
  input  logic [CLUSTERS-1:0][5:0]  request_word,

  // code bus
  input  logic                      hold,
  output logic                      pending,
  output logic                      word_valid,
  output logic [1:0]                word_cluster,
  output logic [4:0]                word_tag,
  output logic [63:0]               word
);

  // LOCAL RESET
  // The hub sends the core reset one stage early, and it is registered here next to its loads, so
  // that no reset path crosses the die in one cycle.
  logic reset_n;

  always_ff @(posedge core_clk) begin
    reset_n <= rst_n;
  end

  localparam int SRAMS = 4;
  localparam int JOBS = CLUSTERS * ENGINES;      // one per engine

  // Start word of a pass: Q = (4092 m - z - 2) mod 16368 quarter chips, w = Q div 256. The sum is
  // offset by 2 x 16368 to stay positive, so it lies in 16367 to 45010 and one of two constants
  // brings it back into range.
  localparam logic [15:0] PHASE_OFFSET = 16'(2 * E1_PHASES - 2);
  localparam logic [15:0] EPOCH_STEP = 16'(E1_PHASES / 4);
  localparam logic [15:0] PHASES_ONCE = 16'(E1_PHASES);
  localparam logic [15:0] PHASES_TWICE = 16'(2 * E1_PHASES);

  // START WORD
  logic        pick_e1;
  logic [1:0]  pick_cluster;
  logic [1:0]  pick_engine;
  logic [4:0]  pick_prn;
  logic [13:0] pick_phase;
  logic [15:0] phase_sum;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      pick_e1 <= 1'b0;
    end else begin
      pick_e1 <= pick_word_valid && pick_word[REQ_SYSTEM];
    end
    pick_cluster <= pick_word_cluster;
    pick_engine <= pick_word_engine;
    pick_prn <= pick_word[REQ_PRN_LSB +: 5];
    pick_phase <= pick_word[REQ_PHASE_LSB +: 14];
  end

  always_comb begin
    case (epoch_phase)
      2'd0: phase_sum = PHASE_OFFSET - 16'(pick_phase);
      2'd1: phase_sum = PHASE_OFFSET + EPOCH_STEP - 16'(pick_phase);
      2'd2: phase_sum = PHASE_OFFSET + 2 * EPOCH_STEP - 16'(pick_phase);
      default: phase_sum = PHASE_OFFSET + 3 * EPOCH_STEP - 16'(pick_phase);
    endcase
  end

  logic        start_valid;
  logic [1:0]  start_cluster;
  logic [1:0]  start_engine;
  logic [4:0]  start_prn;
  logic [15:0] start_sum;
  logic [5:0]  start_word;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      start_valid <= 1'b0;
    end else begin
      start_valid <= pick_e1;
    end
    start_cluster <= pick_cluster;
    start_engine <= pick_engine;
    start_prn <= pick_prn;
    start_sum <= phase_sum;
  end

  always_comb begin
    if (start_sum >= PHASES_TWICE) begin
      start_word = 6'((start_sum - PHASES_TWICE) >> 8);
    end else if (start_sum >= PHASES_ONCE) begin
      start_word = 6'((start_sum - PHASES_ONCE) >> 8);
    end else begin
      start_word = 6'(start_sum >> 8);
    end
  end

  // JOBS
  // One job per engine: the two start words of its next pass, or the answer to its code request.
  // An engine has at most one job at a time, because it asks again only 64 chips later.
  logic [JOBS-1:0]      job_valid;
  logic [JOBS-1:0]      job_second;              // start job, second word still to send
  logic [JOBS-1:0]      job_next;                // words for the next pass
  logic [JOBS-1:0][4:0] job_prn;
  logic [JOBS-1:0][5:0] job_word;
  logic [JOBS-1:0]      job_start;
  logic [JOBS-1:0]      job_request;
  logic [JOBS-1:0][4:0] job_request_prn;
  logic [JOBS-1:0][5:0] job_request_word;

  always_comb begin
    for (int c = 0; c < CLUSTERS; c++) begin
      for (int e = 0; e < ENGINES; e++) begin
        job_start[c*ENGINES+e] = start_valid && start_cluster == 2'(c) && start_engine == 2'(e);
        job_request[c*ENGINES+e] = request_valid[c] && request_engine[c] == 2'(e);
        job_request_prn[c*ENGINES+e] = request_prn[c];
        job_request_word[c*ENGINES+e] = request_word[c];
      end
    end
  end

  // READ CHOICE
  logic            read_go;
  logic [JOBS-1:0] read_earlier;                 // a lower job is pending
  logic [JOBS-1:0] read_choice;
  logic [4:0]      read_prn;
  logic [5:0]      read_word;
  logic            read_next;
  logic [1:0]      read_cluster;
  logic [1:0]      read_engine;

  assign pending = |job_valid;
  assign read_go = pending && !hold;

  always_comb begin
    for (int j = 0; j < JOBS; j++) begin
      read_earlier[j] = |(job_valid & JOBS'((1 << j) - 1));
    end
    read_choice = job_valid & ~read_earlier & {JOBS{!hold}};
  end

  always_comb begin
    read_prn = '0;
    read_word = '0;
    read_next = 1'b0;
    read_cluster = '0;
    read_engine = '0;
    for (int c = 0; c < CLUSTERS; c++) begin
      for (int e = 0; e < ENGINES; e++) begin
        if (read_choice[c*ENGINES+e]) begin
          read_prn = read_prn | job_prn[c*ENGINES+e];
          read_word = read_word | job_word[c*ENGINES+e];
          read_next = read_next | job_next[c*ENGINES+e];
          read_cluster = read_cluster | 2'(c);
          read_engine = read_engine | 2'(e);
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      job_valid <= '0;
    end else begin
      for (int j = 0; j < JOBS; j++) begin
        if (job_start[j] || job_request[j]) begin
          job_valid[j] <= 1'b1;
        end else if (read_choice[j] && !job_second[j]) begin
          job_valid[j] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int j = 0; j < JOBS; j++) begin
      if (job_start[j]) begin
        job_second[j] <= 1'b1;
        job_next[j] <= 1'b1;
        job_prn[j] <= start_prn;
        job_word[j] <= start_word;
      end else if (job_request[j]) begin
        job_second[j] <= 1'b0;
        job_next[j] <= 1'b0;
        job_prn[j] <= job_request_prn[j];
        job_word[j] <= job_request_word[j];
      end else if (read_choice[j] && job_second[j]) begin
        job_second[j] <= 1'b0;
        job_word[j] <= job_word[j] + 6'd1;
      end
    end
  end

  // ROW ASSEMBLY
  // Quarters are kept until quarter 3 arrives, then the row waits for a cycle without a read.
  // The quarters are cleared once the row is at the memory pins.
  logic [3:0][31:0] quarter;
  logic [9:0]       write_row;
  logic             write_pending;
  logic             write_go;
  logic             write_issued;

  assign write_go = write_pending && ring_reset_core_n && !read_go;
  assign code_write_pop = code_write_valid && ring_reset_core_n && !write_pending && !write_issued;

  always_ff @(posedge core_clk) begin
    if (!reset_n || !ring_reset_core_n) begin
      quarter <= '0;
      write_pending <= 1'b0;
      write_issued <= 1'b0;
    end else begin
      write_issued <= write_go;
      if (write_issued) begin
        quarter <= '0;
      end else if (code_write_pop) begin
        quarter[code_write_address[1:0]] <= code_write_data;
      end
      if (write_go) begin
        write_pending <= 1'b0;
      end else if (code_write_pop && code_write_address[1:0] == 2'd3) begin
        write_pending <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (code_write_pop && code_write_address[1:0] == 2'd3) begin
      write_row <= code_write_address[11:2];
    end
  end

  // MEMORY
  // Row 32 n + w div 2 of code n, so a code lies in one SRAM.
  logic [SRAMS-1:0]        memory_enable;
  logic                    memory_write;
  logic [7:0]              memory_address;
  logic [SRAMS-1:0][127:0] memory_data;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      memory_enable <= '0;
      memory_write <= 1'b0;
    end else begin
      for (int s = 0; s < SRAMS; s++) begin
        memory_enable[s] <= (read_go && read_prn[4:3] == 2'(s)) || (write_go && write_row[9:8] == 2'(s));
      end
      memory_write <= write_go;
    end
    memory_address <= read_go ? {read_prn[2:0], read_word[5:1]} : write_row[7:0];
  end

  for (genvar s = 0; s < SRAMS; s++) begin : g_memory
    cor_sram_256x128 u_sram (
      .clk        (core_clk),
      .enable     (memory_enable[s]),
      .write      (memory_write),
      .address    (memory_address),
      .write_data (quarter),
      .read_data  (memory_data[s])
    );
  end

  // READ PIPELINE
  logic [1:0]             read_stage_valid;
  logic [1:0][1:0]        read_stage_cluster;
  logic [1:0][4:0]        read_stage_tag;
  logic [1:0][1:0]        read_stage_sram;
  logic [SRAMS-1:0][1:0]  word_select;
  logic [63:0]            word_selected;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      read_stage_valid <= '0;
    end else begin
      read_stage_valid <= {read_stage_valid[0], read_go};
    end
    read_stage_cluster <= {read_stage_cluster[0], read_cluster};
    read_stage_tag <= {read_stage_tag[0], {1'b1, read_engine, read_next, read_word[0]}};
    read_stage_sram <= {read_stage_sram[0], read_prn[4:3]};
  end

  // The SRAM outputs are unknown after a cycle without a read, so every term is qualified.
  always_comb begin
    word_selected = '0;
    for (int s = 0; s < SRAMS; s++) begin
      word_select[s][0] = read_stage_valid[1] && read_stage_sram[1] == 2'(s) && !read_stage_tag[1][0];
      word_select[s][1] = read_stage_valid[1] && read_stage_sram[1] == 2'(s) && read_stage_tag[1][0];
      word_selected = word_selected | ({64{word_select[s][0]}} & memory_data[s][63:0])
                                    | ({64{word_select[s][1]}} & memory_data[s][127:64]);
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= read_stage_valid[1];
    end
    word_cluster <= read_stage_cluster[1];
    word_tag <= read_stage_tag[1];
    word <= word_selected;
  end

endmodule
