// Scan shift through all four chains of the chip netlist
`timescale 1ns/1ps

module scan_tb;

  localparam real PERIOD = 40.0;
  localparam int CHAINS = 4;

  logic       clk = 1'b0;
  logic       adc_clk = 1'b0;
  logic       host_clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       adc_rst_n = 1'b0;
  logic       host_rst_n = 1'b0;
  logic [7:0] adc_d = 8'h00;
  logic [7:0] host_d = 8'h00;
  logic       host_valid = 1'b0;
  logic       test_mode = 1'b1;
  logic       scan_en = 1'b1;
  logic [3:0] scan_in = 4'h0;
  wire        out_clk;
  wire  [3:0] out_d;
  wire        out_valid;
  wire  [3:0] scan_out;

  stcpm_chip dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .adc_clk    (adc_clk),
    .adc_rst_n  (adc_rst_n),
    .adc_d      (adc_d),
    .host_clk   (host_clk),
    .host_rst_n (host_rst_n),
    .host_d     (host_d),
    .host_valid (host_valid),
    .out_clk    (out_clk),
    .out_d      (out_d),
    .out_valid  (out_valid),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // The functional clocks keep running, so a test clock mux that fails to
  // take over shows as corrupt data.
  always #(PERIOD / 2) clk = ~clk;
  always #52.083 adc_clk = ~adc_clk;
  always #20.0 host_clk = ~host_clk;

  int length [CHAINS];
  bit sent [CHAINS][];
  bit seen [CHAINS][];

  initial begin
    int longest;
    int cycles;
    int failed;
    bit low;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "no +length%0d", chain);
      end
      if (length[chain] > longest) longest = length[chain];
    end

    // A single one walks the longest chain, then random bits fill it again.
    cycles = 3 * longest;
    for (int chain = 0; chain < CHAINS; chain++) begin
      sent[chain] = new[cycles];
      seen[chain] = new[cycles];
      for (int k = 0; k < cycles; k++) begin
        sent[chain][k] = (k == 0) ? 1'b1 : (k < longest) ? 1'b0 : 1'($urandom);
      end
    end

    // Scan inputs change in the low phase of clk, after the falling edge, so
    // the falling-edge flops at the head of chain 0 take a bit one cycle
    // after it is applied, like every rising-edge flop.
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    adc_rst_n = 1'b1;
    host_rst_n = 1'b1;
    for (int k = 0; k < cycles; k++) begin
      @(negedge clk);
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][k] = scan_out[chain];
        scan_in[chain] = sent[chain][k];
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int misses;
      int first;
      misses = 0;
      first = -1;
      for (int k = length[chain]; k < cycles; k++) begin
        if (seen[chain][k] != sent[chain][k - length[chain]]) begin
          if (first < 0) first = k;
          misses++;
        end
      end
      if (misses == 0) begin
        $display("chain %0d: length %0d, %0d bits compared, PASS", chain, length[chain], cycles - length[chain]);
      end else begin
        $display("chain %0d: length %0d, %0d of %0d bits wrong, first at cycle %0d, FAIL",
                 chain, length[chain], misses, cycles - length[chain], first);
        failed++;
      end
    end

    // functional mode
    test_mode = 1'b0;
    scan_en = 1'b0;
    low = 1'b1;
    repeat (8) begin
      @(negedge clk);
      if (scan_out !== 4'h0) low = 1'b0;
    end
    if (low) begin
      $display("scan_out low in functional mode, PASS");
    end else begin
      $display("scan_out not low in functional mode, FAIL");
      failed++;
    end

    if (failed != 0) $fatal(1, "scan shift FAIL");
    $display("scan shift PASS");
    $finish;
  end

endmodule
