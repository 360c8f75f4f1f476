// Latch-based clock gate with a scan test enable.
module flc_clock_gate #(
  parameter int DRIVE = 1        // 4 for the gate in front of an SRAM clock pin
) (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,      // scan_en
  output logic gated_clk
);

  if (DRIVE >= 4) begin : g_strong
    ICGx4_ASAP7_75t_R u_icg (
      .CLK  (clk),
      .ENA  (enable),
      .SE   (test_enable),
      .GCLK (gated_clk)
    );
  end else begin : g_weak
    ICGx1_ASAP7_75t_R u_icg (
      .CLK  (clk),
      .ENA  (enable),
      .SE   (test_enable),
      .GCLK (gated_clk)
    );
  end

endmodule
