// Unit testbench of the ACS array against the step arithmetic reference
module acs_tb
  import stcpm_pkg::*;
#(
  parameter int    N     = ACS_UNITS,
  parameter string CASES = "tests/cases"
);

  localparam int TB          = TABLE_BITS;
  localparam int STEP_WORDS  = 1 + 3 * 128;
  localparam int MAX_STEPS   = 128;
  localparam int STEP_CYCLES = 64 / N + 8;

  logic [15:0] stimulus [1 + MAX_STEPS * STEP_WORDS];
  logic [15:0] expected [MAX_STEPS * 65 + 64];
  int          steps;

  // clock, reset and the unit clock gate as in the core
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic pass_active = 1'b0;
  logic gclk;
  logic busy;

  always #5 clk = ~clk;

  stcpm_clkgate u_cg (
    .clk         (clk),
    .enable      (pass_active | busy),
    .test_enable (1'b0),
    .gclk        (gclk)
  );

  // device under test
  logic               tab_ready = 1'b0;
  logic               tab_take;
  logic               tab_parity;
  logic               tab_first;
  logic               tab_last;
  logic [2:0]         tab_s1;
  logic [N*3-1:0]     tab_s2;
  logic [16*TB-1:0]   tab_l1;
  logic [N*16*TB-1:0] tab_l2;
  logic [N*16*TB-1:0] tab_x;
  logic               dec_valid;
  logic [5:0]         dec_state;
  logic [N*4-1:0]     dec_branch;
  logic               step_done;
  logic               step_first;
  logic               step_last;
  logic               step_parity;
  logic [5:0]         best_state;
  logic [6:0]         ivl_pilot_len = 7'd34;

  acs_top #(
    .N (N)
  ) dut (
    .clk           (gclk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .busy          (busy),
    .ivl_pilot_len (ivl_pilot_len),
    .tab_ready     (tab_ready),
    .tab_take      (tab_take),
    .tab_parity    (tab_parity),
    .tab_first     (tab_first),
    .tab_last      (tab_last),
    .tab_s1        (tab_s1),
    .tab_s2        (tab_s2),
    .tab_l1        (tab_l1),
    .tab_l2        (tab_l2),
    .tab_x         (tab_x),
    .dec_valid     (dec_valid),
    .dec_state     (dec_state),
    .dec_branch    (dec_branch),
    .step_done     (step_done),
    .step_first    (step_first),
    .step_last     (step_last),
    .step_parity   (step_parity),
    .best_state    (best_state)
  );

  function automatic logic [15:0] header(input int step);
    return stimulus[1 + step * STEP_WORDS];
  endfunction

  function automatic logic [TB-1:0] table_value(input int step, input int table_index, input int row, input int uv);
    return stimulus[2 + step * STEP_WORDS + table_index * 128 + row * 16 + uv][TB-1:0];
  endfunction

  // correlator model: the offered set raises tab_ready, the taken set drives the read port
  int offered = 0;
  int shown = 0;

  assign tab_parity = header(offered)[0];
  assign tab_first  = header(offered)[1];
  assign tab_last   = header(offered)[2];

  always_comb begin
    for (int uv = 0; uv < 16; uv++) begin
      tab_l1[uv*TB +: TB] = table_value(shown, 0, int'(tab_s1), uv);
      for (int unit = 0; unit < N; unit++) begin
        tab_l2[(unit*16+uv)*TB +: TB] = table_value(shown, 1, int'(tab_s2[unit*3 +: 3]), uv);
        tab_x[(unit*16+uv)*TB +: TB] = table_value(shown, 2, int'(3'(tab_s2[unit*3 +: 3] - tab_s1)), uv);
      end
    end
  end

  // checks on every cycle of the ungated clock
  int errors = 0;
  int cycle = 0;
  int out_step = 0;
  int next_dest = 0;
  int last_take = -1000;
  int back_to_back = 0;
  int decisions = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;

    // registered group selects against the write counter they stand for
    if (dut.write_select !== (dut.valid[8] ? (64 / N)'(1) << dut.write_group : '0)) begin
      $display("ERROR cycle %0d: group select %b, write group %0d, write valid %b", cycle, dut.write_select, dut.write_group, dut.valid[8]);
      errors++;
    end

    if (tab_take) begin
      if (!tab_ready) begin
        $display("ERROR cycle %0d: tab_take without tab_ready", cycle);
        errors++;
      end
      if (cycle - last_take < STEP_CYCLES) begin
        $display("ERROR cycle %0d: take %0d cycles after the last one", cycle, cycle - last_take);
        errors++;
      end
      if (cycle - last_take == STEP_CYCLES) begin
        back_to_back++;
      end
      last_take <= cycle;
    end
    if (dec_valid) begin
      if (int'(dec_state) != next_dest) begin
        $display("ERROR step %0d: decision for state %0d, expected %0d", out_step, dec_state, next_dest);
        errors++;
      end
      for (int unit = 0; unit < N; unit++) begin
        logic [3:0] want;
        want = expected[out_step * 65 + int'(dec_state) + unit][3:0];
        if (dec_branch[unit*4 +: 4] !== want) begin
          $display("ERROR step %0d state %0d: branch %0d, expected %0d", out_step, int'(dec_state) + unit, dec_branch[unit*4 +: 4], want);
          errors++;
        end
        decisions++;
      end
      next_dest = next_dest + N;
    end
    if (step_done) begin
      if (next_dest != 64) begin
        $display("ERROR step %0d: %0d decisions before step_done", out_step, next_dest);
        errors++;
      end
      if (best_state !== expected[out_step * 65 + 64][5:0]) begin
        $display("ERROR step %0d: best state %0d, expected %0d", out_step, best_state, expected[out_step * 65 + 64][5:0]);
        errors++;
      end
      if ({step_last, step_first, step_parity} !== header(out_step)[2:0]) begin
        $display("ERROR step %0d: step flags %b, expected %b", out_step, {step_last, step_first, step_parity}, header(out_step)[2:0]);
        errors++;
      end
      next_dest = 0;
      out_step++;
    end
  end

  // stimulus
  initial begin
    int delay;
    $readmemh({CASES, "/acs_steps.hex"}, stimulus);
    $readmemh({CASES, "/acs_expect.hex"}, expected);
    steps = int'(stimulus[0]);
    void'($urandom(11));

    // inputs change on the falling edge, away from the sampling edge
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    for (int step = 0; step < steps; step++) begin
      // between intervals the data pass ends and the unit clock stops
      if (header(step)[1]) begin
        pass_active = 1'b0;
        do @(negedge clk); while (busy);
        repeat (6) @(negedge clk);
        ivl_pilot_len = header(step)[3] ? 7'd66 : 7'd34;
        pass_active = 1'b1;
        @(negedge clk);
      end

      case ($urandom_range(3))
        0: delay = $urandom_range(1, 2 * STEP_CYCLES);
        1: delay = $urandom_range(1, STEP_CYCLES);
        default: delay = 0;
      endcase
      repeat (delay) @(negedge clk);

      offered = step;
      tab_ready = 1'b1;
      do @(posedge clk); while (!tab_take);
      @(negedge clk);
      shown = step;
      tab_ready = 1'b0;

      // the last step drains with busy alone
      if (step == steps - 1) begin
        pass_active = 1'b0;
      end
    end

    while (out_step < steps && cycle < 100000) @(posedge clk);
    repeat (4) @(posedge clk);
    if (busy) begin
      $display("ERROR: busy still asserted after the last step");
      errors++;
    end

    // final metrics in the write bank
    for (int state = 0; state < 64; state++) begin
      if (dut.u_store.write_word[state] !== expected[steps * 65 + state]) begin
        $display("ERROR: final entry of state %0d is %h, expected %h", state, dut.u_store.write_word[state], expected[steps * 65 + state]);
        errors++;
      end
    end

    if (out_step != steps) begin
      $display("ERROR: %0d of %0d steps done", out_step, steps);
      errors++;
    end
    if (back_to_back == 0) begin
      $display("ERROR: no back-to-back steps");
      errors++;
    end
    $display("N=%0d steps=%0d decisions=%0d back-to-back=%0d cycles=%0d errors=%0d", N, out_step, decisions, back_to_back, cycle, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
