// Top level of the cuckoo-hashed flow lookup with its eight shards.
module jhelum_flc
  import flc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   hclk,
  input  logic                   hresetn,

  // parser keys
  input  logic                   key_valid,
  output logic                   key_ready,
  input  logic [KEY_BITS-1:0]    key_data,

  // wildcard classifier
  input  logic                   wc_valid,
  output logic                   wc_ready,
  input  logic                   wc_hit,
  input  logic [ACTION_BITS-1:0] wc_action,

  // merged results
  output logic                   res_valid,
  input  logic                   res_ready,
  output logic [ACTION_BITS-1:0] res_action,
  output logic [1:0]             res_src,

  // AHB-Lite slave
  input  logic                   hsel,
  input  logic [11:0]            haddr,
  input  logic [1:0]             htrans,
  input  logic                   hwrite,
  input  logic [2:0]             hsize,
  input  logic [2:0]             hburst,     // bursts are served as single transfers
  input  logic [3:0]             hprot,
  input  logic                   hmastlock,
  input  logic [31:0]            hwdata,
  input  logic                   hready,
  output logic                   hreadyout,
  output logic                   hresp,
  output logic [31:0]            hrdata,

  // scan
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [11:0]            scan_in,
  output logic [11:0]            scan_out
);

  // RESETS AND HANDSHAKES
  logic core_port_reset;             // synchronized rst_n, closes the lookup ports
  logic core_reset;                  // one edge later, for the logic behind them
  logic core_release_ok;
  logic core_indication;
  logic core_acknowledge;
  logic core_queue_clear;
  logic core_active;
  logic fabric_in_reset;
  logic fabric_reset;
  logic fabric_indication;
  logic fabric_acknowledge;
  logic fabric_queue_clear;
  logic fabric_settling;
  logic fabric_active;
  logic core_in_reset;
  logic clear_done;

  flc_reset_bridge u_core_reset (
    .clk               (clk),
    .reset_pin_n       (rst_n),
    .release_ok        (core_release_ok),
    .other_indication  (fabric_indication),
    .other_acknowledge (fabric_acknowledge),
    .reset             (core_port_reset),
    .indication        (core_indication),
    .acknowledge       (core_acknowledge),
    .other_in_reset    (fabric_in_reset),
    .queue_clear       (core_queue_clear),
    .settling          (),
    .active            (core_active)
  );

  // The lookup ports close at the first edge of the synchronized reset and the logic one edge
  // later, so a transfer taken at that edge is discarded with the rest of the pipeline.
  always_ff @(posedge clk) begin
    core_reset <= core_port_reset;
  end

  // A pulse that comes just as the previous clear ends must not lower the indication while the
  // logic is still entering reset.
  assign core_release_ok = clear_done & ~core_reset;

  flc_reset_bridge u_fabric_reset (
    .clk               (hclk),
    .reset_pin_n       (hresetn),
    .release_ok        (1'b1),
    .other_indication  (core_indication),
    .other_acknowledge (core_acknowledge),
    .reset             (fabric_reset),
    .indication        (fabric_indication),
    .acknowledge       (fabric_acknowledge),
    .other_in_reset    (core_in_reset),
    .queue_clear       (fabric_queue_clear),
    .settling          (fabric_settling),
    .active            (fabric_active)
  );

  // AHB SLAVE
  logic                   command_push;
  logic [KEY_BITS-1:0]    fabric_command_key;
  logic [ACTION_BITS-1:0] fabric_command_action;
  logic                   fabric_command_delete;
  logic [7:0]             fabric_command_sequence;
  logic [2:0]             command_count;
  logic                   status_empty;
  logic [14:0]            status_read_word;
  logic                   status_pop;

  flc_ahb_slave u_ahb (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .reset            (fabric_reset),
    .scan_en          (scan_en),
    .fabric_settling  (fabric_settling),
    .fabric_active    (fabric_active),
    .core_in_reset    (core_in_reset),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hsize            (hsize),
    .hwdata           (hwdata),
    .hready           (hready),
    .hreadyout        (hreadyout),
    .hresp            (hresp),
    .hrdata           (hrdata),
    .command_count    (command_count),
    .command_push     (command_push),
    .command_key      (fabric_command_key),
    .command_action   (fabric_command_action),
    .command_delete   (fabric_command_delete),
    .command_sequence (fabric_command_sequence),
    .status_empty     (status_empty),
    .status_in        (status_read_word),
    .status_pop       (status_pop)
  );

  // COMMAND QUEUE
  localparam int COMMAND_WIDTH = 8 + 1 + ACTION_BITS + KEY_BITS;

  logic                   command_empty;
  logic                   command_pop;
  logic [KEY_BITS-1:0]    command_key;
  logic [ACTION_BITS-1:0] command_action;
  logic                   command_delete;
  logic [7:0]             command_sequence;
  logic [1:0]             command_op;

  assign command_op = command_delete ? OP_DELETE : OP_INSERT;

  flc_async_fifo #(
    .WIDTH (COMMAND_WIDTH)
  ) u_command_queue (
    .scan_en     (scan_en),
    .write_clk   (hclk),
    .write_clear (fabric_queue_clear),
    .write_push  (command_push),
    .write_data  ({fabric_command_sequence, fabric_command_delete, fabric_command_action, fabric_command_key}),
    .write_count (command_count),
    .read_clk    (clk),
    .read_clear  (core_queue_clear),
    .read_pop    (command_pop),
    .read_empty  (command_empty),
    .read_data   ({command_sequence, command_delete, command_action, command_key})
  );

  // STATUS QUEUE
  logic        status_push;
  logic [14:0] status_write_word;
  logic [2:0]  status_count;

  flc_async_fifo #(
    .WIDTH (15)
  ) u_status_queue (
    .scan_en     (scan_en),
    .write_clk   (clk),
    .write_clear (core_queue_clear),
    .write_push  (status_push),
    .write_data  (status_write_word),
    .write_count (status_count),
    .read_clk    (hclk),
    .read_clear  (fabric_queue_clear),
    .read_pop    (status_pop),
    .read_empty  (status_empty),
    .read_data   (status_read_word)
  );

  // COMMAND CONTROL
  logic                   command_ready;
  logic                   command_dispatch;
  logic [SHARDS-1:0]      eng_done;
  logic [3:0]             eng_status [SHARDS];

  flc_command_ctrl u_command (
    .clk              (clk),
    .reset            (core_reset),
    .clear_done       (clear_done),
    .core_active      (core_active),
    .queue_clear      (core_queue_clear),
    .fabric_in_reset  (fabric_in_reset),
    .command_empty    (command_empty),
    .command_key      (command_key),
    .command_sequence (command_sequence),
    .command_pop      (command_pop),
    .command_ready    (command_ready),
    .command_dispatch (command_dispatch),
    .eng_done         (eng_done),
    .eng_status       (eng_status),
    .status_count     (status_count),
    .status_push      (status_push),
    .status_word      (status_write_word)
  );

  // KEY INPUT REGISTER (EDGE 0)
  logic                   skid_valid;
  logic                   skid_taken;
  logic [KEY_BITS-1:0]    skid_key;
  logic                   issue_key_ready;
  logic                   skid_due;
  logic [TAG_BITS:0]      free_next;

  flc_key_skid u_key_skid (
    .clk        (clk),
    .reset      (core_reset),
    .port_reset (core_port_reset),
    .test_mode  (test_mode),
    .clear_done (clear_done),
    .free_next  (free_next),
    .key_valid  (key_valid),
    .key_ready  (key_ready),
    .key_data   (key_data),
    .head_valid (skid_valid),
    .head_taken (skid_taken),
    .head_key   (skid_key),
    .head_due   (skid_due)
  );

  assign skid_taken = issue_key_ready;

  // ISSUE AND KEY REGISTER (EDGE 1)
  logic                   issue_lookup;
  logic                   issue_command;
  logic                   issue_grant;
  logic [2:0]             issue_shard;
  logic [KEY_BITS-1:0]    issue_key;
  logic [ACTION_BITS-1:0] issue_action;
  logic [1:0]             issue_op;
  logic [TAG_BITS-1:0]    issue_tag;
  logic [SHARDS-1:0]      reprobe_request;
  logic [SHARDS-1:0]      engine_request;
  logic                   release_entry;

  flc_issue u_issue (
    .clk              (clk),
    .reset            (core_reset),
    .port_reset       (core_port_reset),
    .test_mode        (test_mode),
    .clear_done       (clear_done),
    .key_valid        (skid_valid),
    .key_ready        (issue_key_ready),
    .key_data         (skid_key),
    .key_due          (skid_due),
    .free_next        (free_next),
    .reprobe_request  (reprobe_request),
    .engine_request   (engine_request),
    .command_ready    (command_ready),
    .command_key      (command_key),
    .command_action   (command_action),
    .command_op       (command_op),
    .command_dispatch (command_dispatch),
    .release_entry    (release_entry),
    .issue_lookup     (issue_lookup),
    .issue_command    (issue_command),
    .issue_grant      (issue_grant),
    .issue_shard      (issue_shard),
    .issue_key        (issue_key),
    .issue_action     (issue_action),
    .issue_op         (issue_op),
    .issue_tag        (issue_tag)
  );

  // HASH REGISTER (EDGE 1)
  logic                   hash_lookup;
  logic [SHARDS-1:0]      hash_valid;
  logic [SHARDS-1:0]      hash_grant;
  logic [BUCKET_BITS-1:0] hash_bucket0;
  logic [BUCKET_BITS-1:0] hash_bucket1;
  logic [KEY_BITS-1:0]    hash_key;
  logic [ACTION_BITS-1:0] hash_action;
  logic [1:0]             hash_op;
  logic [TAG_BITS-1:0]    hash_tag;

  flc_hash u_hash (
    .clk           (clk),
    .reset         (core_reset),
    .issue_lookup  (issue_lookup),
    .issue_command (issue_command),
    .issue_grant   (issue_grant),
    .issue_shard   (issue_shard),
    .issue_key     (issue_key),
    .issue_action  (issue_action),
    .issue_op      (issue_op),
    .issue_tag     (issue_tag),
    .hash_lookup   (hash_lookup),
    .hash_valid    (hash_valid),
    .hash_grant    (hash_grant),
    .hash_bucket0  (hash_bucket0),
    .hash_bucket1  (hash_bucket1),
    .hash_key      (hash_key),
    .hash_action   (hash_action),
    .hash_op       (hash_op),
    .hash_tag      (hash_tag)
  );

  // SPINE: REQUEST (EDGE 2) AND RETURN (EDGE 7) REGISTERS
  logic                   request_lookup;
  logic [SHARDS-1:0]      req_valid;
  logic [SHARDS-1:0]      req_grant;
  logic [1:0]             req_op;
  logic [KEY_BITS-1:0]    req_key;
  logic [BUCKET_BITS-1:0] req_bucket0;
  logic [BUCKET_BITS-1:0] req_bucket1;
  logic [TAG_BITS-1:0]    req_tag;
  logic [ACTION_BITS-1:0] req_action;
  logic [SHARDS-1:0]      rsp_valid;
  logic [SHARDS-1:0]      rsp_hit;
  logic [ACTION_BITS-1:0] rsp_action [SHARDS];
  logic [TAG_BITS-1:0]    rsp_tag [SHARDS];
  logic [SHARDS-1:0]      eng_busy;
  logic [SHARDS-1:0]      eng_slot_req;
  logic [SHARDS-1:0]      reprobe_req;
  logic                   return_valid;
  logic                   return_hit;
  logic [ACTION_BITS-1:0] return_action;
  logic [TAG_BITS-1:0]    return_tag;
  logic                   release_east;

  flc_spine u_spine (
    .clk             (clk),
    .reset           (core_reset),
    .hash_lookup     (hash_lookup),
    .hash_valid      (hash_valid),
    .hash_grant      (hash_grant),
    .hash_bucket0    (hash_bucket0),
    .hash_bucket1    (hash_bucket1),
    .hash_key        (hash_key),
    .hash_action     (hash_action),
    .hash_op         (hash_op),
    .hash_tag        (hash_tag),
    .request_lookup  (request_lookup),
    .req_valid       (req_valid),
    .req_grant       (req_grant),
    .req_op          (req_op),
    .req_key         (req_key),
    .req_bucket0     (req_bucket0),
    .req_bucket1     (req_bucket1),
    .req_tag         (req_tag),
    .req_action      (req_action),
    .rsp_valid       (rsp_valid),
    .rsp_hit         (rsp_hit),
    .rsp_action      (rsp_action),
    .rsp_tag         (rsp_tag),
    .return_valid    (return_valid),
    .return_hit      (return_hit),
    .return_action   (return_action),
    .return_tag      (return_tag),
    .eng_busy        (eng_busy),
    .eng_slot_req    (eng_slot_req),
    .reprobe_req     (reprobe_req),
    .engine_request  (engine_request),
    .reprobe_request (reprobe_request),
    .clear_done      (clear_done),
    .release_east    (release_east),
    .release_entry   (release_entry)
  );

  // SHARDS
  logic core_reset_n;

  assign core_reset_n = ~core_reset;

  // scan chains in series along each row
  logic [3:0] shard_scan_in [SHARDS];
  logic [3:0] shard_scan_out [SHARDS];

  for (genvar s = 0; s < SHARDS; s++) begin : g_shard_scan
    if (s % 4 == 0) begin : g_row_start
      assign shard_scan_in[s] = scan_in[s + 3:s];
    end else begin : g_row_next
      assign shard_scan_in[s] = shard_scan_out[s - 1];
    end
  end

  assign scan_out[3:0] = shard_scan_out[3];
  assign scan_out[7:4] = shard_scan_out[7];
  assign scan_out[11:8] = '0;

  flc_shard u_shard0 (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .scan_in      (shard_scan_in[0]),
    .scan_out     (shard_scan_out[0]),
    .req_valid    (req_valid[0]),
    .req_grant    (req_grant[0]),
    .req_op       (req_op),
    .req_key      (req_key),
    .req_bucket0  (req_bucket0),
    .req_bucket1  (req_bucket1),
    .req_tag      (req_tag),
    .req_action   (req_action),
    .rsp_valid    (rsp_valid[0]),
    .rsp_hit      (rsp_hit[0]),
    .rsp_action   (rsp_action[0]),
    .rsp_tag      (rsp_tag[0]),
    .eng_busy     (eng_busy[0]),
    .eng_done     (eng_done[0]),
    .eng_status   (eng_status[0]),
    .eng_slot_req (eng_slot_req[0]),
    .reprobe_req  (reprobe_req[0])
  );

  flc_shard u_shard1 (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .scan_in      (shard_scan_in[1]),
    .scan_out     (shard_scan_out[1]),
    .req_valid    (req_valid[1]),
    .req_grant    (req_grant[1]),
    .req_op       (req_op),
    .req_key      (req_key),
    .req_bucket0  (req_bucket0),
    .req_bucket1  (req_bucket1),
    .req_tag      (req_tag),
    .req_action   (req_action),
    .rsp_valid    (rsp_valid[1]),
    .rsp_hit      (rsp_hit[1]),
    .rsp_action   (rsp_action[1]),
    .rsp_tag      (rsp_tag[1]),
    .eng_busy     (eng_busy[1]),
    .eng_done     (eng_done[1]),
    .eng_status   (eng_status[1]),
    .eng_slot_req (eng_slot_req[1]),
    .reprobe_req  (reprobe_req[1])
  );

  flc_shard u_shard2 (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .scan_in      (shard_scan_in[2]),
    .scan_out     (shard_scan_out[2]),
    .req_valid    (req_valid[2]),
    .req_grant    (req_grant[2]),
    .req_op       (req_op),
    .req_key      (req_key),
    .req_bucket0  (req_bucket0),
    .req_bucket1  (req_bucket1),
    .req_tag      (req_tag),
    .req_action   (req_action),
    .rsp_valid    (rsp_valid[2]),
    .rsp_hit      (rsp_hit[2]),
    .rsp_action   (rsp_action[2]),
    .rsp_tag      (rsp_tag[2]),
    .eng_busy     (eng_busy[2]),
    .eng_done     (eng_done[2]),
    .eng_status   (eng_status[2]),
    .eng_slot_req (eng_slot_req[2]),
    .reprobe_req  (reprobe_req[2])
  );

  flc_shard u_shard3 (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .scan_in      (shard_scan_in[3]),
    .scan_out     (shard_scan_out[3]),
    .req_valid    (req_valid[3]),
    .req_grant    (req_grant[3]),
    .req_op       (req_op),
    .req_key      (req_key),
    .req_bucket0  (req_bucket0),
    .req_bucket1  (req_bucket1),
    .req_tag      (req_tag),
    .req_action   (req_action),
    .rsp_valid    (rsp_valid[3]),
    .rsp_hit      (rsp_hit[3]),
    .rsp_action   (rsp_action[3]),
    .rsp_tag      (rsp_tag[3]),
    .eng_busy     (eng_busy[3]),
    .eng_done     (eng_done[3]),
    .eng_status   (eng_status[3]),
    .eng_slot_req (eng_slot_req[3]),
    .reprobe_req  (reprobe_req[3])
  );

  flc_shard u_shard4 (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .scan_in      (shard_scan_in[4]),
    .scan_out     (shard_scan_out[4]),
    .req_valid    (req_valid[4]),
    .req_grant    (req_grant[4]),
    .req_op       (req_op),
    .req_key      (req_key),
    .req_bucket0  (req_bucket0),
    .req_bucket1  (req_bucket1),
    .req_tag      (req_tag),
    .req_action   (req_action),
    .rsp_valid    (rsp_valid[4]),
    .rsp_hit      (rsp_hit[4]),
    .rsp_action   (rsp_action[4]),
    .rsp_tag      (rsp_tag[4]),
    .eng_busy     (eng_busy[4]),
    .eng_done     (eng_done[4]),
    .eng_status   (eng_status[4]),
    .eng_slot_req (eng_slot_req[4]),
    .reprobe_req  (reprobe_req[4])
  );

  flc_shard u_shard5 (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .scan_in      (shard_scan_in[5]),
    .scan_out     (shard_scan_out[5]),
    .req_valid    (req_valid[5]),
    .req_grant    (req_grant[5]),
    .req_op       (req_op),
    .req_key      (req_key),
    .req_bucket0  (req_bucket0),
    .req_bucket1  (req_bucket1),
    .req_tag      (req_tag),
    .req_action   (req_action),
    .rsp_valid    (rsp_valid[5]),
    .rsp_hit      (rsp_hit[5]),
    .rsp_action   (rsp_action[5]),
    .rsp_tag      (rsp_tag[5]),
    .eng_busy     (eng_busy[5]),
    .eng_done     (eng_done[5]),
    .eng_status   (eng_status[5]),
    .eng_slot_req (eng_slot_req[5]),
    .reprobe_req  (reprobe_req[5])
  );

  flc_shard u_shard6 (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .scan_in      (shard_scan_in[6]),
    .scan_out     (shard_scan_out[6]),
    .req_valid    (req_valid[6]),
    .req_grant    (req_grant[6]),
    .req_op       (req_op),
    .req_key      (req_key),
    .req_bucket0  (req_bucket0),
    .req_bucket1  (req_bucket1),
    .req_tag      (req_tag),
    .req_action   (req_action),
    .rsp_valid    (rsp_valid[6]),
    .rsp_hit      (rsp_hit[6]),
    .rsp_action   (rsp_action[6]),
    .rsp_tag      (rsp_tag[6]),
    .eng_busy     (eng_busy[6]),
    .eng_done     (eng_done[6]),
    .eng_status   (eng_status[6]),
    .eng_slot_req (eng_slot_req[6]),
    .reprobe_req  (reprobe_req[6])
  );

  flc_shard u_shard7 (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .scan_in      (shard_scan_in[7]),
    .scan_out     (shard_scan_out[7]),
    .req_valid    (req_valid[7]),
    .req_grant    (req_grant[7]),
    .req_op       (req_op),
    .req_key      (req_key),
    .req_bucket0  (req_bucket0),
    .req_bucket1  (req_bucket1),
    .req_tag      (req_tag),
    .req_action   (req_action),
    .rsp_valid    (rsp_valid[7]),
    .rsp_hit      (rsp_hit[7]),
    .rsp_action   (rsp_action[7]),
    .rsp_tag      (rsp_tag[7]),
    .eng_busy     (eng_busy[7]),
    .eng_done     (eng_done[7]),
    .eng_status   (eng_status[7]),
    .eng_slot_req (eng_slot_req[7]),
    .reprobe_req  (reprobe_req[7])
  );

  // RESULT BUFFER (EDGES 8 TO 10)
  flc_result_buffer u_result (
    .clk           (clk),
    .reset         (core_reset),
    .port_reset    (core_port_reset),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .clear_done    (clear_done),
    .allocate      (request_lookup),
    .return_valid  (return_valid),
    .return_hit    (return_hit),
    .return_action (return_action),
    .return_tag    (return_tag),
    .wc_valid      (wc_valid),
    .wc_ready      (wc_ready),
    .wc_hit        (wc_hit),
    .wc_action     (wc_action),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_action    (res_action),
    .res_src       (res_src),
    .release_east  (release_east)
  );

endmodule
