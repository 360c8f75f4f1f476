`timescale 1ns / 1ps

module flc_tb;

  import flc_pkg::*;
  import flc_tb_pkg::*;

  localparam int BUFFER_ENTRIES = 32;
  localparam int INPUT_ENTRIES = 2;        // key input register ahead of the issue stage
  localparam int CLEAR_CYCLES = 256;       // one bucket a cycle after rst_n
  // rst_n reaches the logic through a two-flop synchronizer. A transfer at the first two edges that sample
  // it low is taken before the reset acts and is discarded upstream, and from the third edge on the
  // logic behind the ports is in reset.
  localparam int RESET_LAG = 3;            // lookup ports may still transfer at clk edges 1 to 3 of rst_n low
  localparam int FABRIC_RESET_LAG = 2;     // the slave is in reset from hclk edge 3 of hresetn low
  localparam int RELEASE_EDGES = 11;       // a held CMD_GO or CMD_INFO read ends by this hclk edge after hresetn rises
  localparam int WC_LIMIT = 20;            // the classifier answers within this many cycles
  localparam int LATENCY_LIMIT = 13;
  localparam int PIPELINE_LATENCY = 11;    // key transfer to res_valid, for a key taken at the next edge
  localparam int ISSUE_WAIT = 2;           // reserved slots a key may wait in the input register
  localparam int WC_READY_EDGES = 4;       // wc_ready rises this many edges after the issue
  localparam int WC_WAITING = 6;           // a wildcard result taken this soon after the issue waits for the exact one
  localparam real LOOKUP_FLOOR = 952.0;
  localparam int TOKEN_SLOTS = 24;         // slots per token of the issue stage
  localparam int TOKEN_SPAN = 8;           // tokens from the floor of -4 to the ceiling of 4

  // CLOCKS AND RESETS
  real clk_period = 0.8;
  real hclk_phase = 0.37;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  longint cycle = 0;
  longint hcycle = 0;
  int core_reset_cycles = 12;              // clk edges for which rst_n is still to be driven low
  int fabric_reset_cycles = 5;
  longint watchdog_cycles = 40000;

  // DUT PORTS
  logic key_valid = 1'b0;
  logic key_ready;
  logic [127:0] key_data = '0;
  logic wc_valid = 1'b0;
  logic wc_ready;
  logic wc_hit = 1'b0;
  logic [23:0] wc_action = '0;
  logic res_valid;
  logic res_ready = 1'b0;
  logic [23:0] res_action;
  logic [1:0] res_src;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = TRANS_IDLE;
  logic hwrite = 1'b0;
  logic [2:0] hsize = SIZE_WORD;
  logic [2:0] hburst = BURST_SINGLE;
  logic [3:0] hprot = 4'b0011;
  logic hmastlock = 1'b0;
  logic [31:0] hwdata = '0;
  logic hready;
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;
  logic [11:0] scan_out;

  jhelum_flc dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .key_valid  (key_valid),
    .key_ready  (key_ready),
    .key_data   (key_data),
    .wc_valid   (wc_valid),
    .wc_ready   (wc_ready),
    .wc_hit     (wc_hit),
    .wc_action  (wc_action),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_action (res_action),
    .res_src    (res_src),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hburst     (hburst),
    .hprot      (hprot),
    .hmastlock  (hmastlock),
    .hwdata     (hwdata),
    .hready     (hready),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (12'd0),
    .scan_out   (scan_out)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    int seed_value;
    if ($value$plusargs("seed=%d", seed_value)) hclk_phase = 0.37 + 0.11 * (seed_value % 7);
    #(hclk_phase);
    forever #1.0 hclk = ~hclk;
  end

  // RANDOM STREAMS
  // Own generators, so that a run repeats on RTL and netlists whatever $urandom does.
  localparam int STREAM_KEY = 0;
  localparam int STREAM_WC = 1;
  localparam int STREAM_SINK = 2;
  localparam int STREAM_SOFT = 3;
  logic [63:0] rng_state [4] = '{64'h243F_6A88_85A3_08D3, 64'h1319_8A2E_0370_7344,
                                 64'hA409_3822_299F_31D0, 64'h082E_FA98_EC4E_6C89};

  function automatic logic [31:0] random_word(int stream);
    return next_word(rng_state[stream]);
  endfunction

  function automatic int random_range(int stream, int low, int high);
    if (high <= low) return low;
    return low + int'(random_word(stream) % 32'(high - low + 1));
  endfunction

  function automatic logic chance(int stream, int percent);
    return random_range(stream, 0, 99) < percent;
  endfunction

  function automatic logic [127:0] random_key(int stream);
    return {random_word(stream), random_word(stream), random_word(stream), random_word(stream)};
  endfunction

  function automatic logic [127:0] random_key_in_shard(int stream, int shard);
    logic [127:0] key;
    do key = random_key(stream); while (shard_of(key) != shard);
    return key;
  endfunction

  // FAILURES AND VERDICT
  int errors = 0;
  logic stop_requested = 1'b0;         // ends the run at the next clk edge
  logic run_started = 1'b0;
  logic run_finished = 1'b0;
  string test_name = "";

  function automatic void fail(string text);
    report_failure(errors, cycle, text);
  endfunction

  function automatic void note(string text);
    report_note(cycle, text);
  endfunction

  // LOOKUP SIDE STATE
  packet_t packets[$];                 // keys accepted, results outstanding, in packet order
  int wc_index = 0;                    // packets whose wildcard result has been taken
  longint accepted_count = 0;
  longint result_count = 0;
  int max_outstanding = 0;
  int latency_min = 1000;
  int latency_max = 0;
  int late_results = 0;                // results later than the pipeline and the wildcard explain
  int keys_waited = 0;                 // keys seen to wait ISSUE_WAIT slots in the input register
  int keys_waited_timed = 0;           // those of them whose result was held to the latency bound
  longint last_taken = 0;              // edge that took the previous result
  logic clean[logic [127:0]];          // absent keys whose buckets no command of the run writes
  int latency_count[64];
  int keys_in_fabric_reset = 0;
  logic lookup_open = 1'b0;            // key_ready seen high since the last core reset
  logic key_ready_reported = 1'b0;
  logic wc_late_reported = 1'b0;
  logic capacity_reported = 1'b0;

  // TRAFFIC SETTINGS
  logic traffic_on = 1'b0;
  logic powered = 1'b0;                // set once the block is out of its power-up reset
  int key_pct = 100;                   // chance of a key in a free cycle
  int key_gap = 0;                     // idle cycles after each key
  int gap_left = 0;
  int wc_delay_min = 2;
  int wc_delay_max = 10;
  int wc_hit_pct = 50;
  int wc_stall_pct = 0;
  int ready_mode = 0;                  // 0 always ready, 1 random, 2 long stretches low, 3 held low
  int ready_pct = 100;
  int stretch_left = 0;
  int hot_pct = 0;
  int fresh_pct = 0;                   // chance of a key that was never stored
  int burst_length = 0;                // mean run of hot keys between two pool keys, each followed by an idle cycle
  int burst_limit = 0;
  int burst_count = 0;
  logic gap_after = 1'b0;
  logic [127:0] pool[$];
  logic [127:0] hot_pool[$];
  logic [127:0] script[$];             // keys sent in this order ahead of the pools
  int stall_gap = 0;                   // keys from a stall to a pool key with two stale keys ahead (0 is off)
  int keys_since_stall = 0;
  logic [127:0] stale_pool[$];

  // RESET TRACKING
  int core_low = 0;                    // consecutive clk edges that sampled rst_n low
  longint core_fall = -100000;         // first clk edge that sampled rst_n low
  longint core_release = -100000;      // first clk edge that sampled rst_n high again
  logic core_lag = 1'b0;               // transfers taken before the reset acts, discarded upstream
  logic core_quiet = 1'b0;             // the logic behind the lookup ports is in reset or clearing
  int core_resets = 0;
  logic core_window = 1'b0;            // from a core reset until software sees the core ready
  logic reset_port_reported = 1'b0;
  int fabric_low = 0;
  int fabric_resets = 0;

  // COMMAND STATE
  command_t commands[256];
  int shard_order[8][$];               // outstanding sequence numbers of each shard, in issue order
  logic [7:0] next_seq = 0;
  logic [127:0] shadow_key = '0;
  logic [23:0] shadow_action = '0;
  logic shadow_valid = 1'b0;
  int outstanding = 0;
  int statuses_taken = 0;
  int held_statuses = 0;               // real statuses of commands cut by the last core reset
  int aborted_count = 0;
  logic ninth_reported = 1'b0;

  // REFERENCE TABLE
  version_t versions[logic [127:0]][$];
  presence_t presence[logic [127:0]];
  int stash_fills[8];
  int era = 0;

  function automatic void add_version(logic [127:0] key, logic present, logic [23:0] action, longint from);
    version_t value;
    value.present = present;
    value.action = action;
    value.from_cycle = from;
    value.until_cycle = FOREVER;
    if (!versions.exists(key)) begin
      version_t first;
      first.present = 1'b0;
      first.action = '0;
      first.from_cycle = 0;
      first.until_cycle = FOREVER;
      versions[key].push_back(first);
    end
    versions[key].push_back(value);
  endfunction

  function automatic int last_version(logic [127:0] key);
    return versions[key].size() - 1;
  endfunction

  function automatic void close_before(logic [127:0] key, int index, longint at);
    for (int i = 0; i < index; i++)
      if (versions[key][i].until_cycle > at) versions[key][i].until_cycle = at;
  endfunction

  // A key present in every version the lookup may see always hits, and a hit is never probed again.
  // A clean absent key misses without going stale. Either leaves at the pipeline latency.
  function automatic logic settled(logic [127:0] key, longint first, longint last);
    logic present;
    logic absent;
    present = 1'b0;
    absent = 1'b0;
    if (versions.exists(key))
      foreach (versions[key][i])
        if (versions[key][i].from_cycle <= last && versions[key][i].until_cycle >= first) begin
          if (versions[key][i].present) present = 1'b1;
          else absent = 1'b1;
        end
    if (clean.exists(key)) return !present;
    return present && !absent;
  endfunction

  function automatic presence_t presence_of(logic [127:0] key);
    return presence.exists(key) ? presence[key] : ABSENT;
  endfunction

  function automatic string versions_text(logic [127:0] key, longint first, longint last);
    string text = "";
    if (!versions.exists(key)) return "absent";
    for (int i = 0; i < versions[key].size(); i++) begin
      version_t value = versions[key][i];
      if (value.from_cycle <= last && value.until_cycle >= first)
        text = {text, value.present ? $sformatf(" hit %06h", value.action) : " miss"};
    end
    return text;
  endfunction

  // RESULT CHECK
  int version_floor[logic [127:0]];    // oldest version a later packet of the key may still return

  function automatic void take_result(logic [23:0] action, logic [1:0] src);
    packet_t packet;
    logic matched;
    int latency;
    longint due;
    logic timed;
    int first_allowed;
    int oldest;
    if (packets.size() == 0) begin
      fail($sformatf("result %06h source %02b with no key outstanding", action, src));
      return;
    end
    if (wc_index == 0) fail("result returned before its wildcard result was taken");
    packet = packets.pop_front();
    if (wc_index > 0) wc_index--;
    result_count++;

    // counted from the edge that takes the key to the edge that raises res_valid with its result
    latency = int'(result_first - 1 - packet.accepted);
    if (latency < latency_min) latency_min = latency;
    if (latency > latency_max) latency_max = latency;
    latency_count[latency < 63 ? latency : 63]++;
    if (result_first < packet.issue_earliest + PIPELINE_LATENCY)
      fail($sformatf("key %032h (accepted at cycle %0d, taken at cycle %0d or later, %s): result after %0d cycles, earlier than the pipeline",
                     packet.key, packet.accepted, packet.issue_earliest, packet.issue_reason, latency));
    if (result_first > packet.issue_latest + PIPELINE_LATENCY + 4 && latency > int'(packet.wc_taken - packet.accepted) + 4)
      late_results++;

    // results leave in order, so a settled key is due at the pipeline latency from its issue or right behind
    // the previous one
    due = packet.issue_latest + PIPELINE_LATENCY;
    if (last_taken + 1 > due) due = last_taken + 1;
    timed = packet.wc_taken != 0 && packet.wc_taken <= packet.issue_earliest + WC_WAITING
            && settled(packet.key, packet.accepted, cycle);
    if (packet.issue_earliest >= packet.accepted + 1 + ISSUE_WAIT) begin
      keys_waited++;
      if (timed) keys_waited_timed++;
    end
    if (timed && result_first > due)
      fail($sformatf("key %032h (shard %0d, accepted at cycle %0d, taken by cycle %0d): %s %0d cycles late with the wildcard result waiting",
                     packet.key, shard_of(packet.key), packet.accepted, packet.issue_latest,
                     clean.exists(packet.key) ? "clean miss" : "hit", result_first - due));
    last_taken = cycle;

    // A key accepted before a CMD_GO transfer ends sees the table without that command, and once a key has
    // returned a version, later packets of the key see it or a newer one.
    matched = 1'b0;
    if (!versions.exists(packet.key)) begin
      matched = merged(1'b0, '0, packet.wc_hit, packet.wc_action) == {src, action};
    end else begin
      first_allowed = version_floor.exists(packet.key) ? version_floor[packet.key] : 0;
      for (int i = versions[packet.key].size() - 1; i >= first_allowed; i--) begin
        version_t value = versions[packet.key][i];
        if (value.from_cycle < packet.accepted && value.until_cycle >= packet.accepted
            && merged(value.present, value.action, packet.wc_hit, packet.wc_action) == {src, action}) begin
          matched = 1'b1;
          oldest = i;
        end
      end
      if (matched) version_floor[packet.key] = oldest;
    end
    if (!matched)
      fail($sformatf("key %032h (shard %0d, accepted at cycle %0d): result %06h source %02b, table allows%s%s, wildcard %s %06h",
                     packet.key, shard_of(packet.key), packet.accepted, action, src,
                     versions_text(packet.key, packet.accepted, packet.accepted - 1),
                     first_allowed > 0 ? $sformatf(" from version %0d on", first_allowed) : "", packet.wc_hit ? "hit" : "miss",
                     packet.wc_action));
  endfunction

  function automatic void accept_key(logic [127:0] key);
    packet_t packet;
    packet.key = key;
    packet.accepted = cycle;
    packet.issue_earliest = cycle + 1;
    packet.issue_latest = cycle + 1 + ISSUE_WAIT;
    packet.issue_reason = "after its transfer";
    packet.wc_hit = chance(STREAM_WC, wc_hit_pct);
    packet.wc_action = random_word(STREAM_WC);
    packet.wc_delay = random_range(STREAM_WC, wc_delay_min, wc_delay_max);
    packet.wc_taken = 0;
    packets.push_back(packet);
    accepted_count++;
    if (packets.size() > max_outstanding) max_outstanding = packets.size();
    // 32 keys in the buffer and the input register, and one in the result output register
    if (packets.size() == BUFFER_ENTRIES + 2)
      fail($sformatf("%0d keys outstanding, more than the result buffer holds", packets.size()));
  endfunction

  function automatic logic [127:0] next_key();
    if (script.size() != 0) return script.pop_front();
    if (stall_gap > 0 && hot_pool.size() != 0 && stale_pool.size() != 0 && pool.size() != 0) begin
      keys_since_stall++;
      if (keys_since_stall == stall_gap) return pool[random_range(STREAM_KEY, 0, pool.size() - 1)];
      if (keys_since_stall >= stall_gap - 2 && keys_since_stall < stall_gap)
        return stale_pool[random_range(STREAM_KEY, 0, stale_pool.size() - 1)];
      return hot_pool[random_range(STREAM_KEY, 0, hot_pool.size() - 1)];
    end
    if (burst_length > 0 && hot_pool.size() != 0 && pool.size() != 0) begin
      if (burst_count == 0) burst_limit = random_range(STREAM_KEY, burst_length - 3, burst_length + 3);
      burst_count++;
      if (burst_count <= burst_limit) return hot_pool[random_range(STREAM_KEY, 0, hot_pool.size() - 1)];
      burst_count = 0;
      gap_after = 1'b1;
      return pool[random_range(STREAM_KEY, 0, pool.size() - 1)];
    end
    if (hot_pool.size() != 0 && chance(STREAM_KEY, hot_pct))
      return hot_pool[random_range(STREAM_KEY, 0, hot_pool.size() - 1)];
    if (pool.size() == 0 || chance(STREAM_KEY, fresh_pct)) return random_key(STREAM_KEY);
    return pool[random_range(STREAM_KEY, 0, pool.size() - 1)];
  endfunction

  function automatic void on_core_reset();
    core_resets++;
    era++;
    core_window = 1'b1;
    reset_port_reported = 1'b0;
    packets.delete();
    wc_index = 0;
    lookup_open = 1'b0;
    foreach (versions[key]) begin
      for (int i = 0; i < versions[key].size(); i++)
        if (versions[key][i].until_cycle > cycle) versions[key][i].until_cycle = cycle;
      add_version(key, 1'b0, '0, cycle);
    end
    foreach (presence[key]) presence[key] = ABSENT;
    foreach (stash_fills[s]) stash_fills[s] = 0;
    foreach (commands[seq]) if (commands[seq].active) commands[seq].abort_allowed = 1'b1;
    held_statuses = 0;
  endfunction

  function automatic void closed_port(string what);
    fail($sformatf("%s %0d cycles after rst_n fell, before the clear is done", what, cycle - core_fall));
  endfunction

  // ISSUE BOUNDS
  // The edge at which the issue stage takes a key from the input register is not seen at the ports, so
  // each packet keeps the first and last edge at which it can have been taken. Both readies seen at an
  // edge were loaded at the edge before. key_ready high means that at most the youngest key still waits,
  // and with the buffer far from full, key_ready low means that both input entries hold keys. wc_ready
  // is high exactly while a packet taken WC_READY_EDGES edges before has no wildcard result.
  function automatic void bound_issue();
    int count;
    int head;
    count = packets.size();

    if (count - int'(res_valid) > BUFFER_ENTRIES && !capacity_reported) begin
      fail($sformatf("%0d keys outstanding and not in the output register, more than the result buffer holds",
                     count - int'(res_valid)));
      capacity_reported = 1'b1;
    end

    if (key_ready) begin
      for (int i = 0; i < count - 1; i++)
        if (packets[i].issue_latest > cycle - 1) packets[i].issue_latest = cycle - 1;
    end else if (count < INPUT_ENTRIES) begin
      if (!key_ready_reported)
        fail($sformatf("key_ready low with %0d keys outstanding, so neither the input register nor the buffer is full", count));
      key_ready_reported = 1'b1;
    end else if (count <= BUFFER_ENTRIES - INPUT_ENTRIES) begin
      for (int i = count - INPUT_ENTRIES; i < count; i++) begin
        if (packets[i].issue_latest <= cycle - 1) begin
          if (!key_ready_reported)
            fail($sformatf("key_ready low with %0d keys outstanding, though key %032h (accepted at cycle %0d) left the input register by cycle %0d",
                           count, packets[i].key, packets[i].accepted, packets[i].issue_latest));
          key_ready_reported = 1'b1;
        end else if (packets[i].issue_earliest < cycle) begin
          packets[i].issue_earliest = cycle;
          packets[i].issue_reason = $sformatf("key_ready low at cycle %0d", cycle);
        end
      end
    end

    head = wc_index;
    if (wc_ready) begin
      if (head >= count || packets[head].issue_earliest > cycle - 1 - WC_READY_EDGES) begin
        if (!wc_ready_reported)
          fail(head >= count ? "wc_ready high with every accepted packet holding its wildcard result"
                             : $sformatf("wc_ready high for key %032h (accepted at cycle %0d, taken at cycle %0d or later, %s)",
                                         packets[head].key, packets[head].accepted, packets[head].issue_earliest,
                                         packets[head].issue_reason));
        wc_ready_reported = 1'b1;
      end else if (packets[head].issue_latest > cycle - 1 - WC_READY_EDGES) begin
        packets[head].issue_latest = cycle - 1 - WC_READY_EDGES;
      end
    end else if (head < count) begin
      if (packets[head].issue_latest <= cycle - 1 - WC_READY_EDGES) begin
        if (!wc_late_reported)
          fail($sformatf("wc_ready low though key %032h (accepted at cycle %0d) was taken by cycle %0d, %0d edges before, and has no wildcard result",
                         packets[head].key, packets[head].accepted, packets[head].issue_latest,
                         cycle - 1 - packets[head].issue_latest));
        wc_late_reported = 1'b1;
      end else if (packets[head].issue_earliest < cycle - WC_READY_EDGES) begin
        packets[head].issue_earliest = cycle - WC_READY_EDGES;
        packets[head].issue_reason = $sformatf("wc_ready low at cycle %0d", cycle);
      end
    end
  endfunction

  // LOOKUP PORTS
  // The parser, classifier and action engine of the chip, in one process so that the order of
  // the three handshakes within an edge is fixed.
  logic held_valid = 1'b0;
  logic [25:0] held_result = '0;
  logic result_shown = 1'b0;
  longint result_first = 0;            // first edge that sampled the head result valid
  longint key_stalls = 0;
  longint last_stall = 0;              // last edge at which a key waited for key_ready
  logic wc_ready_reported = 1'b0;

  always @(posedge clk) begin : lookup_ports
    cycle = cycle + 1;
    if (cycle > watchdog_cycles) end_bench($sformatf("watchdog: run not finished after %0d cycles", watchdog_cycles));
    if (errors >= 500 || stop_requested) end_bench("");

    // core reset as the block sees it through its synchronizer
    if (!rst_n) begin
      if (core_low == 0) begin
        on_core_reset();
        core_fall = cycle;
      end
      core_low++;
    end else if (core_low != 0) begin
      core_low = 0;
      core_release = cycle;
    end
    core_lag = cycle < core_fall + RESET_LAG;
    core_quiet = !core_lag && (core_low != 0 || cycle < core_release + CLEAR_CYCLES);

    if (core_quiet && cycle > core_fall + RESET_LAG && !reset_port_reported && (key_ready || wc_ready || res_valid)) begin
      fail($sformatf("key_ready %b wc_ready %b res_valid %b %0d cycles after rst_n fell, before the clear is done",
                     key_ready, wc_ready, res_valid, cycle - core_fall));
      reset_port_reported = 1'b1;
    end
    if (!hresetn && key_valid && key_ready) keys_in_fabric_reset++;
    if (!core_lag && !core_quiet) begin
      if (key_ready) lookup_open = 1'b1;
      if (lookup_open) bound_issue();
      else if (wc_ready && !wc_ready_reported) begin
        fail("wc_ready high before key_ready first rose after reset");
        wc_ready_reported = 1'b1;
      end
    end

    // result port
    if (!core_lag && !core_quiet && held_valid && (!res_valid || {res_src, res_action} != held_result))
      fail("res_valid, res_action or res_src changed while res_ready was low");
    if (res_valid && !result_shown) begin
      result_shown = 1'b1;
      result_first = cycle;
    end
    if (res_valid && res_ready) begin
      if (core_quiet) closed_port("result taken");
      else if (!core_lag) take_result(res_action, res_src);
    end
    if (!res_valid || res_ready || core_lag || core_quiet) result_shown = 1'b0;
    held_valid = res_valid && !res_ready && !core_lag && !core_quiet;
    held_result = {res_src, res_action};

    // wildcard port
    if (wc_valid && wc_ready) begin
      if (core_quiet) begin
        closed_port("wildcard result taken");
      end else if (!core_lag) begin
        if (wc_index < packets.size()) packets[wc_index].wc_taken = cycle;
        wc_index++;
      end
    end

    // key port
    if (traffic_on && key_valid && !key_ready && !core_lag && !core_quiet) begin
      key_stalls++;
      last_stall = cycle;
      keys_since_stall = 1;
    end
    if (key_valid && key_ready) begin
      if (core_quiet) closed_port("key accepted");
      else if (!core_lag) accept_key(key_data);
    end

    // drive the next cycle
    rst_n <= core_reset_cycles == 0;
    if (core_reset_cycles > 0) core_reset_cycles--;

    if (!key_valid || key_ready) begin
      if (key_valid && key_ready) begin
        gap_left = key_gap + int'(gap_after);
        gap_after = 1'b0;
      end
      if (gap_left > 0) begin
        gap_left--;
        key_valid <= 1'b0;
      end else if (traffic_on && (script.size() != 0 || chance(STREAM_KEY, key_pct))) begin
        key_valid <= 1'b1;
        key_data <= next_key();
      end else begin
        key_valid <= 1'b0;
        key_data <= random_key(STREAM_KEY);
      end
    end

    if (core_low != 0 || core_lag || core_quiet) begin
      wc_valid <= 1'b0;
    end else if (!wc_valid || wc_ready) begin
      if (wc_index < packets.size() && cycle >= packets[wc_index].accepted + packets[wc_index].wc_delay
          && (!chance(STREAM_WC, wc_stall_pct) || cycle >= packets[wc_index].accepted + WC_LIMIT - 1)) begin
        wc_valid <= 1'b1;
        wc_hit <= packets[wc_index].wc_hit;
        wc_action <= packets[wc_index].wc_action;
      end else begin
        wc_valid <= 1'b0;
        wc_hit <= random_word(STREAM_WC) % 2 == 1;
        wc_action <= random_word(STREAM_WC);
      end
    end

    // the action engine stays in reset until the block has come out of its first reset
    if (!powered) res_ready <= 1'b0;
    else case (ready_mode)
      0: res_ready <= 1'b1;
      1: res_ready <= chance(STREAM_SINK, ready_pct);
      3: res_ready <= 1'b0;
      default: begin
        // long stretches with res_ready low, so that the buffer fills and key_ready falls
        if (stretch_left > 0) begin
          stretch_left--;
          res_ready <= 1'b0;
        end else begin
          res_ready <= chance(STREAM_SINK, ready_pct);
          if (chance(STREAM_SINK, 2)) stretch_left = random_range(STREAM_SINK, 40, 90);
        end
      end
    endcase
  end

  // AHB MASTER
  // Transfers are queued by the software tasks below and issued back to back. hready is the
  // bus's own: the DUT's hreadyout in its data phases, another slave's ready otherwise.
  ahb_request_t ahb_queue[$];
  int ahb_pushed = 0;
  int ahb_completed = 0;
  logic [31:0] ahb_rdata[$];
  logic ahb_error[$];
  longint ahb_cycle[$];
  int ahb_seq[$];                      // sequence number taken by a CMD_GO, or -1
  int ahb_waits[$];                    // wait states of the data phase
  longint ahb_edge[$];                 // hclk edge that ended the transfer
  longint ahb_driven[$];               // hclk edge after which the address phase was first driven
  ahb_request_t value_status;
  ahb_request_t idle_request;
  logic ahb_hold_for_core = 1'b0;      // start no transfer while rst_n is low
  ahb_request_t stray_queue[$];        // transfers driven while hresetn is low

  logic address_active = 1'b0;
  logic address_sel = 1'b0;
  ahb_request_t address_request;
  logic data_active = 1'b0;
  ahb_request_t data_request;
  logic data_ours = 1'b0;
  logic data_idle = 1'b0;              // an IDLE address phase with hsel high
  int data_waits = 0;
  logic error_first = 1'b0;
  int other_waits = 0;
  logic other_ready = 1'b1;
  logic fabric_reset_reported = 1'b0;
  longint fabric_release = -100;       // hclk edge at which hresetn was last released
  logic through_reset = 1'b0;          // the master runs on through hresetn, driving what is queued
  int pulse_request = -1;              // hresetn falls after the edge that drives this request
  longint pulse_edge = -1;             // or after this hclk edge
  int pulse_width = 1;

  assign hready = data_ours ? hreadyout : other_ready;

  function automatic void start_pulse();
    hresetn <= 1'b0;
    fabric_reset_cycles = pulse_width - 1;
    pulse_request = -1;
    pulse_edge = -1;
  endfunction

  function automatic void drive_address();
    if (ahb_queue.size() != 0 && !(ahb_hold_for_core && !rst_n)) begin
      address_request = ahb_queue.pop_front();
      ahb_driven.push_back(hcycle);
      if (through_reset && ahb_driven.size() - 1 == pulse_request) start_pulse();
      address_active = 1'b1;
      address_sel = address_request.sel;
      hsel <= address_request.sel;
      haddr <= address_request.addr;
      htrans <= address_request.trans;
      hwrite <= address_request.write;
      hsize <= address_request.size;
      hburst <= address_request.burst;
      hprot <= 4'(random_word(STREAM_SOFT));
      hmastlock <= random_word(STREAM_SOFT) % 8 == 0;
    end else begin
      address_active = 1'b0;
      address_sel = random_word(STREAM_SOFT) % 4 == 0;
      hsel <= address_sel;
      haddr <= 12'(random_word(STREAM_SOFT));
      htrans <= TRANS_IDLE;
      hwrite <= random_word(STREAM_SOFT) % 2 == 1;
      hsize <= SIZE_WORD;
      hburst <= BURST_SINGLE;
      hmastlock <= 1'b0;
    end
  endfunction

  function automatic void complete_transfer(logic [31:0] rdata, logic error, ahb_request_t value);
    int seq;
    seq = -1;
    if (value.kind == KIND_STATUS && !error) begin
      if (rdata[31]) take_status(rdata);
      else if (rdata != 0) fail($sformatf("empty STATUS reads %08h, not 0", rdata));
    end
    if (value.kind == KIND_COMMAND && !error)
      seq = register_command(value.op, value.key, value.action, value.expect_code, cycle);
    ahb_rdata.push_back(rdata);
    ahb_error.push_back(error);
    ahb_cycle.push_back(cycle);
    ahb_seq.push_back(seq);
    ahb_waits.push_back(data_waits);
    ahb_edge.push_back(hcycle);
    ahb_completed++;
  endfunction

  always @(posedge hclk) begin : ahb_master
    logic releasing;
    hcycle++;
    releasing = 1'b0;
    if (!hresetn) begin
      if (fabric_low == 0) on_fabric_reset();
      fabric_low++;
      if (fabric_low > FABRIC_RESET_LAG + 1 && (!hreadyout || hresp) && !fabric_reset_reported) begin
        fail($sformatf("hreadyout %b hresp %b while hresetn is low, %0d edges after it fell", hreadyout, hresp,
                       fabric_low - 1));
        fabric_reset_reported = 1'b1;
      end
      releasing = fabric_reset_cycles == 0;
      if (releasing) fabric_release = hcycle;
    end else begin
      fabric_low = 0;
    end

    hresetn <= fabric_reset_cycles == 0;
    if (through_reset) begin
      if (fabric_reset_cycles > 0) fabric_reset_cycles--;
      if (hcycle == pulse_edge) start_pulse();
    end

    if (fabric_reset_cycles > 0 && !through_reset) begin
      fabric_reset_cycles--;
      // an address phase in the cycle that takes hresetn low would be lost, so none is started
      if (data_active) complete_transfer('x, 1'b1, idle_request);
      if (address_active) complete_transfer('x, 1'b1, idle_request);
      data_active = 1'b0;
      address_active = 1'b0;
      address_sel = 1'b0;
      data_idle = 1'b0;
      data_ours <= 1'b0;
      other_waits = 0;
      if (fabric_low > FABRIC_RESET_LAG + 1 && stray_queue.size() != 0) begin
        // a master that ignores the reset, to check that the slave ignores the bus
        ahb_request_t stray;
        stray = stray_queue.pop_front();
        hsel <= 1'b1;
        haddr <= stray.addr;
        htrans <= TRANS_NONSEQ;
        hwrite <= stray.write;
        hsize <= SIZE_WORD;
        hwdata <= stray.wdata;
      end else begin
        hsel <= 1'b0;
        htrans <= TRANS_IDLE;
      end
    end else if (!hresetn && !through_reset) begin
      // hresetn rises after this edge, so the first transfer takes the first cycle out of reset
      data_active = 1'b0;
      data_idle = 1'b0;
      data_ours <= 1'b0;
      address_sel = 1'b0;
      if (releasing) drive_address();
    end else if (hready) begin
      // data phase ends
      if (data_idle && (data_waits != 0 || hresp))
        fail($sformatf("%0d wait states, hresp %b for an IDLE transfer", data_waits, hresp));
      if (data_active) begin
        if (data_ours) begin
          // CMD_GO writes take one wait state, and so may an ERROR for a CMD_GO address. Right after
          // hresetn any transfer may wait until the reset has passed the synchronizer.
          logic go_write;
          logic settling;
          int normal;
          go_write = data_request.write && data_request.trans[1] && data_request.addr[11:2] == ADDR_CMD_GO[11:2];
          settling = hcycle <= fabric_release + RELEASE_EDGES;
          normal = go_write && data_request.size == SIZE_WORD ? 1 : 0;
          // These checks assume a master that stops at hresetn. A master that runs through it is
          // left to the response monitor and to the run's own checks.
          if (!through_reset) begin
            if (hresp && !error_first) fail($sformatf("one-cycle ERROR response at %03h", data_request.addr));
            if (!hresp && error_first) fail($sformatf("ERROR response at %03h not completed", data_request.addr));
            if (!hresp && (settling ? data_waits < normal : data_waits != normal))
              fail($sformatf("OKAY at %03h after %0d wait states, ending %0d cycles after hresetn rose",
                             data_request.addr, data_waits, hcycle - fabric_release));
            if (hresp && !settling && data_waits - 1 > (go_write ? 1 : 0))
              fail($sformatf("ERROR at %03h after %0d wait states", data_request.addr, data_waits - 1));
            if (data_request.trans inside {TRANS_IDLE, TRANS_BUSY} && hresp)
              fail($sformatf("ERROR for an %s transfer", data_request.trans == TRANS_IDLE ? "IDLE" : "BUSY"));
          end
          complete_transfer(hrdata, hresp, data_request);
        end else begin
          complete_transfer('0, 1'b0, idle_request);
        end
      end

      // address phase ends and its data phase starts
      data_active = address_active;
      data_request = address_request;
      data_waits = 0;
      error_first = 1'b0;
      data_ours <= address_sel;
      data_idle = !address_active && address_sel;
      other_waits = address_active && !address_request.sel ? address_request.wait_states : 0;
      if (address_active && address_request.write && address_request.trans[1])
        hwdata <= address_request.wdata;
      else
        hwdata <= random_word(STREAM_SOFT);

      drive_address();
    end else begin
      // wait state
      if (data_ours) begin
        data_waits++;
        if (error_first) fail("ERROR response longer than two cycles");
        error_first = hresp;
      end else if (other_waits > 0) begin
        other_waits--;
      end
      if (data_waits == 64) fail("hreadyout stuck low");
    end
    other_ready <= other_waits == 0;
  end

  // RESPONSE MONITOR
  // Follows the slave's data phases at its own hreadyout, because around hresetn the master above may
  // stop waiting for them.
  string response_case = "";           // named in the monitor's failures
  longint monitor_edge = 0;
  longint low_edge = -100;             // last hclk edge that sampled hresetn low
  int low_count = 0;                   // edges of the last hresetn pulse
  logic monitor_open = 1'b0;
  logic monitor_idle = 1'b0;
  logic monitor_error = 1'b0;          // first ERROR cycle seen
  longint monitor_held = -1;           // the data phase must stay in wait states up to this edge
  string monitor_what;
  string monitor_from;

  // the current edge, from edge 1 of the pulse, from its edge n, or from the start
  function automatic string edge_name(logic full);
    string text;
    if (!hresetn) return $sformatf("edge %0d of hresetn low", monitor_edge == low_edge + 1 ? low_count + 1 : 1);
    if (monitor_edge - low_edge > 24) return $sformatf("hclk edge %0d", monitor_edge);
    text = $sformatf("edge n + %0d", monitor_edge - low_edge);
    if (full) text = {text, $sformatf(" of a %0d-cycle hresetn", low_count)};
    return text;
  endfunction

  function automatic void response_failure(string text);
    if (response_case != "") text = {text, " (", response_case, ")"};
    fail(text);
  endfunction

  always @(posedge hclk) begin : response_monitor
    logic forced;
    monitor_edge++;
    forced = monitor_edge == low_edge + 1;
    if (forced && (!hreadyout || hresp))
      response_failure($sformatf("hreadyout %b hresp %b at %s, after an edge that sampled hresetn low", hreadyout, hresp,
                                 edge_name(1'b1)));

    // data phase under way
    if (monitor_open) begin
      if (monitor_idle) begin
        if (!hreadyout || hresp)
          response_failure($sformatf("%s at %s: hreadyout %b hresp %b at %s, not a zero-wait OKAY", monitor_what,
                                     monitor_from, hreadyout, hresp, edge_name(1'b0)));
      end else if (!forced) begin
        if (monitor_edge <= monitor_held && (hreadyout || hresp))
          response_failure($sformatf("%s at %s not held: hreadyout %b hresp %b at %s", monitor_what, monitor_from,
                                     hreadyout, hresp, edge_name(1'b0)));
        else if (monitor_error && !(hreadyout && hresp))
          response_failure($sformatf("%s at %s: first ERROR cycle followed by hreadyout %b hresp %b at %s", monitor_what,
                                     monitor_from, hreadyout, hresp, edge_name(1'b0)));
        else if (!monitor_error && hreadyout && hresp)
          response_failure($sformatf("%s at %s: one-cycle ERROR at %s", monitor_what, monitor_from, edge_name(1'b0)));
      end
      monitor_idle = 1'b0;
      monitor_error = !hreadyout && hresp;
      if (hreadyout) monitor_open = 1'b0;
    end

    // address phase
    if (!monitor_open && hsel && hready) begin
      monitor_open = 1'b1;
      monitor_idle = !htrans[1];
      monitor_error = 1'b0;
      monitor_from = edge_name(1'b1);
      if (!htrans[1]) monitor_what = htrans == TRANS_IDLE ? "IDLE" : "BUSY";
      else if (hwrite) monitor_what = $sformatf("write of %03h", haddr);
      else monitor_what = $sformatf("read of %03h", haddr);
      // a transfer at edge n + 1 or n + 2 is served as if it came at n + 3
      monitor_held = htrans[1] && hresetn && monitor_edge - low_edge <= 2 ? low_edge + 3 : -1;
    end

    if (!hresetn) begin
      low_count = forced ? low_count + 1 : 1;
      low_edge = monitor_edge;
    end
  end

  // BUS REQUESTS AND COMMAND RECORDS
  function automatic int ahb_push(ahb_request_t value);
    return push_request(ahb_queue, ahb_pushed, value);
  endfunction

  function automatic void on_fabric_reset();
    fabric_resets++;
    fabric_reset_reported = 1'b0;
    shadow_valid = 1'b0;
    next_seq = 0;
    // commands in flight may still take effect, but their statuses must never be seen
    foreach (commands[seq]) begin
      if (commands[seq].active) begin
        if (commands[seq].era == era) presence[commands[seq].key] = UNKNOWN;
        commands[seq].active = 1'b0;
      end
    end
    foreach (shard_order[s]) shard_order[s].delete();
    outstanding = 0;
  endfunction

  function automatic int current_outstanding();
    int count = 0;
    foreach (commands[seq]) if (commands[seq].active && !commands[seq].abort_allowed) count++;
    return count;
  endfunction

  function automatic int register_command(logic [1:0] op, logic [127:0] key, logic [23:0] action,
                                           logic [3:0] expect_code, longint at);
    int seq;
    seq = int'(next_seq);
    if (commands[seq].active) fail($sformatf("sequence number %0d reused while outstanding", seq));
    if (!core_window && current_outstanding() >= 8 && !ninth_reported) begin
      fail("CMD_GO accepted with eight commands outstanding");
      ninth_reported = 1'b1;
    end
    commands[seq].active = 1'b1;
    commands[seq].op = op;
    commands[seq].key = key;
    commands[seq].action = action;
    commands[seq].expect_code = expect_code;
    commands[seq].shard = shard_of(key);
    commands[seq].era = era;
    commands[seq].abort_allowed = core_window;
    commands[seq].issued = at;
    commands[seq].done = 1'b0;
    commands[seq].code = CODE_ANY;
    add_version(key, op == OP_INSERT, op == OP_INSERT ? action : 24'd0, at);
    commands[seq].version = last_version(key);
    // the core is in reset or clearing, so the command can only be aborted
    if (core_window) versions[key][commands[seq].version].until_cycle = at;
    shard_order[commands[seq].shard].push_back(seq);
    next_seq++;
    outstanding++;
    return seq;
  endfunction

  function automatic logic code_fits(command_t command, logic [3:0] code, output string expected);
    presence_t state;
    state = presence_of(command.key);
    expected = "";
    if (code == ST_ABORTED) begin
      expected = "no ABORTED";
      return command.abort_allowed;
    end
    if (command.expect_code != CODE_ANY) begin
      expected = code_name(command.expect_code);
      return code == command.expect_code;
    end
    if (command.era != era) begin
      expected = "a status of its operation";
      return command.op == OP_INSERT ? code inside {ST_INSERTED, ST_UPDATED, ST_STASHED, ST_FULL}
                                     : code inside {ST_DELETED, ST_NOT_FOUND};
    end
    if (command.op == OP_INSERT) begin
      case (state)
        PRESENT: begin
          expected = "UPDATED";
          return code == ST_UPDATED;
        end
        ABSENT: begin
          // FULL needs a full stash, so at least four STASHED before it
          expected = stash_fills[command.shard] >= 4 ? "INSERTED, STASHED or FULL" : "INSERTED or STASHED";
          return code inside {ST_INSERTED, ST_STASHED} || (code == ST_FULL && stash_fills[command.shard] >= 4);
        end
        default: begin
          expected = "an INSERT status";
          return code inside {ST_INSERTED, ST_UPDATED, ST_STASHED, ST_FULL};
        end
      endcase
    end
    case (state)
      PRESENT: begin
        expected = "DELETED";
        return code == ST_DELETED;
      end
      ABSENT: begin
        expected = "NOT_FOUND";
        return code == ST_NOT_FOUND;
      end
      default: begin
        expected = "a DELETE status";
        return code inside {ST_DELETED, ST_NOT_FOUND};
      end
    endcase
  endfunction

  function automatic void take_status(logic [31:0] word);
    int seq;
    int shard;
    logic [3:0] code;
    string expected;
    command_t command;
    seq = int'(word[7:0]);
    shard = int'(word[14:12]);
    code = word[11:8];
    statuses_taken++;
    if (word[30:15] != 0) fail($sformatf("STATUS %08h has reserved bits set", word));
    if (!commands[seq].active) begin
      fail($sformatf("STATUS %08h: sequence number %0d has no command outstanding", word, seq));
      return;
    end
    command = commands[seq];
    if (code == ST_ABORTED ? shard != 0 : shard != command.shard)
      fail($sformatf("STATUS %08h: %s %032h belongs to shard %0d", word, op_name(command.op), command.key,
                     command.shard));
    if (command.abort_allowed && code != ST_ABORTED) begin
      held_statuses++;
      if (held_statuses > 1) fail($sformatf("STATUS %08h: more than one status kept through a core reset", word));
    end
    if (!code_fits(command, code, expected))
      fail($sformatf("STATUS %08h: %s %032h (seq %0d) returned %s, expected %s", word, op_name(command.op),
                     command.key, seq, code_name(code), expected));

    // commands of one shard complete in order
    foreach (shard_order[command.shard][i]) begin
      int ahead = shard_order[command.shard][i];
      if (ahead == seq) begin
        shard_order[command.shard].delete(i);
        break;
      end
      if (code != ST_ABORTED && !commands[ahead].abort_allowed)
        fail($sformatf("STATUS of seq %0d returned ahead of seq %0d of the same shard", seq, ahead));
    end

    if (command.era == era) begin
      case (code)
        ST_INSERTED, ST_UPDATED, ST_STASHED: begin
          close_before(command.key, command.version, cycle);
          presence[command.key] = PRESENT;
          if (code == ST_STASHED) stash_fills[command.shard]++;
        end
        ST_DELETED, ST_NOT_FOUND: begin
          close_before(command.key, command.version, cycle);
          presence[command.key] = ABSENT;
        end
        default: versions[command.key][command.version].until_cycle = cycle;
      endcase
    end
    commands[seq].active = 1'b0;
    commands[seq].done = 1'b1;
    commands[seq].code = code;
    if (code == ST_ABORTED) aborted_count++;
    outstanding--;
  endfunction

  // CASE FILES
  string case_section[$];
  string case_op[$];
  logic [127:0] case_key[$];
  logic [23:0] case_action[$];
  logic [3:0] case_code[$];

  function automatic void case_keys(string section, string op, ref logic [127:0] keys[$]);
    foreach (case_key[i])
      if (case_section[i] == section && (op == "" || case_op[i] == op)) keys.push_back(case_key[i]);
  endfunction

  // VERDICT
  function automatic void end_bench(string reason);
    string histogram;
    if (reason != "") fail(reason);
    histogram = "";
    foreach (latency_count[i]) if (latency_count[i] != 0) histogram = {histogram, $sformatf(" %0d:%0d", i, latency_count[i])};
    $display("latency in cycles, with counts:%s", histogram);
    $display("keys that waited %0d slots: %0d, %0d of them with the result timed", ISSUE_WAIT, keys_waited,
             keys_waited_timed);
    $display("run %s: %0d cycles, %0d keys, %0d results, %0d statuses, latency %0d to %0d cycles, most outstanding %0d",
             test_name, cycle, accepted_count, result_count, statuses_taken, latency_min, latency_max, max_outstanding);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d failed checks)", errors);
    $finish;
  endfunction

  // RUN HELPERS
  function automatic logic [23:0] random_action();
    return 24'(random_word(STREAM_SOFT));
  endfunction

  function automatic void case_indices(string section, string op, ref int indices[$]);
    foreach (case_key[i])
      if (case_section[i] == section && (op == "" || case_op[i] == op)) indices.push_back(i);
  endfunction

  // CMD_GO with its registers loaded in one burst, queued for the master to start when it may.
  function automatic int push_command(logic [127:0] key, logic [23:0] action, logic [1:0] op, logic [3:0] expect_code);
    for (int word = 0; word < 4; word++)
      void'(ahb_push(request(ADDR_CMD_KEY0 + 12'(4 * word), 1'b1, key[32 * word +: 32])));
    void'(ahb_push(request(ADDR_CMD_ACTION, 1'b1, {8'd0, action})));
    shadow_key = key;
    shadow_action = action;
    shadow_valid = 1'b1;
    return ahb_push(command_request(op, key, action, expect_code));
  endfunction

  // SOFTWARE
  task automatic ahb_wait(int id);
    wait (ahb_completed > id);
  endtask

  task automatic ahb_write(logic [11:0] addr, logic [31:0] data, output logic error);
    int id;
    id = ahb_push(request(addr, 1'b1, data));
    ahb_wait(id);
    error = ahb_error[id];
  endtask

  task automatic ahb_read(logic [11:0] addr, output logic [31:0] data, output logic error);
    int id;
    id = ahb_push(request(addr, 1'b0, '0));
    ahb_wait(id);
    data = ahb_rdata[id];
    error = ahb_error[id];
  endtask

  task automatic write_ok(logic [11:0] addr, logic [31:0] data);
    logic error;
    ahb_write(addr, data, error);
    if (error) fail($sformatf("ERROR for a write to %03h", addr));
  endtask

  task automatic read_ok(logic [11:0] addr, output logic [31:0] data);
    logic error;
    ahb_read(addr, data, error);
    if (error) fail($sformatf("ERROR for a read of %03h", addr));
  endtask

  task automatic read_expect(logic [11:0] addr, logic [31:0] expected, string what);
    logic [31:0] data;
    read_ok(addr, data);
    if (data !== expected) fail($sformatf("%s: %03h reads %08h, expected %08h", what, addr, data, expected));
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic load_command(logic [127:0] key, logic [23:0] action);
    int first;
    int last;
    first = ahb_pushed;
    last = -1;
    if (!shadow_valid || key != shadow_key)
      for (int word = 0; word < 4; word++)
        last = ahb_push(request(ADDR_CMD_KEY0 + 12'(4 * word), 1'b1, key[32 * word +: 32]));
    if (!shadow_valid || action != shadow_action) last = ahb_push(request(ADDR_CMD_ACTION, 1'b1, {8'd0, action}));
    if (last >= 0) begin
      ahb_wait(last);
      for (int id = first; id <= last; id++)
        if (ahb_error[id]) fail("ERROR while loading the command registers");
    end
    shadow_key = key;
    shadow_action = action;
    shadow_valid = 1'b1;
  endtask

  // CMD_GO after the registers are loaded. Returns the sequence number, or -1 for an ERROR.
  task automatic send_command(logic [1:0] op, logic [127:0] key, logic [23:0] action, logic [3:0] expect_code,
                              output int seq);
    int id;
    load_command(key, action);
    id = ahb_push(command_request(op, key, action, expect_code));
    ahb_wait(id);
    seq = ahb_seq[id];
  endtask

  // A command that must be accepted. An ERROR is taken as a full queue only while four or more commands
  // are outstanding, and statuses are read until the queue has room.
  task automatic issue(logic [1:0] op, logic [127:0] key, logic [23:0] action, logic [3:0] expect_code,
                       output int seq);
    for (int attempt = 0; attempt < 200; attempt++) begin
      send_command(op, key, action, expect_code, seq);
      if (seq >= 0) return;
      if (outstanding < 4) begin
        fail($sformatf("CMD_GO of %s %032h refused with %0d commands outstanding", op_name(op), key, outstanding));
        return;
      end
      poll_statuses(2);
      wait_cycles(8);
    end
    fail("command queue stayed full");
  endtask

  task automatic issue_quiet(logic [1:0] op, logic [127:0] key, logic [23:0] action, logic [3:0] expect_code);
    int seq;
    issue(op, key, action, expect_code, seq);
  endtask

  // Reads STATUS until it is empty, or count times.
  task automatic poll_statuses(int count);
    int id;
    value_status = request(ADDR_STATUS, 1'b0, '0);
    value_status.kind = KIND_STATUS;
    for (int i = 0; i < count; i++) begin
      id = ahb_push(value_status);
      ahb_wait(id);
      if (ahb_error[id]) fail("ERROR for a read of STATUS");
      if (!ahb_rdata[id][31]) break;
    end
  endtask

  task automatic collect(int limit, string what);
    longint start;
    start = cycle;
    while (outstanding != 0) begin
      poll_statuses(8);
      if (outstanding == 0) break;
      if (cycle - start > limit) begin
        fail($sformatf("%s: %0d commands still without a status after %0d cycles", what, outstanding, limit));
        foreach (commands[seq])
          if (commands[seq].active)
            note($sformatf("  seq %0d %s %032h shard %0d issued at cycle %0d", seq, op_name(commands[seq].op),
                           commands[seq].key, commands[seq].shard, commands[seq].issued));
        return;
      end
      wait_cycles(16);
    end
  endtask

  task automatic wait_status(int seq, int limit, output logic [3:0] code);
    longint start;
    start = cycle;
    while (commands[seq].active) begin
      poll_statuses(4);
      if (!commands[seq].active) break;
      if (cycle - start > limit) begin
        fail($sformatf("no status for seq %0d after %0d cycles", seq, limit));
        code = CODE_ANY;
        return;
      end
      wait_cycles(8);
    end
    code = commands[seq].code;
  endtask

  task automatic run_command(logic [1:0] op, logic [127:0] key, logic [23:0] action, logic [3:0] expect_code,
                             output logic [3:0] code);
    int seq;
    issue(op, key, action, expect_code, seq);
    if (seq < 0) begin
      code = CODE_ANY;
      return;
    end
    wait_status(seq, 4000, code);
  endtask

  // Polls CMD_INFO until the fabric sees the core ready. Returns whether it was seen not ready first.
  task automatic wait_core_ready(int limit, output logic saw_not_ready);
    logic [31:0] info;
    longint start;
    start = cycle;
    saw_not_ready = 1'b0;
    forever begin
      read_ok(ADDR_CMD_INFO, info);
      if (info[16]) break;
      saw_not_ready = 1'b1;
      if (cycle - start > limit) begin
        fail($sformatf("core not ready %0d cycles after reset", limit));
        break;
      end
      wait_cycles(8);
    end
    core_window = 1'b0;
  endtask

  task automatic drain(string what);
    longint start;
    traffic_on = 1'b0;
    script.delete();
    start = cycle;
    while (packets.size() != 0 || key_valid) begin
      @(posedge clk);
      if (cycle - start > 2000) begin
        fail($sformatf("%s: %0d results missing", what, packets.size()));
        packets.delete();
        wc_index = 0;
        break;
      end
    end
  endtask

  // Looks up every key once at line rate, and waits for the results.
  task automatic sweep(logic [127:0] keys[$], string what);
    int saved_pct;
    saved_pct = key_pct;
    key_pct = 0;
    foreach (keys[i]) script.push_back(keys[i]);
    traffic_on = 1'b1;
    while (script.size() != 0) @(posedge clk);
    drain(what);
    key_pct = saved_pct;
  endtask

  task automatic set_traffic(int percent, int delay_min, int delay_max, int mode, int ready);
    key_pct = percent;
    wc_delay_min = delay_min;
    wc_delay_max = delay_max;
    ready_mode = mode;
    ready_pct = ready;
    traffic_on = 1'b1;
  endtask

  task automatic load_case(string path);
    int fd;
    int count;
    string line;
    string section;
    string op;
    logic [127:0] key;
    logic [23:0] action;
    logic [3:0] code;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot read %s", path));
      stop_requested = 1'b1;
      return;
    end
    while (!$feof(fd)) begin
      if ($fgets(line, fd) == 0) break;
      if (line.len() < 8 || line.substr(0, 1) == "//") continue;
      count = $sscanf(line, "%s %s %h %h %h", section, op, key, action, code);
      if (count != 5) begin
        fail($sformatf("%s: unreadable line %s", path, line));
        continue;
      end
      case_section.push_back(section);
      case_op.push_back(op);
      case_key.push_back(key);
      case_action.push_back(action);
      case_code.push_back(code);
    end
    $fclose(fd);
    if (case_key.size() == 0) begin
      fail($sformatf("%s holds no case", path));
      stop_requested = 1'b1;
    end
  endtask

  // Issues every command of a section. With one_by_one, each status is awaited before the next command,
  // so that the engine is idle in between as the expected statuses assume.
  task automatic run_section(string section, logic one_by_one);
    logic [3:0] code;
    int found;
    found = 0;
    foreach (case_key[i]) begin
      if (case_section[i] != section || case_op[i] == "lookup") continue;
      found++;
      if (one_by_one)
        run_command(case_op[i] == "insert" ? OP_INSERT : OP_DELETE, case_key[i], case_action[i], case_code[i], code);
      else
        issue_quiet(case_op[i] == "insert" ? OP_INSERT : OP_DELETE, case_key[i], case_action[i], case_code[i]);
    end
    if (found == 0) fail($sformatf("case section %s is empty", section));
  endtask

  // The registers, CMD_GO and a STATUS read in one burst. A refused CMD_GO goes the usual way, which
  // reads statuses until the queue has room.
  task automatic issue_case(int index);
    logic [1:0] op;
    int first;
    int go;
    op = case_op[index] == "insert" ? OP_INSERT : OP_DELETE;
    first = ahb_pushed;
    go = push_command(case_key[index], case_action[index], op, case_code[index]);
    value_status = request(ADDR_STATUS, 1'b0, '0);
    value_status.kind = KIND_STATUS;
    void'(ahb_push(value_status));
    ahb_wait(go);
    for (int id = first; id < go; id++)
      if (ahb_error[id]) fail("ERROR while loading the command registers");
    if (ahb_seq[go] < 0) issue_quiet(op, case_key[index], case_action[index], case_code[index]);
  endtask

  // Issues the commands of a section in rounds of one per shard, so that the engines work side by side.
  // Each shard keeps the order of the file. With grouped set, each shard's commands go out back to back.
  task automatic run_spread(string section, logic grouped);
    int order[8][$];
    int left;
    left = 0;
    foreach (case_key[i])
      if (case_section[i] == section && case_op[i] != "lookup") begin
        order[shard_of(case_key[i])].push_back(i);
        left++;
      end
    if (left == 0) fail($sformatf("case section %s is empty", section));
    if (grouped) begin
      foreach (order[s]) foreach (order[s][n]) issue_case(order[s][n]);
    end else begin
      for (int round = 0; left > 0; round++)
        foreach (order[s])
          if (round < order[s].size()) begin
            issue_case(order[s][round]);
            left--;
          end
    end
    collect(20000, section);
  endtask

  task automatic bring_up();
    logic saw_not_ready;
    wait (rst_n && hresetn);
    wait_core_ready(3000, saw_not_ready);
    powered = 1'b1;
    read_expect(ADDR_ID, ID_VALUE, "ID");
    read_expect(ADDR_CMD_INFO, 32'h0001_0400, "CMD_INFO after reset");
    read_expect(ADDR_STATUS, 32'd0, "STATUS after reset");
  endtask

  task automatic finish_run();
    logic [31:0] word;
    drain("end of run");
    collect(4000, "end of run");
    read_ok(ADDR_STATUS, word);
    if (word != 0) fail($sformatf("STATUS reads %08h with every command answered", word));
    end_bench("");
  endtask

  // Keys in every shard, inserted without waiting for their statuses.
  task automatic insert_spread(int per_shard, ref logic [127:0] keys[$]);
    for (int s = 0; s < 8; s++)
      for (int i = 0; i < per_shard; i++) begin
        logic [127:0] key;
        key = random_key_in_shard(STREAM_SOFT, s);
        keys.push_back(key);
        issue_quiet(OP_INSERT, key, random_action(), ST_INSERTED);
      end
  endtask

  task automatic report_rate(string what, longint start, longint accepted_start, longint stop);
    real rate;
    rate = real'(accepted_count - accepted_start) * 1000.0 / real'(stop - start);
    note($sformatf("%s: %0d keys in %0d cycles of steady traffic, %0d results later than the pipeline", what,
                   accepted_count - accepted_start, stop - start, late_results));
    $display("FIGURE lookups_per_kcycle %0.1f", rate);
    if (rate < LOOKUP_FLOOR) fail($sformatf("%s: %0.1f lookups per 1000 cycles, below %0.0f", what, rate, LOOKUP_FLOOR));
  endtask

  // Every command must finish while the keys keep coming.
  task automatic await_commands(int seqs[$], longint start);
    forever begin
      int waiting;
      waiting = 0;
      foreach (seqs[i]) if (seqs[i] >= 0 && commands[seqs[i]].active) waiting++;
      if (waiting == 0) break;
      if (cycle - start > 25000) begin
        fail($sformatf("%0d commands unfinished after %0d cycles of line-rate traffic", waiting, cycle - start));
        break;
      end
      wait_cycles(24);
      poll_statuses(2);
    end
  endtask

  // Kickout chains in one hot shard, run by INSERTs while keys of that shard arrive every cycle.
  // The measured window runs from the first CMD_GO to the status of the last INSERT.
  task automatic hot_shard_traffic(string path, int hot_percent);
    int inserts[$];
    int seqs[$];
    logic [127:0] keys[$];
    int hot;
    int seq;
    longint start;
    longint stop;
    longint accepted_start;
    real start_ns;

    load_case(path);
    case_indices("traffic", "insert", inserts);
    hot = shard_of(case_key[inserts[0]]);
    foreach (case_key[i])
      if (shard_of(case_key[i]) != hot) fail($sformatf("%s: key %032h outside shard %0d", path, case_key[i], hot));

    run_section("setup", 1'b0);
    collect(20000, "chain setup");

    case_keys("setup", "insert", pool);
    case_keys("traffic", "insert", pool);
    case_keys("miss", "lookup", pool);
    case_keys("hot", "lookup", hot_pool);
    hot_pct = hot_percent;
    set_traffic(100, 2, 12, 0, 100);
    wait_cycles(200);

    start = cycle;
    start_ns = $realtime;
    accepted_start = accepted_count;
    late_results = 0;
    foreach (inserts[i]) begin
      issue(OP_INSERT, case_key[inserts[i]], case_action[inserts[i]], case_code[inserts[i]], seq);
      seqs.push_back(seq);
    end
    await_commands(seqs, start);
    stop = cycle;
    report_rate(path, start, accepted_start, stop);
    $display("FIGURE window_start_ns %0.1f", start_ns);
    $display("FIGURE window_end_ns %0.1f", $realtime);

    drain("hot shard traffic");
    foreach (case_key[i]) keys.push_back(case_key[i]);
    sweep(keys, "after the kickouts");
  endtask

  task automatic run_workload();
    hot_shard_traffic("tests/cases/top_workload.txt", 25);
  endtask

  // Commands of one section and shard while keys of that shard arrive. At line rate the lookup rate is
  // measured from the first CMD_GO to the last status.
  task automatic hot_phase(string section, int shard, ref longint window_cycles, ref longint window_keys);
    int seqs[$];
    int seq;
    longint start;
    longint accepted_start;
    real rate;

    set_traffic(100, 1, 3, 0, 100);
    wait_cycles(200);
    start = cycle;
    accepted_start = accepted_count;
    late_results = 0;
    foreach (case_key[i])
      if (case_section[i] == section && shard_of(case_key[i]) == shard) begin
        issue(case_op[i] == "insert" ? OP_INSERT : OP_DELETE, case_key[i], case_action[i], case_code[i], seq);
        seqs.push_back(seq);
      end
    await_commands(seqs, start);

    note($sformatf("shard %0d %s: %0d keys in %0d cycles, %0d results later than the pipeline", shard, section,
                   accepted_count - accepted_start, cycle - start, late_results));
    if (key_gap == 0) begin
      rate = real'(accepted_count - accepted_start) * 1000.0 / real'(cycle - start);
      if (rate < LOOKUP_FLOOR)
        fail($sformatf("shard %0d %s: %0.1f lookups per 1000 cycles, below %0.0f", shard, section, rate, LOOKUP_FLOOR));
      window_cycles += cycle - start;
      window_keys += accepted_count - accepted_start;
    end
    drain($sformatf("shard %0d %s", shard, section));
  endtask

  // Each shard in turn is the hot one. Its first chain runs at line rate among lookups that go stale.
  // The second runs among stored and clean keys only, with a key every other cycle, so that no result
  // may come back late and a buffer entry written twice shows as a result that leaves early.
  task automatic run_reprobe();
    logic [127:0] keys[$];
    logic [3:0] code;
    longint window_cycles;
    longint window_keys;
    int reprobed;

    watchdog_cycles = 80000;
    load_case("tests/cases/top_reprobe.txt");
    run_spread("setup", 1'b0);
    run_spread("nearset", 1'b0);
    case_keys("setup", "", keys);
    case_keys("nearset", "", keys);
    sweep(keys, "chain setup");
    foreach (case_key[i]) if (case_section[i] inside {"clean", "near"}) clean[case_key[i]] = 1'b1;

    window_cycles = 0;
    window_keys = 0;
    reprobed = 0;
    for (int s = 0; s < 8; s++) begin
      pool.delete();
      hot_pool.delete();
      keys.delete();
      foreach (case_key[i]) begin
        if (shard_of(case_key[i]) != s) continue;
        keys.push_back(case_key[i]);
        if (case_section[i] inside {"hot", "hit"}) hot_pool.push_back(case_key[i]);
        else pool.push_back(case_key[i]);
      end
      hot_pct = 85;
      hot_phase("traffic", s, window_cycles, window_keys);
      reprobed += late_results;

      pool.delete();
      hot_pool.delete();
      // stored keys on the written buckets three times as often as clean keys
      foreach (case_key[i])
        if (shard_of(case_key[i]) == s && case_section[i] inside {"steady", "clean"})
          repeat (case_section[i] == "steady" ? 3 : 1) pool.push_back(case_key[i]);
      hot_pct = 0;
      key_gap = 1;
      hot_phase("quiet", s, window_cycles, window_keys);

      // Single DELETEs, each while only the clean key in the bucket one bit away from the written one is
      // looked up, so that every bit of the bucket compare in the stale check is seen.
      set_traffic(100, 1, 3, 0, 100);
      foreach (case_key[i])
        if (case_section[i] == "near" && case_op[i] == "lookup" && shard_of(case_key[i]) == s) begin
          if (i == 0 || case_op[i - 1] != "delete") fail("near case: a lookup without its DELETE");
          pool.delete();
          pool.push_back(case_key[i]);
          wait_cycles(4);
          run_command(OP_DELETE, case_key[i - 1], '0, case_code[i - 1], code);
        end
      drain($sformatf("shard %0d near writes", s));
      key_gap = 0;
      sweep(keys, $sformatf("shard %0d after the kickouts", s));
    end
    $display("FIGURE lookups_per_kcycle %0.1f", real'(window_keys) * 1000.0 / real'(window_cycles));
    if (reprobed == 0) fail("no lookup came back late, so none was probed again");
    pair_phase();
  endtask

  // Stash updates in two shards among absent flows of both. Every stash write makes the misses in
  // flight go stale. The updates of the two shards leave the command queue together, so that their
  // re-probe queues are busy at once. In the second half most keys go to the first shard and the
  // other shard's keys come in bursts, each followed by an idle cycle. The first shard's engine then
  // waits for a grant, which can arrive right after a free cycle in which it wrote.
  task automatic pair_phase();
    logic [127:0] keys[$];
    int order[8][$];
    int first;
    int rounds;

    run_spread("pairset", 1'b0);
    case_keys("pairset", "", keys);
    sweep(keys, "pair setup");
    wait_cycles(300);

    pool.delete();
    hot_pool.delete();
    first = -1;
    foreach (case_key[i])
      if (case_section[i] == "pair") begin
        if (first < 0) first = shard_of(case_key[i]);
        order[shard_of(case_key[i])].push_back(i);
      end
    foreach (case_key[i])
      if (case_section[i] == "pairhot") begin
        if (shard_of(case_key[i]) == first) hot_pool.push_back(case_key[i]);
        else pool.push_back(case_key[i]);
      end
    rounds = order[first].size();
    foreach (order[s]) if (order[s].size() != 0 && order[s].size() != rounds) fail("pair case: unequal updates");
    foreach (case_key[i]) if (case_section[i] == "solo" && shard_of(case_key[i]) != first) fail("solo case: wrong shard");
    hot_pct = 50;
    set_traffic(100, 1, 3, 0, 100);

    // Four statuses are left unread, so that a round's two CMD_GOs wait in the command queue until two
    // STATUS reads free their credits back to back.
    for (int round = 0; round < rounds; round++) begin
      foreach (order[s])
        if (order[s].size() != 0)
          issue_quiet(OP_INSERT, case_key[order[s][round]], case_action[order[s][round]], case_code[order[s][round]]);
      if (round < 2) begin
        wait_cycles(200);
        continue;
      end
      wait_cycles(20);
      poll_statuses(2);
      wait_cycles(150);
    end

    // The first shard's updates alone, so that no command of the other shard frees a cycle. Its stored
    // keys join the absent ones, so that a result returned under a wrong tag shows.
    foreach (case_key[i])
      if (case_section[i] == "pairset" && shard_of(case_key[i]) == first) hot_pool.push_back(case_key[i]);
    burst_length = 10;
    foreach (case_key[i])
      if (case_section[i] == "solo") begin
        issue_quiet(OP_INSERT, case_key[i], case_action[i], case_code[i]);
        wait_cycles(20);
        poll_statuses(1);
        wait_cycles(100);
      end
    burst_length = 0;
    collect(4000, "pair updates");
    drain("pairs");
    keys.delete();
    case_keys("pairset", "", keys);
    case_keys("pairhot", "", keys);
    sweep(keys, "pairs");
  endtask

  task automatic run_latency();
    logic [127:0] keys[$];
    insert_spread(2, keys);
    collect(4000, "latency setup");
    foreach (keys[i]) pool.push_back(keys[i]);
    fresh_pct = 30;
    latency_min = 1000;
    latency_max = 0;

    // wildcard results a cycle or two after the key, so they wait for the exact result
    set_traffic(100, 1, 2, 0, 100);
    wait_cycles(600);
    key_pct = 25;
    wait_cycles(400);
    drain("latency");
    $display("FIGURE latency_cycles %0d", latency_max);
    if (latency_max > LATENCY_LIMIT) fail($sformatf("latency %0d cycles, above %0d", latency_max, LATENCY_LIMIT));
    if (latency_min != latency_max) note($sformatf("latency varies from %0d to %0d cycles", latency_min, latency_max));
  endtask

  task automatic run_shards();
    logic [127:0] keys[8][2];
    logic [127:0] all[$];
    for (int s = 0; s < 8; s++)
      for (int j = 0; j < 2; j++) begin
        keys[s][j] = random_key_in_shard(STREAM_SOFT, s);
        all.push_back(keys[s][j]);
        issue_quiet(OP_INSERT, keys[s][j], random_action(), ST_INSERTED);
      end
    collect(4000, "shards setup");

    // ascending and descending shards, hits only
    for (int round = 0; round < 16; round++)
      for (int s = 0; s < 8; s++) script.push_back(keys[round % 2 == 0 ? s : 7 - s][round % 2]);
    // a hit in one shard, then a miss in another
    for (int i = 0; i < 128; i++)
      script.push_back(i % 2 == 0 ? keys[i % 8][(i / 8) % 2] : random_key_in_shard(STREAM_KEY, (i + 3) % 8));
    // two in a row from one shard, then the next shard
    for (int i = 0; i < 64; i++) script.push_back(keys[(i / 2) % 8][i % 2]);
    for (int i = 0; i < 256; i++)
      script.push_back(chance(STREAM_KEY, 75) ? keys[random_range(STREAM_KEY, 0, 7)][random_range(STREAM_KEY, 0, 1)]
                                              : random_key(STREAM_KEY));
    set_traffic(0, 1, 8, 0, 100);
    while (script.size() != 0) @(posedge clk);
    drain("shards at line rate");

    // the same mix with gaps on every port
    for (int i = 0; i < 256; i++)
      script.push_back(keys[random_range(STREAM_KEY, 0, 7)][random_range(STREAM_KEY, 0, 1)]);
    wc_stall_pct = 20;
    set_traffic(0, 1, 12, 1, 70);
    while (script.size() != 0) @(posedge clk);
    drain("shards with stalls");
    sweep(all, "shards");

    // each bucket bit of H3_0 and H3_1 decides whether the last of five keys finds a free slot
    wc_stall_pct = 0;
    ready_mode = 0;
    load_case("tests/cases/top_shards.txt");
    run_spread("hash0", 1'b0);
    run_spread("hash1", 1'b0);
    all.delete();
    case_keys("hash0", "", all);
    case_keys("hash1", "", all);
    sweep(all, "hash cases");
  endtask

  // UPDATE BUNCHES
  // Four stash updates wait in the command queue behind four unread statuses, and four STATUS reads
  // release them together. A stash write makes every miss of its shard in flight stale, so each update
  // sends back as re-probes the misses issued just after its own command slot, and these re-probes meet
  // the later command slots and one another. A key in the input register then meets three or more
  // reserved slots in a row, and it must still be taken by its third edge.
  // Each shard's misses must follow its own command slot. A first bunch among clean keys shows at which
  // edge after the release key_ready falls, and the later bunches send their misses, two per shard in
  // the order of the commands, from two keys before that edge. They also try one and two keys either
  // side of it, because the edge of a stash write inside the shard is not seen at the ports.
  localparam int SHIFTS[6] = '{0, -1, 1, -2, 2, 0};

  task automatic update_bunches();
    logic [127:0] misses[8][$];
    logic [127:0] key;
    ahb_request_t status_read;
    int updates[$];
    int ids[$];
    int filler;
    int ahead;                         // clean keys sent ahead of the misses
    int waited_before;
    int timed_before;
    longint released;

    load_case("tests/cases/top_commands.txt");
    run_section("bunchset", 1'b0);
    collect(4000, "bunch setup");
    case_indices("bunch", "insert", updates);
    if (updates.size() != 4) begin
      fail("bunch case: four stash updates expected");
      return;
    end

    // absent keys of the four shards, and clean ones of a fifth shard between them
    filler = 0;
    foreach (updates[i]) begin
      int shard;
      shard = shard_of(case_key[updates[i]]);
      repeat (4) misses[shard].push_back(random_key_in_shard(STREAM_SOFT, shard));
    end
    while (misses[filler].size() != 0) filler++;
    pool.delete();
    hot_pool.delete();
    repeat (8) begin
      key = random_key_in_shard(STREAM_SOFT, filler);
      pool.push_back(key);
      clean[key] = 1'b1;
    end
    hot_pct = 0;
    set_traffic(100, 1, 3, 0, 100);
    status_read = request(ADDR_STATUS, 1'b0, '0);
    status_read.kind = KIND_STATUS;
    waited_before = keys_waited;
    timed_before = keys_waited_timed;
    ahead = -1;

    // The first bunch leaves as it arrives, and its statuses are left unread.
    for (int bunch = 0; bunch < $size(SHIFTS) + 2; bunch++) begin
      ids.delete();
      updates.shuffle();
      foreach (updates[i]) ids.push_back(push_command(case_key[updates[i]], random_action(), OP_INSERT, ST_UPDATED));
      ahb_wait(ids[$]);
      foreach (ids[i]) if (ahb_seq[ids[i]] < 0) fail("stash update refused with room in the command queue");
      if (bunch == 0) continue;

      // The token count refills while the bunch waits. The release starts at an even hclk edge, so that
      // every bunch crosses into the core in the same phase.
      wait_cycles(TOKEN_SPAN * TOKEN_SLOTS);
      do @(posedge hclk); while (hcycle % 2 != 0);
      @(posedge clk);
      released = cycle;
      if (ahead >= 0) begin
        repeat (ahead + SHIFTS[bunch - 2]) script.push_back(pool[random_range(STREAM_KEY, 0, pool.size() - 1)]);
        foreach (updates[i]) begin
          int shard;
          shard = shard_of(case_key[updates[i]]);
          repeat (2) script.push_back(misses[shard][random_range(STREAM_KEY, 0, misses[shard].size() - 1)]);
        end
      end
      repeat (4) ids.push_back(ahb_push(status_read));
      while (last_stall <= released && cycle < released + 100) @(posedge clk);
      if (last_stall <= released) begin
        fail("update bunch released, but key_ready never fell");
        break;
      end
      if (ahead < 0) ahead = int'(last_stall - released) - 2;
      ahb_wait(ids[$]);
      wait_cycles(80);
    end
    collect(4000, "update bunches");
    drain("update bunches");
    foreach (pool[i]) clean.delete(pool[i]);

    note($sformatf("update bunches: %0d keys waited %0d slots, %0d of them with the result timed",
                   keys_waited - waited_before, ISSUE_WAIT, keys_waited_timed - timed_before));
    if (keys_waited == waited_before) fail("update bunches: no key waited two slots in the input register");
    else if (keys_waited_timed == timed_before)
      fail("update bunches: no key that waited two slots had its result held to the latency bound");
  endtask

  // STASH UPDATES MEETING A GRANT
  // With a lookup of its shard in every slot, a stash update waits for a free cycle and after four cycles
  // asks for a grant. A key of another shard, sent a set number of keys after the stall of the command's
  // slot, frees a cycle. Where that cycle comes just before the grant, the write sends the two misses ahead
  // of it to the re-probe queue, and the grant pops the first in the cycle that the second is pushed. One
  // key earlier, both misses wait in the queue. The gap is swept around eleven keys, the value that meets
  // the grant in this design, because the cycles from a stall at the port to the shard's S0 register are
  // not seen. The other keys hit, so that a result written under a wrong tag shows.
  localparam int GRANT_GAPS[8] = '{10, 11, 12, 11, 9, 11, 13, 11};

  task automatic grant_updates();
    logic [127:0] keys[$];
    int updates[$];
    run_spread("grantset", 1'b0);
    for (int s = 0; s < 8; s++) begin
      pool.delete();
      hot_pool.delete();
      stale_pool.delete();
      updates.delete();
      foreach (case_key[i]) begin
        if (case_section[i] == "grantset") begin
          if (shard_of(case_key[i]) != s) pool.push_back(case_key[i]);
          else if (case_code[i] == ST_INSERTED) hot_pool.push_back(case_key[i]);
        end
        if (case_section[i] == "grantmiss" && shard_of(case_key[i]) == s) stale_pool.push_back(case_key[i]);
        if (case_section[i] == "grant" && shard_of(case_key[i]) == s) updates.push_back(i);
      end
      if (updates.size() == 0 || stale_pool.size() == 0) fail($sformatf("grant case: shard %0d has no updates or misses", s));
      set_traffic(100, 1, 3, 0, 100);
      wait_cycles(100);
      foreach (updates[u]) begin
        stall_gap = GRANT_GAPS[u % $size(GRANT_GAPS)];
        issue_quiet(OP_INSERT, case_key[updates[u]], case_action[updates[u]], case_code[updates[u]]);
        wait_cycles(100);
        poll_statuses(1);
      end
      stall_gap = 0;
      drain($sformatf("shard %0d grant updates", s));
    end
    collect(4000, "grant updates");
    case_keys("grantset", "", keys);
    case_keys("grantmiss", "", keys);
    sweep(keys, "grant updates");
  endtask

  task automatic run_commands();
    logic [127:0] keys[8];
    logic [127:0] key;
    logic [127:0] other;
    logic [31:0] info;
    int seq;
    logic [127:0] local_keys[$];

    // eight INSERTs to eight shards, statuses read only afterwards
    for (int s = 0; s < 8; s++) begin
      keys[s] = random_key_in_shard(STREAM_SOFT, s);
      for (int attempt = 0; attempt < 20; attempt++) begin
        send_command(OP_INSERT, keys[s], random_action(), ST_INSERTED, seq);
        if (seq >= 0) break;
        if (outstanding < 4) fail($sformatf("CMD_GO refused with %0d commands outstanding", outstanding));
        wait_cycles(20);
      end
      if (seq < 0) fail("command queue stayed full without status reads");
    end
    wait_cycles(300);
    read_ok(ADDR_CMD_INFO, info);
    if (info[7:0] != next_seq) fail($sformatf("CMD_INFO sequence %0d, expected %0d", info[7:0], next_seq));
    if (!info[17]) fail("CMD_INFO shows no status with four commands finished");
    if (info[10:8] != 0) begin
      note($sformatf("CMD_INFO shows %0d free command entries with four statuses unread", info[10:8]));
    end else begin
      key = random_key_in_shard(STREAM_SOFT, 0);
      send_command(OP_INSERT, key, random_action(), ST_INSERTED, seq);
      if (seq >= 0) fail("CMD_GO accepted with the command queue full");
      read_ok(ADDR_CMD_INFO, info);
      if (info[7:0] != next_seq) fail("refused CMD_GO took a sequence number");
    end
    for (int i = 0; i < 40 && outstanding != 0; i++) begin
      poll_statuses(1);
      wait_cycles(40);
    end
    collect(4000, "eight shards");

    // back-to-back commands on one key in one shard, key port idle, then at line rate
    key = random_key_in_shard(STREAM_SOFT, 4);
    other = random_key_in_shard(STREAM_SOFT, 4);
    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 1) begin
        pool.push_back(key);
        pool.push_back(other);
        foreach (keys[s]) pool.push_back(keys[s]);
        hot_pool.push_back(key);
        hot_pct = 50;
        set_traffic(100, 2, 10, 0, 100);
        wait_cycles(100);
      end
      issue_quiet(OP_INSERT, key, random_action(), ST_INSERTED);
      issue_quiet(OP_DELETE, key, '0, ST_DELETED);
      issue_quiet(OP_INSERT, key, random_action(), ST_INSERTED);
      issue_quiet(OP_INSERT, key, random_action(), ST_UPDATED);
      issue_quiet(OP_INSERT, other, random_action(), ST_INSERTED);
      issue_quiet(OP_DELETE, key, '0, ST_DELETED);
      issue_quiet(OP_DELETE, key, '0, ST_NOT_FOUND);
      issue_quiet(OP_INSERT, key, random_action(), ST_INSERTED);
      issue_quiet(OP_INSERT, other, random_action(), ST_UPDATED);
      issue_quiet(OP_DELETE, other, '0, ST_DELETED);
      issue_quiet(OP_DELETE, key, '0, ST_DELETED);
      collect(4000, "one key back to back");
    end
    drain("commands at line rate");

    // enough commands for the sequence number to wrap, two per key and shard in turn
    while (statuses_taken + outstanding < 300) begin
      logic [127:0] target;
      target = keys[statuses_taken % 8];
      issue_quiet(OP_INSERT, target, random_action(), CODE_ANY);
      issue_quiet(OP_DELETE, target, '0, CODE_ANY);
      if (outstanding > 4) poll_statuses(2);
    end
    collect(4000, "sequence wrap");
    read_ok(ADDR_CMD_INFO, info);
    if (info[7:0] != next_seq) fail($sformatf("CMD_INFO sequence %0d after the wrap, expected %0d", info[7:0], next_seq));
    local_keys.push_back(key);
    local_keys.push_back(other);
    foreach (keys[s]) local_keys.push_back(keys[s]);
    sweep(local_keys, "commands");
    update_bunches();
    grant_updates();
  endtask

  task automatic run_backpressure();
    logic [127:0] keys[$];
    logic [127:0] key;
    logic [3:0] code;
    insert_spread(3, keys);
    collect(4000, "back-pressure setup");
    foreach (keys[i]) pool.push_back(keys[i]);
    fresh_pct = 20;
    wc_stall_pct = 30;
    set_traffic(70, 1, WC_LIMIT - 1, 2, 70);
    for (int i = 0; i < 12; i++) begin
      wait_cycles(250);
      case (i % 3)
        0: begin
          key = random_key(STREAM_SOFT);
          pool.push_back(key);
          keys.push_back(key);
          issue_quiet(OP_INSERT, key, random_action(), CODE_ANY);
        end
        1: issue_quiet(OP_DELETE, pool[random_range(STREAM_SOFT, 0, pool.size() - 1)], '0, CODE_ANY);
        default: issue_quiet(OP_INSERT, pool[random_range(STREAM_SOFT, 0, pool.size() - 1)], random_action(), CODE_ANY);
      endcase
      poll_statuses(4);
    end
    drain("back-pressure");
    note($sformatf("%0d key stalls, at most %0d keys outstanding", key_stalls, max_outstanding));
    if (max_outstanding < BUFFER_ENTRIES + 1)
      fail($sformatf("result buffer never filled behind a waiting result (%0d keys outstanding)", max_outstanding));
    ready_mode = 0;
    sweep(keys, "after back-pressure");

    // One flow fills the buffer behind a held result, and its INSERT completes before the result port
    // opens again. Every key of the flow then in the block was accepted before the CMD_GO and must
    // return the old action.
    key = random_key(STREAM_SOFT);
    run_command(OP_INSERT, key, random_action(), ST_INSERTED, code);
    repeat (BUFFER_ENTRIES + 8) script.push_back(key);
    key_pct = 0;
    ready_mode = 3;
    traffic_on = 1'b1;
    wait_cycles(80);
    if (key_ready || packets.size() != BUFFER_ENTRIES + 1)
      fail($sformatf("key_ready %b with %0d keys outstanding behind a result held for 80 cycles, not low with %0d",
                     key_ready, packets.size(), BUFFER_ENTRIES + 1));
    run_command(OP_INSERT, key, random_action(), ST_UPDATED, code);
    ready_mode = 0;
    while (script.size() != 0) @(posedge clk);
    drain("one flow behind a held result");
  endtask

  task automatic expect_error(logic [11:0] addr, logic write, logic [2:0] size, string what);
    ahb_request_t value;
    int id;
    value = request(addr, write, 32'hDEAD_BEEF);
    value.size = size;
    id = ahb_push(value);
    ahb_wait(id);
    if (!ahb_error[id]) fail($sformatf("%s: %s of %03h (size %0d) got OKAY", what, write ? "write" : "read", addr, size));
  endtask

  task automatic run_ahb();
    logic [127:0] other;
    logic [31:0] patterns[4];
    logic [31:0] info;
    logic [127:0] keys[8];
    logic [127:0] key;
    ahb_request_t value;
    int ids[$];
    int id;
    int seq;
    patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_5A5A, 32'h1234_5678};

    // every register, from its reset value
    read_expect(ADDR_ID, ID_VALUE, "ID");
    for (int w = 0; w < 5; w++) read_expect(ADDR_CMD_KEY0 + 12'(4 * w), 32'd0, "reset value");
    foreach (patterns[p]) begin
      for (int w = 0; w < 4; w++) write_ok(ADDR_CMD_KEY0 + 12'(4 * w), patterns[p] ^ (32'h0101_0101 << w));
      write_ok(ADDR_CMD_ACTION, patterns[p]);
      for (int w = 0; w < 4; w++)
        read_expect(ADDR_CMD_KEY0 + 12'(4 * w), patterns[p] ^ (32'h0101_0101 << w), "CMD_KEY");
      read_expect(ADDR_CMD_ACTION, {8'd0, patterns[p][23:0]}, "CMD_ACTION");
    end
    read_expect(ADDR_CMD_GO, 32'd0, "CMD_GO");
    read_expect(ADDR_CMD_INFO, 32'h0001_0400, "CMD_INFO idle");
    read_expect(ADDR_STATUS, 32'd0, "STATUS empty");
    shadow_valid = 1'b0;

    // back to back, each read right behind the write it depends on
    ids.delete();
    ids.push_back(ahb_push(request(ADDR_CMD_KEY1, 1'b1, 32'h0BAD_CAFE)));
    ids.push_back(ahb_push(request(ADDR_CMD_KEY1, 1'b0, '0)));
    ids.push_back(ahb_push(request(ADDR_CMD_KEY2, 1'b1, 32'h600D_F00D)));
    ids.push_back(ahb_push(request(ADDR_CMD_ACTION, 1'b1, 32'h00AB_CDEF)));
    ids.push_back(ahb_push(request(ADDR_CMD_KEY2, 1'b0, '0)));
    ids.push_back(ahb_push(request(ADDR_CMD_ACTION, 1'b0, '0)));
    ids.push_back(ahb_push(request(ADDR_ID, 1'b0, '0)));
    ids.push_back(ahb_push(request(ADDR_CMD_KEY1, 1'b0, '0)));
    ahb_wait(ids[$]);
    foreach (ids[i]) if (ahb_error[ids[i]]) fail("ERROR in a back-to-back sequence");
    if (ahb_rdata[ids[1]] != 32'h0BAD_CAFE) fail($sformatf("read after write of CMD_KEY1 gives %08h", ahb_rdata[ids[1]]));
    if (ahb_rdata[ids[4]] != 32'h600D_F00D) fail($sformatf("read of CMD_KEY2 gives %08h", ahb_rdata[ids[4]]));
    if (ahb_rdata[ids[5]] != 32'h00AB_CDEF) fail($sformatf("read of CMD_ACTION gives %08h", ahb_rdata[ids[5]]));
    if (ahb_rdata[ids[6]] != ID_VALUE) fail($sformatf("back-to-back read of ID gives %08h", ahb_rdata[ids[6]]));
    if (ahb_rdata[ids[7]] != 32'h0BAD_CAFE) fail($sformatf("second read of CMD_KEY1 gives %08h", ahb_rdata[ids[7]]));

    // ERROR responses, each changing nothing
    write_ok(ADDR_CMD_KEY0, 32'h1111_1111);
    foreach (patterns[p]) begin
      logic [11:0] unmapped[4];
      unmapped = '{12'h024, 12'h028, 12'h100, 12'hFFC};
      expect_error(unmapped[p], 1'b1, SIZE_WORD, "unmapped");
      expect_error(unmapped[p], 1'b0, SIZE_WORD, "unmapped");
    end
    for (int offset = 1; offset < 4; offset++) begin
      expect_error(ADDR_CMD_KEY0 + 12'(offset), 1'b1, SIZE_WORD, "misaligned");
      expect_error(ADDR_CMD_KEY0 + 12'(offset), 1'b0, SIZE_WORD, "misaligned");
      expect_error(ADDR_CMD_GO + 12'(offset), 1'b1, SIZE_WORD, "misaligned CMD_GO");
    end
    expect_error(ADDR_CMD_KEY0, 1'b1, SIZE_BYTE, "byte size");
    expect_error(ADDR_CMD_KEY0, 1'b1, SIZE_HALF, "halfword size");
    expect_error(ADDR_CMD_KEY0, 1'b1, SIZE_DOUBLE, "doubleword size");
    expect_error(ADDR_CMD_KEY0, 1'b0, SIZE_BYTE, "byte size");
    expect_error(ADDR_CMD_GO, 1'b1, SIZE_HALF, "halfword CMD_GO");
    read_expect(ADDR_CMD_KEY0, 32'h1111_1111, "CMD_KEY0 after refused writes");
    expect_error(ADDR_CMD_INFO, 1'b1, SIZE_WORD, "write to CMD_INFO");
    expect_error(ADDR_STATUS, 1'b1, SIZE_WORD, "write to STATUS");
    expect_error(ADDR_ID, 1'b1, SIZE_WORD, "write to ID");
    read_expect(ADDR_ID, ID_VALUE, "ID after a refused write");
    for (int op = 0; op < 4; op += 3) begin
      logic error;
      ahb_write(ADDR_CMD_GO, op, error);
      if (!error) fail($sformatf("CMD_GO with opcode %0d got OKAY", op));
    end
    read_expect(ADDR_CMD_INFO, {8'd0, 8'h01, 8'h04, next_seq}, "CMD_INFO after refused commands");

    // a command, its status, and a refused write to STATUS that must not pop it
    key = random_key(STREAM_SOFT);
    issue(OP_INSERT, key, random_action(), ST_INSERTED, seq);
    wait_cycles(200);
    read_ok(ADDR_CMD_INFO, info);
    if (!info[17]) fail("CMD_INFO shows no status after a finished command");
    expect_error(ADDR_STATUS, 1'b1, SIZE_WORD, "write to STATUS");
    poll_statuses(1);
    if (commands[seq].active) fail("STATUS lost after a refused write");
    read_expect(ADDR_STATUS, 32'd0, "STATUS after its read");
    read_ok(ADDR_CMD_INFO, info);
    if (info[17]) fail("CMD_INFO shows a status after the last was read");

    // a command keeps the registers of its own CMD_GO, whatever is written right after it
    key = random_key_in_shard(STREAM_SOFT, 2);
    other = random_key_in_shard(STREAM_SOFT, 6);
    load_command(key, 24'h5A5A5A);
    ids.delete();
    ids.push_back(ahb_push(command_request(OP_INSERT, key, 24'h5A5A5A, ST_INSERTED)));
    for (int w = 0; w < 4; w++) ids.push_back(ahb_push(request(ADDR_CMD_KEY0 + 12'(4 * w), 1'b1, other[32 * w +: 32])));
    ids.push_back(ahb_push(request(ADDR_CMD_ACTION, 1'b1, 32'h00C3C3C3)));
    ahb_wait(ids[$]);
    foreach (ids[i]) if (ahb_error[ids[i]]) fail("ERROR in a CMD_GO followed by register writes");
    shadow_key = other;
    shadow_action = 24'hC3C3C3;
    collect(2000, "CMD_GO followed by register writes");
    ids.delete();
    for (int i = 0; i < 4; i++) begin
      script.push_back(key);
      script.push_back(other);
    end
    traffic_on = 1'b1;
    key_pct = 0;
    while (script.size() != 0) @(posedge clk);
    drain("lookups after CMD_GO");

    // full command queue: four statuses unread hold back dispatch, four commands wait
    for (int s = 0; s < 8; s++) begin
      keys[s] = random_key_in_shard(STREAM_SOFT, s);
      send_command(OP_INSERT, keys[s], random_action(), ST_INSERTED, seq);
      if (seq < 0) begin
        wait_cycles(40);
        send_command(OP_INSERT, keys[s], random_action(), ST_INSERTED, seq);
        if (seq < 0) fail("CMD_GO refused before the queue can be full");
      end
    end
    wait_cycles(300);
    read_ok(ADDR_CMD_INFO, info);
    if (info[10:8] != 0)
      fail($sformatf("CMD_INFO shows %0d free entries with eight commands outstanding", info[10:8]));
    for (int attempt = 0; attempt < 4; attempt++) begin
      logic [7:0] seq_before;
      seq_before = next_seq;
      send_command(OP_INSERT, random_key(STREAM_SOFT), random_action(), CODE_ANY, seq);
      if (seq >= 0) continue;
      read_ok(ADDR_CMD_INFO, info);
      if (info[10:8] != 0 || info[7:0] != seq_before)
        fail($sformatf("CMD_INFO %08h after a CMD_GO refused for a full queue", info));
      break;
    end
    if (seq >= 0) fail("CMD_GO never refused with statuses left unread");
    collect(4000, "full queue");

    // wait states from another slave, with our address phase held behind them
    ids.delete();
    value = request(ADDR_CMD_GO, 1'b1, 32'd1);
    value.sel = 1'b0;
    value.wait_states = 3;
    ids.push_back(ahb_push(value));
    ids.push_back(ahb_push(request(ADDR_CMD_KEY0, 1'b1, 32'hCAFE_0001)));
    value.wait_states = 1;
    value.write = 1'b0;
    ids.push_back(ahb_push(value));
    ids.push_back(ahb_push(request(ADDR_CMD_KEY0, 1'b0, '0)));
    value.wait_states = 2;
    ids.push_back(ahb_push(value));
    ids.push_back(ahb_push(request(ADDR_CMD_KEY1, 1'b1, 32'hCAFE_0002)));
    ids.push_back(ahb_push(request(ADDR_CMD_INFO, 1'b0, '0)));
    ahb_wait(ids[$]);
    if (ahb_rdata[ids[3]] != 32'hCAFE_0001) fail($sformatf("CMD_KEY0 behind wait states reads %08h", ahb_rdata[ids[3]]));
    if (ahb_rdata[ids[6]][7:0] != next_seq) fail("a CMD_GO to another slave started a command");
    read_expect(ADDR_CMD_KEY1, 32'hCAFE_0002, "CMD_KEY1 behind wait states");
    shadow_valid = 1'b0;

    // a CMD_GO held in its address phase by another slave's wait states starts one command
    key = random_key(STREAM_SOFT);
    load_command(key, random_action());
    ids.delete();
    value = request(ADDR_CMD_KEY2, 1'b0, '0);
    value.sel = 1'b0;
    value.wait_states = 4;
    ids.push_back(ahb_push(value));
    ids.push_back(ahb_push(command_request(OP_INSERT, key, shadow_action, ST_INSERTED)));
    ids.push_back(ahb_push(request(ADDR_CMD_INFO, 1'b0, '0)));
    ahb_wait(ids[$]);
    if (ahb_error[ids[1]]) fail("CMD_GO behind wait states refused");
    if (ahb_rdata[ids[2]][7:0] != next_seq) fail("CMD_GO behind wait states did not start exactly one command");
    collect(2000, "CMD_GO behind wait states");

    // IDLE and BUSY transfers do nothing
    value = request(ADDR_CMD_GO, 1'b1, 32'd1);
    value.trans = TRANS_IDLE;
    id = ahb_push(value);
    value = request(ADDR_CMD_KEY0, 1'b1, 32'hB0B0_0000);
    value.burst = BURST_INCR;
    void'(ahb_push(value));
    value.trans = TRANS_BUSY;
    value.addr = ADDR_CMD_KEY1;
    void'(ahb_push(value));
    value.trans = TRANS_SEQ;
    value.wdata = 32'hB0B0_0001;
    void'(ahb_push(value));
    value.trans = TRANS_SEQ;
    value.addr = ADDR_CMD_KEY2;
    value.wdata = 32'hB0B0_0002;
    void'(ahb_push(value));
    value.trans = TRANS_BUSY;
    value.addr = ADDR_CMD_KEY3;
    value.wdata = 32'hB0B0_0003;
    id = ahb_push(value);
    value = request(ADDR_CMD_KEY3, 1'b0, '0);
    value.trans = TRANS_IDLE;
    id = ahb_push(value);
    ahb_wait(id);
    read_expect(ADDR_CMD_KEY0, 32'hB0B0_0000, "CMD_KEY0 after a burst");
    read_expect(ADDR_CMD_KEY1, 32'hB0B0_0001, "CMD_KEY1 after a burst");
    read_expect(ADDR_CMD_KEY2, 32'hB0B0_0002, "CMD_KEY2 after a burst");
    read_expect(ADDR_CMD_KEY3, key[127:96], "CMD_KEY3 after a BUSY transfer");
    read_expect(ADDR_CMD_INFO, {8'd0, 8'h01, 8'h04, next_seq}, "CMD_INFO after an IDLE CMD_GO");

    // a read burst with BUSY beats
    value = request(ADDR_CMD_KEY0, 1'b0, '0);
    value.burst = BURST_INCR;
    ids.delete();
    ids.push_back(ahb_push(value));
    value.trans = TRANS_BUSY;
    value.addr = ADDR_CMD_KEY1;
    void'(ahb_push(value));
    value.trans = TRANS_SEQ;
    ids.push_back(ahb_push(value));
    ahb_wait(ids[$]);
    if (ahb_rdata[ids[0]] != 32'hB0B0_0000 || ahb_rdata[ids[1]] != 32'hB0B0_0001)
      fail("read burst with a BUSY beat returns wrong data");
    shadow_valid = 1'b0;
  endtask

  // One section of the stash cases in every shard, then idle cycles for the drains it starts, then
  // lookups of the keys of the named sections.
  task automatic stash_stage(string section, logic grouped, int idle, string swept);
    logic [127:0] keys[$];
    string names[$];
    run_spread(section, grouped);
    wait_cycles(idle);
    names.push_back(section);
    if (swept != section) names.push_back(swept);
    foreach (names[n]) case_keys(names[n], "", keys);
    sweep(keys, $sformatf("stash cases, %s", section));
  endtask

  // Each shard in turn, with its full closed pair and stash, looks up absent keys of the pair in about
  // two cycles of three. The DELETEs and INSERTs of the pair then write its buckets and the stash in the
  // free cycles, and each write makes the lookups in flight stale. The re-probe queue of four entries
  // keeps them only because the engine holds its writes while the queue is not empty.
  task automatic closed_pair_writes();
    logic [127:0] keys[$];
    logic [3:0] code;
    for (int s = 0; s < 8; s++) begin
      pool.delete();
      hot_pool.delete();
      keys.delete();
      foreach (case_key[i])
        if (case_section[i] == "closed" && shard_of(case_key[i]) == s) begin
          keys.push_back(case_key[i]);
          if (case_op[i] == "lookup") hot_pool.push_back(case_key[i]);
        end
      if (hot_pool.size() == 0) fail($sformatf("closed pair case: no lookups in shard %0d", s));
      hot_pct = 100;
      set_traffic(70, 1, 3, 0, 100);
      wait_cycles(50);
      // the key rate moves between commands, so that the free cycles meet the engine's steps differently
      foreach (case_key[i])
        if (case_section[i] == "closed" && case_op[i] != "lookup" && shard_of(case_key[i]) == s) begin
          run_command(case_op[i] == "insert" ? OP_INSERT : OP_DELETE, case_key[i], case_action[i], case_code[i], code);
          key_pct = key_pct == 80 ? 60 : key_pct + 10;
        end
      wait_cycles(50);
      drain($sformatf("shard %0d closed pair writes", s));
      sweep(keys, $sformatf("shard %0d closed pair", s));
    end
    hot_pct = 0;
    pool.delete();
    hot_pool.delete();
  endtask

  // Each shard deletes a key outside its closed pair and inserts it again, round after round, the
  // eight shards taking turns. Every DELETE unblocks the full stash of the pair, whose twelve drains then
  // fail one after another with one idle cycle between two. The gap from a round of DELETEs to its round
  // of INSERTs grows by two cycles from one pair of rounds to the next, over one drain, so that some
  // INSERT meets an idle cycle. The key port is quiet, which keeps the drains at a steady pace.
  task automatic drain_windows();
    logic [127:0] keys[$];
    int order[8][$];
    int rounds;
    traffic_on = 1'b0;
    run_spread("windowset", 1'b0);
    foreach (case_key[i]) if (case_section[i] == "window") order[shard_of(case_key[i])].push_back(i);
    rounds = 0;
    foreach (order[s]) if (order[s].size() > rounds) rounds = order[s].size();
    for (int round = 0; round < rounds; round++) begin
      foreach (order[s]) if (round < order[s].size()) issue_case(order[s][round]);
      wait_cycles(2 * (round / 2));
    end
    collect(4000, "drain windows");
    case_keys("windowset", "", keys);
    case_keys("fill", "", keys);
    sweep(keys, "drain windows");
  endtask

  task automatic run_stash();
    logic [127:0] keys[$];

    watchdog_cycles = 150000;
    load_case("tests/cases/top_stash.txt");
    foreach (case_key[i]) keys.push_back(case_key[i]);
    foreach (keys[i]) pool.push_back(keys[i]);
    set_traffic(40, 1, 12, 0, 100);

    // walks that come back to a bucket or a slot of their own path, and one cut at the last kickout
    stash_stage("revisit", 1'b0, 0, "revisit");
    stash_stage("ring", 1'b0, 0, "ring");
    stash_stage("laps", 1'b0, 0, "laps");
    stash_stage("loop", 1'b0, 300, "loop");
    stash_stage("limit", 1'b0, 300, "limit");

    // a stashed key, a DELETE in its bucket and its INSERT back to back, then exactly one copy
    stash_stage("stashed", 1'b0, 300, "stashed");
    stash_stage("update", 1'b1, 0, "stashed");
    stash_stage("gone", 1'b0, 0, "stashed");

    // a closed bucket pair fills the stash and refuses, then every entry is updated, two are deleted and
    // taken again, and a DELETE in the pair lets the lowest entry drain
    stash_stage("fill", 1'b0, 0, "fill");
    stash_stage("renew", 1'b0, 0, "fill");
    stash_stage("unstash", 1'b0, 0, "fill");
    stash_stage("drain", 1'b0, 600, "fill");
    stash_stage("refill", 1'b0, 0, "unstash");

    // one kickout into a slot freed by a DELETE, with the stash full
    stash_stage("kickout", 1'b0, 0, "kickout");

    // quick writes of a closed pair among lookups that go stale
    closed_pair_writes();

    // commands among failing drains
    drain_windows();
    sweep(keys, "stash cases");
  endtask

  // DELETEs of absent keys until the next CMD_GO takes the given sequence number
  task automatic advance_sequence(logic [7:0] target);
    while (next_seq != target) begin
      issue_quiet(OP_DELETE, random_key(STREAM_SOFT), '0, ST_NOT_FOUND);
      if (outstanding > 4) poll_statuses(2);
    end
    collect(3000, "sequence numbers");
  endtask

  task automatic run_core_reset();
    logic [23:0] action;
    int long_seq;
    int aborted_before;
    logic [127:0] keys[$];
    logic [127:0] fresh[$];
    logic [127:0] key;
    logic [31:0] info;
    logic saw_not_ready;
    int longs[$];
    int seq;
    int go;
    int id;

    long_seq = -1;
    load_case("tests/cases/top_core_reset.txt");
    run_section("setup", 1'b0);
    insert_spread(1, keys);
    collect(8000, "core reset setup");
    case_keys("setup", "", pool);
    case_keys("long", "", pool);
    foreach (keys[i]) pool.push_back(keys[i]);
    fresh_pct = 20;
    set_traffic(100, 1, WC_LIMIT - 1, 1, 90);
    wait_cycles(100);

    for (int pulse = 0; pulse < 2; pulse++) begin
      // The aborted commands carry sequence numbers 51h to 54h, then ABh to ADh, so that every bit
      // of the numbers kept for them is seen at both values.
      advance_sequence(pulse == 0 ? 8'h51 : 8'hAB);

      // commands in flight and queued when the reset comes
      if (pulse == 0) begin
        case_indices("long", "insert", longs);
        issue(OP_INSERT, case_key[longs[0]], case_action[longs[0]], case_code[longs[0]], seq);
        long_seq = seq;
      end
      for (int i = 0; i < 3; i++) begin
        key = random_key_in_shard(STREAM_SOFT, i == 2 ? 1 : shard_of(case_key[longs[0]]));
        fresh.push_back(key);
        pool.push_back(key);
        issue_quiet(OP_INSERT, key, random_action(), ST_INSERTED);
      end
      wait_cycles(40);

      key = random_key(STREAM_SOFT);
      action = random_action();
      load_command(key, action);
      ahb_hold_for_core = 1'b1;
      core_reset_cycles = pulse == 0 ? 1 : 40;
      wait (!rst_n);
      if (pulse == 1) begin
        // reads work while the core is in reset, and CMD_GO is refused once the fabric has seen it
        wait_cycles(20);
        ahb_hold_for_core = 1'b0;
        read_expect(ADDR_ID, ID_VALUE, "ID while rst_n is low");
        write_ok(ADDR_CMD_KEY0, 32'h5EED_0000);
        read_expect(ADDR_CMD_KEY0, 32'h5EED_0000, "CMD_KEY0 while rst_n is low");
        shadow_valid = 1'b0;
        key = random_key(STREAM_SOFT);
        send_command(OP_INSERT, key, random_action(), CODE_ANY, seq);
        if (seq >= 0) fail("CMD_GO accepted while rst_n is low");
        read_ok(ADDR_CMD_INFO, info);
        if (info[16] || info[10:8] != 0) fail($sformatf("CMD_INFO %08h while rst_n is low", info));
        load_command(key, action);
        ahb_hold_for_core = 1'b1;
      end

      // the first fabric cycle after rst_n rises carries a CMD_GO and a read
      go = ahb_push(command_request(OP_INSERT, key, action, CODE_ANY));
      id = ahb_push(request(ADDR_ID, 1'b0, '0));
      ahb_wait(id);
      ahb_hold_for_core = 1'b0;
      if (ahb_rdata[id] != ID_VALUE) fail($sformatf("ID right after rst_n reads %08h", ahb_rdata[id]));
      if (!ahb_error[go] && pulse == 1) fail("CMD_GO accepted in the first cycle after a long rst_n, before the clear");
      note($sformatf("CMD_GO in the first fabric cycle after rst_n: %0s", ahb_error[go] ? "ERROR" : "OKAY"));

      // still inside the ERROR window, since the clear takes 256 cycles
      wait_cycles(30);
      key = random_key(STREAM_SOFT);
      send_command(OP_INSERT, key, random_action(), CODE_ANY, seq);
      if (seq >= 0) fail("CMD_GO accepted while the core clears its table after rst_n");
      read_ok(ADDR_CMD_INFO, info);
      if (info[16] || info[10:8] != 0) fail($sformatf("CMD_INFO %08h during the clear after rst_n", info));

      wait_core_ready(2000, saw_not_ready);
      if (!saw_not_ready) fail("CMD_INFO never showed the core in reset");
      aborted_before = aborted_count;
      collect(3000, "statuses after a core reset");
      note($sformatf("%0d commands ABORTED by the reset", aborted_count - aborted_before));
      if (pulse == 0 && long_seq >= 0 && commands[long_seq].code != ST_ABORTED)
        fail($sformatf("INSERT in flight at rst_n returned %s, not ABORTED", code_name(commands[long_seq].code)));
      if (aborted_count == aborted_before) fail("no command ABORTED by a core reset with commands in flight");

      // the table is empty, and works again
      sweep(pool, "after a core reset");
      foreach (fresh[i]) issue_quiet(OP_INSERT, fresh[i], random_action(), ST_INSERTED);
      collect(3000, "commands after a core reset");
      set_traffic(100, 1, WC_LIMIT - 1, 1, 90);
      wait_cycles(300);
    end
    drain("core reset");
    sweep(pool, "end of core reset");
  endtask

  task automatic run_fabric_reset();
    logic [127:0] keys[$];
    logic [127:0] key;
    logic [127:0] long_key;
    logic [127:0] queued_key;
    logic [3:0] code;
    int longs[$];
    int ids[$];
    int seq;
    int go;
    int stalls_before;

    load_case("tests/cases/top_fabric_reset.txt");
    run_section("setup", 1'b0);
    insert_spread(1, keys);
    collect(8000, "fabric reset setup");
    case_keys("setup", "", hot_pool);
    case_keys("long", "", hot_pool);
    foreach (keys[i]) pool.push_back(keys[i]);
    hot_pct = 90;
    set_traffic(100, 2, 10, 0, 100);
    wait_cycles(100);

    // a long INSERT in flight and one more queued behind it in the same shard
    case_indices("long", "insert", longs);
    long_key = case_key[longs[0]];
    issue(OP_INSERT, long_key, case_action[longs[0]], case_code[longs[0]], seq);
    queued_key = random_key_in_shard(STREAM_SOFT, shard_of(long_key));
    pool.push_back(queued_key);
    issue_quiet(OP_INSERT, queued_key, random_action(), CODE_ANY);
    wait_cycles(150);

    // one-cycle hresetn, and transfers from the first cycle after it
    fabric_reset_cycles = 1;
    wait (!hresetn);
    ids.delete();
    ids.push_back(ahb_push(request(ADDR_ID, 1'b0, '0)));
    ids.push_back(ahb_push(request(ADDR_CMD_KEY0, 1'b1, 32'h0DDC_0FFE)));
    ids.push_back(ahb_push(request(ADDR_CMD_KEY0, 1'b0, '0)));
    ids.push_back(ahb_push(request(ADDR_CMD_INFO, 1'b0, '0)));
    ids.push_back(ahb_push(request(ADDR_CMD_KEY1, 1'b0, '0)));
    ids.push_back(ahb_push(request(ADDR_CMD_ACTION, 1'b0, '0)));
    ahb_wait(ids[$]);
    foreach (ids[i]) if (ahb_error[ids[i]]) fail("ERROR right after hresetn");
    if (ahb_rdata[ids[4]] != 0 || ahb_rdata[ids[5]] != 0) fail("command registers keep their values through hresetn");
    if (ahb_rdata[ids[0]] != ID_VALUE) fail($sformatf("ID right after hresetn reads %08h", ahb_rdata[ids[0]]));
    if (ahb_rdata[ids[2]] != 32'h0DDC_0FFE) fail($sformatf("CMD_KEY0 right after hresetn reads %08h", ahb_rdata[ids[2]]));
    if (ahb_rdata[ids[3]][7:0] != 0) fail("sequence numbers do not restart at hresetn");

    // new commands get new numbers, and the late statuses of the old ones never appear
    for (int s = 1; s < 3; s++) begin
      key = random_key_in_shard(STREAM_SOFT, s);
      pool.push_back(key);
      issue_quiet(OP_INSERT, key, random_action(), ST_INSERTED);
    end
    collect(3000, "commands after hresetn");
    for (int i = 0; i < 25; i++) begin
      wait_cycles(100);
      poll_statuses(2);
    end
    run_command(OP_INSERT, long_key, random_action(), ST_UPDATED, code);
    run_command(OP_DELETE, queued_key, '0, CODE_ANY, code);

    // long hresetn with commands in flight, while lookups go on
    for (int i = 0; i < 2; i++) begin
      key = random_key_in_shard(STREAM_SOFT, 3);
      pool.push_back(key);
      issue_quiet(OP_INSERT, key, random_action(), CODE_ANY);
    end
    stalls_before = keys_in_fabric_reset;
    stray_queue.push_back(request(ADDR_CMD_KEY3, 1'b1, 32'hBAD0_BAD0));
    stray_queue.push_back(request(ADDR_CMD_ACTION, 1'b1, 32'h00BA_D0BA));
    stray_queue.push_back(request(ADDR_CMD_GO, 1'b1, {30'd0, OP_INSERT}));
    fabric_reset_cycles = 25;
    wait (!hresetn);
    ids.delete();
    ids.push_back(ahb_push(request(ADDR_CMD_KEY3, 1'b0, '0)));
    ids.push_back(ahb_push(request(ADDR_CMD_ACTION, 1'b0, '0)));
    key = random_key_in_shard(STREAM_SOFT, 5);
    go = push_command(key, random_action(), OP_INSERT, ST_INSERTED);
    ids.push_back(ahb_push(request(ADDR_CMD_INFO, 1'b0, '0)));
    ids.push_back(ahb_push(request(ADDR_ID, 1'b0, '0)));
    ahb_wait(ids[$]);
    if (stray_queue.size() != 0) fail("transfers meant for the reset were not driven");
    if (ahb_rdata[ids[0]] != 0 || ahb_rdata[ids[1]] != 0)
      fail($sformatf("writes while hresetn was low took effect: CMD_KEY3 %08h CMD_ACTION %08h", ahb_rdata[ids[0]],
                     ahb_rdata[ids[1]]));
    if (keys_in_fabric_reset == stalls_before) fail("no key accepted while hresetn was low");
    if (ahb_error[go]) fail("CMD_GO refused right after hresetn");
    pool.push_back(key);
    if (ahb_rdata[ids[3]] != ID_VALUE) fail("ID wrong right after a long hresetn");
    if (ahb_rdata[ids[2]][7:0] != 8'd1) fail($sformatf("CMD_INFO %08h after one command since hresetn", ahb_rdata[ids[2]]));
    collect(3000, "commands after a long hresetn");
    wait_cycles(1000);
    drain("fabric reset");
    sweep(pool, "end of fabric reset");
    sweep(hot_pool, "end of fabric reset");
    bunched_commands(longs[0]);
  endtask

  // Three commands wait behind the long INSERT, the first for its shard, and all leave once its status is
  // queued, each in a slot paid from a full token count. Keys of the other shards arrive every cycle, so
  // a key waits in the input register while they leave, and it must still be taken by its third slot.
  // The chain is first rebuilt in a shard emptied of every other key.
  task automatic bunched_commands(int long_index);
    logic [127:0] long_key;
    logic [127:0] others[$];
    int shard;
    int ids[$];

    long_key = case_key[long_index];
    shard = shard_of(long_key);
    issue_quiet(OP_DELETE, long_key, '0, ST_DELETED);
    foreach (case_key[i]) if (case_section[i] == "setup") issue_quiet(OP_DELETE, case_key[i], '0, ST_DELETED);
    foreach (pool[i]) if (shard_of(pool[i]) == shard) issue_quiet(OP_DELETE, pool[i], '0, CODE_ANY);
    collect(4000, "chain cleared");
    run_section("setup", 1'b0);
    collect(8000, "chain rebuilt");

    foreach (pool[i]) if (shard_of(pool[i]) != shard) others.push_back(pool[i]);
    pool = others;
    hot_pct = 0;
    set_traffic(100, 2, 10, 0, 100);
    wait_cycles(200);
    ids.push_back(push_command(long_key, case_action[long_index], OP_INSERT, case_code[long_index]));
    ids.push_back(push_command(random_key_in_shard(STREAM_SOFT, shard), random_action(), OP_INSERT, ST_INSERTED));
    for (int step = 1; step < 3; step++)
      ids.push_back(push_command(random_key_in_shard(STREAM_SOFT, (shard + step) % 8), random_action(), OP_INSERT,
                                 ST_INSERTED));
    ahb_wait(ids[$]);
    foreach (ids[i]) if (ahb_seq[ids[i]] < 0) fail("CMD_GO refused behind a long INSERT with the queue free");
    collect(4000, "commands behind a long INSERT");
    drain("commands behind a long INSERT");
  endtask

  // FIRST CYCLE AFTER HRESETN
  // An INSERT is queued as each pulse starts. The transfer under test is pushed while hresetn is low, so
  // that the master drives it at the last edge of the pulse and its address phase takes the first cycle
  // after hresetn rises, while the slave's own reset is still in its synchronizer.
  task automatic pulse_fabric_reset(int width, int flight);
    wait_cycles(50);
    issue_quiet(OP_INSERT, case_key[flight], case_action[flight], case_code[flight]);
    fabric_reset_cycles = width;
    wait (!hresetn);
  endtask

  // Edges are counted from edge n, the last one that sampled hresetn low.
  function automatic void check_held(int id, string what);
    string response;
    response = ahb_error[id] ? "ERROR" : "OKAY";
    if (ahb_driven[id] != fabric_release)
      fail($sformatf("%s: address phase driven after hclk edge n + %0d, not n", what, ahb_driven[id] - fabric_release));
    if (ahb_error[id]) fail($sformatf("%s: ERROR response", what));
    if (ahb_waits[id] == 0) fail($sformatf("%s: OKAY without a wait state, so taken while the slave was in reset", what));
    if (ahb_edge[id] > fabric_release + RELEASE_EDGES)
      fail($sformatf("%s: ended at hclk edge n + %0d, later than n + %0d", what, ahb_edge[id] - fabric_release,
                     RELEASE_EDGES));
    note($sformatf("%s: %s after %0d wait states at hclk edge n + %0d", what, response, ahb_waits[id],
                   ahb_edge[id] - fabric_release));
  endfunction

  // A register write, then reads of every command register behind it.
  task automatic first_write(int width, int flight, logic [11:0] addr, logic [31:0] data);
    logic [11:0] registers[5];
    logic [31:0] expected;
    string what;
    int write;
    int reads[$];

    registers = '{ADDR_CMD_KEY0, ADDR_CMD_KEY1, ADDR_CMD_KEY2, ADDR_CMD_KEY3, ADDR_CMD_ACTION};
    what = $sformatf("write of %03h in the first cycle after a %0d-cycle hresetn", addr, width);
    pulse_fabric_reset(width, flight);
    write = ahb_push(request(addr, 1'b1, data));
    foreach (registers[i]) reads.push_back(ahb_push(request(registers[i], 1'b0, '0)));
    ahb_wait(reads[$]);

    check_held(write, what);
    foreach (registers[i]) begin
      expected = registers[i] == addr ? data : 32'd0;
      if (ahb_error[reads[i]]) fail($sformatf("%s: ERROR for the read of %03h behind it", what, registers[i]));
      else if (ahb_rdata[reads[i]] !== expected)
        fail($sformatf("%s: %03h then reads %08h, expected %08h", what, registers[i], ahb_rdata[reads[i]], expected));
    end
  endtask

  // CMD_INFO must show the state after the reset (sequence number 0, four free entries, core ready, no
  // status), and CMD_KEY2 its reset value in place of the key loaded before the pulse.
  task automatic first_read(int width, int flight);
    logic [11:0] registers[3];
    logic [31:0] expected[3];
    string what;
    int ids[$];

    registers = '{ADDR_CMD_INFO, ADDR_CMD_KEY2, ADDR_ID};
    expected = '{32'h0001_0400, 32'd0, ID_VALUE};
    what = $sformatf("read of %03h in the first cycle after a %0d-cycle hresetn", registers[0], width);
    pulse_fabric_reset(width, flight);
    foreach (registers[i]) ids.push_back(ahb_push(request(registers[i], 1'b0, '0)));
    ahb_wait(ids[$]);

    check_held(ids[0], what);
    foreach (registers[i])
      if (!ahb_error[ids[i]] && ahb_rdata[ids[i]] !== expected[i])
        fail($sformatf("%s: %03h reads %08h, expected %08h", what, registers[i], ahb_rdata[ids[i]], expected[i]));
  endtask

  // The CMD_GO meets CMD_KEY0 to CMD_ACTION at their reset values, so the case gives key 0 and action 0.
  task automatic first_command(int width, int flight, int index);
    logic [127:0] keys[$];
    logic [3:0] code;
    logic [1:0] op;
    string what;
    int go;
    int info;

    op = case_op[index] == "insert" ? OP_INSERT : OP_DELETE;
    what = $sformatf("%s CMD_GO in the first cycle after a %0d-cycle hresetn", op_name(op), width);
    if (case_key[index] != 0 || case_action[index] != 0)
      fail($sformatf("%s: the case gives key %032h action %06h, not the reset values", what, case_key[index],
                     case_action[index]));
    pulse_fabric_reset(width, flight);
    go = ahb_push(command_request(op, '0, '0, case_code[index]));
    info = ahb_push(request(ADDR_CMD_INFO, 1'b0, '0));
    ahb_wait(info);

    check_held(go, what);
    if (ahb_error[go]) return;
    if (ahb_error[info] || ahb_rdata[info][7:0] != 8'd1 || !ahb_rdata[info][16])
      fail($sformatf("%s: CMD_INFO then reads %08h, expected sequence number 1 and the core ready", what,
                     ahb_rdata[info]));
    wait_status(ahb_seq[go], 3000, code);
    if (code == CODE_ANY) begin
      // dropped here, so that the end of the run does not wait for it again
      fail($sformatf("%s: the command was lost", what));
      commands[ahb_seq[go]].active = 1'b0;
      outstanding--;
    end else if (code != case_code[index])
      fail($sformatf("%s: status %s, expected %s", what, code_name(code), code_name(case_code[index])));
    keys.push_back('0);
    sweep(keys, what);
    set_traffic(100, 2, 10, 0, 100);
  endtask

  // Each pulse width in turn takes a write, a read and a CMD_GO right after it, while lookups go on and
  // rst_n stays high.
  task automatic run_fabric_reset_transfer();
    int flights[$];
    int shorts[$];
    int longs[$];
    int width;

    watchdog_cycles = 20000;
    load_case("tests/cases/top_fabric_reset_transfer.txt");
    case_indices("flight", "insert", flights);
    case_indices("short", "", shorts);
    case_indices("long", "", longs);
    if (flights.size() != 6 || shorts.size() != 1 || longs.size() != 1) begin
      fail("fabric reset transfer case: six flight INSERTs and one CMD_GO for each pulse expected");
      return;
    end
    run_section("setup", 1'b0);
    collect(4000, "fabric reset transfer setup");
    case_keys("setup", "", pool);
    case_keys("flight", "", pool);
    pool.push_back('0);
    set_traffic(100, 2, 10, 0, 100);
    wait_cycles(100);

    for (int pulse = 0; pulse < 2; pulse++) begin
      width = pulse == 0 ? 1 : 24;
      first_write(width, flights[3 * pulse], pulse == 0 ? ADDR_CMD_KEY1 : ADDR_CMD_KEY3,
                  pulse == 0 ? 32'h1F2E_3D4C : 32'hB7A6_9584);
      first_read(width, flights[3 * pulse + 1]);
      first_command(width, flights[3 * pulse + 2], pulse == 0 ? shorts[0] : longs[0]);
    end
    drain("fabric reset transfer");
    sweep(pool, "end of fabric reset transfer");
  endtask

  // RESPONSES AROUND HRESETN
  // The master runs on through each pulse here. A transfer that would get ERROR, or a CMD_GO in its wait
  // state, meets edge 1, IDLE fills the edges up to n, and edge n + 1 carries an IDLE, a BUSY or a
  // transfer. The response monitor checks every data phase, and the tasks below where each one ends.
  localparam int HOLD_GAP = 4;             // the second pulse starts after edge n + 4 of the first
  localparam int RELEASE_EDGES_AGAIN = 16; // bound on a held transfer when an earlier hresetn was close
  localparam logic [11:0] ADDR_UNMAPPED = 12'h100;
  localparam logic [31:0] KEY1_WORD = 32'h5A17_C3E1;

  logic [31:0] fill_words[8];              // CMD_KEY0 of a key in each shard, with the other words 0
  int response_cases = 0;

  function automatic string refused_name(int kind);
    case (kind)
      0: return "CMD_GO with opcode 0";
      1: return "CMD_GO with no free entry";
      2: return "read of 100";
      default: return "write to ID";
    endcase
  endfunction

  function automatic ahb_request_t refused_transfer(int kind);
    case (kind)
      0: return request(ADDR_CMD_GO, 1'b1, {30'd0, OP_LOOKUP});
      1: return request(ADDR_CMD_GO, 1'b1, {30'd0, OP_INSERT});
      2: return request(ADDR_UNMAPPED, 1'b0, '0);
      default: return request(ADDR_ID, 1'b1, 32'h0BAD_1D1D);
    endcase
  endfunction

  // IDLE and BUSY with the address and control of a CMD_GO
  function automatic ahb_request_t idle_transfer(logic [1:0] trans);
    ahb_request_t value;
    value = request(ADDR_CMD_GO, 1'b1, {30'd0, OP_INSERT});
    value.trans = trans;
    value.burst = trans == TRANS_BUSY ? BURST_INCR : BURST_SINGLE;
    return value;
  endfunction

  function automatic string follower_name(int follower);
    case (follower)
      0: return "IDLE";
      1: return "BUSY";
      2: return "write of CMD_KEY1";
      3: return "read of ID";
      default: return "read of 100";
    endcase
  endfunction

  function automatic ahb_request_t follower_transfer(int follower);
    case (follower)
      0: return idle_transfer(TRANS_IDLE);
      1: return idle_transfer(TRANS_BUSY);
      2: return request(ADDR_CMD_KEY1, 1'b1, KEY1_WORD);
      3: return request(ADDR_ID, 1'b0, '0);
      default: return request(ADDR_UNMAPPED, 1'b0, '0);
    endcase
  endfunction

  function automatic string response_name(logic error);
    if (error) return "ERROR";
    return "OKAY";
  endfunction

  // Transfers of a case are queued together, so the address phase of each is at the edge that ends the
  // one before.
  function automatic longint address_edge(int id);
    return ahb_edge[id - 1];
  endfunction

  // A transfer at n + 1 is held and served as if it came at n + 3, so it ends at n + 4, or at n + 5 with
  // ERROR.
  function automatic void check_follower(int id, int follower, string what);
    longint due;
    logic refused;
    refused = follower == 4;
    due = fabric_release + (refused ? 5 : 4);
    if (address_edge(id) != fabric_release + 1) begin
      fail($sformatf("%s: %s came at hclk edge n + %0d, not n + 1", what, follower_name(follower),
                     address_edge(id) - fabric_release));
      return;
    end
    // the monitor checks IDLE and BUSY
    if (follower >= 2 && (ahb_error[id] != refused || ahb_edge[id] != due))
      fail($sformatf("%s: %s at n + 1 ended with %s at hclk edge n + %0d, expected %s at n + %0d", what,
                     follower_name(follower), response_name(ahb_error[id]), ahb_edge[id] - fabric_release,
                     response_name(refused), due - fabric_release));
    if (follower == 3 && ahb_rdata[id] != ID_VALUE)
      fail($sformatf("%s: ID at n + 1 reads %08h", what, ahb_rdata[id]));
  endfunction

  function automatic void check_after(int info, int readback, int follower, int bound, string what);
    if (ahb_error[info] || ahb_rdata[info] != 32'h0001_0400)
      fail($sformatf("%s: CMD_INFO then reads %08h with %s, expected 00010400", what, ahb_rdata[info],
                     response_name(ahb_error[info])));
    if (ahb_edge[info] > fabric_release + bound)
      fail($sformatf("%s: CMD_INFO read ended at hclk edge n + %0d, later than n + %0d", what,
                     ahb_edge[info] - fabric_release, bound));
    if (follower == 2 && ahb_rdata[readback] != KEY1_WORD)
      fail($sformatf("%s: CMD_KEY1 then reads %08h, expected %08h", what, ahb_rdata[readback], KEY1_WORD));
  endfunction

  task automatic close_case(int probe, int info, int readback, int follower, int bound, string what);
    check_follower(probe, follower, what);
    check_after(info, readback, follower, bound, what);
    response_cases++;
    response_case = "";
    wait_cycles(8);
  endtask

  // Eight INSERTs to eight shards, with no status read, leave no free entry.
  task automatic fill_entries(string what);
    logic [31:0] info;
    int go;
    write_ok(ADDR_CMD_KEY1, 32'd0);
    foreach (fill_words[s]) begin
      for (int attempt = 0; attempt < 10; attempt++) begin
        void'(ahb_push(request(ADDR_CMD_KEY0, 1'b1, fill_words[s])));
        go = ahb_push(command_request(OP_INSERT, {96'd0, fill_words[s]}, '0, CODE_ANY));
        ahb_wait(go);
        if (ahb_seq[go] >= 0) break;
        wait_cycles(20);
      end
    end
    read_ok(ADDR_CMD_INFO, info);
    if (info[10:8] != 0) fail($sformatf("%s: CMD_INFO %08h shows free entries with eight commands outstanding", what, info));
  endtask

  // The pulse starts as the master drives the refused transfer, or the transfer after it when the refused
  // one is to be in its data phase at edge 1.
  task automatic refused_at_reset(int kind, logic under_way, int width, int follower);
    string what;
    string place;
    longint first;
    int refused;
    int probe;
    int info;
    int readback;

    place = under_way ? "in its data phase at edge 1" : "at edge 1";
    what = $sformatf("%s %s, %0d-cycle hresetn, %s at n + 1", refused_name(kind), place, width, follower_name(follower));
    response_case = what;
    if (kind == 1) fill_entries(what);

    void'(ahb_push(idle_transfer(TRANS_IDLE)));
    pulse_width = width;
    pulse_request = ahb_pushed + (under_way ? 1 : 0);
    refused = ahb_push(refused_transfer(kind));
    repeat (width - 1) void'(ahb_push(idle_transfer(TRANS_IDLE)));
    probe = ahb_push(follower_transfer(follower));
    info = ahb_push(request(ADDR_CMD_INFO, 1'b0, '0));
    readback = ahb_push(request(ADDR_CMD_KEY1, 1'b0, '0));
    ahb_wait(readback);

    // edge 1 is n - width + 1
    first = fabric_release - width + 1;
    if (address_edge(refused) != first - (under_way ? 1 : 0))
      fail($sformatf("%s: came at hclk edge %0d, not %0d", what, address_edge(refused) - first + 1, under_way ? 0 : 1));
    else if (ahb_error[refused] || ahb_edge[refused] != first + 1)
      fail($sformatf("%s: ended with %s at hclk edge %0d, expected OKAY at edge 2", what, response_name(ahb_error[refused]),
                     ahb_edge[refused] - first + 1));
    if (kind == 2 && ahb_rdata[refused] != 0) fail($sformatf("%s: the read returned %08h, not 0", what, ahb_rdata[refused]));
    close_case(probe, info, readback, follower, RELEASE_EDGES, what);
  endtask

  // A CMD_GO or CMD_INFO read at edge n + 1 of a one-cycle pulse waits for the reset handshake, and a
  // second pulse comes while it waits.
  task automatic held_at_second_reset(logic command, int width, int follower);
    string what;
    string held_name;
    longint second;
    int held;
    int probe;
    int info;
    int readback;

    held_name = command ? "CMD_GO" : "read of CMD_INFO";
    what = $sformatf("%s held after a 1-cycle hresetn, %0d-cycle hresetn from edge n + %0d, %s at n + 1 of the second",
                     held_name, width, HOLD_GAP + 1, follower_name(follower));
    response_case = what;
    void'(ahb_push(idle_transfer(TRANS_IDLE)));
    pulse_width = 1;
    pulse_request = ahb_push(idle_transfer(TRANS_IDLE));
    held = ahb_push(command ? request(ADDR_CMD_GO, 1'b1, {30'd0, OP_INSERT}) : request(ADDR_CMD_INFO, 1'b0, '0));
    repeat (width - 1) void'(ahb_push(idle_transfer(TRANS_IDLE)));
    probe = ahb_push(follower_transfer(follower));
    info = ahb_push(request(ADDR_CMD_INFO, 1'b0, '0));
    readback = ahb_push(request(ADDR_CMD_KEY1, 1'b0, '0));

    wait (!hresetn);
    wait (hresetn);
    pulse_width = width;
    pulse_edge = fabric_release + HOLD_GAP;
    second = pulse_edge + 1;
    ahb_wait(held);
    if (address_edge(held) != second - HOLD_GAP)
      fail($sformatf("%s: came at hclk edge n + %0d of the first hresetn, not n + 1", what,
                     address_edge(held) - second + HOLD_GAP + 1));
    ahb_wait(readback);

    // It must still wait at edge 1 of the second pulse, which ends it with OKAY.
    if (ahb_error[held] || ahb_edge[held] != second + 1)
      fail($sformatf("%s: the held transfer ended with %s at hclk edge %0d of the second hresetn, expected OKAY at edge 2",
                     what, response_name(ahb_error[held]), ahb_edge[held] - second + 1));
    close_case(probe, info, readback, follower, RELEASE_EDGES_AGAIN, what);
  endtask

  task automatic run_fabric_reset_response();
    watchdog_cycles = 20000;
    foreach (fill_words[s])
      do fill_words[s] = random_word(STREAM_SOFT); while (shard_of({96'd0, fill_words[s]}) != s);

    // the transfer at n + 1 is a register write, a read or an ERROR in turn
    through_reset = 1'b1;
    for (int width = 1; width <= 3; width++)
      for (int kind = 0; kind < 4; kind++)
        for (int position = 0; position < 2; position++)
          for (int follower = 0; follower < 3; follower++)
            refused_at_reset(kind, position == 1, width, follower < 2 ? follower : 2 + (kind + width) % 3);

    for (int width = 1; width <= 2; width++)
      for (int command = 0; command < 2; command++)
        for (int follower = 0; follower < 3; follower++)
          held_at_second_reset(command == 1, width, follower < 2 ? follower : 2 + (command + width) % 3);
    through_reset = 1'b0;
    note($sformatf("%0d cases of a transfer cut by hresetn", response_cases));
  endtask

  task automatic run_random();
    logic [127:0] keys[$];
    longint start;
    for (int s = 0; s < 8; s++)
      for (int i = 0; i < 6; i++) keys.push_back(random_key_in_shard(STREAM_SOFT, s));
    foreach (keys[i]) begin
      pool.push_back(keys[i]);
      if (i % 2 == 0) issue_quiet(OP_INSERT, keys[i], random_action(), CODE_ANY);
    end
    collect(6000, "random setup");
    set_traffic(100, 1, 10, 0, 100);

    start = cycle;
    while (cycle - start < 4000) begin
      int choice;
      choice = random_range(STREAM_SOFT, 0, 99);
      if (choice < 35) begin
        issue_quiet(OP_INSERT, pool[random_range(STREAM_SOFT, 0, pool.size() - 1)], random_action(), CODE_ANY);
      end else if (choice < 55) begin
        issue_quiet(OP_DELETE, pool[random_range(STREAM_SOFT, 0, pool.size() - 1)], '0, CODE_ANY);
      end else if (choice < 70) begin
        poll_statuses(4);
      end else if (choice < 85) begin
        int shard;
        key_pct = random_range(STREAM_SOFT, 0, 2) * 40 + 20;
        ready_mode = random_range(STREAM_SOFT, 0, 2);
        ready_pct = random_range(STREAM_SOFT, 50, 100);
        wc_delay_min = random_range(STREAM_SOFT, 1, 5);
        wc_delay_max = random_range(STREAM_SOFT, 6, WC_LIMIT - 1);
        wc_stall_pct = random_range(STREAM_SOFT, 0, 30);
        fresh_pct = random_range(STREAM_SOFT, 0, 30);
        shard = random_range(STREAM_SOFT, 0, 7);
        hot_pool.delete();
        for (int i = 0; i < 6; i++) hot_pool.push_back(keys[shard * 6 + i]);
        hot_pct = random_range(STREAM_SOFT, 0, 80);
      end
      wait_cycles(random_range(STREAM_SOFT, 5, 80));
    end
    drain("random");
    ready_mode = 0;
    collect(6000, "random");
    sweep(keys, "random");
  endtask

  initial begin : main
    logic [63:0] seed;
    foreach (commands[seq]) begin
      commands[seq].active = 1'b0;
      commands[seq].done = 1'b0;
      commands[seq].abort_allowed = 1'b0;
    end
    foreach (stash_fills[s]) stash_fills[s] = 0;
    foreach (latency_count[i]) latency_count[i] = 0;
    idle_request = request(ADDR_ID, 1'b0, '0);
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      foreach (rng_state[stream]) rng_state[stream] ^= seed * 64'h9E37_79B9_7F4A_7C15 + 64'(stream);
    note($sformatf("run %s, clk %0.3f ns", test_name, clk_period));

    if (!(test_name inside {"workload", "latency", "core_reset", "fabric_reset", "fabric_reset_transfer", "ahb", "backpressure", "commands", "shards", "reprobe", "stash", "random"})) begin
      fail($sformatf("unknown run %s", test_name));
      stop_requested = 1'b1;
    end
    bring_up();
    run_started = 1'b1;
    wait (run_finished);
    finish_run();
  end

  // Each run is a process of its own, which keeps every process of the bench small enough to compile.
  initial begin
    wait (run_started);
    if (test_name == "workload") begin
      run_workload();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "latency") begin
      run_latency();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "core_reset") begin
      run_core_reset();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "fabric_reset") begin
      run_fabric_reset();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "fabric_reset_transfer") begin
      run_fabric_reset_transfer();
      run_fabric_reset_response();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "ahb") begin
      run_ahb();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "backpressure") begin
      run_backpressure();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "commands") begin
      run_commands();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "shards") begin
      run_shards();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "reprobe") begin
      run_reprobe();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "stash") begin
      run_stash();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "random") begin
      run_random();
      run_finished = 1'b1;
    end
  end

endmodule
