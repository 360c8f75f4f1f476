// Two-flop synchronizer for a level that crosses into clk.
module flc_sync (
  input  logic clk,
  input  logic in,
  output logic out
);

  logic first_stage;

  always_ff @(posedge clk) begin
    first_stage <= in;
    out <= first_stage;
  end

endmodule
