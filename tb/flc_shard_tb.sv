`timescale 1ns/1ps

module flc_shard_tb;
  import flc_pkg::*;
  import flc_h3_pkg::*;

  localparam int MAX_KEYS = 4096;
  localparam int MAX_STEPS = 8192;
  localparam int MAX_HOT = 8192;
  localparam int HISTORY = 8;
  localparam int TAGS = 1 << TAG_BITS;
  localparam int NEVER = 32'h3fff_ffff;
  localparam int RUN_LIMIT = 400000;     // cycles
  localparam int COMMAND_LIMIT = 20000;  // cycles from dispatch to eng_done
  localparam int REPROBE_LIMIT = 400;    // cycles from a missing response to its re-probe answer
  localparam int MAX_ERRORS = 10;
  localparam int LATE_TIMEOUT = 16;      // cycles without eng_slot_req before a late command goes anyway

  // SLOT KINDS
  localparam int SLOT_NONE = 0;
  localparam int SLOT_LOOKUP = 1;
  localparam int SLOT_COMMAND = 2;
  localparam int SLOT_GRANT = 3;

  // SCRIPT STEPS
  localparam int DO_TRAFFIC = 1;
  localparam int DO_HOT = 2;
  localparam int DO_HOT_MORE = 3;
  localparam int DO_INSERT = 4;
  localparam int DO_DELETE = 5;
  localparam int DO_CHECK = 6;
  localparam int DO_WAIT = 7;
  localparam int DO_RESET = 8;
  localparam int DO_ABORT = 9;
  localparam int DO_MEASURE_START = 10;
  localparam int DO_MEASURE_STOP = 11;
  localparam int DO_GRANTS = 12;
  localparam int DO_REACT = 13;
  localparam int DO_NEED_REPROBES = 14;
  localparam int DO_STARVE = 15;
  localparam int DO_WATCH = 16;
  localparam int DO_LATE = 17;
  localparam int DO_PAIR = 18;
  localparam int DO_BLOCKED = 19;

  // LAST WRITE OF A COMMAND
  localparam int WHERE_NONE = 0;
  localparam int WHERE_STASH = 1;
  localparam int WHERE_WAY0 = 2;
  localparam int WHERE_WAY1 = 3;

  // LOOKUP OUTCOMES
  localparam int OUTCOME_PENDING = 0;
  localparam int OUTCOME_HIT = 1;
  localparam int OUTCOME_MISS = 2;
  localparam int OUTCOME_DEFERRED = 3;

  // CLOCK, RESET AND DUT
  real period_ns = 0.8;
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic                    req_valid = 1'b0;
  logic                    req_grant = 1'b0;
  logic [1:0]              req_op = '0;
  logic [KEY_BITS-1:0]     req_key = '0;
  logic [BUCKET_BITS-1:0]  req_bucket0 = '0;
  logic [BUCKET_BITS-1:0]  req_bucket1 = '0;
  logic [TAG_BITS-1:0]     req_tag = '0;
  logic [ACTION_BITS-1:0]  req_action = '0;

  logic                    rsp_valid;
  logic                    rsp_hit;
  logic [ACTION_BITS-1:0]  rsp_action;
  logic [TAG_BITS-1:0]     rsp_tag;
  logic                    eng_busy;
  logic                    eng_done;
  logic [3:0]              eng_status;
  logic                    eng_slot_req;
  logic                    reprobe_req;
  logic [3:0]              scan_out;

  always #(period_ns / 2.0) clk = ~clk;

  flc_shard dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .scan_in      (4'b0),
    .scan_out     (scan_out),
    .req_valid    (req_valid),
    .req_grant    (req_grant),
    .req_op       (req_op),
    .req_key      (req_key),
    .req_bucket0  (req_bucket0),
    .req_bucket1  (req_bucket1),
    .req_tag      (req_tag),
    .req_action   (req_action),
    .rsp_valid    (rsp_valid),
    .rsp_hit      (rsp_hit),
    .rsp_action   (rsp_action),
    .rsp_tag      (rsp_tag),
    .eng_busy     (eng_busy),
    .eng_done     (eng_done),
    .eng_status   (eng_status),
    .eng_slot_req (eng_slot_req),
    .reprobe_req  (reprobe_req)
  );

  // CASE FILE
  string test_name;
  int case_shard;
  int case_stash;
  int key_count;
  logic [KEY_BITS-1:0] key_value [MAX_KEYS];
  logic [BUCKET_BITS-1:0] key_bucket0 [MAX_KEYS];
  logic [BUCKET_BITS-1:0] key_bucket1 [MAX_KEYS];
  int step_count;
  int step_kind [MAX_STEPS];
  int step_arg [MAX_STEPS][6];
  int hot_store [MAX_HOT];
  int hot_stored;
  string words [64];

  // KEY HISTORY
  // Each key keeps its last states with the edges at which a lookup may observe them. A state written by
  // a command may be seen from the edge after its dispatch, and the state it replaced until its eng_done.
  bit history_present [MAX_KEYS][HISTORY];
  logic [ACTION_BITS-1:0] history_action [MAX_KEYS][HISTORY];
  int history_from [MAX_KEYS][HISTORY];
  int history_until [MAX_KEYS][HISTORY];
  int history_top [MAX_KEYS];
  int history_used [MAX_KEYS];

  // TAGS
  bit tag_busy [TAGS];
  bit tag_deferred [TAGS];
  int tag_key [TAGS];
  int tag_start [TAGS];
  int tag_deadline [TAGS];
  int next_tag;
  int tags_busy;
  int deferred_waiting;
  int last_reprobe_answer;

  // SLOTS SENT, BY S0 EDGE
  int slot_kind [64];
  int slot_tag [64];
  bit slot_reset [64];
  int slot_key [64];
  int slot_outcome [64];
  int slot_judge [64];
  logic [BUCKET_BITS-1:0] slot_judge_bucket [64];

  // OUTPUTS SEEN, BY EDGE
  bit seen_reprobe [64];
  bit seen_slot_req [64];

  // ISSUE
  int cycle;
  int tokens;
  int token_phase;
  int holdoff_until;
  bit prefer_command;
  int view_delay;
  int command_gap;
  int spurious_grants;
  int density;
  int hot_share;
  int hot_first;
  int hot_count;
  int check_next;
  int check_end;
  bit first_access;
  bit quiet;                              // no new random lookups, so those in flight can finish
  logic [63:0] random_state;

  // STARVED TRAFFIC
  bit starve;
  int reprobe_holdoff;
  int engine_holdoff;
  int engine_grant_last;
  int watch_first;                        // key index, or -1
  int watch_second;
  int watch_where;
  int watch_phase;
  int late_grants;
  int late_idle;
  bit late_next;
  bit pair;                               // a second grant follows every engine grant
  bit pair_next;
  int windows_judged;

  // COMMAND
  bit command_pending;
  bit command_active;
  logic [1:0] command_op;
  int command_key;
  logic [ACTION_BITS-1:0] command_action;
  int command_status;
  int command_stash;
  int command_start;
  int last_done;
  int expected_stash;
  bit stash_blocked;                      // every stash entry has failed its drain walk

  // RESET
  int reset_remaining;
  int again_delay;
  bit in_reset;
  bit clearing;
  bit ready;
  int reset_edge;
  int release_edge;
  int clear_done_edge;
  bit checks_on;

  // FIGURES
  int errors;
  int lookups_sent;
  int lookups_answered;
  int deferrals;
  int reprobe_answers;
  int commands_done;
  int resets_done;
  bit measuring;
  int measure_start_edge;
  int measure_lookups;
  realtime measure_start_time;
  bit need_reprobes;
  bit finished;
  int trace_from;
  int trace_to;

  // REPORTING

  // Code after $finish still runs until the time step ends, so later reports are held back.
  function automatic void finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    $display("flc_shard_tb %s: %0d cycles, %0d lookups, %0d deferred and re-probed, %0d commands, %0d resets, %s",
             test_name, cycle, lookups_sent, reprobe_answers, commands_done, resets_done,
             $sformatf("%0d write windows judged", windows_judged));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic void error(string text);
    if (finished) begin
      return;
    end
    errors++;
    $display("ERROR edge %0d (%0t): %s", cycle, $realtime, text);
    if (errors >= MAX_ERRORS) begin
      finish_run();
    end
  endfunction

  function automatic void fatal(string text);
    if (finished) begin
      return;
    end
    errors++;
    $display("ERROR edge %0d (%0t): %s", cycle, $realtime, text);
    finish_run();
  endfunction

  function automatic string status_name(int code);
    case (code)
      ST_INSERTED: return "INSERTED";
      ST_UPDATED: return "UPDATED";
      ST_STASHED: return "STASHED";
      ST_FULL: return "FULL";
      ST_DELETED: return "DELETED";
      ST_NOT_FOUND: return "NOT_FOUND";
      default: return $sformatf("code %0d", code);
    endcase
  endfunction

  function automatic int status_code(string name);
    case (name)
      "INSERTED": return ST_INSERTED;
      "UPDATED": return ST_UPDATED;
      "STASHED": return ST_STASHED;
      "FULL": return ST_FULL;
      "DELETED": return ST_DELETED;
      "NOT_FOUND": return ST_NOT_FOUND;
      default: return -1;
    endcase
  endfunction

  // HASH

  function automatic logic [BUCKET_BITS-1:0] hash_bucket0(logic [KEY_BITS-1:0] key);
    logic [BUCKET_BITS-1:0] bucket;
    for (int bit_index = 0; bit_index < BUCKET_BITS; bit_index++) begin
      bucket[bit_index] = ^(key & h3_0_mask(bit_index));
    end
    return bucket;
  endfunction

  function automatic logic [BUCKET_BITS-1:0] hash_bucket1(logic [KEY_BITS-1:0] key);
    logic [BUCKET_BITS-1:0] bucket;
    for (int bit_index = 0; bit_index < BUCKET_BITS; bit_index++) begin
      bucket[bit_index] = ^(key & h3_1_mask(bit_index));
    end
    return bucket;
  endfunction

  function automatic int hash_shard(logic [KEY_BITS-1:0] key);
    logic [2:0] shard;
    for (int bit_index = 0; bit_index < 3; bit_index++) begin
      shard[bit_index] = ^(key & h3_0_mask(8 + bit_index));
    end
    return int'(shard);
  endfunction

  // RANDOM NUMBERS
  // An own generator keeps every run identical whatever seeds $urandom.

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0];
  endfunction

  function automatic int below(int limit);
    return int'(next_random() % limit);
  endfunction

  function automatic logic [KEY_BITS-1:0] random_key();
    return {next_random(), next_random(), next_random(), next_random()};
  endfunction

  // CASE FILE READING

  function automatic int split(string line);
    int count = 0;
    int start = -1;
    for (int index = 0; index <= line.len(); index++) begin
      byte character = (index < line.len()) ? line.getc(index) : 8'h20;
      bit blank = (character == 8'h20) || (character == 8'h09) || (character == 8'h0a) || (character == 8'h0d);
      if (!blank && start < 0) begin
        start = index;
      end else if (blank && start >= 0) begin
        if (count < 64) begin
          words[count] = line.substr(start, index - 1);
        end
        count++;
        start = -1;
      end
    end
    return count;
  endfunction

  function automatic int word_key(int position);
    int index = words[position].atoi();
    if (index < 0 || index >= key_count) begin
      fatal($sformatf("case file names key %0d of %0d", index, key_count));
    end
    return index;
  endfunction

  function automatic int word_status(int position);
    int code = status_code(words[position]);
    if (code < 0) begin
      fatal($sformatf("case file status %s", words[position]));
    end
    return code;
  endfunction

  function automatic int word_where(int position);
    case (words[position])
      "none": return WHERE_NONE;
      "stash": return WHERE_STASH;
      "way0": return WHERE_WAY0;
      "way1": return WHERE_WAY1;
      default: begin
        fatal($sformatf("case file place %s", words[position]));
        return WHERE_NONE;
      end
    endcase
  endfunction

  function automatic void add_step(int kind, int arg0, int arg1, int arg2, int arg3, int arg4, int arg5);
    if (step_count >= MAX_STEPS) begin
      fatal("case file has too many steps");
    end
    step_kind[step_count] = kind;
    step_arg[step_count][0] = arg0;
    step_arg[step_count][1] = arg1;
    step_arg[step_count][2] = arg2;
    step_arg[step_count][3] = arg3;
    step_arg[step_count][4] = arg4;
    step_arg[step_count][5] = arg5;
    step_count++;
  endfunction

  task automatic read_case(string path);
    int file;
    string line;
    int count;
    int line_number = 0;
    bit ended = 0;
    logic [KEY_BITS-1:0] value;
    int index;

    file = $fopen(path, "r");
    if (file == 0) begin
      fatal($sformatf("cannot open %s", path));
    end
    while (!$feof(file) && !ended && !finished) begin
      line = "";
      void'($fgets(line, file));
      line_number++;
      count = split(line);
      if (count == 0 || words[0].substr(0, 1) == "//") begin
        continue;
      end
      case (words[0])
        "shard": case_shard = words[1].atoi();
        "stash": case_stash = words[1].atoi();
        "key": begin
          index = words[1].atoi();
          if (index != key_count || key_count >= MAX_KEYS) begin
            fatal($sformatf("%s line %0d: key %0d out of order", path, line_number, index));
          end
          void'($sscanf(words[2], "%h", value));
          key_value[index] = value;
          key_bucket0[index] = hash_bucket0(value);
          key_bucket1[index] = hash_bucket1(value);
          if (int'(key_bucket0[index]) != words[3].atohex() || int'(key_bucket1[index]) != words[4].atohex()) begin
            fatal($sformatf("%s line %0d: buckets %02x %02x, hashed %02x %02x", path, line_number,
                            words[3].atohex(), words[4].atohex(), key_bucket0[index], key_bucket1[index]));
          end
          if (hash_shard(value) != case_shard) begin
            fatal($sformatf("%s line %0d: key of shard %0d", path, line_number, hash_shard(value)));
          end
          key_count++;
        end
        "traffic": add_step(DO_TRAFFIC, words[1].atoi(), words[2].atoi(), 0, 0, 0, 0);
        "hot", "hot+": begin
          add_step(words[0] == "hot" ? DO_HOT : DO_HOT_MORE, hot_stored, count - 1, 0, 0, 0, 0);
          for (int position = 1; position < count; position++) begin
            if (hot_stored >= MAX_HOT) begin
              fatal("case file has too many hot keys");
            end
            hot_store[hot_stored] = word_key(position);
            hot_stored++;
          end
        end
        "insert": begin
          add_step(DO_INSERT, word_key(1), words[2].atohex(), word_status(3), words[4].atoi(), 0, 0);
        end
        "delete": add_step(DO_DELETE, word_key(1), 0, word_status(2), words[3].atoi(), 0, 0);
        "check": add_step(DO_CHECK, 0, 0, 0, 0, 0, 0);
        "wait": add_step(DO_WAIT, words[1].atoi(), words[2].atoi(), words[3].atoi(), 0, 0, 0);
        "reset": add_step(DO_RESET, words[1].atoi(), words[2].atoi(), 0, 0, 0, 0);
        "abort": begin
          add_step(DO_ABORT, word_key(1), words[2].atohex(), word_status(3), words[4].atoi(),
                   words[5].atoi(), words[6].atoi());
        end
        "measure": begin
          if (words[1] == "start") begin
            add_step(DO_MEASURE_START, 0, 0, 0, 0, 0, 0);
          end else begin
            add_step(DO_MEASURE_STOP, words[2].atoi(), 0, 0, 0, 0, 0);
          end
        end
        "grants": add_step(DO_GRANTS, words[1].atoi(), 0, 0, 0, 0, 0);
        "react": add_step(DO_REACT, words[1].atoi(), words[2].atoi(), 0, 0, 0, 0);
        "need": add_step(DO_NEED_REPROBES, 0, 0, 0, 0, 0, 0);
        "starve": add_step(DO_STARVE, words[1].atoi(), 0, 0, 0, 0, 0);
        "watch": add_step(DO_WATCH, word_key(1), word_key(2), word_where(3), 0, 0, 0);
        "late": add_step(DO_LATE, words[1].atoi(), 0, 0, 0, 0, 0);
        "pair": add_step(DO_PAIR, words[1].atoi(), 0, 0, 0, 0, 0);
        "blocked": add_step(DO_BLOCKED, 0, 0, 0, 0, 0, 0);
        "end": ended = 1;
        default: fatal($sformatf("%s line %0d: unknown step %s", path, line_number, words[0]));
      endcase
    end
    $fclose(file);
    if (!ended) begin
      fatal($sformatf("%s has no end line", path));
    end
  endtask

  // MODEL

  function automatic void forget_all();
    for (int index = 0; index < key_count; index++) begin
      history_present[index][0] = 1'b0;
      history_action[index][0] = '0;
      history_from[index][0] = 0;
      history_until[index][0] = NEVER;
      history_top[index] = 0;
      history_used[index] = 1;
    end
  endfunction

  function automatic bit now_present(int index);
    return history_present[index][history_top[index]];
  endfunction

  function automatic void record_change(int index, bit present, logic [ACTION_BITS-1:0] action, int start, int done);
    int top = history_top[index];
    int next = (top + 1) % HISTORY;
    history_until[index][top] = done;
    history_present[index][next] = present;
    history_action[index][next] = action;
    history_from[index][next] = start + 1;
    history_until[index][next] = NEVER;
    history_top[index] = next;
    if (history_used[index] < HISTORY) begin
      history_used[index]++;
    end
  endfunction

  // A lookup whose table read falls between two edges may report any state visible in that interval.
  function automatic bit answer_allowed(int index, int first, int last, bit hit, logic [ACTION_BITS-1:0] action);
    for (int age = 0; age < history_used[index]; age++) begin
      int entry = (history_top[index] - age + HISTORY) % HISTORY;
      if (history_from[index][entry] <= last && history_until[index][entry] >= first &&
          history_present[index][entry] == hit && (!hit || history_action[index][entry] == action)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic string state_text(int index);
    int top = history_top[index];
    if (!history_present[index][top]) begin
      return "absent";
    end
    return $sformatf("present with action %06x", history_action[index][top]);
  endfunction

  // RESPONSES

  function automatic void free_tag(int tag);
    tag_busy[tag] = 1'b0;
    tags_busy--;
    lookups_answered++;
  endfunction

  function automatic void check_answer(int tag, int last);
    int index = tag_key[tag];
    if (!answer_allowed(index, tag_start[tag], last, rsp_hit, rsp_action)) begin
      error($sformatf("tag %0d key %0d (%032x): hit %0b action %06x, model %s, lookup at edge %0d",
                      tag, index, key_value[index], rsp_hit, rsp_action, state_text(index), tag_start[tag]));
    end
  endfunction

  // A lookup without its response three edges later went to the re-probe queue. That is allowed only
  // for a miss, and only while the engine can be writing.
  function automatic void defer(int tag);
    int index = tag_key[tag];
    bit engine_active = command_active || (cycle - last_done <= 8) || (expected_stash > 0);
    bit engine_cycle = 1'b0;
    if (!answer_allowed(index, tag_start[tag], tag_start[tag], 1'b0, '0)) begin
      error($sformatf("tag %0d key %0d (%032x) got no response although the model holds it (%s)",
                      tag, index, key_value[index], state_text(index)));
    end
    if (!engine_active) begin
      error($sformatf("tag %0d got no response while the engine was idle", tag));
    end

    // The engine writes only in a cycle whose S0 holds no lookup or command.
    for (int ahead = 1; ahead <= 2; ahead++) begin
      int kind = slot_kind[(tag_start[tag] + ahead) & 63];
      if (kind == SLOT_NONE || kind == SLOT_GRANT) begin
        engine_cycle = 1'b1;
      end
    end
    if (!engine_cycle) begin
      error($sformatf("tag %0d got no response, but the two slots after it carried requests, %s",
                      tag, "so no engine write fell in its stale window"));
    end
    tag_deferred[tag] = 1'b1;
    tag_deadline[tag] = cycle + REPROBE_LIMIT;
    deferrals++;
    deferred_waiting++;
  endfunction

  // STALE WINDOW OF A LAST WRITE
  // A miss goes to the re-probe queue exactly when a write at one of the two edges after its read changed
  // one of its buckets or the stash.

  function automatic void judge(int sent);
    int index = slot_key[sent & 63];
    int where = slot_judge[sent & 63];
    logic [BUCKET_BITS-1:0] bucket = slot_judge_bucket[sent & 63];
    bit stale = (where == WHERE_STASH) || (where == WHERE_WAY0 && key_bucket0[index] == bucket) ||
                (where == WHERE_WAY1 && key_bucket1[index] == bucket);
    string changed = "its bucket";

    if (where == WHERE_STASH) begin
      changed = "the stash";
    end
    slot_judge[sent & 63] = WHERE_NONE;
    windows_judged++;
    if (slot_outcome[sent & 63] == OUTCOME_MISS && stale) begin
      error($sformatf("key %0d sent at edge %0d: miss answered, but the last write of the command changed %s",
                      index, sent, changed));
    end
    if (slot_outcome[sent & 63] == OUTCOME_DEFERRED && !stale) begin
      error($sformatf("key %0d sent at edge %0d: re-probed, but the last write of the command %s",
                      index, sent, "left its buckets and the stash alone"));
    end
  endfunction

  function automatic void judge_window();
    int grant = engine_grant_last;
    logic [BUCKET_BITS-1:0] bucket;

    bucket = (watch_where == WHERE_WAY1) ? key_bucket1[command_key] : key_bucket0[command_key];

    if (!starve || grant <= command_start) begin
      error($sformatf("command on key %0d ended without an engine grant for its last write", command_key));
      return;
    end
    for (int back = 1; back <= 2; back++) begin
      int sent = grant - back;
      if (slot_kind[sent & 63] == SLOT_LOOKUP) begin
        slot_judge[sent & 63] = watch_where;
        slot_judge_bucket[sent & 63] = bucket;
        if (sent + 3 <= cycle) begin
          judge(sent);
        end
      end
    end
  endfunction

  function automatic void check_response();
    int sent = (cycle - 3) & 63;
    int kind = slot_kind[sent];
    int tag;

    if (kind == SLOT_LOOKUP) begin
      tag = slot_tag[sent];
      if (rsp_valid && int'(rsp_tag) == tag) begin
        check_answer(tag, tag_start[tag]);
        free_tag(tag);
        slot_outcome[sent] = rsp_hit ? OUTCOME_HIT : OUTCOME_MISS;
      end else begin
        if (rsp_valid) begin
          error($sformatf("response tag %0d, expected tag %0d", rsp_tag, tag));
        end
        defer(tag);
        slot_outcome[sent] = OUTCOME_DEFERRED;
      end
      if (slot_judge[sent] != WHERE_NONE) begin
        judge(cycle - 3);
      end
    end else if (rsp_valid) begin
      tag = int'(rsp_tag);
      if (kind != SLOT_GRANT) begin
        error($sformatf("response tag %0d without a lookup or grant three edges earlier", tag));
      end else if (!tag_busy[tag] || !tag_deferred[tag]) begin
        error($sformatf("re-probe response for tag %0d, which is not waiting", tag));
      end else begin
        check_answer(tag, cycle - 3);
        free_tag(tag);
        deferred_waiting--;
        reprobe_answers++;
        last_reprobe_answer = cycle;
      end
    end

    for (int other = 0; other < TAGS; other++) begin
      if (tag_busy[other] && tag_deferred[other] && cycle > tag_deadline[other]) begin
        fatal($sformatf("tag %0d (key %0d) never answered after it went to the re-probe queue",
                        other, tag_key[other]));
      end
    end
  endfunction

  // COMMAND COMPLETION

  function automatic void check_command();
    if (eng_done) begin
      if (!command_active) begin
        error($sformatf("eng_done with status %s and no command in flight", status_name(int'(eng_status))));
        return;
      end
      if (int'(eng_status) != command_status) begin
        error($sformatf("%s key %0d (%032x): status %s, expected %s with a stash of %0d entries",
                        command_op == OP_INSERT ? "INSERT" : "DELETE", command_key, key_value[command_key],
                        status_name(int'(eng_status)), status_name(command_status), case_stash));
      end
      case (command_status)
        ST_INSERTED, ST_STASHED, ST_UPDATED: record_change(command_key, 1'b1, command_action, command_start, cycle);
        ST_DELETED: record_change(command_key, 1'b0, '0, command_start, cycle);
        default: ;
      endcase
      if (watch_where != WHERE_NONE) begin
        judge_window();
      end
      watch_first = -1;
      watch_second = -1;
      watch_where = WHERE_NONE;
      watch_phase = 0;
      command_active = 1'b0;
      last_done = cycle;
      expected_stash = command_stash;
      commands_done++;
    end else if (command_active && cycle > command_start + COMMAND_LIMIT) begin
      fatal($sformatf("command on key %0d dispatched at edge %0d never finished", command_key, command_start));
    end
  endfunction

  // STATUS OUTPUTS

  function automatic void check_levels();
    bit idle_bus = 1'b1;
    for (int back = 1; back <= 5; back++) begin
      if (slot_kind[(cycle - back) & 63] != SLOT_NONE) begin
        idle_bus = 1'b0;
      end
    end

    if (command_active && cycle >= command_start + 6 && !eng_done && !eng_busy) begin
      error($sformatf("eng_busy low while the command dispatched at edge %0d runs", command_start));
    end
    // A drain walk that fails blocks its entry until a DELETE frees a table slot, so a stash of blocked
    // entries leaves the engine as idle as an empty one.
    if (ready && !command_active && !command_pending && cycle >= last_done + 2 &&
        (expected_stash == 0 || stash_blocked)) begin
      if (eng_busy) begin
        error("eng_busy high with no command and nothing to drain");
      end
      if (eng_slot_req && cycle >= last_done + 4) begin
        error($sformatf("eng_slot_req high with no command and %s",
                        stash_blocked ? "every stash entry blocked" : "an empty stash"));
      end
    end
    // A pending re-probe also holds the engine back, and only a grant clears it.
    if (eng_slot_req && idle_bus && cycle >= last_done + 4 && deferred_waiting == 0 &&
        cycle > last_reprobe_answer + 4) begin
      error("eng_slot_req high after five slots that left the SRAMs free");
    end
    if (reprobe_req && deferred_waiting == 0 && cycle > last_reprobe_answer + 1 &&
        slot_kind[(cycle - 2) & 63] != SLOT_LOOKUP) begin
      error("reprobe_req high with no lookup waiting for a re-probe");
    end
  endfunction

  // RESET SEQUENCE

  function automatic void drop_in_flight();
    for (int tag = 0; tag < TAGS; tag++) begin
      tag_busy[tag] = 1'b0;
      tag_deferred[tag] = 1'b0;
    end
    for (int edge_index = 0; edge_index < 64; edge_index++) begin
      slot_kind[edge_index] = SLOT_NONE;
      slot_judge[edge_index] = WHERE_NONE;
      seen_reprobe[edge_index] = 1'b0;
      seen_slot_req[edge_index] = 1'b0;
    end
    watch_phase = 0;
    late_next = 1'b0;
    pair_next = 1'b0;
    tags_busy = 0;
    deferred_waiting = 0;
    command_active = 1'b0;
    expected_stash = 0;
    stash_blocked = 1'b0;
    tokens = 0;
    token_phase = 0;
    check_next = check_end;
    forget_all();
  endfunction

  function automatic void track_reset();
    bit low = slot_reset[cycle & 63];

    if (low && !in_reset) begin
      in_reset = 1'b1;
      clearing = 1'b0;
      ready = 1'b0;
      reset_edge = cycle;
      checks_on = 1'b1;
      drop_in_flight();
    end else if (!low && in_reset) begin
      in_reset = 1'b0;
      clearing = 1'b1;
      release_edge = cycle;
      resets_done++;
    end
    if (!checks_on) begin
      return;
    end

    if (in_reset || clearing) begin
      if (rsp_valid) begin
        error("rsp_valid during reset or the clear after it");
      end
      if (eng_done) begin
        error("eng_done during reset or the clear after it");
      end
      if (cycle > reset_edge && (reprobe_req || eng_slot_req)) begin
        error("reprobe_req or eng_slot_req during reset or the clear after it");
      end
    end
    if (in_reset && cycle > reset_edge && !eng_busy) begin
      error("eng_busy low during reset");
    end

    // The clear writes one bucket of both ways per cycle, 256 cycles in all.
    if (clearing) begin
      if (!eng_busy) begin
        if (cycle < release_edge + 254) begin
          error($sformatf("eng_busy fell %0d cycles after reset, before the 256-bucket clear", cycle - release_edge));
        end
        clearing = 1'b0;
        ready = 1'b1;
        clear_done_edge = cycle;
        first_access = 1'b1;
        last_done = cycle + 2 - command_gap;
      end else if (cycle > release_edge + 272) begin
        fatal("eng_busy still high 272 cycles after reset");
      end
    end
  endfunction

  // ISSUE
  // The testbench takes the top's place: one operation per slot, re-probe grants first, then engine
  // grants and commands from a token count that gains one every 24 slots, then lookups.

  function automatic int pick_key();
    if (check_next < check_end) begin
      return check_next;
    end
    if (hot_count > 0 && below(100) < hot_share) begin
      return hot_store[hot_first + below(hot_count)];
    end
    return below(key_count);
  endfunction

  function automatic void drive_idle();
    req_valid = 1'b0;
    req_grant = 1'b0;
    req_op = 2'(below(3));
    req_key = random_key();
    req_bucket0 = 8'(next_random());
    req_bucket1 = 8'(next_random());
    req_tag = 5'(next_random());
    req_action = 24'(next_random());
  endfunction

  function automatic void send_lookup(int slot, int index);
    int tag = next_tag;
    next_tag = (next_tag + 1) % TAGS;
    req_valid = 1'b1;
    req_op = OP_LOOKUP;
    req_key = key_value[index];
    req_bucket0 = key_bucket0[index];
    req_bucket1 = key_bucket1[index];
    req_tag = 5'(tag);
    slot_kind[slot & 63] = SLOT_LOOKUP;
    slot_tag[slot & 63] = tag;
    slot_key[slot & 63] = index;
    tag_busy[tag] = 1'b1;
    tag_deferred[tag] = 1'b0;
    tag_key[tag] = index;
    tag_start[tag] = slot;
    tags_busy++;
    lookups_sent++;
    if (measuring) begin
      measure_lookups++;
    end
  endfunction

  function automatic void send_command(int slot);
    req_valid = 1'b1;
    req_op = command_op;
    req_key = key_value[command_key];
    req_bucket0 = key_bucket0[command_key];
    req_bucket1 = key_bucket1[command_key];
    req_action = command_action;
    slot_kind[slot & 63] = SLOT_COMMAND;
    command_pending = 1'b0;
    command_active = 1'b1;
    command_start = slot;
    stash_blocked = 1'b0;
  endfunction

  function automatic void send_grant(int slot);
    req_grant = 1'b1;
    slot_kind[slot & 63] = SLOT_GRANT;
  endfunction

  // Every slot carries a lookup unless a re-probe, an engine step or the command is due, and a level
  // request is granted in the next slot. An engine write can then land only at the edge after a grant,
  // and the two watched lookups just before each engine grant see it inside their stale window. A paired
  // grant pops the first of them from the re-probe queue in the cycle that pushes the second.
  function automatic void issue_starved(int slot);
    bit want_reprobe = reprobe_req && cycle > reprobe_holdoff;
    bit want_engine = eng_slot_req && cycle > engine_holdoff;
    int index;

    if (late_grants > 0) begin
      late_idle = eng_slot_req ? 0 : late_idle + 1;
      if (late_idle > LATE_TIMEOUT) begin
        late_grants = 0;
      end
    end

    if (pair_next || want_reprobe) begin
      send_grant(slot);
      reprobe_holdoff = slot;
      pair_next = 1'b0;
      watch_phase = 0;
      return;
    end

    if (late_next) begin
      late_next = 1'b0;
      if (command_pending && !command_active) begin
        send_command(slot);
        return;
      end
    end

    if (!want_engine) begin
      watch_phase = 0;
    end else if (watch_first >= 0 && watch_phase < 2) begin
      send_lookup(slot, watch_phase == 0 ? watch_first : watch_second);
      watch_phase++;
      return;
    end else begin
      send_grant(slot);
      engine_holdoff = slot;
      engine_grant_last = slot;
      pair_next = pair;
      watch_phase = 0;
      if (late_grants > 0) begin
        late_grants--;
        late_next = (late_grants == 0);
      end
      return;
    end

    if (command_pending && !command_active && late_grants == 0) begin
      send_command(slot);
      return;
    end

    if (tag_busy[next_tag]) begin
      fatal("starved traffic ran out of tags");
      return;
    end
    index = pick_key();
    if (check_next < check_end) begin
      check_next++;
    end
    send_lookup(slot, index);
  endfunction

  function automatic void issue();
    int slot = cycle + 1;
    int view = cycle - view_delay;
    bit want_reprobe;
    bit want_engine;
    bit want_key;
    bit command_ready;
    bit first_after_reset;
    int index;

    drive_idle();
    slot_kind[slot & 63] = SLOT_NONE;
    slot_reset[slot & 63] = 1'b0;
    slot_outcome[slot & 63] = OUTCOME_PENDING;
    slot_judge[slot & 63] = WHERE_NONE;

    // The top's request register still holds a lookup at the first reset edge, which must be dropped.
    if (reset_remaining > 0) begin
      if (!slot_reset[(slot - 1) & 63] && ready) begin
        index = below(key_count);
        req_valid = 1'b1;
        req_op = OP_LOOKUP;
        req_key = key_value[index];
        req_bucket0 = key_bucket0[index];
        req_bucket1 = key_bucket1[index];
      end
      reset_remaining--;
      rst_n = 1'b0;
      slot_reset[slot & 63] = 1'b1;
      return;
    end
    rst_n = 1'b1;
    if (again_delay > 0 && clearing && slot >= release_edge + again_delay) begin
      again_delay = 0;
      reset_remaining = 0;
      rst_n = 1'b0;
      slot_reset[slot & 63] = 1'b1;
      return;
    end
    if (!ready) begin
      return;
    end

    token_phase++;
    if (token_phase == 24) begin
      token_phase = 0;
      if (tokens < 4) begin
        tokens++;
      end
    end

    first_after_reset = first_access;
    first_access = 1'b0;
    if (starve && !first_after_reset) begin
      issue_starved(slot);
      return;
    end
    want_reprobe = view >= holdoff_until && view > clear_done_edge && seen_reprobe[view & 63];
    want_engine = view >= holdoff_until && view > clear_done_edge && seen_slot_req[view & 63];
    want_key = !tag_busy[next_tag] &&
               (first_after_reset || check_next < check_end || (!quiet && below(100) < density));
    command_ready = command_pending && !command_active && slot >= last_done + command_gap;

    if (want_reprobe && (!want_key || tokens > -4) && !first_after_reset) begin
      if (want_key) begin
        tokens--;
      end
      send_grant(slot);
      holdoff_until = slot + 3;
    end else if ((want_engine || command_ready) && (!want_key || tokens > 0) && !first_after_reset) begin
      if (want_key) begin
        tokens--;
      end
      if (command_ready && (!want_engine || prefer_command)) begin
        send_command(slot);
      end else begin
        send_grant(slot);
        holdoff_until = slot + 3;
      end
      prefer_command = !prefer_command;
    end else if (want_key) begin
      index = pick_key();
      if (check_next < check_end) begin
        check_next++;
      end
      send_lookup(slot, index);
    end else if (spurious_grants > 0 && below(100) < spurious_grants) begin
      send_grant(slot);
    end
  endfunction

  // ONE CYCLE
  // Outputs are sampled and inputs driven at the falling edge, half a period from either rising edge.

  task automatic step();
    @(negedge clk);
    if (finished) begin
      forever @(negedge clk);
    end
    cycle++;
    if (cycle > RUN_LIMIT) begin
      fatal("run limit reached");
    end
    track_reset();
    if (checks_on && !in_reset) begin
      if (!clearing) begin
        check_response();
        check_command();
        check_levels();
      end
      seen_reprobe[cycle & 63] = reprobe_req;
      seen_slot_req[cycle & 63] = eng_slot_req;
    end
    issue();
    if (cycle >= trace_from && cycle <= trace_to) begin
      $display("edge %0d: rsp %0b tag %0d hit %0b, busy %0b done %0b status %0d, slot_req %0b reprobe %0b, next %0s",
               cycle, rsp_valid, rsp_tag, rsp_hit, eng_busy, eng_done, eng_status, eng_slot_req, reprobe_req,
               req_grant ? "grant" : !req_valid ? "-" : req_op == OP_LOOKUP ? "lookup" : "command");
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) begin
      step();
    end
  endtask

  task automatic wait_ready();
    while (!ready || reset_remaining > 0 || again_delay > 0) begin
      step();
    end
    step();
  endtask

  task automatic wait_quiet();
    int limit = cycle + key_count + 2000;
    quiet = 1'b1;
    while (tags_busy > 0 || check_next < check_end) begin
      if (cycle > limit) begin
        fatal($sformatf("%0d lookups still unanswered", tags_busy));
      end
      step();
    end
    quiet = 1'b0;
  endtask

  task automatic run_command(logic [1:0] op, int index, int action, int status, int stash);
    if (op == OP_INSERT) begin
      if ((status == ST_INSERTED || status == ST_STASHED || status == ST_FULL) == now_present(index) ||
          (status == ST_UPDATED) != now_present(index)) begin
        fatal($sformatf("case file expects %s for key %0d, which is %s", status_name(status), index,
                        state_text(index)));
      end
    end else if ((status == ST_DELETED) != now_present(index)) begin
      fatal($sformatf("case file expects %s for key %0d, which is %s", status_name(status), index,
                      state_text(index)));
    end
    command_op = op;
    command_key = index;
    command_action = ACTION_BITS'(action);
    command_status = status;
    command_stash = stash;
    command_pending = 1'b1;
    while (command_pending || command_active) begin
      step();
    end
  endtask

  task automatic run_abort(int index, int action, int status, int stash, int after, int length);
    command_op = OP_INSERT;
    command_key = index;
    command_action = ACTION_BITS'(action);
    command_status = status;
    command_stash = stash;
    command_pending = 1'b1;
    while (command_pending) begin
      step();
    end
    while (command_active && cycle < command_start + after) begin
      step();
    end
    reset_remaining = length;
    wait_ready();
  endtask

  // SCRIPT

  task automatic run_script();
    int saved_density;
    for (int number = 0; number < step_count && !finished; number++) begin
      case (step_kind[number])
        DO_TRAFFIC: begin
          density = step_arg[number][0];
          hot_share = step_arg[number][1];
        end
        DO_HOT: begin
          hot_first = step_arg[number][0];
          hot_count = step_arg[number][1];
        end
        DO_HOT_MORE: hot_count += step_arg[number][1];
        DO_INSERT: run_command(OP_INSERT, step_arg[number][0], step_arg[number][1], step_arg[number][2],
                               step_arg[number][3]);
        DO_DELETE: run_command(OP_DELETE, step_arg[number][0], 0, step_arg[number][2], step_arg[number][3]);
        DO_CHECK: begin
          check_next = 0;
          check_end = key_count;
          wait_quiet();
        end
        DO_WAIT: begin
          saved_density = density;
          if (step_arg[number][1] >= 0) begin
            density = step_arg[number][1];
          end
          wait_cycles(step_arg[number][0]);
          density = saved_density;
          expected_stash = step_arg[number][2];
        end
        DO_RESET: begin
          reset_remaining = step_arg[number][0];
          again_delay = step_arg[number][1];
          wait_ready();
        end
        DO_ABORT: run_abort(step_arg[number][0], step_arg[number][1], step_arg[number][2], step_arg[number][3],
                            step_arg[number][4], step_arg[number][5]);
        DO_MEASURE_START: begin
          measuring = 1'b1;
          measure_start_edge = cycle + 1;
          measure_lookups = 0;
          measure_start_time = $realtime;
        end
        DO_MEASURE_STOP: begin
          int span = cycle + 1 - measure_start_edge;
          int rate = (span > 0) ? int'((longint'(measure_lookups) * 1000) / span) : 0;
          measuring = 1'b0;
          $display("FIGURE lookups_per_kcycle %0d", rate);
          $display("FIGURE workload_start_ns %0d", int'(measure_start_time));
          $display("FIGURE workload_end_ns %0d", int'($realtime));
          if (rate < step_arg[number][0]) begin
            error($sformatf("%0d lookups per 1000 cycles over %0d cycles, need %0d", rate, span,
                            step_arg[number][0]));
          end
        end
        DO_GRANTS: spurious_grants = step_arg[number][0];
        DO_REACT: begin
          view_delay = step_arg[number][0];
          command_gap = step_arg[number][1];
        end
        DO_NEED_REPROBES: need_reprobes = 1'b1;
        DO_STARVE: begin
          starve = step_arg[number][0] != 0;
          reprobe_holdoff = cycle + 1;
          engine_holdoff = cycle + 1;
          watch_phase = 0;
        end
        DO_WATCH: begin
          watch_first = step_arg[number][0];
          watch_second = step_arg[number][1];
          watch_where = step_arg[number][2];
          watch_phase = 0;
        end
        DO_LATE: begin
          late_grants = step_arg[number][0];
          late_idle = 0;
          late_next = 1'b0;
        end
        DO_PAIR: pair = step_arg[number][0] != 0;
        DO_BLOCKED: stash_blocked = 1'b1;
        default: ;
      endcase
    end
  endtask

  // MAIN

  initial begin
    int seed = 1;
    string path;
    string folder = "tests/cases";

    if ($value$plusargs("period_ns=%f", period_ns)) begin
      if (period_ns <= 0.0) begin
        period_ns = 0.8;
      end
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", folder));
    trace_from = 0;
    trace_to = -1;
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));

    // every variable that gate-level runs might start at random
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
    for (int index = 0; index < test_name.len(); index++) begin
      random_state = (random_state << 5) ^ (random_state >> 3) ^ 64'(test_name.getc(index));
    end
    if (random_state == 0) begin
      random_state = 1;
    end
    cycle = 0;
    errors = 0;
    key_count = 0;
    step_count = 0;
    hot_stored = 0;
    case_shard = 0;
    case_stash = 0;
    next_tag = 0;
    tags_busy = 0;
    deferred_waiting = 0;
    last_reprobe_answer = -100;
    tokens = 0;
    token_phase = 0;
    holdoff_until = 0;
    prefer_command = 1'b0;
    view_delay = 3;
    command_gap = 5;
    spurious_grants = 0;
    density = 0;
    hot_share = 0;
    hot_first = 0;
    hot_count = 0;
    check_next = 0;
    check_end = 0;
    first_access = 1'b0;
    quiet = 1'b0;
    command_pending = 1'b0;
    command_active = 1'b0;
    command_start = 0;
    last_done = -100;
    expected_stash = 0;
    stash_blocked = 1'b0;
    reset_remaining = 0;
    again_delay = 0;
    in_reset = 1'b0;
    clearing = 1'b0;
    ready = 1'b0;
    reset_edge = 0;
    release_edge = 0;
    clear_done_edge = 0;
    checks_on = 1'b0;
    lookups_sent = 0;
    lookups_answered = 0;
    deferrals = 0;
    reprobe_answers = 0;
    commands_done = 0;
    resets_done = 0;
    measuring = 1'b0;
    measure_lookups = 0;
    need_reprobes = 1'b0;
    finished = 1'b0;
    starve = 1'b0;
    reprobe_holdoff = 0;
    engine_holdoff = 0;
    engine_grant_last = -100;
    watch_first = -1;
    watch_second = -1;
    watch_where = WHERE_NONE;
    watch_phase = 0;
    late_grants = 0;
    late_idle = 0;
    late_next = 1'b0;
    pair = 1'b0;
    pair_next = 1'b0;
    windows_judged = 0;
    for (int tag = 0; tag < TAGS; tag++) begin
      tag_busy[tag] = 1'b0;
      tag_deferred[tag] = 1'b0;
    end
    for (int edge_index = 0; edge_index < 64; edge_index++) begin
      slot_kind[edge_index] = SLOT_NONE;
      slot_reset[edge_index] = 1'b0;
      slot_outcome[edge_index] = OUTCOME_PENDING;
      slot_judge[edge_index] = WHERE_NONE;
      seen_reprobe[edge_index] = 1'b0;
      seen_slot_req[edge_index] = 1'b0;
    end

    path = {folder, "/shard_", test_name, ".txt"};
    read_case(path);
    forget_all();
    $display("flc_shard_tb %s: %0d keys of shard %0d, %0d steps, stash depth %0d assumed", test_name,
             key_count, case_shard, step_count, case_stash);

    // first reset, from whatever state the flops and memories start in
    rst_n = 1'b0;
    slot_reset[1] = 1'b1;
    reset_remaining = 3;
    wait_ready();

    run_script();
    wait_quiet();
    while (command_active) begin
      step();
    end
    wait_cycles(8);

    if (need_reprobes && reprobe_answers == 0) begin
      error("no lookup went through the re-probe queue");
    end
    finish_run();
  end

  // WATCHDOG
  initial begin
    #(1ms);
    $display("ERROR watchdog: simulation time limit");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
