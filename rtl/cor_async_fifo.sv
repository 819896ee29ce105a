// Eight-entry clock-domain-crossing FIFO with Gray-coded pointers.
module cor_async_fifo #(
  parameter int WIDTH = 32
) (
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             push,                 // only while full is low
  input  logic [WIDTH-1:0] push_data,
  output logic             full,

  input  logic             read_clk,
  input  logic             read_rst_n,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop                   // only while head_valid is high
);

  localparam int DEPTH = 8;

  logic [WIDTH-1:0] storage [DEPTH];

  logic [3:0] write_binary;
  logic [3:0] write_gray;
  logic [3:0] write_binary_next;
  logic [3:0] release_gray_write;                // read side's release pointer in write_clk

  logic [3:0] fetch_binary;
  logic [3:0] fetch_gray;
  logic [3:0] fetch_binary_next;
  logic [3:0] release_binary;
  logic [3:0] release_gray;
  logic [3:0] release_binary_next;
  logic [3:0] write_gray_read;                   // write pointer in read_clk
  logic       fetch;

  // WRITE SIDE
  assign write_binary_next = write_binary + 4'd1;

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (push) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  always_ff @(posedge write_clk) begin
    if (push) begin
      storage[write_binary[2:0]] <= push_data;
    end
  end

  cor_sync #(
    .WIDTH(4)
  ) u_release_sync (
    .clk (write_clk),
    .d   (release_gray),
    .q   (release_gray_write)
  );

  assign full = write_gray == {~release_gray_write[3:2], release_gray_write[1:0]};

  // READ SIDE
  // The head is fetched into a register ahead of the pop, but its entry is released to the write side
  // only when it is popped, so that the FIFO never holds more than eight words.
  assign fetch_binary_next = fetch_binary + 4'd1;
  assign release_binary_next = release_binary + 4'd1;
  assign fetch = fetch_gray != write_gray_read && (!head_valid || pop);

  cor_sync #(
    .WIDTH(4)
  ) u_write_sync (
    .clk (read_clk),
    .d   (write_gray),
    .q   (write_gray_read)
  );

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      fetch_binary <= '0;
      fetch_gray <= '0;
      release_binary <= '0;
      release_gray <= '0;
      head_valid <= 1'b0;
    end else begin
      if (fetch) begin
        fetch_binary <= fetch_binary_next;
        fetch_gray <= fetch_binary_next ^ (fetch_binary_next >> 1);
      end
      if (pop) begin
        release_binary <= release_binary_next;
        release_gray <= release_binary_next ^ (release_binary_next >> 1);
      end
      if (fetch) begin
        head_valid <= 1'b1;
      end else if (pop) begin
        head_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge read_clk) begin
    if (fetch) begin
      head_data <= storage[fetch_binary[2:0]];
    end
  end

endmodule
