// Shard partition with a two-way cuckoo table, its stash, re-probe queue and insert engine.
module flc_shard
  import flc_pkg::*;
#(
  parameter int STASH_DEPTH = 12     // nearest the planned size, see the specification
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [3:0]              scan_in,
  output logic [3:0]              scan_out,

  input  logic                    req_valid,
  input  logic                    req_grant,
  input  logic [1:0]              req_op,
  input  logic [KEY_BITS-1:0]     req_key,
  input  logic [BUCKET_BITS-1:0]  req_bucket0,
  input  logic [BUCKET_BITS-1:0]  req_bucket1,
  input  logic [TAG_BITS-1:0]     req_tag,
  input  logic [ACTION_BITS-1:0]  req_action,

  output logic                    rsp_valid,
  output logic                    rsp_hit,
  output logic [ACTION_BITS-1:0]  rsp_action,
  output logic [TAG_BITS-1:0]     rsp_tag,

  output logic                    eng_busy,
  output logic                    eng_done,
  output logic [3:0]              eng_status,
  output logic                    eng_slot_req,
  output logic                    reprobe_req
);

  // S0 REQUEST
  logic                           s0_valid;
  logic                           s0_grant;
  logic [1:0]                     s0_op;
  logic [KEY_BITS-1:0]            s0_key;
  logic [1:0][BUCKET_BITS-1:0]    s0_bucket;
  logic [TAG_BITS-1:0]            s0_tag;
  logic [ACTION_BITS-1:0]         s0_action;
  logic                           s0_command;

  // SRAM ACCESS
  logic                           reprobe_issue;
  logic                           lookup_access;
  logic                           write_allowed;
  logic                           engine_go;
  logic [1:0][2:0]                way_access;
  logic [1:0][2:0]                way_write;
  logic [1:0][BUCKET_BITS-1:0]    lookup_bucket;
  logic [1:0][BUCKET_BITS-1:0]    way_address;
  logic [KEY_BITS-1:0]            compare_key;

  // S1 AND S2
  logic                           s1_lookup;
  logic                           s1_probe;
  logic [KEY_BITS-1:0]            s1_key;
  logic [TAG_BITS-1:0]            s1_tag;
  logic [1:0][BUCKET_BITS-1:0]    s1_bucket;
  logic [STASH_DEPTH-1:0]         s1_stash_match;
  logic [ACTION_BITS-1:0]         s1_stash_action;
  logic                           s1_changed;
  logic                           s1_reprobe;
  logic                           s2_reprobe;
  logic                           s2_lookup;
  logic                           s2_probe;
  logic [KEY_BITS-1:0]            s2_key;
  logic [TAG_BITS-1:0]            s2_tag;
  logic [1:0][BUCKET_BITS-1:0]    s2_bucket;
  logic                           s2_stale;              // an engine write landed after the read
  logic                           s2_stash_hit;
  logic [ACTION_BITS-1:0]         s2_stash_action;
  logic [STASH_DEPTH-1:0]         s2_stash_match;
  logic                           s2_changed;

  // TABLE
  logic [1:0][1:0][KEY_BITS-1:0]  read_key;
  logic [1:0][WORD_BITS-1:0]      read_word;
  logic [1:0][1:0]                slot_hit;

  // COMPARE STAGE
  logic                           hit_any;
  logic                           stale;
  logic                           answer;
  logic                           push;
  logic                           push_enable;
  logic [4:0]                     choice;                // way 0 slot 0 first, stash last
  logic [ACTION_BITS-1:0]         hit_action;

  // RE-PROBE QUEUE
  logic                           queue_not_empty;
  logic [KEY_BITS-1:0]            head_key;
  logic [1:0][BUCKET_BITS-1:0]    head_bucket;
  logic [TAG_BITS-1:0]            head_tag;

  // ENGINE
  logic                           probe_use;
  logic [KEY_BITS-1:0]            probe_key;
  logic                           engine_request;
  logic                           engine_request_write;
  logic                           engine_request_probe;
  logic                           engine_request_stash;
  logic [1:0][2:0]                engine_access;
  logic [1:0][2:0]                engine_write;
  logic [1:0][BUCKET_BITS-1:0]    engine_address;
  logic [KEY_BITS-1:0]            write_key;
  logic [WORD_BITS-1:0]           write_word;
  logic [1:0]                     word_write;
  logic                           stash_change;

  // STASH
  logic [STASH_DEPTH-1:0]         stash_valid;
  logic [STASH_DEPTH-1:0]         stash_select;
  logic [KEY_BITS-1:0]            stash_key;
  logic [ACTION_BITS-1:0]         stash_action;
  logic [STASH_DEPTH-1:0]         stash_load;
  logic [STASH_DEPTH-1:0]         stash_update;
  logic [STASH_DEPTH-1:0]         stash_clear;
  logic [ACTION_BITS-1:0]         stash_write_action;

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

  // S0 REQUEST
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
      s0_grant <= 1'b0;
    end else begin
      s0_valid <= req_valid;
      s0_grant <= req_grant;
    end
  end

  always_ff @(posedge clk) begin
    s0_op <= req_op;
    s0_key <= req_key;
    s0_bucket[0] <= req_bucket0;
    s0_bucket[1] <= req_bucket1;
    s0_tag <= req_tag;
    s0_action <= req_action;
  end

  assign s0_command = s0_valid & ((s0_op == OP_INSERT) | (s0_op == OP_DELETE));

  // SRAM ACCESS
  // A lookup, command probe or re-probe owns every SRAM in its cycle. The engine takes any
  // other cycle, and writes only while no missed lookup can still join the re-probe queue
  // and no re-probe is between its read and its compare, so a re-probe is never stale.
  assign reprobe_issue = s0_grant & queue_not_empty;
  assign lookup_access = s0_valid | reprobe_issue;
  assign write_allowed = ~queue_not_empty & ~(s2_lookup & s2_stale) & ~s1_reprobe & ~s2_reprobe;
  assign engine_go = engine_request & ~lookup_access & (~engine_request_write | write_allowed);

  for (genvar w = 0; w < 2; w++) begin : g_access
    assign way_access[w] = {3{lookup_access}} | (engine_access[w] & {3{engine_go}});
    assign way_write[w] = engine_write[w] & {3{engine_go}};
    assign lookup_bucket[w] = s0_valid ? s0_bucket[w] : head_bucket[w];
    assign way_address[w] = lookup_access ? lookup_bucket[w] : engine_address[w];
  end

  assign compare_key = s0_valid ? s0_key : (reprobe_issue ? head_key : probe_key);

  // S1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_lookup <= 1'b0;
      s1_probe <= 1'b0;
      s1_reprobe <= 1'b0;
    end else begin
      s1_lookup <= (s0_valid & ~s0_command) | reprobe_issue;
      s1_reprobe <= reprobe_issue;
      s1_probe <= (s0_command & probe_use) | (engine_go & engine_request_probe);
    end
  end

  always_ff @(posedge clk) begin
    s1_key <= compare_key;
    s1_tag <= s0_valid ? s0_tag : head_tag;
    s1_bucket <= way_address;
  end

  // ENGINE WRITES SEEN IN FLIGHT
  assign word_write[0] = engine_go & engine_write[0][2];
  assign word_write[1] = engine_go & engine_write[1][2];
  assign stash_change = engine_go & engine_request_stash;

  assign s1_changed = (word_write[0] & (engine_address[0] == s1_bucket[0]))
                    | (word_write[1] & (engine_address[1] == s1_bucket[1]))
                    | stash_change;
  assign s2_changed = (word_write[0] & (engine_address[0] == s2_bucket[0]))
                    | (word_write[1] & (engine_address[1] == s2_bucket[1]))
                    | stash_change;

  // S2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_lookup <= 1'b0;
      s2_probe <= 1'b0;
      s2_stale <= 1'b0;
      s2_reprobe <= 1'b0;
    end else begin
      s2_lookup <= s1_lookup;
      s2_reprobe <= s1_reprobe;
      s2_probe <= s1_probe;
      s2_stale <= s1_lookup & s1_changed;
    end
  end

  always_ff @(posedge clk) begin
    s2_key <= s1_key;
    s2_tag <= s1_tag;
    s2_bucket <= s1_bucket;
    s2_stash_hit <= |s1_stash_match;
    s2_stash_action <= s1_stash_action;
    s2_stash_match <= s1_stash_match;
  end

  // TABLE WAYS
  for (genvar w = 0; w < 2; w++) begin : g_way
    flc_shard_way u_way (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .access      (way_access[w]),
      .write       (way_write[w]),
      .address     (way_address[w]),
      .write_key   (write_key),
      .write_word  (write_word),
      .compare_key (s2_key),
      .read_key    (read_key[w]),
      .read_word   (read_word[w]),
      .slot_hit    (slot_hit[w])
    );
  end

  // STASH
  flc_shard_stash #(.DEPTH(STASH_DEPTH)) u_stash (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .compare_key   (compare_key),
    .match         (s1_stash_match),
    .match_action  (s1_stash_action),
    .select        (stash_select),
    .select_key    (stash_key),
    .select_action (stash_action),
    .load          (stash_load),
    .update        (stash_update),
    .clear         (stash_clear),
    .write_key     (write_key),
    .write_action  (stash_write_action),
    .valid         (stash_valid)
  );

  // COMPARE AND RESPONSE
  // A miss is not answered when the engine wrote one of its buckets or the stash after the
  // read. It goes to the re-probe queue and is answered later under the same tag.
  always_comb begin
    hit_any = (|slot_hit) | s2_stash_hit;
    stale = s2_stale | s2_changed;
    answer = s2_lookup & (hit_any | ~stale);
    push = s2_lookup & ~hit_any & stale;
    push_enable = s2_lookup & stale;

    choice[0] = slot_hit[0][0];
    choice[1] = slot_hit[0][1] & ~slot_hit[0][0];
    choice[2] = slot_hit[1][0] & ~(|slot_hit[0]);
    choice[3] = slot_hit[1][1] & ~slot_hit[1][0] & ~(|slot_hit[0]);
    choice[4] = s2_stash_hit & ~(|slot_hit);

    hit_action = ({ACTION_BITS{choice[0]}} & read_word[0][WORD_ACTION0 +: ACTION_BITS])
               | ({ACTION_BITS{choice[1]}} & read_word[0][WORD_ACTION1 +: ACTION_BITS])
               | ({ACTION_BITS{choice[2]}} & read_word[1][WORD_ACTION0 +: ACTION_BITS])
               | ({ACTION_BITS{choice[3]}} & read_word[1][WORD_ACTION1 +: ACTION_BITS])
               | ({ACTION_BITS{choice[4]}} & s2_stash_action);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_hit <= 1'b0;
      rsp_action <= '0;
      rsp_tag <= '0;
    end else begin
      rsp_valid <= answer;
      rsp_hit <= answer & hit_any;
      rsp_action <= s2_lookup ? hit_action : '0;
      rsp_tag <= answer ? s2_tag : '0;
    end
  end

  // RE-PROBE QUEUE
  flc_shard_reprobe u_reprobe (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .push         (push),
    .push_enable  (push_enable),
    .push_key     (s2_key),
    .push_bucket0 (s2_bucket[0]),
    .push_bucket1 (s2_bucket[1]),
    .push_tag     (s2_tag),
    .pop          (reprobe_issue),
    .head_key     (head_key),
    .head_bucket0 (head_bucket[0]),
    .head_bucket1 (head_bucket[1]),
    .head_tag     (head_tag),
    .not_empty    (queue_not_empty)
  );

  assign reprobe_req = queue_not_empty;

  // INSERT ENGINE
  flc_shard_engine #(.STASH_DEPTH(STASH_DEPTH)) u_engine (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .command_valid      (s0_command),
    .command_delete     (s0_op == OP_DELETE),
    .command_key        (s0_key),
    .command_action     (s0_action),
    .command_bucket0    (s0_bucket[0]),
    .command_bucket1    (s0_bucket[1]),
    .probe_use          (probe_use),
    .probe_key          (probe_key),
    .request            (engine_request),
    .request_write      (engine_request_write),
    .request_probe      (engine_request_probe),
    .request_stash      (engine_request_stash),
    .access             (engine_access),
    .write              (engine_write),
    .address            (engine_address),
    .write_key          (write_key),
    .write_word         (write_word),
    .go                 (engine_go),
    .read_key           (read_key),
    .read_word          (read_word),
    .probe_done         (s2_probe),
    .probe_hit          (slot_hit),
    .probe_stash        (s2_stash_match),
    .stash_valid        (stash_valid),
    .stash_key          (stash_key),
    .stash_action       (stash_action),
    .stash_select       (stash_select),
    .stash_load         (stash_load),
    .stash_update       (stash_update),
    .stash_clear        (stash_clear),
    .stash_write_action (stash_write_action),
    .eng_busy           (eng_busy),
    .eng_done           (eng_done),
    .eng_status         (eng_status),
    .eng_slot_req       (eng_slot_req)
  );

  // INVARIANTS
  // Checked only after a reset, because simulation may start from random flop states.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(s0_valid && s0_grant));
      assert (!lookup_access || (way_write == '0 && !stash_change));
      assert (!(s1_lookup && s1_probe));
    end
  end

endmodule
