// Four-entry queue between two asynchronous clocks, with Gray-coded pointers.
module flc_async_fifo #(
  parameter int WIDTH = 8
) (
  input  logic             scan_en,

  input  logic             write_clk,
  input  logic             write_clear,
  input  logic             write_push,
  input  logic [WIDTH-1:0] write_data,
  output logic [2:0]       write_count,    // entries in use as seen by the writer, 0 to 4

  input  logic             read_clk,
  input  logic             read_clear,
  input  logic             read_pop,
  output logic             read_empty,
  output logic [WIDTH-1:0] read_data
);

  localparam int DEPTH = 4;

  logic [2:0] write_binary;
  logic [2:0] write_gray;
  logic [2:0] read_binary;
  logic [2:0] read_gray;
  logic [2:0] read_gray_at_writer;
  logic [2:0] write_gray_at_reader;
  logic [WIDTH-1:0] entry [DEPTH];

  // WRITE POINTER
  logic [2:0] write_binary_next;

  assign write_binary_next = write_binary + 3'd1;

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_push) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] stored;

    flc_clock_gate u_gate (
      .clk         (write_clk),
      .enable      (write_push & (write_binary[1:0] == i[1:0])),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= write_data;
    end

    assign entry[i] = stored;
  end

  // READ POINTER
  logic [2:0] read_binary_next;

  assign read_binary_next = read_binary + 3'd1;

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (read_pop) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // POINTER SYNCHRONIZERS
  for (genvar b = 0; b < 3; b++) begin : g_sync
    flc_sync u_read_to_writer (
      .clk (write_clk),
      .in  (read_gray[b]),
      .out (read_gray_at_writer[b])
    );

    flc_sync u_write_to_reader (
      .clk (read_clk),
      .in  (write_gray[b]),
      .out (write_gray_at_reader[b])
    );
  end

  // STATUS
  logic [2:0] read_binary_at_writer;

  assign read_binary_at_writer[2] = read_gray_at_writer[2];
  assign read_binary_at_writer[1] = read_gray_at_writer[2] ^ read_gray_at_writer[1];
  assign read_binary_at_writer[0] = read_gray_at_writer[2] ^ read_gray_at_writer[1] ^ read_gray_at_writer[0];

  assign write_count = write_binary - read_binary_at_writer;
  assign read_empty = (read_gray == write_gray_at_reader);
  assign read_data = entry[read_binary[1:0]];

  // INVARIANTS
  // Checked only after a clear, because simulation may start from random flop states.
  logic write_clear_seen = 1'b0;
  logic read_clear_seen = 1'b0;

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_clear_seen <= 1'b1;
    end
  end

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_clear_seen <= 1'b1;
    end
  end

  push_when_full : assert property (@(posedge write_clk) disable iff (write_clear || !write_clear_seen) !write_push || write_count != 3'd4);
  pop_when_empty : assert property (@(posedge read_clk) disable iff (read_clear || !read_clear_seen) !read_pop || !read_empty);

endmodule
