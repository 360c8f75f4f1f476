// Core side of the command path: dispatch, per-shard command state and status collection.
module flc_command_ctrl
  import flc_pkg::*;
  import flc_h3_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   clear_done,
  input  logic                   core_active,
  input  logic                   queue_clear,
  input  logic                   fabric_in_reset,

  // command queue, read side
  input  logic                   command_empty,
  input  logic [KEY_BITS-1:0]    command_key,
  input  logic [7:0]             command_sequence,
  output logic                   command_pop,

  // issue stage
  output logic                   command_ready,
  input  logic                   command_dispatch,

  // shard engines
  input  logic [SHARDS-1:0]      eng_done,
  input  logic [3:0]             eng_status [SHARDS],

  // status queue, write side
  input  logic [2:0]             status_count,
  output logic                   status_push,
  output logic [14:0]            status_word        // {sequence, shard, code}
);

  // HEAD SHARD
  // The shard of the queue head is hashed into a register, so dispatch needs no hash.
  logic       head_valid;
  logic [2:0] head_shard;
  logic [2:0] hashed_shard;

  for (genvar j = 0; j < 3; j++) begin : g_shard_hash
    assign hashed_shard[j] = ^(command_key & h3_0_mask(8 + j));
  end

  always_ff @(posedge clk) begin
    if (reset | queue_clear | command_dispatch) begin
      head_valid <= 1'b0;
    end else if (~command_empty & core_active) begin
      head_valid <= 1'b1;
    end
    if (~head_valid & ~command_empty) begin
      head_shard <= hashed_shard;
    end
  end

  assign command_pop = command_dispatch;

  // PER-SHARD COMMAND STATE
  logic [SHARDS-1:0] in_flight;
  logic [SHARDS-1:0] orphan;          // dispatched before a fabric reset, status is dropped
  logic [SHARDS-1:0] held;            // status waiting for the status queue
  logic [7:0]        sequence_number [SHARDS];
  logic [3:0]        code [SHARDS];
  logic [SHARDS-1:0] pushed;
  logic [SHARDS-1:0] dropped;

  for (genvar s = 0; s < SHARDS; s++) begin : g_shard
    logic dispatch_here;

    assign dispatch_here = command_dispatch & (head_shard == s);
    assign dropped[s] = held[s] & (orphan[s] | fabric_in_reset);

    always_ff @(posedge clk) begin
      if (reset | pushed[s] | dropped[s]) begin
        in_flight[s] <= 1'b0;
        orphan[s] <= 1'b0;
        held[s] <= 1'b0;
      end else begin
        if (dispatch_here) begin
          in_flight[s] <= 1'b1;
        end
        if (in_flight[s] & fabric_in_reset) begin
          orphan[s] <= 1'b1;
        end
        if (eng_done[s] & in_flight[s]) begin
          held[s] <= 1'b1;
        end
      end
      if (dispatch_here) begin
        sequence_number[s] <= command_sequence;
      end
      if (eng_done[s]) begin
        code[s] <= eng_status[s];
      end
    end
  end

  // CREDIT AND DISPATCH
  // A command is dispatched only if its status will find room, counting every command in
  // flight or held and every status still in the queue.
  logic [3:0] in_flight_count;
  logic       credit;

  always_comb begin
    in_flight_count = '0;
    for (int s = 0; s < SHARDS; s++) begin
      in_flight_count = in_flight_count + 4'(in_flight[s]);
    end
  end

  assign credit = (in_flight_count + 4'(status_count)) < 4'd4;
  assign command_ready = head_valid & ~in_flight[head_shard] & credit & clear_done & core_active;

  // STATUS QUEUE
  logic [SHARDS-1:0] push_eligible;
  logic [SHARDS-1:0] push_above;
  logic [SHARDS-1:0] push_pool;
  logic [2:0]        push_pick;
  logic [2:0]        push_pointer;

  assign push_eligible = held & ~orphan & {SHARDS{core_active}};
  assign push_above = push_eligible & ~((SHARDS'(1) << push_pointer) - SHARDS'(1));
  assign push_pool = (push_above != '0) ? push_above : push_eligible;

  always_comb begin
    push_pick = '0;
    for (int i = SHARDS - 1; i >= 0; i--) begin
      if (push_pool[i]) begin
        push_pick = 3'(i);
      end
    end
  end

  assign status_push = (push_eligible != '0);
  assign pushed = status_push ? (SHARDS'(1) << push_pick) : '0;
  assign status_word = {sequence_number[push_pick], push_pick, code[push_pick]};

  always_ff @(posedge clk) begin
    if (reset) begin
      push_pointer <= '0;
    end else if (status_push) begin
      push_pointer <= push_pick + 3'd1;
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

  status_room : assert property (@(posedge clk) disable iff (reset || !reset_seen || !core_active) !status_push || status_count < 3'd4);

  for (genvar s = 0; s < SHARDS; s++) begin : g_check
    done_in_flight : assert property (@(posedge clk) disable iff (reset || !reset_seen) !eng_done[s] || (in_flight[s] && !held[s]));
    dispatch_idle : assert property (@(posedge clk) disable iff (reset || !reset_seen) !(command_dispatch && head_shard == s) || !in_flight[s]);
  end

endmodule
