// Insert engine of the shard, the only writer of its table and stash.
module flc_shard_engine
  import flc_pkg::*;
#(
  parameter int STASH_DEPTH = 8
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  input  logic                            command_valid,     // S0 holds an INSERT or DELETE
  input  logic                            command_delete,
  input  logic [KEY_BITS-1:0]             command_key,
  input  logic [ACTION_BITS-1:0]          command_action,
  input  logic [BUCKET_BITS-1:0]          command_bucket0,
  input  logic [BUCKET_BITS-1:0]          command_bucket1,
  output logic                            probe_use,         // the command slot's probe feeds the engine
  output logic [KEY_BITS-1:0]             probe_key,

  output logic                            request,
  output logic                            request_write,
  output logic                            request_probe,
  output logic                            request_stash,
  output logic [1:0][2:0]                 access,            // per way: key slot 0, key slot 1, action word
  output logic [1:0][2:0]                 write,
  output logic [1:0][BUCKET_BITS-1:0]     address,
  output logic [KEY_BITS-1:0]             write_key,
  output logic [WORD_BITS-1:0]            write_word,
  input  logic                            go,

  input  logic [1:0][1:0][KEY_BITS-1:0]   read_key,
  input  logic [1:0][WORD_BITS-1:0]       read_word,
  input  logic                            probe_done,
  input  logic [1:0][1:0]                 probe_hit,
  input  logic [STASH_DEPTH-1:0]          probe_stash,

  input  logic [STASH_DEPTH-1:0]          stash_valid,
  input  logic [KEY_BITS-1:0]             stash_key,
  input  logic [ACTION_BITS-1:0]          stash_action,
  output logic [STASH_DEPTH-1:0]          stash_select,
  output logic [STASH_DEPTH-1:0]          stash_load,
  output logic [STASH_DEPTH-1:0]          stash_update,
  output logic [STASH_DEPTH-1:0]          stash_clear,
  output logic [ACTION_BITS-1:0]          stash_write_action,

  output logic                            eng_busy,
  output logic                            eng_done,
  output logic [3:0]                      eng_status,
  output logic                            eng_slot_req
);

  localparam int PATH_DEPTH = MAX_KICKOUTS;
  localparam logic [4:0] PATH_FULL = 5'(MAX_KICKOUTS);

  typedef enum logic [4:0] {
    START,
    CLEAR,
    IDLE,
    DRAIN_LOAD,
    DRAIN_HASH,
    PROBE,
    PROBE_WAIT,
    DECIDE,
    WALK_READ,
    WALK_WAIT,
    WALK_DATA,
    WALK_HASH,
    MOVE_SETUP,
    MOVE_READ,
    MOVE_WAIT,
    MOVE_DATA,
    MOVE_WRITE,
    FINAL_READ,
    FINAL_WAIT,
    FINAL_DATA,
    FINAL_WRITE,
    STASH_WRITE,
    DRAIN_CLEAR
  } state_t;

  state_t                                 state;

  // COMMAND REGISTER
  logic                                   command_pending;
  logic                                   pending_delete;
  logic [KEY_BITS-1:0]                    pending_key;
  logic [ACTION_BITS-1:0]                 pending_action;
  logic [BUCKET_BITS-1:0]                 pending_bucket0;
  logic [BUCKET_BITS-1:0]                 pending_bucket1;
  logic                                   command_clock;

  // JOB STATE
  logic                                   drain_job;         // re-inserting a stash entry, no command
  logic [1:0][1:0]                        probe_hit_q;
  logic [1:0][1:0]                        probe_free_q;
  logic [STASH_DEPTH-1:0]                 probe_stash_q;
  logic                                   final_valid;
  logic                                   final_key;         // the final write also writes the key
  logic [3:0]                             status;
  logic [STASH_DEPTH-1:0]                 tried;             // drain failed, wait for a freed slot

  // CUCKOO PATH
  logic [BUCKET_BITS-1:0]                 path_bucket [PATH_DEPTH];
  logic                                   path_slot [PATH_DEPTH];
  logic [PATH_DEPTH-1:0]                  path_used;
  logic [PATH_DEPTH-1:0]                  path_record;
  logic [PATH_DEPTH-1:0]                  path_clock;
  logic [4:0]                             walk_count;        // path entries recorded, also the kickout index
  logic [3:0]                             move_index;
  logic                                   source_slot;
  logic                                   target_way;
  logic                                   target_slot;
  logic                                   target_stash;
  logic [BUCKET_BITS-1:0]                 target_bucket;
  logic [1:0]                             on_path;
  logic [1:0]                             on_path_next;

  // WRITE DATA
  logic [ACTION_BITS-1:0]                 write_action;
  logic                                   key_load;
  logic [KEY_BITS-1:0]                    key_next;
  logic                                   word_load;
  logic                                   word_clock;
  logic [WORD_BITS-1:0]                   word_next;

  // DECISION TERMS
  logic                                   hit_any;
  logic                                   free_any;
  logic                                   stash_hit;
  logic [1:0][1:0]                        pick;
  logic                                   pick_way;
  logic                                   pick_slot;
  logic [STASH_DEPTH-1:0]                 stash_free;
  logic [STASH_DEPTH-1:0]                 stash_free_first;
  logic [STASH_DEPTH-1:0]                 drain_ready;
  logic [STASH_DEPTH-1:0]                 drain_first;
  logic                                   walk_way;
  logic [WORD_BITS-1:0]                   walk_word;
  logic                                   bucket_free;
  logic                                   free_slot;
  logic                                   victim_found;
  logic                                   preferred_slot;
  logic                                   victim_slot;
  logic                                   walk_end;
  logic                                   clear_last;
  logic                                   finish;
  logic [3:0]                             finish_status;
  logic [1:0]                             wait_count;

  // VICTIM AND WORD DATA
  logic                                   move_data;
  logic                                   victim_way;
  logic                                   victim_pick;
  logic [KEY_BITS-1:0]                    victim_key;
  logic [WORD_BITS-1:0]                   victim_word;
  logic [ACTION_BITS-1:0]                 victim_action;
  logic [WORD_BITS-1:0]                   base_word;
  logic                                   new_valid;
  logic [ACTION_BITS-1:0]                 new_action;
  logic [KEY_BITS-1:0]                    entry_key;
  logic [ACTION_BITS-1:0]                 entry_action;
  logic [BUCKET_BITS-1:0]                 hash_bucket0;
  logic [BUCKET_BITS-1:0]                 hash_bucket1;

  assign probe_key = pending_key;
  assign probe_use = (state == IDLE);

  // COMMAND REGISTER
  flc_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (command_valid),
    .test_enable (scan_en),
    .gated_clk   (command_clock)
  );

  always_ff @(posedge command_clock) begin
    pending_delete <= command_delete;
    pending_action <= command_action;
    pending_bucket0 <= command_bucket0;
    pending_bucket1 <= command_bucket1;
  end

  // The key takes two more gates of 64 flops each, to keep every branch of the tree short.
  for (genvar s = 0; s < KEY_BITS / 64; s++) begin : g_command_key
    logic        slice_clock;
    logic [63:0] slice_q;

    flc_clock_gate u_gate (
      .clk         (clk),
      .enable      (command_valid),
      .test_enable (scan_en),
      .gated_clk   (slice_clock)
    );

    always_ff @(posedge slice_clock) begin
      slice_q <= command_key[s * 64 +: 64];
    end

    assign pending_key[s * 64 +: 64] = slice_q;
  end

  // PROBE RESULT
  always_ff @(posedge clk) begin
    if (probe_done) begin
      probe_hit_q <= probe_hit;
      probe_stash_q <= probe_stash;
      probe_free_q[0][0] <= ~read_word[0][WORD_VALID0];
      probe_free_q[0][1] <= ~read_word[0][WORD_VALID1];
      probe_free_q[1][0] <= ~read_word[1][WORD_VALID0];
      probe_free_q[1][1] <= ~read_word[1][WORD_VALID1];
    end
  end

  // A drain probes with the pending command's key, so its hits mean nothing.
  always_comb begin
    hit_any = |probe_hit_q;
    free_any = |probe_free_q;
    stash_hit = |probe_stash_q;
    pick = (hit_any & ~drain_job) ? probe_hit_q : probe_free_q;
    pick_way = ~(pick[0][0] | pick[0][1]);
    pick_slot = pick_way ? ~pick[1][0] : ~pick[0][0];
  end

  // STASH ENTRY CHOICE
  assign stash_free = ~stash_valid;
  assign stash_free_first = stash_free & (~stash_free + 1'b1);
  assign drain_ready = stash_valid & ~tried;
  assign drain_first = drain_ready & (~drain_ready + 1'b1);

  // WALK STEP
  // Bit 0 of the kickout index is the way, so bit 1 picks the preferred slot. Either slot of a
  // bucket can then be a victim without the path rule forcing it.
  always_comb begin
    walk_way = walk_count[0];
    walk_word = walk_way ? read_word[1] : read_word[0];
    bucket_free = ~walk_word[WORD_VALID0] | ~walk_word[WORD_VALID1];
    free_slot = walk_word[WORD_VALID0];
    preferred_slot = walk_count[1];
    victim_found = ~on_path[0] | ~on_path[1];
    victim_slot = on_path[preferred_slot] ? ~preferred_slot : preferred_slot;
    walk_end = (walk_count == PATH_FULL) | ~victim_found;
  end

  // The path entry of kickout j lies in way j mod 2, so it is compared with that way's address.
  always_comb begin
    on_path_next = '0;
    for (int j = 0; j < PATH_DEPTH; j++) begin
      if (path_used[j] && (1'(j % 2) == walk_count[0]) && (path_bucket[j] == address[j % 2])) begin
        on_path_next[path_slot[j]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    on_path <= on_path_next;
  end

  // PATH ENTRIES
  for (genvar j = 0; j < PATH_DEPTH; j++) begin : g_path
    logic [BUCKET_BITS-1:0] bucket_q;
    logic                   slot_q;

    assign path_record[j] = (state == WALK_DATA) & ~bucket_free & ~walk_end & (walk_count == 5'(j));

    flc_clock_gate u_gate (
      .clk         (clk),
      .enable      (path_record[j]),
      .test_enable (scan_en),
      .gated_clk   (path_clock[j])
    );

    always_ff @(posedge path_clock[j]) begin
      bucket_q <= address[j % 2];
      slot_q <= victim_slot;
    end

    assign path_bucket[j] = bucket_q;
    assign path_slot[j] = slot_q;
  end

  // VICTIM AND WORD DATA
  always_comb begin
    move_data = (state == MOVE_DATA);
    victim_way = move_data ? move_index[0] : walk_way;
    victim_pick = move_data ? source_slot : victim_slot;
    case ({victim_way, victim_pick})
      2'b00: victim_key = read_key[0][0];
      2'b01: victim_key = read_key[0][1];
      2'b10: victim_key = read_key[1][0];
      default: victim_key = read_key[1][1];
    endcase
    victim_word = move_index[0] ? read_word[1] : read_word[0];
    victim_action = source_slot ? victim_word[WORD_ACTION1 +: ACTION_BITS] : victim_word[WORD_ACTION0 +: ACTION_BITS];
    entry_key = drain_job ? stash_key : pending_key;
    entry_action = drain_job ? stash_action : pending_action;
  end

  always_comb begin
    base_word = target_way ? read_word[1] : read_word[0];
    new_valid = move_data | final_valid;
    new_action = move_data ? victim_action : write_action;
    word_next = base_word;
    word_next[WORD_VERSION +: VERSION_BITS] = base_word[WORD_VERSION +: VERSION_BITS] + 1'b1;
    if (target_slot) begin
      word_next[WORD_VALID1] = new_valid;
      word_next[WORD_ACTION1 +: ACTION_BITS] = new_action;
    end else begin
      word_next[WORD_VALID0] = new_valid;
      word_next[WORD_ACTION0 +: ACTION_BITS] = new_action;
    end
    if (state == START) begin
      word_next = '0;
    end
  end

  // WRITE KEY AND WORD
  assign key_load = (state == DRAIN_LOAD) | (state == DECIDE) | (state == MOVE_DATA)
                  | ((state == WALK_DATA) & ~bucket_free & ~walk_end)
                  | ((state == MOVE_WRITE) & go & (move_index == '0));
  assign key_next = ((state == WALK_DATA) | move_data) ? victim_key : entry_key;

  for (genvar s = 0; s < KEY_BITS / 64; s++) begin : g_write_key
    logic        slice_clock;
    logic [63:0] slice_q;

    flc_clock_gate u_key_gate (
      .clk         (clk),
      .enable      (key_load),
      .test_enable (scan_en),
      .gated_clk   (slice_clock)
    );

    always_ff @(posedge slice_clock) begin
      slice_q <= key_next[s * 64 +: 64];
    end

    assign write_key[s * 64 +: 64] = slice_q;
  end

  assign word_load = (state == START) | (state == FINAL_DATA) | (move_data & ~target_stash);

  flc_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_load),
    .test_enable (scan_en),
    .gated_clk   (word_clock)
  );

  always_ff @(posedge word_clock) begin
    write_word <= word_next;
  end

  always_ff @(posedge clk) begin
    if ((state == DRAIN_LOAD) | (state == DECIDE) | ((state == MOVE_WRITE) & go & (move_index == '0))) begin
      write_action <= entry_action;
    end else if (move_data & target_stash) begin
      write_action <= victim_action;
    end
  end

  assign stash_write_action = write_action;

  flc_bucket_hash u_hash (
    .key     (write_key),
    .bucket0 (hash_bucket0),
    .bucket1 (hash_bucket1)
  );

  // STEP REQUESTS
  assign request = (state == CLEAR) | (state == PROBE) | (state == WALK_READ) | (state == MOVE_READ)
                 | (state == MOVE_WRITE) | (state == FINAL_READ) | (state == FINAL_WRITE)
                 | (state == STASH_WRITE) | (state == DRAIN_CLEAR);
  assign request_write = (state == CLEAR) | (state == MOVE_WRITE) | (state == FINAL_WRITE)
                       | (state == STASH_WRITE) | (state == DRAIN_CLEAR);
  assign request_probe = (state == PROBE);
  assign request_stash = ((state == MOVE_WRITE) & target_stash) | (state == STASH_WRITE) | (state == DRAIN_CLEAR);

  // A move reads the victim's slot and word in its own way and the destination word in the other.
  for (genvar w = 0; w < 2; w++) begin : g_request
    logic source_way;
    logic destination_way;
    logic table_write;

    assign source_way = (move_index[0] == 1'(w));
    assign destination_way = (target_way == 1'(w));
    assign table_write = destination_way & (((state == MOVE_WRITE) & ~target_stash) | (state == FINAL_WRITE));

    assign access[w][2] = (state == CLEAR) | (state == PROBE)
                        | ((state == WALK_READ) & (walk_way == 1'(w)))
                        | ((state == MOVE_READ) & (source_way | ~target_stash))
                        | ((state == FINAL_READ) & destination_way)
                        | table_write;
    assign write[w][2] = (state == CLEAR) | table_write;

    for (genvar s = 0; s < 2; s++) begin : g_slot
      logic key_write;

      assign key_write = destination_way & (target_slot == 1'(s))
                       & (((state == MOVE_WRITE) & ~target_stash) | ((state == FINAL_WRITE) & final_key));
      assign access[w][s] = (state == PROBE)
                          | ((state == WALK_READ) & (walk_way == 1'(w)))
                          | ((state == MOVE_READ) & source_way & (source_slot == 1'(s)))
                          | key_write;
      assign write[w][s] = key_write;
    end
  end

  assign stash_load = stash_select & {STASH_DEPTH{go & (state == MOVE_WRITE) & target_stash}};
  assign stash_update = stash_select & {STASH_DEPTH{go & (state == STASH_WRITE) & ~pending_delete}};
  assign stash_clear = stash_select & {STASH_DEPTH{go & (((state == STASH_WRITE) & pending_delete) | (state == DRAIN_CLEAR))}};

  // COMPLETION
  assign clear_last = (state == CLEAR) & go & (address[0] == '1);

  always_comb begin
    finish = 1'b0;
    finish_status = status;
    case (state)
      DECIDE: begin
        if (~drain_job & pending_delete & ~hit_any & ~stash_hit) begin
          finish = 1'b1;
          finish_status = ST_NOT_FOUND;
        end
      end
      WALK_DATA: begin
        if (~drain_job & ~bucket_free & walk_end & ~|stash_free) begin
          finish = 1'b1;
          finish_status = ST_FULL;
        end
      end
      FINAL_WRITE: begin
        finish = go & ~drain_job;
      end
      STASH_WRITE: begin
        finish = go;
      end
      default: begin
      end
    endcase
  end

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= START;
      command_pending <= 1'b0;
      drain_job <= 1'b0;
      tried <= '0;
      path_used <= '0;
      walk_count <= '0;
      move_index <= '0;
      stash_select <= '0;
      status <= ST_INSERTED;
      final_valid <= 1'b0;
      final_key <= 1'b0;
      target_way <= 1'b0;
      target_slot <= 1'b0;
      target_stash <= 1'b0;
      target_bucket <= '0;
      source_slot <= 1'b0;
      address <= '0;
    end else begin
      if (command_valid) begin
        command_pending <= 1'b1;
      end
      if (finish) begin
        command_pending <= 1'b0;
      end

      case (state)
        START: begin
          address <= '0;
          state <= CLEAR;
        end

        CLEAR: begin
          if (go) begin
            address[0] <= address[0] + 1'b1;
            address[1] <= address[1] + 1'b1;
          end
          if (clear_last) begin
            state <= IDLE;
          end
        end

        // A command found with the engine idle uses its own slot's probe. One that arrives
        // during a drain waits, and the engine probes again once the drain is over.
        IDLE: begin
          if (command_valid) begin
            drain_job <= 1'b0;
            address[0] <= command_bucket0;
            address[1] <= command_bucket1;
            state <= PROBE_WAIT;
          end else if (command_pending) begin
            drain_job <= 1'b0;
            address[0] <= pending_bucket0;
            address[1] <= pending_bucket1;
            state <= PROBE;
          end else if (|drain_ready) begin
            drain_job <= 1'b1;
            stash_select <= drain_first;
            state <= DRAIN_LOAD;
          end
        end

        DRAIN_LOAD: begin
          state <= DRAIN_HASH;
        end

        DRAIN_HASH: begin
          address[0] <= hash_bucket0;
          address[1] <= hash_bucket1;
          state <= PROBE;
        end

        PROBE: begin
          if (go) begin
            state <= PROBE_WAIT;
          end
        end

        PROBE_WAIT: begin
          if (probe_done) begin
            state <= DECIDE;
          end
        end

        // Found key first, then a free slot, then the walk
        DECIDE: begin
          target_way <= pick_way;
          target_slot <= pick_slot;
          target_stash <= 1'b0;
          final_valid <= 1'b1;
          final_key <= 1'b1;
          status <= ST_INSERTED;
          path_used <= '0;
          walk_count <= '0;
          if (drain_job) begin
            if (free_any) begin
              state <= FINAL_READ;
            end else begin
              state <= WALK_READ;
            end
          end else if (pending_delete) begin
            final_valid <= 1'b0;
            final_key <= 1'b0;
            status <= ST_DELETED;
            if (hit_any) begin
              state <= FINAL_READ;
            end else if (stash_hit) begin
              stash_select <= probe_stash_q;
              state <= STASH_WRITE;
            end else begin
              state <= IDLE;
            end
          end else if (hit_any) begin
            final_key <= 1'b0;
            status <= ST_UPDATED;
            state <= FINAL_READ;
          end else if (stash_hit) begin
            status <= ST_UPDATED;
            stash_select <= probe_stash_q;
            state <= STASH_WRITE;
          end else begin
            if (free_any) begin
              state <= FINAL_READ;
            end else begin
              state <= WALK_READ;
            end
          end
        end

        WALK_READ: begin
          if (go) begin
            state <= WALK_WAIT;
          end
        end

        WALK_WAIT: begin
          state <= WALK_DATA;
        end

        // A free slot ends the walk. Otherwise the victim is recorded and hashed next cycle.
        WALK_DATA: begin
          if (bucket_free) begin
            target_way <= walk_way;
            target_slot <= free_slot;
            target_bucket <= walk_way ? address[1] : address[0];
            target_stash <= 1'b0;
            move_index <= 4'(walk_count - 1'b1);
            if (walk_count == '0) begin
              state <= FINAL_READ;
            end else begin
              state <= MOVE_SETUP;
            end
          end else if (walk_end) begin
            if (drain_job) begin
              tried <= tried | stash_select;
              drain_job <= 1'b0;
              state <= IDLE;
            end else if (|stash_free) begin
              target_stash <= 1'b1;
              stash_select <= stash_free_first;
              status <= ST_STASHED;
              move_index <= 4'(walk_count - 1'b1);
              state <= MOVE_SETUP;
            end else begin
              state <= IDLE;
            end
          end else begin
            path_used[walk_count[3:0]] <= 1'b1;
            walk_count <= walk_count + 1'b1;
            state <= WALK_HASH;
          end
        end

        WALK_HASH: begin
          if (walk_way) begin
            address[1] <= hash_bucket1;
          end else begin
            address[0] <= hash_bucket0;
          end
          state <= WALK_READ;
        end

        MOVE_SETUP: begin
          source_slot <= path_slot[move_index];
          if (move_index[0]) begin
            address[0] <= target_bucket;
            address[1] <= path_bucket[move_index];
          end else begin
            address[0] <= path_bucket[move_index];
            address[1] <= target_bucket;
          end
          state <= MOVE_READ;
        end

        MOVE_READ: begin
          if (go) begin
            state <= MOVE_WAIT;
          end
        end

        MOVE_WAIT: begin
          state <= MOVE_DATA;
        end

        MOVE_DATA: begin
          state <= MOVE_WRITE;
        end

        // The victim's old place becomes the next destination.
        MOVE_WRITE: begin
          if (go) begin
            target_way <= move_index[0];
            target_slot <= source_slot;
            target_bucket <= move_index[0] ? address[1] : address[0];
            target_stash <= 1'b0;
            move_index <= move_index - 1'b1;
            if (move_index == '0) begin
              state <= FINAL_READ;
            end else begin
              state <= MOVE_SETUP;
            end
          end
        end

        FINAL_READ: begin
          if (go) begin
            state <= FINAL_WAIT;
          end
        end

        FINAL_WAIT: begin
          state <= FINAL_DATA;
        end

        FINAL_DATA: begin
          state <= FINAL_WRITE;
        end

        FINAL_WRITE: begin
          if (go) begin
            if (drain_job) begin
              state <= DRAIN_CLEAR;
            end else begin
              state <= IDLE;
            end
          end
        end

        STASH_WRITE: begin
          if (go) begin
            state <= IDLE;
          end
        end

        DRAIN_CLEAR: begin
          if (go) begin
            drain_job <= 1'b0;
            state <= IDLE;
          end
        end
      endcase

      // A freed table slot gives every stash entry another drain. A freed stash entry starts clean.
      if (finish & (finish_status == ST_DELETED) & (state == FINAL_WRITE)) begin
        tried <= '0;
      end
      if ((stash_clear | stash_load) != '0) begin
        tried <= tried & ~stash_select;
      end
    end
  end

  // PORT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eng_busy <= 1'b1;
      eng_done <= 1'b0;
      eng_status <= '0;
      eng_slot_req <= 1'b0;
      wait_count <= '0;
    end else begin
      eng_busy <= (state == START) | ((state == CLEAR) & ~clear_last) | command_valid | (command_pending & ~finish);
      eng_done <= finish;
      if (finish) begin
        eng_status <= finish_status;
      end

      if (request & ~go) begin
        wait_count <= (wait_count == 2'd3) ? wait_count : wait_count + 1'b1;
      end else begin
        wait_count <= '0;
      end
      eng_slot_req <= request & ~go & (wait_count == 2'd3);
    end
  end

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
      assert (!command_valid || (!command_pending && state != START && state != CLEAR));
      assert (!probe_done || state == PROBE_WAIT);
      assert ((stash_select & (stash_select - 1'b1)) == '0);
    end
  end

endmodule
