// One way of the bucket table with its memories, read registers and slot compares.
module flc_shard_way
  import flc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [2:0]                  access,        // key slot 0, key slot 1, action word
  input  logic [2:0]                  write,
  input  logic [BUCKET_BITS-1:0]      address,
  input  logic [KEY_BITS-1:0]         write_key,
  input  logic [WORD_BITS-1:0]        write_word,
  input  logic [KEY_BITS-1:0]         compare_key,
  output logic [1:0][KEY_BITS-1:0]    read_key,
  output logic [WORD_BITS-1:0]        read_word,
  output logic [1:0]                  slot_hit
);

  logic [2:0]                 sram_clock;
  logic [2:0]                 chip_enable;
  logic [1:0][KEY_BITS-1:0]   sram_key;
  logic [WORD_BITS-1:0]       sram_word;
  logic [2:0]                 capture;
  logic [2:0]                 capture_clock;

  // SRAM CLOCK GATES
  for (genvar m = 0; m < 3; m++) begin : g_sram_gate
    flc_clock_gate #(.DRIVE(4)) u_gate (
      .clk         (clk),
      .enable      (access[m]),
      .test_enable (scan_en),
      .gated_clk   (sram_clock[m])
    );
  end

  // Scan shift runs the SRAM clocks through the gates, so the chip enables are held low.
  assign chip_enable = access & {3{~scan_en}};

  // MEMORIES
  for (genvar s = 0; s < 2; s++) begin : g_key
    flc_sram_key u_sram (
      .clk   (sram_clock[s]),
      .ce    (chip_enable[s]),
      .we    (write[s]),
      .addr  (address),
      .wdata (write_key),
      .rdata (sram_key[s])
    );
  end

  flc_sram_action u_sram_action (
    .clk   (sram_clock[2]),
    .ce    (chip_enable[2]),
    .we    (write[2]),
    .addr  (address),
    .wdata (write_word),
    .rdata (sram_word)
  );

  // READ REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture <= '0;
    end else begin
      capture <= access & ~write;
    end
  end

  for (genvar m = 0; m < 3; m++) begin : g_capture_gate
    flc_clock_gate u_gate (
      .clk         (clk),
      .enable      (capture[m]),
      .test_enable (scan_en),
      .gated_clk   (capture_clock[m])
    );
  end

  for (genvar s = 0; s < 2; s++) begin : g_read_key
    logic [KEY_BITS-1:0] key_q;

    always_ff @(posedge capture_clock[s]) begin
      key_q <= sram_key[s];
    end

    assign read_key[s] = key_q;
  end

  always_ff @(posedge capture_clock[2]) begin
    read_word <= sram_word;
  end

  // SLOT COMPARES
  assign slot_hit[0] = read_word[WORD_VALID0] & (read_key[0] == compare_key);
  assign slot_hit[1] = read_word[WORD_VALID1] & (read_key[1] == compare_key);

endmodule
