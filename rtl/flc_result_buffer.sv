// Merger and 32-entry in-order result buffer at the east end of the spine.
module flc_result_buffer
  import flc_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   port_reset,       // one edge ahead of reset
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic                   clear_done,

  // entry allocated at the issue stage, from the request register
  input  logic                   allocate,

  // exact result from the return register
  input  logic                   return_valid,
  input  logic                   return_hit,
  input  logic [ACTION_BITS-1:0] return_action,
  input  logic [TAG_BITS-1:0]    return_tag,

  // wildcard classifier
  input  logic                   wc_valid,
  output logic                   wc_ready,
  input  logic                   wc_hit,
  input  logic [ACTION_BITS-1:0] wc_action,

  // merged result
  output logic                   res_valid,
  input  logic                   res_ready,
  output logic [ACTION_BITS-1:0] res_action,
  output logic [1:0]             res_src,

  // head entry left the buffer
  output logic                   release_east
);

  localparam int ENTRIES = 1 << TAG_BITS;

  // MERGER INPUT REGISTER
  logic                   merge_valid;
  logic                   merge_hit;
  logic [ACTION_BITS-1:0] merge_action;
  logic [TAG_BITS-1:0]    merge_tag;
  logic                   allocate_east;

  always_ff @(posedge clk) begin
    if (reset) begin
      merge_valid <= 1'b0;
      allocate_east <= 1'b0;
    end else begin
      merge_valid <= return_valid;
      allocate_east <= allocate;
    end
    merge_hit <= return_hit;
    merge_action <= return_action;
    merge_tag <= return_tag;
  end

  // WILDCARD INPUT REGISTER
  // wc_valid arrives late in the cycle and far from here, so an accepted result is only
  // registered at its edge. The count and the pointer take it one edge later, from that
  // register, and the late accept reaches nothing but the register and the last gate of
  // wc_ready.
  logic [TAG_BITS:0]      wildcard_owed;           // allocated entries without a registered result
  logic [TAG_BITS:0]      wildcard_owed_kept;      // same, less the result registered now
  logic [TAG_BITS-1:0]    wildcard_pointer;        // oldest entry without a registered result
  logic                   wildcard_accept;
  logic                   wildcard_room;
  logic                   wildcard_hold_valid;
  logic                   wildcard_hold_hit;
  logic [ACTION_BITS-1:0] wildcard_hold_action;

  assign wildcard_accept = wc_valid & wc_ready;
  assign wildcard_owed_kept = wildcard_owed + (TAG_BITS + 1)'(allocate_east) - (TAG_BITS + 1)'(wildcard_hold_valid);
  assign wildcard_room = wildcard_accept ? (wildcard_owed_kept > (TAG_BITS + 1)'(1)) : (wildcard_owed_kept != '0);

  // wc_ready and res_valid fall one edge before the logic enters reset, so a transfer at that
  // edge is dropped by the reset that follows.
  always_ff @(posedge clk) begin
    if (reset | port_reset) begin
      wc_ready <= 1'b0;
    end else begin
      wc_ready <= ~test_mode & clear_done & wildcard_room;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      wildcard_owed <= '0;
      wildcard_pointer <= '0;
      wildcard_hold_valid <= 1'b0;
    end else begin
      wildcard_owed <= wildcard_owed_kept;
      if (wildcard_hold_valid) begin
        wildcard_pointer <= wildcard_pointer + 1'b1;
      end
      wildcard_hold_valid <= wildcard_accept;
    end
    wildcard_hold_hit <= wc_hit;
    wildcard_hold_action <= wc_action;
  end

  // ENTRIES
  logic [ENTRIES-1:0]     exact_done;
  logic [ENTRIES-1:0]     wildcard_done;
  logic                   exact_hit [ENTRIES];
  logic [ACTION_BITS-1:0] exact_action [ENTRIES];
  logic                   wildcard_hit [ENTRIES];
  logic [ACTION_BITS-1:0] wildcard_action [ENTRIES];
  logic [TAG_BITS-1:0]    head;
  logic                   head_leaves;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic exact_write;
    logic wildcard_write;
    logic head_here;
    logic exact_clk;
    logic wildcard_clk;
    logic exact_hit_stored;
    logic [ACTION_BITS-1:0] exact_action_stored;
    logic wildcard_hit_stored;
    logic [ACTION_BITS-1:0] wildcard_action_stored;

    assign exact_write = merge_valid & (merge_tag == i[TAG_BITS-1:0]);
    assign wildcard_write = wildcard_hold_valid & (wildcard_pointer == i[TAG_BITS-1:0]);
    assign head_here = head_leaves & (head == i[TAG_BITS-1:0]);

    flc_clock_gate u_exact_gate (
      .clk         (clk),
      .enable      (exact_write),
      .test_enable (scan_en),
      .gated_clk   (exact_clk)
    );

    flc_clock_gate u_wildcard_gate (
      .clk         (clk),
      .enable      (wildcard_write),
      .test_enable (scan_en),
      .gated_clk   (wildcard_clk)
    );

    always_ff @(posedge exact_clk) begin
      exact_hit_stored <= merge_hit;
      exact_action_stored <= merge_action;
    end

    always_ff @(posedge wildcard_clk) begin
      wildcard_hit_stored <= wildcard_hold_hit;
      wildcard_action_stored <= wildcard_hold_action;
    end

    assign exact_hit[i] = exact_hit_stored;
    assign exact_action[i] = exact_action_stored;
    assign wildcard_hit[i] = wildcard_hit_stored;
    assign wildcard_action[i] = wildcard_action_stored;

    always_ff @(posedge clk) begin
      if (reset | head_here) begin
        exact_done[i] <= 1'b0;
        wildcard_done[i] <= 1'b0;
      end else begin
        if (exact_write) begin
          exact_done[i] <= 1'b1;
        end
        if (wildcard_write) begin
          wildcard_done[i] <= 1'b1;
        end
      end
    end
  end

  // HEAD AND MERGE
  logic                   head_exact_hit;
  logic [ACTION_BITS-1:0] head_exact_action;
  logic                   head_wildcard_hit;
  logic [ACTION_BITS-1:0] head_wildcard_action;
  logic [1:0]             merged_src;
  logic [ACTION_BITS-1:0] merged_action;

  assign head_exact_hit = exact_hit[head];
  assign head_exact_action = exact_action[head];
  assign head_wildcard_hit = wildcard_hit[head];
  assign head_wildcard_action = wildcard_action[head];
  assign head_leaves = exact_done[head] & wildcard_done[head] & (~res_valid | res_ready) & ~test_mode;

  always_comb begin
    merged_src = {head_wildcard_hit, head_exact_hit};
    if (head_exact_hit) begin
      merged_action = head_exact_action;
    end else if (head_wildcard_hit) begin
      merged_action = head_wildcard_action;
    end else begin
      merged_action = '0;
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (reset | port_reset) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= ~test_mode & (head_leaves | (res_valid & ~res_ready));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= '0;
      release_east <= 1'b0;
    end else begin
      if (head_leaves) begin
        head <= head + 1'b1;
      end
      release_east <= head_leaves;
    end
    if (head_leaves) begin
      res_action <= merged_action;
      res_src <= merged_src;
    end
  end

  // INVARIANTS
  // Checked only after a reset, because simulation may start from random flop states.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_check
    exact_once : assert property (@(posedge clk) disable iff (reset || !reset_seen) !(merge_valid && merge_tag == i[TAG_BITS-1:0]) || !exact_done[i]);
    wildcard_once : assert property (@(posedge clk) disable iff (reset || !reset_seen) !(wildcard_hold_valid && wildcard_pointer == i[TAG_BITS-1:0]) || !wildcard_done[i]);
  end

endmodule
