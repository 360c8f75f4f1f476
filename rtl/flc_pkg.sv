// Shared sizes, opcodes and status codes of the flow lookup.
package flc_pkg;

  localparam int KEY_BITS = 128;
  localparam int ACTION_BITS = 24;
  localparam int BUCKET_BITS = 8;
  localparam int TAG_BITS = 5;
  localparam int SHARDS = 8;
  localparam int VERSION_BITS = 14;
  localparam int MAX_KICKOUTS = 16;

  // REQUEST OPCODES
  localparam logic [1:0] OP_LOOKUP = 2'd0;
  localparam logic [1:0] OP_INSERT = 2'd1;
  localparam logic [1:0] OP_DELETE = 2'd2;

  // COMMAND STATUS CODES
  localparam logic [3:0] ST_INSERTED = 4'd0;   // new entry in a bucket slot
  localparam logic [3:0] ST_UPDATED = 4'd1;    // key was present, action replaced
  localparam logic [3:0] ST_STASHED = 4'd2;    // new entry, last victim went to the stash
  localparam logic [3:0] ST_FULL = 4'd3;       // walk and stash failed, nothing changed
  localparam logic [3:0] ST_DELETED = 4'd4;
  localparam logic [3:0] ST_NOT_FOUND = 4'd5;
  localparam logic [3:0] ST_ABORTED = 4'd6;    // written by the top, never by a shard

  // RESULT SOURCE CODES
  localparam logic [1:0] SRC_NONE = 2'b00;
  localparam logic [1:0] SRC_EXACT = 2'b01;
  localparam logic [1:0] SRC_WILDCARD = 2'b10;
  localparam logic [1:0] SRC_BOTH = 2'b11;

  // ACTION WORD {version, valid1, action1, valid0, action0}
  localparam int WORD_BITS = 64;
  localparam int WORD_ACTION0 = 0;
  localparam int WORD_VALID0 = 24;
  localparam int WORD_ACTION1 = 25;
  localparam int WORD_VALID1 = 49;
  localparam int WORD_VERSION = 50;

endpackage
