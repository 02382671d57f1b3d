// Unit testbench of the channel estimator against tests/unit/chest_ref.py
`timescale 1ns / 1ps
module chest_tb;
  import stcpm_pkg::*;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [1:0]  rx_state = RX_OFF;
  logic [7:0]  cfg_acq_threshold = 8'h40;
  logic [6:0]  cur_pilot_len = 7'd34;
  logic [2:0]  cfg_drift_shift = 3'd2;
  logic        live_valid = 1'b0;
  logic [15:0] live_count = 16'd0;
  logic [7:0]  live_i = 8'd0;
  logic [7:0]  live_q = 8'd0;
  logic        acq_found;
  logic [15:0] acq_start1;
  logic [15:0] acq_start2;
  logic        smp_valid = 1'b0;
  logic        smp_ready;
  logic        smp_tx = 1'b0;
  logic        smp_pass = 1'b0;
  logic        smp_first = 1'b0;
  logic        smp_last = 1'b0;
  logic [9:0]  smp_i = 10'd0;
  logic [9:0]  smp_q = 10'd0;
  logic [10:0] ivl_data_len = 11'd256;
  logic [6:0]  ivl_pilot_len = 7'd34;
  logic        ted_valid;
  logic [15:0] ted_error1;
  logic [15:0] ted_error2;
  logic        gain_req = 1'b0;
  logic [9:0]  gain_block = 10'd0;
  logic        gain_valid;
  logic [11:0] gain1_i;
  logic [11:0] gain1_q;
  logic [11:0] gain2_i;
  logic [11:0] gain2_q;
  logic        end_valid;
  logic [5:0]  end_state;
  logic        ev_pilot_found;
  logic        ev_pilot_lost;

  chest_top u_dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (1'b0),
    .rx_state          (rx_state),
    .search_restart    (1'b0),
    .cfg_acq_threshold (cfg_acq_threshold),
    .cur_sps           (5'd2),
    .cur_pilot_len     (cur_pilot_len),
    .cfg_drift_shift   (cfg_drift_shift),
    .live_valid        (live_valid),
    .live_count        (live_count),
    .live_i            (live_i),
    .live_q            (live_q),
    .acq_found         (acq_found),
    .acq_start1        (acq_start1),
    .acq_start2        (acq_start2),
    .smp_valid         (smp_valid),
    .smp_ready         (smp_ready),
    .smp_tx            (smp_tx),
    .smp_pass          (smp_pass),
    .smp_first         (smp_first),
    .smp_last          (smp_last),
    .smp_i             (smp_i),
    .smp_q             (smp_q),
    .ivl_sps           (5'd2),
    .ivl_data_len      (ivl_data_len),
    .ivl_pilot_len     (ivl_pilot_len),
    .ted_valid         (ted_valid),
    .ted_error1        (ted_error1),
    .ted_error2        (ted_error2),
    .gain_req          (gain_req),
    .gain_block        (gain_block),
    .gain_valid        (gain_valid),
    .gain1_i           (gain1_i),
    .gain1_q           (gain1_q),
    .gain2_i           (gain2_i),
    .gain2_q           (gain2_q),
    .end_valid         (end_valid),
    .end_state         (end_state),
    .ev_pilot_found    (ev_pilot_found),
    .ev_pilot_lost     (ev_pilot_lost)
  );

  always #4.34 clk = ~clk;

  // vectors
  logic [15:0] cfg [64];
  logic [15:0] acq_in [4096];
  logic [35:0] acq_exp [1];
  logic [15:0] search_in [2048];
  logic [91:0] search_exp [16];
  logic [23:0] pilot_in [8192];
  logic [47:0] pilot_exp [64];
  logic [59:0] gain_exp [512];

  int errors = 0;
  logic taken = 1'b0;

  always @(posedge clk) begin
    taken <= smp_valid & smp_ready & !smp_pass;
  end
  int found_count = 0;
  int ram_in_acquisition = 0;



  // no gain RAM access outside tracking
  always @(posedge clk) begin
    if (rx_state != RX_TRACK && u_dut.u_gain.en) begin
      ram_in_acquisition++;
    end
    if (acq_found) begin
      found_count++;
    end
  end

  task automatic check(input string what, input logic [63:0] got, input logic [63:0] want);
    if (got !== want) begin
      errors++;
      $display("FAIL %s: got %h, expected %h", what, got, want);
    end
  endtask

  task automatic acquisition(input int count, input logic [7:0] threshold);
    int found_at;
    found_at = -1;
    cfg_acq_threshold = threshold;
    rx_state = RX_ACQUIRE;
    for (int n = 0; n < count && found_at < 0; n++) begin
      @(negedge clk);
      live_valid = 1'b1;
      live_count = 16'(n);
      live_i = acq_in[n][15:8];
      live_q = acq_in[n][7:0];
      @(negedge clk);
      live_valid = 1'b0;
      for (int c = 0; c < 10; c++) begin
        @(negedge clk);
        if (acq_found) begin
          found_at = n;
          check("acq_start1", 64'(acq_start1), 64'(acq_exp[0][31:16]));
          check("acq_start2", 64'(acq_start2), 64'(acq_exp[0][15:0]));
          check("ev_pilot_found", 64'(ev_pilot_found), 64'd1);
        end
      end
    end
    check("acq_found", 64'(found_at >= 0), 64'(acq_exp[0][32]));
    $display("acquisition: found after live sample %0d, starts %0d %0d", found_at, acq_start1, acq_start2);
  endtask

  // One search from sample `first` of the search stream, restarted from the
  // off state. The line and the power average carry over from the search before.
  task automatic search(input int index, input logic [7:0] threshold);
    logic [91:0] want;
    int          first;
    int          count;
    int          found_at;
    want = search_exp[index];
    first = int'(want[91:76]);
    count = int'(want[75:60]);
    found_at = -1;
    repeat (5) @(negedge clk);
    rx_state = RX_OFF;
    cfg_acq_threshold = threshold;
    cur_pilot_len = 7'(want[58:52]);
    repeat (5) @(negedge clk);
    rx_state = RX_ACQUIRE;
    // The found pulse can come after the next sample has been handed over,
    // so every cycle is watched and the found sample may be one late.
    for (int n = first; n < first + count && found_at < 0; n++) begin
      for (int c = 0; c < 12; c++) begin
        @(negedge clk);
        live_valid = (c == 0);
        live_count = 16'(n);
        live_i = search_in[n][15:8];
        live_q = search_in[n][7:0];
        if (acq_found && found_at < 0) begin
          found_at = n;
          check($sformatf("search %0d acq_start1", index), 64'(acq_start1), 64'(want[47:32]));
          check($sformatf("search %0d acq_start2", index), 64'(acq_start2), 64'(want[31:16]));
          check($sformatf("search %0d found sample", index), 64'(n == int'(want[15:0]) || n == int'(want[15:0]) + 1), 64'd1);
        end
      end
    end
    live_valid = 1'b0;
    check($sformatf("search %0d acq_found", index), 64'(found_at >= 0), 64'(want[48]));
    $display("acquisition search %0d at P=%0d from sample %0d: found after live sample %0d, starts %0d %0d",
             index, want[58:52], first, found_at, acq_start1, acq_start2);
    rx_state = RX_OFF;
  endtask

  task automatic pilot_pass(input int base, input int count);
    int n;
    n = 0;
    while (n < count) begin
      @(negedge clk);
      if (taken) begin
        n++;
      end
      if (n < count && $urandom_range(0, 3) != 0) begin
        smp_valid = 1'b1;
        smp_tx = pilot_in[base + n][22];
        smp_first = pilot_in[base + n][21];
        smp_last = pilot_in[base + n][20];
        smp_i = pilot_in[base + n][19:10];
        smp_q = pilot_in[base + n][9:0];
      end else begin
        smp_valid = 1'b0;
      end
    end
    smp_valid = 1'b0;
  endtask

  // Pilot pass as the sample reader issues it. Index 0 is flagged for both
  // transmitters, and once both are taken the descriptor switches to the one
  // of the interval that this pilot closes, as it does at the data pass start.
  task automatic reader_pass(input int base, input int count, input logic [6:0] closed_pilot_len,
                             input logic [10:0] closed_data_len);
    int n;
    n = 0;
    while (n < count) begin
      @(negedge clk);
      if (taken) begin
        n++;
      end
      if (n == 4) begin
        ivl_pilot_len = closed_pilot_len;
        ivl_data_len = closed_data_len;
      end
      if (n < count && $urandom_range(0, 3) != 0) begin
        smp_valid = 1'b1;
        smp_tx = pilot_in[base + n][22];
        smp_first = pilot_in[base + n][21] | (n == 1);
        smp_last = pilot_in[base + n][20];
        smp_i = pilot_in[base + n][19:10];
        smp_q = pilot_in[base + n][9:0];
      end else begin
        smp_valid = 1'b0;
      end
    end
    smp_valid = 1'b0;
  endtask

  task automatic data_noise(input int count);
    // data-pass samples belong to the correlator and must be ignored here
    for (int n = 0; n < count; n++) begin
      @(negedge clk);
      smp_valid = 1'b1;
      smp_pass = 1'b1;
      smp_i = 10'($urandom);
      smp_q = 10'($urandom);
    end
    @(negedge clk);
    smp_valid = 1'b0;
    smp_pass = 1'b0;
  endtask

  initial begin
    int samples_base;
    int pilot_index;
    int gain_index;
    int runs;
    int field;
    int latency;
    int worst_latency;
    int latency_max;
    int lost_count;
    logic [47:0] want;
    logic [59:0] gain_want;
    logic [6:0]  change_pilot_len [5];
    logic [10:0] change_data_len [5];
    int          short_base;
    int          long_base;
    int          closed_pilot_len;
    int          closed_data_len;
    int          want_parity;

    $readmemh("tests/cases/chest_cfg.hex", cfg);
    $readmemh("tests/cases/chest_acq_in.hex", acq_in);
    $readmemh("tests/cases/chest_acq_exp.hex", acq_exp);
    $readmemh("tests/cases/chest_search_in.hex", search_in);
    $readmemh("tests/cases/chest_search_exp.hex", search_exp);
    $readmemh("tests/cases/chest_pilot_in.hex", pilot_in);
    $readmemh("tests/cases/chest_pilot_exp.hex", pilot_exp);
    $readmemh("tests/cases/chest_gain_exp.hex", gain_exp);

    // estimation cycles after the last pilot sample, as the buffer fit assumes
    if (!$value$plusargs("latency_max=%d", latency_max)) begin
      latency_max = 227;
    end

    runs = int'(cfg[0]);
    field = 1 + 6 * runs;
    cfg_drift_shift = 3'(cfg[field + 1]);

    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);

    // pilot search: a zero input first, then one pilot at P = 34, then P = 66
    // searches begun before and inside a pilot
    search(0, 8'(cfg[field + 2]));
    acquisition(int'(cfg[field + 3]), 8'(cfg[field + 2]));
    check("acq_found pulses", 64'(found_count), 64'd1);
    for (int k = 1; k < 16 && search_exp[k][75:60] != 16'd0; k++) begin
      search(k, 8'(cfg[field + 2]));
    end
    cfg_acq_threshold = 8'(cfg[field]);

    samples_base = 0;
    pilot_index = 0;
    gain_index = 0;
    worst_latency = 0;
    lost_count = 0;
    for (int r = 0; r < runs; r++) begin
      int pilot_len;
      int data_len;
      int pilots;
      int blocks;
      pilot_len = int'(cfg[1 + 6 * r]);
      data_len = int'(cfg[2 + 6 * r]);
      pilots = int'(cfg[3 + 6 * r]);
      blocks = int'(cfg[4 + 6 * r]);
      ivl_pilot_len = 7'(pilot_len);
      ivl_data_len = 11'(data_len);

      // a new run starts from acquisition, which clears the tracking state
      rx_state = RX_ACQUIRE;
      repeat (3) @(negedge clk);
      rx_state = RX_TRACK;

      for (int p = 0; p < pilots; p++) begin
        pilot_pass(samples_base, 4 * (pilot_len - 2));
        samples_base += 4 * (pilot_len - 2);
        latency = 0;
        while (!ted_valid) begin
          @(negedge clk);
          latency++;
          if (latency > 2000) begin
            $display("FAIL: no ted_valid after pilot %0d", p);
            $finish;
          end
        end
        if (latency > worst_latency) begin
          worst_latency = latency;
        end
        want = pilot_exp[pilot_index];
        check($sformatf("P=%0d pilot %0d ted_error1", pilot_len, p), 64'(ted_error1), 64'(want[47:32]));
        check($sformatf("P=%0d pilot %0d ted_error2", pilot_len, p), 64'(ted_error2), 64'(want[31:16]));
        if (!want[8]) begin
          check($sformatf("P=%0d pilot %0d ted signs", pilot_len, p),
                64'({ted_error1[15], ted_error2[15]}), 64'({!cfg[5 + 6 * r][0], !cfg[6 + 6 * r][0]}));
        end
        lost_count += int'(ev_pilot_lost);
        check($sformatf("P=%0d pilot %0d pilot lost", pilot_len, p), 64'(ev_pilot_lost), 64'(want[8]));
        check($sformatf("P=%0d pilot %0d end_valid", pilot_len, p), 64'(end_valid), 64'(want[7]));
        if (want[7]) begin
          check($sformatf("P=%0d pilot %0d end_state", pilot_len, p), 64'(end_state), 64'(want[5:0]));
        end
        pilot_index++;

        // gains of the interval that this pilot closes
        for (int b = 0; b < blocks; b++) begin
          gain_want = gain_exp[gain_index];
          gain_index++;
          if (!want[7]) begin
            continue;
          end
          @(negedge clk);
          gain_req = 1'b1;
          gain_block = gain_want[57:48];
          @(negedge clk);
          gain_req = 1'b0;
          latency = 0;
          while (!gain_valid) begin
            @(negedge clk);
            latency++;
            if (latency > 2000) begin
              $display("FAIL: no gain_valid for block %0d", gain_want[57:48]);
              $finish;
            end
          end
          check($sformatf("P=%0d pilot %0d block %0d gains", pilot_len, p, gain_want[57:48]),
                64'({gain1_i, gain1_q, gain2_i, gain2_q}), 64'(gain_want[47:0]));
        end
        data_noise(20);
      end
    end

    // Settings changes at pilot boundaries: D with its bit 1, then P both
    // ways. Passes at P = 34 take the first run's samples and the pass at
    // P = 66 the second run's. Each pass must latch the closed interval's
    // P and D from the pilot before it, not from its own descriptor.
    change_pilot_len = '{7'd34, 7'd34, 7'd34, 7'd66, 7'd34};
    change_data_len = '{11'd256, 11'd254, 11'd258, 11'd256, 11'd256};
    short_base = 0;
    long_base = int'(cfg[3]) * 4 * (int'(cfg[1]) - 2);
    rx_state = RX_ACQUIRE;
    repeat (3) @(negedge clk);
    rx_state = RX_TRACK;

    for (int p = 0; p < 5; p++) begin
      int pilot_len;
      pilot_len = int'(change_pilot_len[p]);
      closed_pilot_len = (p == 0) ? pilot_len : int'(change_pilot_len[p - 1]);
      closed_data_len = (p == 0) ? int'(change_data_len[p]) : int'(change_data_len[p - 1]);
      ivl_pilot_len = change_pilot_len[p];
      ivl_data_len = change_data_len[p];
      if (pilot_len == 66) begin
        reader_pass(long_base, 4 * (pilot_len - 2), 7'(closed_pilot_len), 11'(closed_data_len));
        long_base += 4 * (pilot_len - 2);
      end else begin
        reader_pass(short_base, 4 * (pilot_len - 2), 7'(closed_pilot_len), 11'(closed_data_len));
        short_base += 4 * (pilot_len - 2);
      end
      latency = 0;
      while (!ted_valid) begin
        @(negedge clk);
        latency++;
        if (latency > 2000) begin
          $display("FAIL: no ted_valid after settings pilot %0d", p);
          $finish;
        end
      end

      $display("settings pilot %0d at P=%0d D=%0d closes P=%0d D=%0d: interval %0d, half pilot %0d, parity %0d, long pilot %0d",
               p, pilot_len, change_data_len[p], closed_pilot_len, closed_data_len, u_dut.u_est.interval_len,
               u_dut.u_est.pilot_half, u_dut.u_est.parity, u_dut.u_est.long_pilot);
      if (p > 0) begin
        want_parity = (int'((closed_pilot_len == 66) ? START_PHASE_TX1_P66 : START_PHASE_TX1_P34) + closed_data_len / 2) % 2;
        check($sformatf("settings pilot %0d interval_len", p), 64'(u_dut.u_est.interval_len),
              64'(closed_pilot_len + closed_data_len));
        check($sformatf("settings pilot %0d pilot_half", p), 64'(u_dut.u_est.pilot_half), 64'(closed_pilot_len / 2));
        check($sformatf("settings pilot %0d parity", p), 64'(u_dut.u_est.parity), 64'(want_parity));
        check($sformatf("settings pilot %0d long_pilot", p), 64'(u_dut.u_est.long_pilot), 64'(pilot_len == 66));
      end
      data_noise(20);
    end

    check("gain RAM enabled outside tracking", 64'(ram_in_acquisition), 64'd0);
    $display("estimation latency after the last pilot sample: at most %0d cycles", worst_latency);
    if (worst_latency > latency_max) begin
      errors++;
      $display("FAIL estimation latency: %0d cycles, bound %0d", worst_latency, latency_max);
    end
    if (errors == 0) begin
      $display("PASS chest_tb: %0d pilots (%0d lost), %0d gain requests", pilot_index, lost_count, gain_index);
    end else begin
      $display("FAIL chest_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
