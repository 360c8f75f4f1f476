`timescale 1ps / 1ps

module reset_xcheck_tb;

  localparam int CLK_PERIOD = 800;
  localparam int HCLK_PERIOD = 2000;
  localparam int RESET_HCLK_CYCLES = 8;
  localparam int RUN_CLK_CYCLES = 400;
  localparam int CLK_EDGES_TO_ACT = 4;   // ports close at the fourth clk edge that samples rst_n low
  localparam int HCLK_EDGES_TO_ACT = 3;  // slave is in reset from the third hclk edge

  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hresetn = 1'b0;

  logic         key_ready;
  logic         wc_ready;
  logic         res_valid;
  logic [23:0]  res_action;
  logic [1:0]   res_src;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic [11:0]  scan_out;

  // CLOCKS
  // The fabric clock starts a quarter period late, so its edges never meet those of clk.
  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(HCLK_PERIOD / 4);
    forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  end

  // DESIGN
  jhelum_flc dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .key_valid  (1'b0),
    .key_ready  (key_ready),
    .key_data   (128'd0),
    .wc_valid   (1'b0),
    .wc_ready   (wc_ready),
    .wc_hit     (1'b0),
    .wc_action  (24'd0),
    .res_valid  (res_valid),
    .res_ready  (1'b1),
    .res_action (res_action),
    .res_src    (res_src),
    .hsel       (1'b0),
    .haddr      (12'd0),
    .htrans     (2'b00),
    .hwrite     (1'b0),
    .hsize      (3'b010),
    .hburst     (3'b000),
    .hprot      (4'd0),
    .hmastlock  (1'b0),
    .hwdata     (32'd0),
    .hready     (1'b1),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (12'd0),
    .scan_out   (scan_out)
  );

  // RESET EDGES
  int clk_reset_edges = 0;
  int hclk_reset_edges = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      clk_reset_edges <= clk_reset_edges + 1;
    end
  end

  always @(posedge hclk) begin
    if (!hresetn) begin
      hclk_reset_edges <= hclk_reset_edges + 1;
    end
  end

  // CHECKS
  // Outputs are sampled at the falling edge, half a period after the flops that drive them.
  int failures = 0;
  int checks = 0;

  task automatic report(string name, logic value, string clock);
    if ($isunknown(value)) begin
      if (failures < 10) begin
        $display("XCHECK %s is %b at %0t ps (%s)", name, value, $time, clock);
      end
      failures++;
    end
    checks++;
  endtask

  always @(negedge clk) begin
    if (clk_reset_edges >= CLK_EDGES_TO_ACT) begin
      report("key_ready", key_ready, "clk");
      report("wc_ready", wc_ready, "clk");
      report("res_valid", res_valid, "clk");
    end
  end

  always @(negedge hclk) begin
    if (hclk_reset_edges >= HCLK_EDGES_TO_ACT) begin
      report("hreadyout", hreadyout, "hclk");
      report("hresp", hresp, "hclk");
    end
  end

  // SEQUENCE
  // The fabric reset rises just after an hclk edge, as AHB-Lite requires. The core reset
  // rises between clk edges.
  int key_ready_cycle = -1;

  initial begin
    repeat (RESET_HCLK_CYCLES) @(posedge hclk);
    #100;
    hresetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;

    for (int cycle = 0; cycle < RUN_CLK_CYCLES; cycle++) begin
      @(posedge clk);
      if (key_ready_cycle < 0 && key_ready === 1'b1) begin
        key_ready_cycle = cycle;
      end
    end

    $display("XCHECK %0d samples, %0d unknown", checks, failures);
    if (key_ready_cycle >= 0) begin
      $display("XCHECK key_ready rose %0d clk cycles after rst_n", key_ready_cycle);
    end
    if (checks == 0 || failures != 0) begin
      $display("XCHECK FAIL");
      $fatal(1);
    end
    $display("XCHECK PASS");
    $finish;
  end

endmodule
