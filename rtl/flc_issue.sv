// Issue slot arbiter, token count and key register.
module flc_issue
  import flc_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   port_reset,       // one edge ahead of reset
  input  logic                   test_mode,
  input  logic                   clear_done,

  // key input register
  input  logic                   key_valid,
  output logic                   key_ready,
  input  logic [KEY_BITS-1:0]    key_data,
  input  logic                   key_due,          // key must go in the next slot
  output logic [TAG_BITS:0]      free_next,

  // shard requests, registered at the spine
  input  logic [SHARDS-1:0]      reprobe_request,
  input  logic [SHARDS-1:0]      engine_request,

  // command queue head
  input  logic                   command_ready,
  input  logic [KEY_BITS-1:0]    command_key,
  input  logic [ACTION_BITS-1:0] command_action,
  input  logic [1:0]             command_op,
  output logic                   command_dispatch,

  // result buffer entry freed at the east end
  input  logic                   release_entry,

  // key register
  output logic                   issue_lookup,
  output logic                   issue_command,
  output logic                   issue_grant,
  output logic [2:0]             issue_shard,      // granted shard
  output logic [KEY_BITS-1:0]    issue_key,
  output logic [ACTION_BITS-1:0] issue_action,
  output logic [1:0]             issue_op,
  output logic [TAG_BITS-1:0]    issue_tag
);

  localparam int ENTRIES = 1 << TAG_BITS;
  localparam int TOKEN_PERIOD = 24;
  localparam logic signed [3:0] TOKEN_MAX = 4'sd4;
  localparam logic signed [3:0] TOKEN_MIN = -4'sd4;

  // A grant reaches the shard's S0 register three edges after its slot. The shard's request
  // falls at most two edges later and the spine register adds one, so the shard is passed over
  // for the next six decisions and each request seen gets one grant.
  localparam logic [2:0] GRANT_HOLDOFF = 3'd6;

  localparam int ROTATING = SHARDS + 1;    // eight engines and the command queue
  localparam int COMMAND_INDEX = SHARDS;

  // slot chosen at the previous edge
  logic                      candidate_valid;
  logic                      candidate_command;
  logic                      candidate_urgent;   // re-probe, taken ahead of any key
  logic                      candidate_charged;  // costs a token if a key was waiting
  logic [2:0]                candidate_shard;
  logic [3:0]                candidate_index;    // position in the rotation

  logic signed [3:0]         tokens;
  logic [4:0]                slot_count;
  logic [2:0]                holdoff [SHARDS];
  logic [2:0]                reprobe_pointer;
  logic [3:0]                rotating_pointer;
  logic [TAG_BITS-1:0]       allocate_pointer;
  logic [TAG_BITS:0]         free_entries;

  // THIS SLOT
  logic accept;
  logic grant_execute;
  logic execute;
  logic charge;

  assign accept = key_ready & key_valid;
  assign grant_execute = candidate_valid & ~candidate_command & ~accept;
  assign command_dispatch = candidate_valid & candidate_command & ~accept & command_ready;
  assign execute = grant_execute | command_dispatch;
  assign charge = candidate_charged & key_valid & execute;

  // TOKENS
  logic earn;
  logic signed [3:0] tokens_next;

  assign earn = (slot_count == 5'(TOKEN_PERIOD - 1));

  always_comb begin
    tokens_next = tokens;
    if (earn & ~charge & (tokens != TOKEN_MAX)) begin
      tokens_next = tokens + 4'sd1;
    end else if (charge & ~earn & (tokens != TOKEN_MIN)) begin
      tokens_next = tokens - 4'sd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tokens <= '0;
      slot_count <= '0;
    end else begin
      tokens <= tokens_next;
      slot_count <= earn ? '0 : slot_count + 5'd1;
    end
  end

  // GRANT HOLDOFF
  logic [SHARDS-1:0] held_off;

  for (genvar s = 0; s < SHARDS; s++) begin : g_holdoff
    always_ff @(posedge clk) begin
      if (reset) begin
        holdoff[s] <= '0;
      end else if (grant_execute & (candidate_shard == s)) begin
        holdoff[s] <= GRANT_HOLDOFF;
      end else if (holdoff[s] != '0) begin
        holdoff[s] <= holdoff[s] - 3'd1;
      end
    end

    assign held_off[s] = (holdoff[s] != '0);
  end

  // ELIGIBLE REQUESTS
  // The slot chosen at the previous edge is left out of this choice whether or not it was
  // taken, because its holdoff or the command head only updates at this edge.
  logic [SHARDS-1:0]   grant_block;
  logic [SHARDS-1:0]   reprobe_eligible;
  logic [ROTATING-1:0] rotating_eligible;

  always_comb begin
    grant_block = held_off;
    if (candidate_valid & ~candidate_command) begin
      grant_block[candidate_shard] = 1'b1;
    end
  end

  assign reprobe_eligible = reprobe_request & ~grant_block;
  assign rotating_eligible = {command_ready & ~(candidate_valid & candidate_command),
                              engine_request & ~grant_block};

  // ROUND ROBIN PICKS
  logic [SHARDS-1:0]   reprobe_above;
  logic [SHARDS-1:0]   reprobe_pool;
  logic [2:0]          reprobe_pick;
  logic [ROTATING-1:0] rotating_above;
  logic [ROTATING-1:0] rotating_pool;
  logic [3:0]          rotating_pick;

  assign reprobe_above = reprobe_eligible & ~((SHARDS'(1) << reprobe_pointer) - SHARDS'(1));
  assign reprobe_pool = (reprobe_above != '0) ? reprobe_above : reprobe_eligible;
  assign rotating_above = rotating_eligible & ~((ROTATING'(1) << rotating_pointer) - ROTATING'(1));
  assign rotating_pool = (rotating_above != '0) ? rotating_above : rotating_eligible;

  always_comb begin
    reprobe_pick = '0;
    for (int i = SHARDS - 1; i >= 0; i--) begin
      if (reprobe_pool[i]) begin
        reprobe_pick = 3'(i);
      end
    end
  end

  always_comb begin
    rotating_pick = '0;
    for (int i = ROTATING - 1; i >= 0; i--) begin
      if (rotating_pool[i]) begin
        rotating_pick = 4'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      reprobe_pointer <= '0;
      rotating_pointer <= '0;
    end else begin
      if (grant_execute & candidate_urgent) begin
        reprobe_pointer <= candidate_shard + 3'd1;
      end
      if (execute & ~candidate_urgent) begin
        rotating_pointer <= (candidate_index == 4'(COMMAND_INDEX)) ? '0 : candidate_index + 4'd1;
      end
    end
  end

  // NEXT SLOT
  // A token spent at this edge is counted before it is spent, so rotating work never borrows.
  logic                next_valid;
  logic                next_urgent;
  logic                next_command;
  logic [2:0]          next_shard;
  logic [3:0]          next_index;
  logic                tokens_positive;
  logic                reserve;
  logic [TAG_BITS:0]   free_kept;
  logic                key_room;
  logic                key_open;

  always_comb begin
    next_valid = 1'b0;
    next_urgent = 1'b0;
    next_command = 1'b0;
    next_shard = reprobe_pick;
    next_index = rotating_pick;
    if (reprobe_eligible != '0) begin
      next_valid = 1'b1;
      next_urgent = 1'b1;
    end else if (rotating_eligible != '0) begin
      next_valid = 1'b1;
      next_command = (rotating_pick == 4'(COMMAND_INDEX));
      next_shard = rotating_pick[2:0];
    end
  end

  assign tokens_positive = candidate_charged ? (tokens > 4'sd1) : (tokens > 4'sd0);
  assign reserve = next_valid & (next_urgent | tokens_positive);
  // The free count after this edge is tested with the late accept in the last gate.
  assign free_kept = free_entries + (TAG_BITS + 1)'(release_entry);
  assign free_next = accept ? free_kept - 1'b1 : free_kept;
  assign key_room = (free_entries > (TAG_BITS + 1)'(1)) | release_entry | ((free_entries == (TAG_BITS + 1)'(1)) & ~accept);
  assign key_open = ~test_mode & clear_done & key_room;

  // A due key takes the slot ahead of the reserved work, which waits for the next one.
  always_ff @(posedge clk) begin
    if (reset | port_reset) begin
      key_ready <= 1'b0;
    end else begin
      key_ready <= key_open & (~reserve | key_due);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      candidate_valid <= 1'b0;
      candidate_charged <= 1'b0;
    end else begin
      candidate_valid <= next_valid;
      candidate_charged <= reserve & key_open;
    end
    candidate_urgent <= next_urgent;
    candidate_command <= next_command;
    candidate_shard <= next_shard;
    candidate_index <= next_index;
  end

  // TAG ALLOCATION
  // The free count rises only when the release from the east end arrives, so it never
  // overstates the free entries.
  always_ff @(posedge clk) begin
    if (reset) begin
      allocate_pointer <= '0;
      free_entries <= (TAG_BITS + 1)'(ENTRIES);
    end else begin
      if (accept) begin
        allocate_pointer <= allocate_pointer + 1'b1;
      end
      free_entries <= free_next;
    end
  end

  // KEY REGISTER
  // The key, action and op select on accept alone, so the late key_valid reaches their
  // 154 flops through one gate. In a cycle with neither a key nor a command they carry the
  // command's fields, which nothing reads without a valid.
  always_ff @(posedge clk) begin
    if (reset) begin
      issue_lookup <= 1'b0;
      issue_command <= 1'b0;
      issue_grant <= 1'b0;
    end else begin
      issue_lookup <= accept;
      issue_command <= command_dispatch;
      issue_grant <= grant_execute;
    end
    issue_shard <= candidate_shard;
    issue_tag <= allocate_pointer;
    issue_key <= accept ? key_data : command_key;
    issue_action <= accept ? '0 : command_action;
    issue_op <= accept ? OP_LOOKUP : command_op;
  end

  // INVARIANTS
  // Checked only after a reset, because simulation may start from random flop states.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  free_in_range : assert property (@(posedge clk) disable iff (reset || !reset_seen) free_entries <= (TAG_BITS + 1)'(ENTRIES));
  one_slot_use : assert property (@(posedge clk) disable iff (reset || !reset_seen) !(accept && execute));

endmodule
