// Two-entry key input register at the west end of the spine.
module flc_key_skid
  import flc_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                port_reset,       // one edge ahead of reset
  input  logic                test_mode,
  input  logic                clear_done,
  input  logic [TAG_BITS:0]   free_next,        // result buffer entries free after this edge

  // parser
  input  logic                key_valid,
  output logic                key_ready,
  input  logic [KEY_BITS-1:0] key_data,

  // issue stage
  output logic                head_valid,
  input  logic                head_taken,
  output logic [KEY_BITS-1:0] head_key,
  output logic                head_due          // head must go in the next slot
);

  logic [1:0]          valid;
  logic [KEY_BITS-1:0] entry [2];
  logic                write_pointer;
  logic                read_pointer;
  logic                accept;
  logic                taken;
  logic [1:0]          count;
  logic [1:0]          age [2];                 // edges waited in the register

  assign accept = key_valid & key_ready;
  assign taken = head_taken & head_valid;
  assign count = {1'b0, valid[0]} + {1'b0, valid[1]};
  assign head_valid = valid[read_pointer];
  assign head_key = entry[read_pointer];

  // ENTRIES
  // key_valid arrives late in the cycle, so it reaches only the valid bits, the write
  // pointer and the last gate of key_ready. A free entry loads key_data at every edge.
  for (genvar i = 0; i < 2; i++) begin : g_entry
    always_ff @(posedge clk) begin
      if (reset) begin
        valid[i] <= 1'b0;
      end else begin
        valid[i] <= (valid[i] & ~(taken & (read_pointer == 1'(i)))) | (accept & (write_pointer == 1'(i)));
      end
      if (!valid[i]) begin
        entry[i] <= key_data;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        age[i] <= '0;
      end else if (valid[i] & ~(taken & (read_pointer == 1'(i)))) begin
        age[i] <= (age[i] == 2'd3) ? age[i] : age[i] + 2'd1;
      end else begin
        age[i] <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      write_pointer <= write_pointer ^ accept;
      read_pointer <= read_pointer ^ taken;
    end
  end

  // DUE KEY
  // A key waits here at most two slots, so that its latency stays within 13 cycles. The
  // issue stage's ready flop takes this at the edge before that slot, so it is not
  // registered here.
  assign head_due = taken ? (valid[~read_pointer] & (age[~read_pointer] != 2'd0))
                          : (valid[read_pointer] & (age[read_pointer] != 2'd0));

  // READY
  // key_ready is high when an entry will be free at the next edge even if the issue stage
  // takes nothing then, and when every key here then has a result buffer entry, so that
  // only reserved slots hold a key back. The late accept only picks between two values
  // that are ready early. key_ready falls one edge before the logic enters reset, so a
  // key taken at that edge is dropped by the reset that follows.
  logic [1:0] kept;
  logic       room_kept;
  logic       room_taken;

  assign kept = count - 2'(taken);
  assign room_kept = (kept < 2'd2) & (free_next > (TAG_BITS + 1)'(kept));
  assign room_taken = (kept == 2'd0) & (free_next > (TAG_BITS + 1)'(1));

  always_ff @(posedge clk) begin
    if (reset | port_reset) begin
      key_ready <= 1'b0;
    end else begin
      key_ready <= ~test_mode & clear_done & (accept ? room_taken : room_kept);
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

  accept_into_free : assert property (@(posedge clk) disable iff (reset || !reset_seen) !accept || !valid[write_pointer]);
  head_in_time : assert property (@(posedge clk) disable iff (reset || !reset_seen) !head_valid || age[read_pointer] <= 2'd2);
  pointers_agree : assert property (@(posedge clk) disable iff (reset || !reset_seen) (count == 2'd1) == (write_pointer != read_pointer));

endmodule
