// Queue of lookups that missed while the engine changed their buckets.
module flc_shard_reprobe
  import flc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      push,
  input  logic                      push_enable,    // early superset of push
  input  logic [KEY_BITS-1:0]       push_key,
  input  logic [BUCKET_BITS-1:0]    push_bucket0,
  input  logic [BUCKET_BITS-1:0]    push_bucket1,
  input  logic [TAG_BITS-1:0]       push_tag,

  input  logic                      pop,
  output logic [KEY_BITS-1:0]       head_key,
  output logic [BUCKET_BITS-1:0]    head_bucket0,
  output logic [BUCKET_BITS-1:0]    head_bucket1,
  output logic [TAG_BITS-1:0]       head_tag,
  output logic                      not_empty
);

  localparam int DEPTH = 4;
  localparam int ENTRY_BITS = KEY_BITS + 2 * BUCKET_BITS + TAG_BITS;

  logic [DEPTH-1:0][ENTRY_BITS-1:0] entry;
  logic [DEPTH-1:0]                 occupied;       // thermometer, entry 0 is the head
  logic [DEPTH-1:0]                 occupied_above;
  logic [DEPTH-1:0]                 occupied_below;
  logic [DEPTH-1:0]                 shift;
  logic [DEPTH-1:0]                 target;
  logic [DEPTH-1:0]                 entry_enable;
  logic [ENTRY_BITS-1:0]            push_entry;

  assign push_entry = {push_key, push_bucket0, push_bucket1, push_tag};

  // ENTRY CONTROL
  // The gates open on push_enable, an early superset of push that leaves out the tag
  // compare, because the compare arrives too late for an enable clocked at the root of
  // the tree. A slot loaded without a push stays free, so its contents never matter.
  assign occupied_above = {1'b0, occupied[DEPTH-1:1]};
  assign occupied_below = {occupied[DEPTH-2:0], 1'b1};
  assign shift = occupied_above & {DEPTH{pop}};
  assign target = pop ? (occupied & ~occupied_above) : (~occupied & occupied_below);
  assign entry_enable = shift | (target & {DEPTH{push_enable}});

  // ENTRIES
  // Each gate clocks at most 64 flops, which keeps its branch of the tree short.
  localparam int SLICE_BITS = 64;
  localparam int SLICES = (ENTRY_BITS + SLICE_BITS - 1) / SLICE_BITS;

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic [ENTRY_BITS-1:0] entry_next;

    assign entry_next = shift[k] ? entry[(k + 1) % DEPTH] : push_entry;

    for (genvar s = 0; s < SLICES; s++) begin : g_slice
      localparam int LOW = s * SLICE_BITS;
      localparam int WIDTH = (ENTRY_BITS - LOW < SLICE_BITS) ? ENTRY_BITS - LOW : SLICE_BITS;
      logic             slice_clock;
      logic [WIDTH-1:0] slice_q;

      flc_clock_gate u_gate (
        .clk         (clk),
        .enable      (entry_enable[k]),
        .test_enable (scan_en),
        .gated_clk   (slice_clock)
      );

      always_ff @(posedge slice_clock) begin
        slice_q <= entry_next[LOW +: WIDTH];
      end

      assign entry[k][LOW +: WIDTH] = slice_q;
    end
  end

  // OCCUPANCY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= '0;
    end else if (push & ~pop) begin
      occupied <= {occupied[DEPTH-2:0], 1'b1};
    end else if (pop & ~push) begin
      occupied <= {1'b0, occupied[DEPTH-1:1]};
    end
  end

  assign not_empty = occupied[0];
  assign {head_key, head_bucket0, head_bucket1, head_tag} = entry[0];

  // INVARIANTS
  // The engine stops writing while the queue holds an entry, which bounds it to two.
  // Checked only after a reset, because simulation may start from random flop states.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(push && !pop && occupied[DEPTH-1]));
      assert (!(pop && !occupied[0]));
    end
  end

endmodule
