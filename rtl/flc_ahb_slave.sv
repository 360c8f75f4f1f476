// AHB-Lite slave with the command and status registers, on the fabric clock.
module flc_ahb_slave
  import flc_pkg::*;
(
  input  logic                   hclk,
  input  logic                   hresetn,          // raw pin, see TRANSFERS AROUND HRESETN
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   fabric_settling,
  input  logic                   fabric_active,
  input  logic                   core_in_reset,

  // AHB-Lite
  input  logic                   hsel,
  input  logic [11:0]            haddr,
  input  logic [1:0]             htrans,
  input  logic                   hwrite,
  input  logic [2:0]             hsize,
  input  logic [31:0]            hwdata,
  input  logic                   hready,
  output logic                   hreadyout,
  output logic                   hresp,
  output logic [31:0]            hrdata,

  // command queue, write side
  input  logic [2:0]             command_count,
  output logic                   command_push,
  output logic [KEY_BITS-1:0]    command_key,
  output logic [ACTION_BITS-1:0] command_action,
  output logic                   command_delete,
  output logic [7:0]             command_sequence,

  // status queue, read side
  input  logic                   status_empty,
  input  logic [14:0]            status_in,        // {sequence, shard, code}
  output logic                   status_pop
);

  localparam logic [31:0] ID_VALUE = 32'h464C_4301;
  localparam int OUTSTANDING = 8;

  // REGISTER INDEX (haddr[5:2])
  localparam logic [3:0] REG_ACTION = 4'd4;
  localparam logic [3:0] REG_GO = 4'd5;
  localparam logic [3:0] REG_INFO = 4'd6;
  localparam logic [3:0] REG_STATUS = 4'd7;
  localparam logic [3:0] REG_ID = 4'd8;

  typedef enum logic [2:0] {
    PHASE_IDLE,        // no data phase, or an OKAY data phase without wait
    PHASE_HOLD,        // CMD_GO or CMD_INFO waits for the reset handshake to end
    PHASE_GO,          // CMD_GO waits one cycle for its write data
    PHASE_ERROR1,
    PHASE_ERROR2
  } phase_t;

  phase_t      phase;
  phase_t      phase_next;
  logic        data_write;             // OKAY write to a command register ends this cycle
  logic [3:0]  data_index;
  logic        data_go;
  logic [31:0] key_word [4];
  logic [7:0]  next_sequence;
  logic [OUTSTANDING-1:0] table_valid;
  logic [OUTSTANDING-1:0] table_aborted;
  logic [7:0]  table_sequence [OUTSTANDING];

  // ADDRESS PHASE DECODE
  logic       address_phase;
  logic [3:0] bus_index;
  logic       mapped;
  logic       bus_bad;

  assign address_phase = hsel & htrans[1] & hready;
  assign bus_index = haddr[5:2];
  assign mapped = (haddr[11:6] == '0) & (haddr[1:0] == 2'b00) & (bus_index <= REG_ID) & (hsize == 3'b010);
  assign bus_bad = ~mapped | (hwrite & (bus_index > REG_GO));

  // TRANSFERS AROUND HRESETN
  // The slave acts on hresetn two edges late, through the reset bridge. A transfer whose address
  // phase comes while hresetn or its sampled copy is low, or while the slave is in reset, is
  // parked. Its data phase is held with hreadyout low and the transfer is replayed from the held
  // address phase once the reset is over. A parked transfer is dropped when the next edge shows
  // that hresetn was low at its address phase. After every edge that samples hresetn low,
  // hreadyout is high and hresp low, so a master that ignores the reset sees OKAY and has no
  // effect. This also covers an ERROR started before the reset bridge acts, for instance
  // by a replay from the state at power-up.
  // The response state of the data phase that such an OKAY ended is dropped at the next edge, so
  // the outputs after it come from an idle slave.
  // hresetn rises just after an hclk edge, so these samples see the rise at the same edge as the
  // bridge. Its fall is asynchronous and may leave hresetn_high metastable, so hresetn_high feeds
  // only parked, the response state, hreadyout and hresp, which all give it an hclk period to
  // settle, and the rest of the slave reads parked one edge later.
  logic       hresetn_high;            // hresetn at the last edge
  phase_t     phase_now;               // phase, unless the last edge forced OKAY
  logic       ready;
  logic       parked;
  logic       parked_next;
  logic [3:0] held_index;
  logic       held_write;
  logic       held_bad;
  logic       idle;
  logic       take;
  logic       replay;
  logic       start;
  logic [3:0] index;
  logic       start_write;
  logic       bad;
  logic       go;

  always_ff @(posedge hclk) begin
    hresetn_high <= hresetn;
    parked <= parked_next;
    if (address_phase) begin
      held_index <= bus_index;
      held_write <= hwrite;
      held_bad <= bus_bad;
    end
  end

  assign ready = hresetn_high & ~reset;
  assign phase_now = phase_t'(hresetn_high ? phase : PHASE_IDLE);
  assign idle = (phase_now == PHASE_IDLE) | (phase_now == PHASE_ERROR2);
  assign take = idle & address_phase & ~reset;
  assign replay = idle & parked & ~reset;
  assign start = take | replay;
  assign parked_next = (address_phase & ~ready) | (parked & hresetn_high & ~replay);

  // Outside reset a take is served even when it is parked. The reset that follows one edge
  // later undoes it, and the replay serves it again.
  assign index = replay ? held_index : bus_index;
  assign start_write = replay ? held_write : hwrite;
  assign bad = replay ? held_bad : bus_bad;
  assign go = start_write & (index == REG_GO);

  // FREE COMMAND ENTRIES
  // Unread ABORTED statuses keep their entries, so after a core reset the table can be fuller
  // than the queue.
  logic [3:0] outstanding_count;
  logic [2:0] queue_free;
  logic [3:0] table_free;
  logic [2:0] free_entries;

  always_comb begin
    outstanding_count = '0;
    for (int e = 0; e < OUTSTANDING; e++) begin
      outstanding_count = outstanding_count + 4'(table_valid[e]);
    end
  end

  assign queue_free = 3'd4 - command_count;
  assign table_free = 4'(OUTSTANDING) - outstanding_count;

  always_comb begin
    if (~fabric_active) begin
      free_entries = '0;
    end else if (table_free < 4'(queue_free)) begin
      free_entries = table_free[2:0];
    end else begin
      free_entries = queue_free;
    end
  end

  // DATA PHASE
  // In reset nothing starts, and an ERROR response under way takes its second cycle. After the
  // reset, CMD_GO and CMD_INFO wait until the handshake with the core ends, so that they see
  // settled queues. If the core is seen in reset instead, they are served at once.
  logic hold;
  logic waits;
  logic go_ok;
  logic read_start;
  logic write_next;

  assign hold = fabric_settling & ~core_in_reset;
  assign waits = hold & (go | (~start_write & (index == REG_INFO)));

  assign go_ok = ((hwdata[1:0] == OP_INSERT) | (hwdata[1:0] == OP_DELETE)) & (free_entries != '0);

  always_comb begin
    phase_next = phase_now;
    read_start = 1'b0;
    write_next = 1'b0;
    command_push = 1'b0;
    if (reset) begin
      phase_next = phase_t'((phase_now == PHASE_ERROR1) ? PHASE_ERROR2 : PHASE_IDLE);
    end else begin
      case (phase_now)
        PHASE_IDLE, PHASE_ERROR2: begin
          phase_next = PHASE_IDLE;
          if (start & bad) begin
            phase_next = PHASE_ERROR1;
          end else if (start & waits) begin
            phase_next = PHASE_HOLD;
          end else if (start & go) begin
            phase_next = PHASE_GO;
          end else if (start) begin
            read_start = ~start_write;
            write_next = start_write;
          end
        end
        PHASE_HOLD: begin
          if (~hold) begin
            phase_next = phase_t'(data_go ? PHASE_GO : PHASE_IDLE);
            read_start = ~data_go;
          end
        end
        PHASE_GO: begin
          phase_next = PHASE_ERROR1;
          if (go_ok) begin
            phase_next = PHASE_IDLE;
            command_push = 1'b1;
          end
        end
        PHASE_ERROR1: begin
          phase_next = PHASE_ERROR2;
        end
        default: begin
          phase_next = PHASE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge hclk) begin
    phase <= phase_next;
    hreadyout <= ~hresetn | (~parked_next & ((phase_next == PHASE_IDLE) | (phase_next == PHASE_ERROR2)));
    hresp <= hresetn & ~parked_next & ((phase_next == PHASE_ERROR1) | (phase_next == PHASE_ERROR2));
    data_write <= write_next;
    if (start) begin
      data_index <= index;
      data_go <= go;
    end
  end

  // COMMAND REGISTERS
  logic write_end;

  assign write_end = (phase == PHASE_IDLE) & data_write;

  // The gates also open in reset, which clears the registers. A write that ends at a reset edge
  // is lost, because its address phase came before the reset or was parked and is replayed.
  for (genvar w = 0; w < 5; w++) begin : g_command_register
    logic register_clk;
    logic written;

    assign written = write_end & (data_index == w[3:0]);

    flc_clock_gate u_gate (
      .clk         (hclk),
      .enable      (reset | written),
      .test_enable (scan_en),
      .gated_clk   (register_clk)
    );

    if (w < 4) begin : g_key
      logic [31:0] stored;

      always_ff @(posedge register_clk) begin
        stored <= reset ? '0 : hwdata;
      end

      assign key_word[w] = stored;
    end else begin : g_action
      always_ff @(posedge register_clk) begin
        command_action <= reset ? '0 : hwdata[ACTION_BITS-1:0];
      end
    end
  end

  assign command_key = {key_word[3], key_word[2], key_word[1], key_word[0]};
  assign command_delete = (hwdata[1:0] == OP_DELETE);
  assign command_sequence = next_sequence;

  // READ DATA
  // A read that follows a write to the same register takes the write data, because the
  // register is written at the same edge that loads hrdata.
  logic [3:0]  read_index;
  logic        forward;
  logic        status_ready;
  logic [31:0] status_read;
  logic [31:0] read_value;
  logic [OUTSTANDING-1:0] aborted_first;
  logic [2:0]  aborted_pick;
  logic        any_aborted;

  assign read_index = (phase_now == PHASE_HOLD) ? data_index : index;
  assign forward = write_end & (data_index == read_index);
  assign any_aborted = (table_aborted != '0);
  assign aborted_first = table_aborted & ~(table_aborted - 1'b1);

  always_comb begin
    aborted_pick = '0;
    for (int e = 0; e < OUTSTANDING; e++) begin
      if (aborted_first[e]) begin
        aborted_pick = 3'(e);
      end
    end
  end

  // The status queue is read in place, so an unread status keeps its place and its credit.
  // Once the core is seen in reset, the queue is ignored and every unread command is ABORTED.
  assign status_ready = ~status_empty & fabric_active;

  always_comb begin
    if (status_ready) begin
      status_read = {1'b1, 16'd0, status_in[6:0], status_in[14:7]};
    end else if (any_aborted) begin
      status_read = {1'b1, 16'd0, 3'd0, ST_ABORTED, table_sequence[aborted_pick]};
    end else begin
      status_read = '0;
    end
  end

  always_comb begin
    case (read_index)
      4'd0, 4'd1, 4'd2, 4'd3: read_value = forward ? hwdata : key_word[read_index[1:0]];
      REG_ACTION: read_value = {8'd0, forward ? hwdata[ACTION_BITS-1:0] : command_action};
      REG_INFO: read_value = {14'd0, status_ready | any_aborted, fabric_active, 5'd0, free_entries, next_sequence};
      REG_STATUS: read_value = status_read;
      REG_ID: read_value = ID_VALUE;
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge hclk) begin
    hrdata <= read_start ? read_value : '0;
  end

  // STATUS READ
  logic status_read_end;
  logic aborted_taken;

  assign status_read_end = read_start & (read_index == REG_STATUS);
  assign status_pop = status_read_end & status_ready;
  assign aborted_taken = status_read_end & ~status_ready & any_aborted;

  // SEQUENCE NUMBERS
  always_ff @(posedge hclk) begin
    if (reset) begin
      next_sequence <= '0;
    end else if (command_push) begin
      next_sequence <= next_sequence + 8'd1;
    end
  end

  // OUTSTANDING COMMANDS
  // Every accepted command holds an entry until its status is read. When the core is seen in
  // reset, every entry is marked aborted and is read back through STATUS as ABORTED.
  logic [OUTSTANDING-1:0] free_first;

  assign free_first = ~table_valid & (table_valid + 1'b1);

  for (genvar e = 0; e < OUTSTANDING; e++) begin : g_outstanding
    logic matched;

    assign matched = status_pop & table_valid[e] & ~table_aborted[e] & (table_sequence[e] == status_in[14:7]);

    always_ff @(posedge hclk) begin
      if (reset | matched | (aborted_taken & aborted_first[e])) begin
        table_valid[e] <= 1'b0;
        table_aborted[e] <= 1'b0;
      end else begin
        if (command_push & free_first[e]) begin
          table_valid[e] <= 1'b1;
        end
        if (core_in_reset & table_valid[e]) begin
          table_aborted[e] <= 1'b1;
        end
      end
      if (command_push & free_first[e]) begin
        table_sequence[e] <= next_sequence;
      end
    end
  end

  // INVARIANTS
  // Checked only after a reset, because simulation may start from random flop states.
  logic reset_seen = 1'b0;

  always_ff @(posedge hclk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  table_room : assert property (@(posedge hclk) disable iff (reset || !reset_seen) !command_push || table_valid != '1);

endmodule
