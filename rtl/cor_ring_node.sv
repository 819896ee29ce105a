// Register ring stop of the correlator pool.
module cor_ring_node
  import cor_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_unit_rst_n,
  input  logic        test_mode,

  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_data,

  output logic        post_valid,
  output logic [31:0] post_word,
  input  logic        post_pop,
  output logic        code_write_valid,
  output logic [11:0] code_write_address,
  output logic [31:0] code_write_data,
  input  logic        code_write_pop,
  output logic        ring_reset_core_n,

  input  logic        status_table_full,
  input  logic [10:0] status_entries,
  input  logic        status_overrun,
  input  logic        status_epoch_any,
  input  logic [15:0] status_epoch
);

  localparam int SNAPSHOT_BITS = 30;

  // RESETS
  logic ring_reset_n;                            // ring reset in ring_clk
  logic core_reset_ring_n;                       // core reset as the ring sees it
  logic fifo_write_rst_n;
  logic fifo_read_rst_n;

  cor_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_reset_n)
  );

  cor_reset_sync u_core_reset_ring (
    .clk       (ring_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_ring_n)
  );

  cor_reset_sync u_ring_reset_core (
    .clk       (core_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_reset_core_n)
  );

  // Both sides of each FIFO are cleared by either reset, so that no pointer survives a reset of the
  // other domain.
  assign fifo_write_rst_n = ring_reset_n & core_reset_ring_n;
  // The hub sends the core units' reset one stage early; it is registered here, next to its loads.
  logic core_reset_n;

  always_ff @(posedge core_clk) begin
    core_reset_n <= core_unit_rst_n;
  end

  assign fifo_read_rst_n = core_reset_n & ring_reset_core_n;

  // FLIT FIELDS
  logic [2:0]  flit_operation;
  logic [4:0]  flit_node;
  logic [7:0]  flit_register;
  logic [31:0] flit_data;
  logic        flit_write;
  logic        flit_read;

  assign flit_operation = ring_in_data[47:45];
  assign flit_node = ring_in_data[44:40];
  assign flit_register = ring_in_data[39:32];
  assign flit_data = ring_in_data[31:0];

  assign flit_write = ring_in_valid && flit_node == RING_NODE_ID && flit_operation == OP_WRITE;
  assign flit_read = ring_in_valid && flit_node == RING_NODE_ID && flit_operation == OP_READ;

  // WRITE OUTCOMES
  logic        request_full;
  logic        code_full;
  logic [13:0] post_phase;
  logic        phase_in_range;
  logic        post_accept;
  logic        code_accept;
  logic        write_accept;
  logic        push_request;
  logic        push_code;
  logic [11:0] code_address;

  assign post_phase = flit_data[REQ_PHASE_LSB +: 14];
  assign phase_in_range = flit_data[REQ_SYSTEM] ? post_phase < 14'(E1_PHASES) : post_phase < 14'(GPS_PHASES);
  assign post_accept = core_reset_ring_n && !request_full && phase_in_range;
  assign code_accept = core_reset_ring_n && !code_full;

  always_comb begin
    case (flit_register)
      REG_POST:      write_accept = post_accept;
      REG_CODE_ADDR: write_accept = 1'b1;
      REG_CODE_DATA: write_accept = code_accept;
      default:       write_accept = 1'b0;
    endcase
  end

  assign push_request = flit_write && flit_register == REG_POST && post_accept;
  assign push_code = flit_write && flit_register == REG_CODE_DATA && code_accept;

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      code_address <= '0;
    end else if (flit_write && flit_register == REG_CODE_ADDR) begin
      code_address <= flit_data[11:0];
    end else if (push_code) begin
      code_address <= code_address + 12'd1;
    end
  end

  // CROSSING FIFOS
  cor_async_fifo #(
    .WIDTH(32)
  ) u_request_fifo (
    .write_clk   (ring_clk),
    .write_rst_n (fifo_write_rst_n),
    .push        (push_request),
    .push_data   (flit_data),
    .full        (request_full),
    .read_clk    (core_clk),
    .read_rst_n  (fifo_read_rst_n),
    .head_valid  (post_valid),
    .head_data   (post_word),
    .pop         (post_pop)
  );

  cor_async_fifo #(
    .WIDTH(44)
  ) u_code_fifo (
    .write_clk   (ring_clk),
    .write_rst_n (fifo_write_rst_n),
    .push        (push_code),
    .push_data   ({code_address, flit_data}),
    .full        (code_full),
    .read_clk    (core_clk),
    .read_rst_n  (fifo_read_rst_n),
    .head_valid  (code_write_valid),
    .head_data   ({code_write_address, code_write_data}),
    .pop         (code_write_pop)
  );

  // STATUS SNAPSHOT, CORE SIDE
  // The core captures its status on every change of the ring's request toggle and answers with its own
  // toggle. The snapshot register then holds still until the ring has copied it and toggles again.
  logic                     refresh_request;     // ring_clk
  logic                     refresh_request_core;
  logic                     refresh_acknowledge; // core_clk
  logic [SNAPSHOT_BITS-1:0] snapshot_core;

  cor_sync #(
    .WIDTH(1)
  ) u_request_sync (
    .clk (core_clk),
    .d   (refresh_request),
    .q   (refresh_request_core)
  );

  always_ff @(posedge core_clk) begin
    refresh_acknowledge <= refresh_request_core;
    if (refresh_request_core != refresh_acknowledge) begin
      snapshot_core <= {status_table_full, status_entries, status_overrun, status_epoch_any, status_epoch};
    end
  end

  // STATUS SNAPSHOT, RING SIDE
  // The handshake and the copy are cleared by the core reset alone, as the ring sees it: they are copies
  // of core state, so a ring reset alone leaves them running and the first read after it is served from
  // a capture of the running core. The first completed handshake after the core reset only starts the
  // next one, so that the copy never holds a capture from before the core's release or an
  // uninitialized one.
  logic                     refresh_acknowledge_ring;
  logic                     refresh_done;
  logic                     snapshot_primed;
  logic [SNAPSHOT_BITS-1:0] snapshot;
  logic                     snapshot_table_full;
  logic [10:0]              snapshot_entries;
  logic                     snapshot_overrun;
  logic                     snapshot_epoch_any;
  logic [15:0]              snapshot_epoch;

  cor_sync #(
    .WIDTH(1)
  ) u_acknowledge_sync (
    .clk (ring_clk),
    .d   (refresh_acknowledge),
    .q   (refresh_acknowledge_ring)
  );

  assign refresh_done = refresh_acknowledge_ring == refresh_request;

  always_ff @(posedge ring_clk) begin
    if (!core_reset_ring_n) begin
      refresh_request <= 1'b0;
    end else if (refresh_done) begin
      refresh_request <= !refresh_request;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!core_reset_ring_n) begin
      snapshot_primed <= 1'b0;
      snapshot <= '0;
    end else if (refresh_done) begin
      snapshot_primed <= 1'b1;
      if (snapshot_primed) begin
        snapshot <= snapshot_core;
      end
    end
  end

  // The copy is cleared one edge after the ring sees the core reset, so it is also masked to keep the
  // answer in that edge's flit consistent with STATUS bit 0.
  assign {snapshot_table_full, snapshot_entries, snapshot_overrun, snapshot_epoch_any, snapshot_epoch} =
      core_reset_ring_n ? snapshot : '0;

  // READ ANSWERS
  logic [31:0] status_value;
  logic [31:0] read_value;
  logic        read_accept;

  assign status_value = {5'd0, snapshot_entries, 10'd0, snapshot_epoch_any, snapshot_overrun,
                         snapshot_table_full, code_full, request_full, !core_reset_ring_n};

  always_comb begin
    read_accept = 1'b1;
    case (flit_register)
      REG_ID:        read_value = RING_ID_VALUE;
      REG_STATUS:    read_value = status_value;
      REG_EPOCH:     read_value = {16'd0, snapshot_epoch};
      REG_CODE_ADDR: read_value = {20'd0, code_address};
      default: begin
        read_accept = 1'b0;
        read_value = flit_data;
      end
    endcase
  end

  // OUTPUT REGISTER
  logic [2:0]  answer_operation;
  logic [31:0] answer_data;

  always_comb begin
    answer_operation = flit_operation;
    answer_data = flit_data;
    if (flit_write) begin
      answer_operation = write_accept ? OP_WRITE_ACK : OP_WRITE_NACK;
    end else if (flit_read) begin
      answer_operation = read_accept ? OP_READ_ACK : OP_READ_NACK;
      answer_data = read_value;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
    end
    ring_out_data <= {answer_operation, flit_node, flit_register, answer_data};
  end

endmodule
