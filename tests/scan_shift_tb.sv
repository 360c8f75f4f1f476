`timescale 1ns/10ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 12;
`else
  localparam int CHAINS = 4;
`endif
  localparam int DEPTH = 16384;        // longest shift the history holds
  localparam realtime HALF = 5ns;      // 100 MHz shift clock

  logic              clk;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  // DESIGN UNDER TEST
  // Functional inputs are held idle, so scan enable alone decides what the flops load.
`ifdef SCAN_TOP
  jhelum_flc dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .hclk       (clk),
    .hresetn    (1'b1),
    .key_valid  (1'b0),
    .key_ready  (),
    .key_data   (128'd0),
    .wc_valid   (1'b0),
    .wc_ready   (),
    .wc_hit     (1'b0),
    .wc_action  (24'd0),
    .res_valid  (),
    .res_ready  (1'b0),
    .res_action (),
    .res_src    (),
    .hsel       (1'b0),
    .haddr      (12'd0),
    .htrans     (2'd0),
    .hwrite     (1'b0),
    .hsize      (3'd0),
    .hburst     (3'd0),
    .hprot      (4'd0),
    .hmastlock  (1'b0),
    .hwdata     (32'd0),
    .hready     (1'b1),
    .hreadyout  (),
    .hresp      (),
    .hrdata     (),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  flc_shard dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .req_valid    (1'b0),
    .req_grant    (1'b0),
    .req_op       (2'd0),
    .req_key      (128'd0),
    .req_bucket0  (8'd0),
    .req_bucket1  (8'd0),
    .req_tag      (5'd0),
    .req_action   (24'd0),
    .rsp_valid    (),
    .rsp_hit      (),
    .rsp_action   (),
    .rsp_tag      (),
    .eng_busy     (),
    .eng_done     (),
    .eng_status   (),
    .eng_slot_req (),
    .reprobe_req  ()
  );
`endif

  // CHAIN TABLE
  // Two words a chain: its length in flops and whether its output is inverted.
  logic [31:0]       chain_table [2 * CHAINS];
  logic [CHAINS-1:0] history [DEPTH];
  int                wrong [CHAINS];
  int                unknown [CHAINS];
  int                first_bad [CHAINS];

  function automatic logic [63:0] xorshift(logic [63:0] state);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

  initial begin
    string       table_file;
    int          margin;
    int          longest;
    int          cycles;
    logic [63:0] state;
    logic        expected;
    logic        observed;
    bit          failed;
    string       sense;

    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("SCAN FAIL no chain table (+chains=FILE)");
      $finish;
    end
    if (!$value$plusargs("margin=%d", margin)) begin
      margin = 64;
    end
    if (!$value$plusargs("seed=%h", state)) begin
      state = 64'h1d87_2b41_9c3e_6a05;
    end

    for (int i = 0; i < 2 * CHAINS; i++) begin
      chain_table[i] = 'x;
    end
    $readmemh(table_file, chain_table);
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if ($isunknown(chain_table[2 * c]) || $isunknown(chain_table[2 * c + 1])) begin
        $display("SCAN FAIL chain %0d is missing from %s", c, table_file);
        $finish;
      end
      if (chain_table[2 * c] > longest) begin
        longest = chain_table[2 * c];
      end
      wrong[c] = 0;
      unknown[c] = 0;
      first_bad[c] = -1;
    end
    cycles = longest + margin;
    if (cycles > DEPTH) begin
      $display("SCAN FAIL %0d shift cycles exceed the history of %0d", cycles, DEPTH);
      $finish;
    end

    // SHIFT
    // The bit driven before edge t leaves the last flop of a chain of length L just
    // after edge t + L - 1, so it is compared before edge t + L. Only the first margin
    // bits reach the end of the longest chain within the run, so the inputs are random for
    // those cycles and then hold. A held input keeps the logic behind the flops quiet, which
    // leaves the flat run of the top with little more than the cost of its clock edges.
    clk = 1'b0;
    scan_in = '0;
    for (int t = 0; t < cycles; t++) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (t >= chain_table[2 * c]) begin
          expected = history[t - chain_table[2 * c]][c] ^ chain_table[2 * c + 1][0];
          observed = scan_out[c];
          if (observed !== expected) begin
            if ($isunknown(observed)) begin
              unknown[c]++;
            end else begin
              wrong[c]++;
            end
            if (first_bad[c] < 0) begin
              first_bad[c] = t;
            end
          end
        end
      end
      if (t < margin) begin
        state = xorshift(state);
        scan_in = state[CHAINS-1:0];
      end
      history[t] = scan_in;
      #HALF clk = 1'b1;
      #HALF clk = 1'b0;
    end

    // RESULTS
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      sense = "not inverted";
      if (chain_table[2 * c + 1][0]) begin
        sense = "inverted";
      end
      if (wrong[c] == 0 && unknown[c] == 0) begin
        $display("SCAN chain %0d: %0d flops, %s, %0d bits checked, ok", c, chain_table[2 * c], sense,
                 cycles - chain_table[2 * c]);
      end else begin
        $display("SCAN chain %0d: %0d flops, %s, %0d bits checked, %0d wrong, %0d unknown, first at cycle %0d",
                 c, chain_table[2 * c], sense, cycles - chain_table[2 * c], wrong[c], unknown[c], first_bad[c]);
        failed = 1;
      end
    end
    $display("SCAN %s after %0d shift cycles", failed ? "FAIL" : "PASS", cycles);
    $finish;
  end

endmodule
