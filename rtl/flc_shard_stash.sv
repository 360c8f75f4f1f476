// Flop stash of the shard with its lookup compare.
module flc_shard_stash
  import flc_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic [KEY_BITS-1:0]        compare_key,
  output logic [DEPTH-1:0]           match,          // registered with the SRAM read
  output logic [ACTION_BITS-1:0]     match_action,

  input  logic [DEPTH-1:0]           select,
  output logic [KEY_BITS-1:0]        select_key,
  output logic [ACTION_BITS-1:0]     select_action,

  input  logic [DEPTH-1:0]           load,
  input  logic [DEPTH-1:0]           update,
  input  logic [DEPTH-1:0]           clear,
  input  logic [KEY_BITS-1:0]        write_key,
  input  logic [ACTION_BITS-1:0]     write_action,
  output logic [DEPTH-1:0]           valid
);

  logic [DEPTH-1:0][KEY_BITS-1:0]    entry_key;
  logic [DEPTH-1:0][ACTION_BITS-1:0] entry_action;
  logic [DEPTH-1:0]                  action_clock;

  // ENTRIES
  for (genvar j = 0; j < DEPTH; j++) begin : g_entry
    logic [ACTION_BITS-1:0] action_q;

    // Two gates of 64 flops for the key keep each branch of the tree short.
    for (genvar s = 0; s < KEY_BITS / 64; s++) begin : g_key_slice
      logic        slice_clock;
      logic [63:0] slice_q;

      flc_clock_gate u_key_gate (
        .clk         (clk),
        .enable      (load[j]),
        .test_enable (scan_en),
        .gated_clk   (slice_clock)
      );

      always_ff @(posedge slice_clock) begin
        slice_q <= write_key[s * 64 +: 64];
      end

      assign entry_key[j][s * 64 +: 64] = slice_q;
    end

    flc_clock_gate u_action_gate (
      .clk         (clk),
      .enable      (load[j] | update[j]),
      .test_enable (scan_en),
      .gated_clk   (action_clock[j])
    );

    always_ff @(posedge action_clock[j]) begin
      action_q <= write_action;
    end

    assign entry_action[j] = action_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[j] <= 1'b0;
      end else if (load[j]) begin
        valid[j] <= 1'b1;
      end else if (clear[j]) begin
        valid[j] <= 1'b0;
      end
    end
  end

  // LOOKUP COMPARE
  always_ff @(posedge clk) begin
    for (int j = 0; j < DEPTH; j++) begin
      match[j] <= valid[j] & (entry_key[j] == compare_key);
    end
  end

  always_comb begin
    match_action = '0;
    for (int j = 0; j < DEPTH; j++) begin
      match_action = match_action | (entry_action[j] & {ACTION_BITS{match[j]}});
    end
  end

  // ENGINE READ
  always_comb begin
    select_key = '0;
    select_action = '0;
    for (int j = 0; j < DEPTH; j++) begin
      select_key = select_key | (entry_key[j] & {KEY_BITS{select[j]}});
      select_action = select_action | (entry_action[j] & {ACTION_BITS{select[j]}});
    end
  end

endmodule
