// Four-state run of the chip netlist: control outputs must be known after reset
`timescale 1ns/1ps

module xprop_tb;

  localparam real CLK_PERIOD = 8.68;
  localparam real ADC_PERIOD = 104.167;
  localparam real HOST_PERIOD = 40.0;
  localparam int CYCLES = 600;

  logic       clk = 1'b0;
  logic       adc_clk = 1'b0;
  logic       host_clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       adc_rst_n = 1'b0;
  logic       host_rst_n = 1'b0;
  logic [7:0] adc_d = 8'h00;
  logic [7:0] host_d = 8'h00;
  logic       host_valid = 1'b0;
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;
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

  // three unrelated clocks, started at odd offsets
  initial begin
    #3.1;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    #17.9;
    forever #(ADC_PERIOD / 2) adc_clk = ~adc_clk;
  end

  initial begin
    #9.3;
    forever #(HOST_PERIOD / 2) host_clk = ~host_clk;
  end

  // Every reset pad is held for the specification's minimum length from time
  // zero: 0.32 us for rst_n and adc_rst_n, 0.12 us for host_rst_n.
  initial begin
    #120 host_rst_n = 1'b1;
  end

  initial begin
    #320;
    rst_n = 1'b1;
    adc_rst_n = 1'b1;
  end

  wire [9:0] controls = {out_valid, out_clk, out_d, scan_out};
  string names [10] = '{"scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]",
                        "out_d[0]", "out_d[1]", "out_d[2]", "out_d[3]", "out_clk", "out_valid"};

  // out_clk must run at a quarter of clk, so a dead clock cannot pass as known
  int out_clk_edges = 0;

  always @(posedge out_clk) begin
    if (rst_n === 1'b1) out_clk_edges++;
  end

  initial begin
    int unknown [10];
    real first [10];
    int failed;

    foreach (unknown[i]) begin
      unknown[i] = 0;
      first[i] = 0.0;
    end

    // sampled at both clock edges from the end of reset on
    wait (rst_n === 1'b1);
    repeat (2 * CYCLES) begin
      @(clk);
      #1;
      for (int i = 0; i < 10; i++) begin
        if ($isunknown(controls[i])) begin
          if (unknown[i] == 0) first[i] = $realtime;
          unknown[i]++;
        end
      end
    end

    failed = 0;
    for (int i = 9; i >= 0; i--) begin
      if (unknown[i] == 0) begin
        $display("%-12s known in all %0d samples, PASS", names[i], 2 * CYCLES);
      end else begin
        $display("%-12s X or Z in %0d of %0d samples, first at %0.2f ns, FAIL", names[i], unknown[i], 2 * CYCLES, first[i]);
        failed++;
      end
    end
    if (out_clk_edges < CYCLES / 4 - 2) begin
      $display("out_clk rose %0d times in %0d core cycles, FAIL", out_clk_edges, CYCLES);
      failed++;
    end else begin
      $display("out_clk rose %0d times in %0d core cycles, PASS", out_clk_edges, CYCLES);
    end
    if (failed != 0) $fatal(1, "four-state run FAIL");
    $display("four-state run PASS: %0d core cycles after reset", CYCLES);
    $finish;
  end

endmodule
