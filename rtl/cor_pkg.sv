// Shared sizes and field positions of the correlator pool.
package cor_pkg;

  // POOL SIZE
  localparam int ENGINES = 3;                // engines per cluster, 3 or 4
  localparam int CLUSTERS = 4;
  localparam int ENTRIES = 1024;             // request table
  localparam int RESULT_SLOTS = 2 * ENGINES * CLUSTERS;   // two passes of results

  // SCAN
  localparam int CLUSTER_SCAN_CHAINS = 20;
  localparam int TOP_SCAN_CHAINS = 56;
  localparam int SCAN_CHAINS = TOP_SCAN_CHAINS + CLUSTERS * CLUSTER_SCAN_CHAINS;

  // PASS TIMING, in cycles at the cluster pins
  localparam int EPOCH_WORDS = 4092;
  localparam int GAP_CYCLES = 16;
  localparam int FRAME_CYCLES = EPOCH_WORDS + GAP_CYCLES;
  localparam int LATCH_LEAD = 64;            // epoch latch, cycles before pass cycle 0
  localparam int REPLAY_LEAD = 60;           // sample buffer word 0, cycles after the latch

  // RING
  localparam logic [4:0] RING_NODE_ID = 5'd4;
  localparam logic [31:0] RING_ID_VALUE = 32'h5343_0100;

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

  // REQUEST WORD
  localparam int REQ_SYSTEM = 31;            // 0 GPS L1 C/A, 1 Galileo E1
  localparam int REQ_DWELL_LSB = 28;         // dwell - 1, 3 bits
  localparam int REQ_PRN_LSB = 23;           // PRN - 1, 5 bits
  localparam int REQ_DOPPLER_LSB = 14;       // signed, 9 bits
  localparam int REQ_PHASE_LSB = 0;          // 14 bits
  localparam int GPS_PHASES = 2046;          // half chips
  localparam int E1_PHASES = 16368;          // quarter chips

  // NCO
  localparam int CARRIER_STEP = 16400;       // carrier word per Doppler unit
  localparam int CODE_RATE_NOMINAL = 1 << 28;
  localparam int CODE_RATE_STEP = 11;        // code rate per Doppler unit

endpackage
