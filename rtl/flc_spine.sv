// Registers at the spine centre between the top and the eight shards.
module flc_spine
  import flc_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,

  // from the hash register
  input  logic                   hash_lookup,
  input  logic [SHARDS-1:0]      hash_valid,
  input  logic [SHARDS-1:0]      hash_grant,
  input  logic [BUCKET_BITS-1:0] hash_bucket0,
  input  logic [BUCKET_BITS-1:0] hash_bucket1,
  input  logic [KEY_BITS-1:0]    hash_key,
  input  logic [ACTION_BITS-1:0] hash_action,
  input  logic [1:0]             hash_op,
  input  logic [TAG_BITS-1:0]    hash_tag,

  // request register, to every shard
  output logic                   request_lookup,   // a key was allocated an entry
  output logic [SHARDS-1:0]      req_valid,
  output logic [SHARDS-1:0]      req_grant,
  output logic [1:0]             req_op,
  output logic [KEY_BITS-1:0]    req_key,
  output logic [BUCKET_BITS-1:0] req_bucket0,
  output logic [BUCKET_BITS-1:0] req_bucket1,
  output logic [TAG_BITS-1:0]    req_tag,
  output logic [ACTION_BITS-1:0] req_action,

  // shard responses
  input  logic [SHARDS-1:0]      rsp_valid,
  input  logic [SHARDS-1:0]      rsp_hit,
  input  logic [ACTION_BITS-1:0] rsp_action [SHARDS],
  input  logic [TAG_BITS-1:0]    rsp_tag [SHARDS],

  // return register
  output logic                   return_valid,
  output logic                   return_hit,
  output logic [ACTION_BITS-1:0] return_action,
  output logic [TAG_BITS-1:0]    return_tag,

  // shard engine state
  input  logic [SHARDS-1:0]      eng_busy,
  input  logic [SHARDS-1:0]      eng_slot_req,
  input  logic [SHARDS-1:0]      reprobe_req,
  output logic [SHARDS-1:0]      engine_request,
  output logic [SHARDS-1:0]      reprobe_request,
  output logic                   clear_done,

  // result buffer release, east end to issue
  input  logic                   release_east,
  output logic                   release_entry
);

  // REQUEST REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      request_lookup <= 1'b0;
      req_valid <= '0;
      req_grant <= '0;
    end else begin
      request_lookup <= hash_lookup;
      req_valid <= hash_valid;
      req_grant <= hash_grant;
    end
    req_op <= hash_op;
    req_key <= hash_key;
    req_bucket0 <= hash_bucket0;
    req_bucket1 <= hash_bucket1;
    req_tag <= hash_tag;
    req_action <= hash_action;
  end

  // RETURN REGISTER
  // A shard holds its last response after rsp_valid falls, so every bus is masked before the OR.
  logic                   merged_hit;
  logic [ACTION_BITS-1:0] merged_action;
  logic [TAG_BITS-1:0]    merged_tag;

  always_comb begin
    merged_hit = 1'b0;
    merged_action = '0;
    merged_tag = '0;
    for (int s = 0; s < SHARDS; s++) begin
      merged_hit = merged_hit | (rsp_valid[s] & rsp_hit[s]);
      merged_action = merged_action | ({ACTION_BITS{rsp_valid[s]}} & rsp_action[s]);
      merged_tag = merged_tag | ({TAG_BITS{rsp_valid[s]}} & rsp_tag[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= (rsp_valid != '0);
    end
    return_hit <= merged_hit;
    return_action <= merged_action;
    return_tag <= merged_tag;
  end

  // SHARD ENGINE STATE
  // The shards hold eng_busy high from reset, so the first all-idle cycle ends the clear.
  always_ff @(posedge clk) begin
    if (reset) begin
      engine_request <= '0;
      reprobe_request <= '0;
      clear_done <= 1'b0;
      release_entry <= 1'b0;
    end else begin
      engine_request <= eng_slot_req;
      reprobe_request <= reprobe_req;
      clear_done <= clear_done | (eng_busy == '0);
      release_entry <= release_east;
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

  one_response : assert property (@(posedge clk) disable iff (reset || !reset_seen) (rsp_valid & (rsp_valid - 1'b1)) == '0);
  one_request : assert property (@(posedge clk) disable iff (reset || !reset_seen) ((req_valid | req_grant) & ((req_valid | req_grant) - 1'b1)) == '0);

endmodule
