package flc_tb_pkg;

  import flc_pkg::*;
  import flc_h3_pkg::*;

  // REGISTER MAP
  localparam logic [11:0] ADDR_CMD_KEY0 = 12'h000;
  localparam logic [11:0] ADDR_CMD_KEY1 = 12'h004;
  localparam logic [11:0] ADDR_CMD_KEY2 = 12'h008;
  localparam logic [11:0] ADDR_CMD_KEY3 = 12'h00C;
  localparam logic [11:0] ADDR_CMD_ACTION = 12'h010;
  localparam logic [11:0] ADDR_CMD_GO = 12'h014;
  localparam logic [11:0] ADDR_CMD_INFO = 12'h018;
  localparam logic [11:0] ADDR_STATUS = 12'h01C;
  localparam logic [11:0] ADDR_ID = 12'h020;
  localparam logic [31:0] ID_VALUE = 32'h464C_4301;

  // AHB ENCODINGS
  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_BUSY = 2'b01;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ = 2'b11;
  localparam logic [2:0] SIZE_BYTE = 3'b000;
  localparam logic [2:0] SIZE_HALF = 3'b001;
  localparam logic [2:0] SIZE_WORD = 3'b010;
  localparam logic [2:0] SIZE_DOUBLE = 3'b011;
  localparam logic [2:0] BURST_SINGLE = 3'b000;
  localparam logic [2:0] BURST_INCR = 3'b001;

  localparam logic [3:0] CODE_ANY = 4'hF;       // status decided from the reference table
  localparam longint FOREVER = 64'h7FFF_FFFF_FFFF_FFFF;

  // Bus transfer as the testbench master issues it. A transfer with sel = 0 goes to another
  // slave, which inserts wait_states before its own OKAY.
  localparam logic [1:0] KIND_PLAIN = 2'd0;
  localparam logic [1:0] KIND_STATUS = 2'd1;    // STATUS read, checked as it completes
  localparam logic [1:0] KIND_COMMAND = 2'd2;   // CMD_GO, recorded as it completes

  typedef struct {
    logic sel;
    logic [11:0] addr;
    logic write;
    logic [31:0] wdata;
    logic [2:0] size;
    logic [1:0] trans;
    logic [2:0] burst;
    int wait_states;
    logic [1:0] kind;
    logic [1:0] op;
    logic [127:0] key;
    logic [23:0] action;
    logic [3:0] expect_code;
  } ahb_request_t;

  typedef struct {
    logic [127:0] key;
    longint accepted;         // clk edge of the key transfer
    longint issue_earliest;   // first clk edge at which the issue stage may have taken the key
    longint issue_latest;     // clk edge by which the issue stage is known to have taken it
    string issue_reason;      // the port state that set issue_earliest
    logic wc_hit;
    logic [23:0] wc_action;
    int wc_delay;
    longint wc_taken;         // clk edge of the wildcard transfer
  } packet_t;

  // One value a key may have in the table, from the CMD_GO that set it until a later status
  // proved it replaced.
  typedef struct {
    logic present;
    logic [23:0] action;
    longint from_cycle;
    longint until_cycle;
  } version_t;

  typedef struct {
    logic active;
    logic [1:0] op;
    logic [127:0] key;
    logic [23:0] action;
    logic [3:0] expect_code;
    int version;
    int shard;
    int era;                  // core resets before the CMD_GO
    logic abort_allowed;
    longint issued;
    logic done;
    logic [3:0] code;
  } command_t;

  typedef enum int {ABSENT, PRESENT, UNKNOWN} presence_t;

  // HASHING
  // Functions here are kept out of line, so that the processes that call them stay small enough to compile.
  function automatic logic [10:0] hash0(logic [127:0] key);
    /*verilator no_inline_task*/
    logic [10:0] value;
    for (int j = 0; j < 11; j++) value[j] = ^(key & h3_0_mask(j));
    return value;
  endfunction

  function automatic logic [7:0] hash1(logic [127:0] key);
    /*verilator no_inline_task*/
    logic [7:0] value;
    for (int j = 0; j < 8; j++) value[j] = ^(key & h3_1_mask(j));
    return value;
  endfunction

  function automatic int shard_of(logic [127:0] key);
    /*verilator no_inline_task*/
    logic [10:0] value;
    value = hash0(key);
    return int'(value[10:8]);
  endfunction

  // REPORTS AND BUS QUEUE
  localparam int MAX_PRINTED = 30;

  function automatic void report_failure(ref int errors, input longint cycle, input string text);
    /*verilator no_inline_task*/
    errors++;
    if (errors <= MAX_PRINTED) $display("[%0.3f ns, cycle %0d] CHECK FAILED: %s", $realtime, cycle, text);
    if (errors == MAX_PRINTED) $display("further failures are counted only");
  endfunction

  function automatic void report_note(longint cycle, string text);
    /*verilator no_inline_task*/
    $display("[%0.3f ns, cycle %0d] %s", $realtime, cycle, text);
  endfunction

  function automatic int push_request(ref ahb_request_t queue[$], ref int pushed, input ahb_request_t value);
    /*verilator no_inline_task*/
    queue.push_back(value);
    pushed++;
    return pushed - 1;
  endfunction

  // xorshift64
  function automatic logic [31:0] next_word(ref logic [63:0] state);
    /*verilator no_inline_task*/
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state[63:32] ^ state[31:0];
  endfunction

  function automatic ahb_request_t request(logic [11:0] addr, logic write, logic [31:0] wdata);
    /*verilator no_inline_task*/
    ahb_request_t value;
    value.sel = 1'b1;
    value.addr = addr;
    value.write = write;
    value.wdata = wdata;
    value.size = SIZE_WORD;
    value.trans = TRANS_NONSEQ;
    value.burst = BURST_SINGLE;
    value.wait_states = 0;
    value.kind = KIND_PLAIN;
    value.op = OP_LOOKUP;
    value.key = '0;
    value.action = '0;
    value.expect_code = CODE_ANY;
    return value;
  endfunction

  function automatic ahb_request_t command_request(logic [1:0] op, logic [127:0] key, logic [23:0] action,
                                                   logic [3:0] expect_code);
    /*verilator no_inline_task*/
    ahb_request_t value;
    value = request(ADDR_CMD_GO, 1'b1, {30'd0, op});
    value.kind = KIND_COMMAND;
    value.op = op;
    value.key = key;
    value.action = action;
    value.expect_code = expect_code;
    return value;
  endfunction

  // MERGE RULE
  function automatic logic [25:0] merged(logic exact_hit, logic [23:0] exact_action, logic wc_hit,
                                         logic [23:0] wc_action);
    /*verilator no_inline_task*/
    if (exact_hit && wc_hit) return {SRC_BOTH, exact_action};
    if (exact_hit) return {SRC_EXACT, exact_action};
    if (wc_hit) return {SRC_WILDCARD, wc_action};
    return {SRC_NONE, 24'd0};
  endfunction

  function automatic string code_name(logic [3:0] code);
    /*verilator no_inline_task*/
    case (code)
      ST_INSERTED: return "INSERTED";
      ST_UPDATED: return "UPDATED";
      ST_STASHED: return "STASHED";
      ST_FULL: return "FULL";
      ST_DELETED: return "DELETED";
      ST_NOT_FOUND: return "NOT_FOUND";
      ST_ABORTED: return "ABORTED";
      CODE_ANY: return "any";
      default: return $sformatf("code %0d", code);
    endcase
  endfunction

  function automatic string op_name(logic [1:0] op);
    /*verilator no_inline_task*/
    case (op)
      OP_INSERT: return "INSERT";
      OP_DELETE: return "DELETE";
      default: return $sformatf("op %0d", op);
    endcase
  endfunction

endpackage
