// One clock domain's side of the reset handshake across the command and status queues.
module flc_reset_bridge (
  input  logic clk,
  input  logic reset_pin_n,          // raw reset pin of this domain
  input  logic release_ok,           // core: clear after reset done; fabric: tied high
  input  logic other_indication,     // from the other domain, not yet synchronized
  input  logic other_acknowledge,    // from the other domain, not yet synchronized
  output logic reset,                // synchronized reset of this domain, active high
  output logic indication,           // this domain is in reset, to the other domain
  output logic acknowledge,          // the other domain's indication is seen here
  output logic other_in_reset,       // the other domain's indication as seen here
  output logic queue_clear,          // zero this domain's queue pointers
  output logic settling,             // own reset or its handshake still in progress
  output logic active                // this domain may push and pop
);

  logic reset_sync_n;
  logic acknowledged;
  logic pending;                     // reset seen while a stale acknowledge was still high
  logic cleared;                     // own pointers are zero under the current indication
  logic acknowledge_stage;

  // SYNCHRONIZERS
  flc_sync u_reset_sync (
    .clk (clk),
    .in  (reset_pin_n),
    .out (reset_sync_n)
  );

  flc_sync u_indication_sync (
    .clk (clk),
    .in  (other_indication),
    .out (other_in_reset)
  );

  flc_sync u_acknowledge_sync (
    .clk (clk),
    .in  (other_acknowledge),
    .out (acknowledged)
  );

  assign reset = ~reset_sync_n;

  // OWN INDICATION
  // The indication is raised only while the acknowledge is low, so that an acknowledge left over
  // from the previous reset is never taken for this one. It falls one edge after the pointers
  // are zeroed, so the other domain sees the zeros no later than the fall.
  logic request;
  logic lower;

  assign request = reset | pending;
  assign lower = indication & acknowledged & cleared & release_ok & ~reset;

  always_ff @(posedge clk) begin
    pending <= request & acknowledged & ~indication;
    cleared <= indication & acknowledged;
    if (request & ~acknowledged) begin
      indication <= 1'b1;
    end else if (lower) begin
      indication <= 1'b0;
    end
  end

  // ACKNOWLEDGE OF THE OTHER INDICATION
  // The extra stage lets the zeroed pointers reach the other domain no later than the acknowledge.
  // Both flops clear in reset, which breaks the loop of unknown values between the two sides at
  // power-up.
  always_ff @(posedge clk) begin
    if (reset) begin
      acknowledge_stage <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      acknowledge_stage <= other_in_reset;
      acknowledge <= acknowledge_stage;
    end
  end

  // QUEUE CONTROL
  // Settling ends at the edge that lowers the indication rather than one edge later. Both
  // queues are empty by then, and the first push comes at least one edge after it.
  assign queue_clear = other_in_reset | (indication & acknowledged);
  assign settling = request | (indication & ~lower);
  assign active = ~settling & ~other_in_reset;

endmodule
