// H3 hashes of the issued key and the hash register.
module flc_hash
  import flc_pkg::*;
  import flc_h3_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,

  input  logic                   issue_lookup,
  input  logic                   issue_command,
  input  logic                   issue_grant,
  input  logic [2:0]             issue_shard,
  input  logic [KEY_BITS-1:0]    issue_key,
  input  logic [ACTION_BITS-1:0] issue_action,
  input  logic [1:0]             issue_op,
  input  logic [TAG_BITS-1:0]    issue_tag,

  output logic                   hash_lookup,
  output logic [SHARDS-1:0]      hash_valid,       // one-hot request to the hashed shard
  output logic [SHARDS-1:0]      hash_grant,       // one-hot grant
  output logic [BUCKET_BITS-1:0] hash_bucket0,
  output logic [BUCKET_BITS-1:0] hash_bucket1,
  output logic [KEY_BITS-1:0]    hash_key,
  output logic [ACTION_BITS-1:0] hash_action,
  output logic [1:0]             hash_op,
  output logic [TAG_BITS-1:0]    hash_tag
);

  // H3
  logic [10:0] h3_0;
  logic [7:0]  h3_1;

  for (genvar j = 0; j < 11; j++) begin : g_h3_0
    assign h3_0[j] = ^(issue_key & h3_0_mask(j));
  end

  for (genvar j = 0; j < 8; j++) begin : g_h3_1
    assign h3_1[j] = ^(issue_key & h3_1_mask(j));
  end

  // SHARD DECODE
  // Decoding here leaves the request register at the spine centre with no logic in front.
  logic [SHARDS-1:0] valid_select;
  logic [SHARDS-1:0] grant_select;

  assign valid_select = (issue_lookup | issue_command) ? (SHARDS'(1) << h3_0[10:8]) : '0;
  assign grant_select = issue_grant ? (SHARDS'(1) << issue_shard) : '0;

  // HASH REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      hash_lookup <= 1'b0;
      hash_valid <= '0;
      hash_grant <= '0;
    end else begin
      hash_lookup <= issue_lookup;
      hash_valid <= valid_select;
      hash_grant <= grant_select;
    end
    hash_bucket0 <= h3_0[7:0];
    hash_bucket1 <= h3_1;
    hash_key <= issue_key;
    hash_action <= issue_action;
    hash_op <= issue_op;
    hash_tag <= issue_tag;
  end

endmodule
