// Unit testbench of the sample capture unit
`timescale 1ns / 1ps

module cap_tb;

  import stcpm_pkg::*;

  localparam realtime CLK_PERIOD = 8.68ns;
  localparam realtime ADC_PERIOD = 104.173ns;
  localparam int SPS = 2;
  localparam int DATA_LEN = 256;
  localparam int PILOT_LEN = 34;
  localparam int INTERVAL = SPS * (DATA_LEN + PILOT_LEN);
  localparam int NEW_SPS = 4;
  localparam int NEW_DATA_LEN = 128;
  localparam int NEW_PILOT_LEN = 66;
  localparam int TX2_DELAY = 1;
  localparam int MU1 = 64;
  localparam int MU2 = 160;

  int errors = 0;

  // clocks and resets
  logic clk = 1'b0;
  logic adc_clk = 1'b0;
  logic adc_run = 1'b1;
  logic rst_n = 1'b0;
  logic adc_rst_pad_n = 1'b0;
  logic adc_side_rst_n;

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #13.1ns;
    forever begin
      #(ADC_PERIOD / 2);
      if (adc_run) begin
        adc_clk = ~adc_clk;
      end
    end
  end

  stcpm_rst_sync u_adc_rst_sync (
    .clk        (adc_clk),
    .rst_n      (adc_rst_pad_n & rst_n),
    .test_mode  (1'b0),
    .rst_n_sync (adc_side_rst_n)
  );

  // ADC: sample n is I(n) on the rising edge and Q(n) on the falling edge after it
  logic [7:0] adc_d = '0;
  int unsigned adc_n = 0;

  function automatic logic [7:0] q_of(logic [7:0] i);
    return 8'(i * 37 + 11);
  endfunction

  initial begin
    forever begin
      @(posedge adc_clk);
      #(ADC_PERIOD / 4);
      adc_d = q_of(8'(adc_n));
      @(negedge adc_clk);
      #(ADC_PERIOD / 4);
      adc_n = adc_n + 1;
      adc_d = 8'(adc_n);
    end
  end

  // device
  logic [1:0]  rx_state = RX_OFF;
  logic        rate_valid = 1'b0;
  logic [4:0]  rate_sps = 5'd2;
  logic [10:0] rate_data_len = 11'd256;
  logic [6:0]  rate_pilot_len = 7'd34;
  logic        rate_busy;
  logic [4:0]  cur_sps;
  logic [10:0] cur_data_len;
  logic [6:0]  cur_pilot_len;
  logic        live_valid;
  logic [15:0] live_count;
  logic [7:0]  live_i;
  logic [7:0]  live_q;
  logic        acq_found = 1'b0;
  logic [15:0] acq_start1 = '0;
  logic [15:0] acq_start2 = '0;
  logic        smp_valid;
  logic        smp_ready = 1'b0;
  logic        smp_tx;
  logic        smp_pass;
  logic        smp_first;
  logic        smp_last;
  logic [9:0]  smp_i;
  logic [9:0]  smp_q;
  logic        pass_data_active;
  logic [4:0]  ivl_sps;
  logic [10:0] ivl_data_len;
  logic [6:0]  ivl_pilot_len;
  logic        ted_valid = 1'b0;
  logic [15:0] ted_error1 = '0;
  logic [15:0] ted_error2 = '0;
  logic        ev_sample_gap;
  logic        ev_sbuf_overflow;
  logic        ev_adc_fifo_overflow;

  // unit clock gate as in the core, open for one edge after the off state begins
  logic rx_on_last = 1'b0;
  logic cap_clk;

  always @(posedge clk) begin
    rx_on_last <= (rx_state != RX_OFF);
  end

  stcpm_clkgate u_cap_cg (
    .clk         (clk),
    .enable      ((rx_state != RX_OFF) | rx_on_last | rate_valid | rate_busy),
    .test_enable (1'b0),
    .gclk        (cap_clk)
  );

  cap_top dut (
    .adc_clk              (adc_clk),
    .adc_rst_n            (adc_side_rst_n),
    .adc_rst_raw_n        (adc_rst_pad_n),
    .adc_d                (adc_d),
    .core_clk             (clk),
    .clk                  (cap_clk),
    .rst_n                (rst_n),
    .test_mode            (1'b0),
    .rx_state             (rx_state),
    .rate_valid           (rate_valid),
    .rate_sps             (rate_sps),
    .rate_data_len        (rate_data_len),
    .rate_pilot_len       (rate_pilot_len),
    .rate_busy            (rate_busy),
    .cur_sps              (cur_sps),
    .cur_data_len         (cur_data_len),
    .cur_pilot_len        (cur_pilot_len),
    .cfg_kp_shift         (4'd0),
    .cfg_ki_shift         (4'd15),
    .live_valid           (live_valid),
    .live_count           (live_count),
    .live_i               (live_i),
    .live_q               (live_q),
    .acq_found            (acq_found),
    .acq_start1           (acq_start1),
    .acq_start2           (acq_start2),
    .smp_valid            (smp_valid),
    .smp_ready            (smp_ready),
    .smp_tx               (smp_tx),
    .smp_pass             (smp_pass),
    .smp_first            (smp_first),
    .smp_last             (smp_last),
    .smp_i                (smp_i),
    .smp_q                (smp_q),
    .pass_data_active     (pass_data_active),
    .ivl_sps              (ivl_sps),
    .ivl_data_len         (ivl_data_len),
    .ivl_pilot_len        (ivl_pilot_len),
    .ted_valid            (ted_valid),
    .ted_error1           (ted_error1),
    .ted_error2           (ted_error2),
    .ev_sample_gap        (ev_sample_gap),
    .ev_sbuf_overflow     (ev_sbuf_overflow),
    .ev_adc_fifo_overflow (ev_adc_fifo_overflow)
  );

  // live stream: history, order and pairing
  logic [15:0] history [65536];
  logic        live_seen = 1'b0;
  logic [15:0] last_count;
  logic [7:0]  last_i;
  logic        expect_jump = 1'b0;
  logic        check_fresh = 1'b0;
  logic [7:0]  fresh_from;
  int          live_total = 0;
  int          order_checked = 0;

  always @(posedge clk) begin
    if (live_valid) begin
      history[live_count] = {live_i, live_q};
      live_total++;
      if (live_q != q_of(live_i)) begin
        $display("ERROR %t: pairing, I %0d with Q %0d", $time, live_i, live_q);
        errors++;
      end
      if (live_seen && live_count != 16'(last_count + 1)) begin
        $display("ERROR %t: live count %0d after %0d", $time, live_count, last_count);
        errors++;
      end
      if (check_fresh) begin
        // first sample after an ADC reset must come from after its release
        if (8'(live_i - fresh_from) > 8'd64) begin
          $display("ERROR %t: stale sample I %0d after reset released at %0d", $time, live_i, fresh_from);
          errors++;
        end
        check_fresh = 1'b0;
      end else if (live_seen && !expect_jump) begin
        if (live_i != 8'(last_i + 1)) begin
          $display("ERROR %t: order, I %0d after %0d", $time, live_i, last_i);
          errors++;
        end
        order_checked++;
      end
      expect_jump = 1'b0;
      live_seen   = 1'b1;
      last_count  = live_count;
      last_i      = live_i;
    end
  end

  // events
  int gaps = 0;
  int fifo_overflows = 0;
  int sbuf_overflows = 0;

  always @(posedge clk) begin
    if (ev_sample_gap) begin
      gaps++;
    end
    if (ev_adc_fifo_overflow) begin
      fifo_overflows++;
    end
    if (ev_sbuf_overflow) begin
      sbuf_overflows++;
    end
  end

  // no sample buffer access outside tracking
  always @(posedge clk) begin
    if ((dut.u_sbuf0.en || dut.u_sbuf1.en) && rx_state != RX_TRACK) begin
      $display("ERROR %t: sample buffer enabled outside tracking", $time);
      errors++;
    end
  end

  // first buffer write must hold the two samples at the predicted pilot start
  int          start_index = -1;
  logic        first_write_seen = 1'b0;
  logic        first_write_check = 1'b0;
  logic [8:0]  first_write_addr;
  logic [31:0] first_write_data;

  always @(negedge clk) begin
    if (first_write_check) begin
      first_write_check = 1'b0;
      if (first_write_addr != 9'd0 ||
          first_write_data != {history[16'(start_index)], history[16'(start_index + 1)]}) begin
        $display("ERROR %t: first write %h at %0d, expected samples %0d and %0d", $time,
                 first_write_data, first_write_addr, start_index, start_index + 1);
        errors++;
      end else begin
        $display("PASS  writer starts at the predicted pilot, live sample %0d", start_index);
      end
    end
    if (dut.u_sbuf0.en && dut.u_sbuf0.we && !first_write_seen && start_index >= 0) begin
      first_write_seen  = 1'b1;
      first_write_check = 1'b1;
      first_write_addr  = dut.u_sbuf0.addr;
      first_write_data  = dut.u_sbuf0.wdata;
    end
  end

  // settings and first sample of each interval, updated when a rate change lands
  int interval_base [64];
  int interval_sps [64];
  int interval_data [64];
  int interval_pilot [64];

  task automatic set_intervals(int from, int base, int sps, int data_len, int pilot_len);
    for (int k = from; k < 64; k++) begin
      interval_base[k]  = base + (k - from) * sps * (data_len + pilot_len);
      interval_sps[k]   = sps;
      interval_data[k]  = data_len;
      interval_pilot[k] = pilot_len;
    end
  endtask

  // a rate change must land exactly on a pilot boundary
  int          change_interval = -1;
  int          changes = 0;
  logic [22:0] settings_last = {5'd2, 11'd256, 7'd34};

  always @(posedge clk) begin
    if ({cur_sps, cur_data_len, cur_pilot_len} != settings_last && start_index >= 0) begin
      int next_base;
      int k;
      next_base = int'(live_count) + 1;
      k = 0;
      while (k < 63 && interval_base[k] < next_base) k++;
      if (interval_base[k] != next_base) begin
        $display("ERROR %t: settings changed at live sample %0d, not at a pilot boundary", $time, next_base);
        errors++;
      end else begin
        $display("INFO  %t: settings %0d/%0d/%0d from interval %0d", $time, cur_sps, cur_data_len, cur_pilot_len, k);
      end
      change_interval = k;
      changes++;
      set_intervals(k, next_base, int'(cur_sps), int'(cur_data_len), int'(cur_pilot_len));
    end
    settings_last = {cur_sps, cur_data_len, cur_pilot_len};
  end

  // interpolated stream: order, counts, flags and values
  int   pilot_passes = 0;
  int   data_passes = 0;
  int   pass_kind = -1;
  int   pass_index = 0;
  int   pass_count [2];
  int   next_tx = 0;
  int   value_checks = 0;
  int   exact_checks = 0;
  int   max_error = 0;

  function automatic real sample_at(int index, bit q);
    logic [15:0] word;
    word = history[16'(index)];
    return q ? real'($signed(word[7:0])) : real'($signed(word[15:8]));
  endfunction

  // cubic Lagrange through the samples at floor(x) - 1 .. floor(x) + 2, times 2
  function automatic real reference(int base, int mu, bit q);
    real m;
    real c [4];
    real sum;
    m = real'(mu) / 256.0;
    c[0] = -m * (m - 1.0) * (m - 2.0) / 6.0;
    c[1] = (m + 1.0) * (m - 1.0) * (m - 2.0) / 2.0;
    c[2] = -(m + 1.0) * m * (m - 2.0) / 2.0;
    c[3] = (m + 1.0) * m * (m - 1.0) / 6.0;
    sum = 0.0;
    for (int k = 0; k < 4; k++) begin
      sum += c[k] * sample_at(base - 1 + k, q);
    end
    return 2.0 * sum;
  endfunction

  always @(posedge clk) begin
    if (smp_valid && smp_ready) begin
      int tx;
      int sps;
      int first_symbol;
      int pilot;
      int offset;
      int mu;
      int position;
      int got_i;
      int got_q;
      real want_i;
      real want_q;
      int err;

      tx = int'(smp_tx);
      if (tx != next_tx) begin
        $display("ERROR %t: transmitter %0d, expected %0d", $time, tx, next_tx);
        errors++;
      end
      next_tx = 1 - tx;

      if (smp_first && tx == 0) begin
        pass_kind = int'(smp_pass);
        pass_count = '{0, 0};
        if (smp_pass) begin
          pass_index = data_passes;
          if (pilot_passes != data_passes + 2) begin
            $display("ERROR %t: data pass %0d after %0d pilot passes", $time, data_passes, pilot_passes);
            errors++;
          end
        end else begin
          pass_index = pilot_passes;
        end
      end
      if (int'(smp_pass) != pass_kind) begin
        $display("ERROR %t: pass flag %0d inside pass %0d", $time, smp_pass, pass_kind);
        errors++;
      end
      if (smp_first != (pass_count[tx] == 0)) begin
        $display("ERROR %t: first flag at sample %0d", $time, pass_count[tx]);
        errors++;
      end
      if (pass_data_active != smp_pass) begin
        $display("ERROR %t: pass_data_active %0d in pass %0d", $time, pass_data_active, smp_pass);
        errors++;
      end
      if (ivl_data_len != 11'(interval_data[pass_index]) || ivl_pilot_len != 7'(interval_pilot[pass_index]) ||
          ivl_sps != 5'(interval_sps[pass_index])) begin
        $display("ERROR %t: interval settings %0d %0d %0d in pass %0d/%0d", $time, ivl_sps, ivl_data_len, ivl_pilot_len,
                 smp_pass, pass_index);
        errors++;
      end

      // data pass k reads with the phases of pilot k
      pilot = pass_index;
      sps = interval_sps[pass_index];
      first_symbol = interval_base[pass_index] + (smp_pass ? interval_pilot[pass_index] * sps : 2 * sps);
      offset = (tx == 1) ? TX2_DELAY : 0;
      mu = (pilot == 0) ? 0 : ((tx == 1) ? MU2 : MU1);
      // position in 1/256 samples
      position = (first_symbol + offset) * 256 + mu + pass_count[tx] * sps * 128;
      got_i = $signed(smp_i);
      got_q = $signed(smp_q);
      want_i = reference(position / 256, position % 256, 1'b0);
      want_q = reference(position / 256, position % 256, 1'b1);
      if (position % 256 == 0 && pilot == 0) begin
        exact_checks++;
        if (real'(got_i) != want_i || real'(got_q) != want_q) begin
          $display("ERROR %t: mu 0 sample %0d/%0d, expected %0.1f/%0.1f", $time, got_i, got_q, want_i, want_q);
          errors++;
        end
      end
      err = int'($ceil(((want_i > got_i) ? want_i - got_i : got_i - want_i)));
      if (int'($ceil(((want_q > got_q) ? want_q - got_q : got_q - want_q))) > err) begin
        err = int'($ceil(((want_q > got_q) ? want_q - got_q : got_q - want_q)));
      end
      if (err > max_error) begin
        max_error = err;
      end
      if (err > 3) begin
        $display("ERROR %t: pass %0d/%0d tx %0d sample %0d: %0d/%0d, expected %0.2f/%0.2f", $time,
                 smp_pass, pass_index, tx, pass_count[tx], got_i, got_q, want_i, want_q);
        errors++;
      end
      value_checks++;

      pass_count[tx]++;
      if (smp_last != (pass_count[tx] == (smp_pass ? 2 * (interval_data[pass_index] + 2)
                                                   : 2 * (interval_pilot[pass_index] - 2)))) begin
        $display("ERROR %t: last flag at count %0d", $time, pass_count[tx]);
        errors++;
      end
      if (smp_last && tx == 1) begin
        if (pass_count[0] != pass_count[1]) begin
          $display("ERROR %t: pass counts %0d and %0d", $time, pass_count[0], pass_count[1]);
          errors++;
        end
        if (smp_pass) begin
          data_passes++;
        end else begin
          pilot_passes++;
        end
      end
    end
  end

  // consumer with back-pressure
  logic consumer_on = 1'b1;
  logic consumer_eager = 1'b0;
  logic consumer_paced = 1'b0;
  int   pace_wait = 0;
  int   pace_tick = 0;

  // Paced consumer at the trellis rate with N = 2: a pilot sample every two
  // cycles, 218 cycles of estimation, then a data sample every five cycles.
  always @(posedge clk) begin
    if (smp_valid && smp_ready && !smp_pass && smp_last && smp_tx) begin
      pace_wait = 218;
    end
  end

  always @(negedge clk) begin
    if (consumer_paced) begin
      if (pace_wait > 0) begin
        pace_wait--;
      end
      pace_tick = (pace_tick + 1) % (smp_pass ? 5 : 2);
      smp_ready <= consumer_on && pace_wait == 0 && pace_tick == 0;
    end else begin
      smp_ready <= consumer_on && (consumer_eager || ($urandom_range(0, 9) < 7));
    end
  end

  // in a data pass the waiting token never starts behind the released index
  always @(negedge clk) begin
    if (dut.u_reader.data_reading && dut.u_reader.token_valid &&
        11'(dut.u_reader.token_start - dut.u_reader.release_index[10:0]) >= 11'd1024) begin
      $display("ERROR %t: token at sample %0d behind the released index %0d", $time,
               dut.u_reader.token_start, dut.u_reader.release_index);
      errors++;
    end
  end

  // largest buffer occupancy seen by the writer
  int held_max = 0;

  always @(posedge clk) begin
    if (dut.u_writer.wr_en && int'(dut.u_writer.held) > held_max) begin
      held_max = int'(dut.u_writer.held);
    end
  end

  // data pass rate with a consumer that is always ready
  realtime pass_start_time;
  real    cycles_per_sample = 0.0;

  always @(posedge clk) begin
    if (smp_valid && smp_ready && smp_pass && smp_first && !smp_tx) begin
      pass_start_time = $realtime;
    end
    if (smp_valid && smp_ready && smp_pass && smp_last && smp_tx && consumer_eager) begin
      cycles_per_sample = ($realtime - pass_start_time) / CLK_PERIOD / real'(4 * (interval_data[pass_index] + 2) - 1);
    end
  end

  task automatic request_rate(int sps, int data_len, int pilot_len);
    @(negedge clk);
    rate_sps       <= 5'(sps);
    rate_data_len  <= 11'(data_len);
    rate_pilot_len <= 7'(pilot_len);
    rate_valid     <= 1'b1;
    @(negedge clk);
    rate_valid <= 1'b0;
    @(negedge clk);
  endtask

  task automatic adc_reset(realtime length);
    int unsigned released;
    @(negedge clk);
    adc_rst_pad_n = 1'b0;
    expect_jump = 1'b1;
    #(length);
    released = adc_n;
    adc_rst_pad_n = 1'b1;
    fresh_from = 8'(released);
    check_fresh = 1'b1;
  endtask

  initial begin
    int gaps_before;
    int errors_before;
    realtime off_start;

    // reset, then acquisition
    rst_n = 1'b0;
    adc_rst_pad_n = 1'b0;
    #500ns;
    rst_n = 1'b1;
    adc_rst_pad_n = 1'b1;
    #1us;
    @(negedge clk);
    rx_state <= RX_ACQUIRE;
    #30us;
    if (order_checked < 200 || gaps != 0 || fifo_overflows != 0) begin
      $display("ERROR: FIFO order, %0d samples checked, %0d gaps, %0d overflows", order_checked, gaps, fifo_overflows);
      errors++;
    end else begin
      $display("PASS  FIFO order and pairing, %0d samples", order_checked);
    end

    // stopped ADC clock
    gaps_before = gaps;
    adc_run = 1'b0;
    expect_jump = 1'b1;
    #3us;
    adc_run = 1'b1;
    #10us;
    if (gaps != gaps_before + 1) begin
      $display("ERROR: %0d gaps for one stopped ADC clock", gaps - gaps_before);
      errors++;
    end else begin
      $display("PASS  stopped ADC clock gives one gap");
    end

    // ADC-side resets in mid-traffic at swept phases
    errors_before = errors;
    for (int k = 0; k < 12; k++) begin
      gaps_before = gaps;
      #(real'(k) * 8.7ns + 1.3ns);
      adc_reset(320ns + real'(k) * 37ns);
      #12us;
      if (gaps != gaps_before + 1) begin
        $display("ERROR: %0d gaps for ADC reset %0d", gaps - gaps_before, k);
        errors++;
      end
    end
    if (errors == errors_before) begin
      $display("PASS  ADC resets in mid-traffic give one gap each and no stale sample");
    end

    // off and back: no gap
    gaps_before = gaps;
    @(negedge clk);
    rx_state <= RX_OFF;
    #5us;
    @(negedge clk);
    rx_state <= RX_ACQUIRE;
    expect_jump = 1'b1;
    #10us;
    if (gaps != gaps_before) begin
      $display("ERROR: %0d gaps after the off state", gaps - gaps_before);
      errors++;
    end

    // Off states of 200 to 4,200 core cycles, every second one with an ADC
    // reset inside. The first sample after each must be new, and no gap may
    // follow.
    errors_before = errors;
    for (int k = 0; k < 6; k++) begin
      gaps_before = gaps;
      @(negedge clk);
      rx_state <= RX_OFF;
      off_start = $realtime;
      if (k % 2 == 1) begin
        #(real'(k) * 170ns + 500ns);
        adc_reset(400ns);
        check_fresh = 1'b0;
      end
      while ($realtime - off_start < real'(200 + 800 * k) * CLK_PERIOD) begin
        @(negedge clk);
      end
      @(negedge clk);
      rx_state <= RX_ACQUIRE;
      expect_jump = 1'b1;
      fresh_from = 8'(adc_n);
      check_fresh = 1'b1;
      #(600 * CLK_PERIOD);
      if (gaps != gaps_before || check_fresh) begin
        $display("ERROR: off state %0d, %0d gaps, %0s", k, gaps - gaps_before, check_fresh ? "no sample" : "sample checked");
        errors++;
      end
    end
    if (errors == errors_before) begin
      $display("PASS  off states with and without an ADC reset give no gap and no stale sample");
    end

    // core reset alone in mid-traffic, with the receiver state cleared as control does
    @(negedge clk);
    rst_n = 1'b0;
    rx_state <= RX_OFF;
    expect_jump = 1'b1;
    live_seen = 1'b0;
    #400ns;
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    rx_state <= RX_ACQUIRE;
    expect_jump = 1'b1;
    gaps_before = gaps;
    #10us;
    if (gaps != gaps_before || live_count > 16'd120 || live_count < 16'd80) begin
      $display("ERROR: core reset, %0d gaps, live count %0d", gaps - gaps_before, live_count);
      errors++;
    end else begin
      $display("PASS  core reset restarts the live stream");
    end

    // pilot found 40 samples ago, then tracking
    @(negedge clk);
    while (!live_valid) @(negedge clk);
    acq_start1 <= live_count - 16'd40;
    acq_start2 <= live_count - 16'd40 + 16'(TX2_DELAY);
    start_index = int'(live_count) - 40 - 2 * SPS + INTERVAL;
    set_intervals(0, start_index, SPS, DATA_LEN, PILOT_LEN);
    acq_found <= 1'b1;
    @(negedge clk);
    acq_found <= 1'b0;
    rx_state <= RX_TRACK;

    // timing loop after the first pilot pass
    wait (pilot_passes == 1);
    @(negedge clk);
    // with kp = 0 and ki = 15 the integral takes floor(step / 2^15) = -1,
    // so a step of 1 - MU moves the phase by exactly MU
    ted_error1 <= 16'(1 - MU1);
    ted_error2 <= 16'(1 - MU2);
    ted_valid  <= 1'b1;
    @(negedge clk);
    ted_valid <= 1'b0;

    wait (data_passes == 1);
    consumer_eager = 1'b1;
    wait (data_passes == 2);
    consumer_eager = 1'b0;
    $display("INFO  data pass at %0.2f core cycles per sample with the consumer always ready", cycles_per_sample);
    if (cycles_per_sample > 2.5 || cycles_per_sample < 1.9) begin
      $display("ERROR: data pass rate");
      errors++;
    end

    // rate change to quarter rate with the long pilot, then back
    @(negedge clk);
    rate_sps       <= 5'(NEW_SPS);
    rate_data_len  <= 11'(NEW_DATA_LEN);
    rate_pilot_len <= 7'(NEW_PILOT_LEN);
    rate_valid     <= 1'b1;
    @(negedge clk);
    rate_valid <= 1'b0;
    @(negedge clk);
    if (!rate_busy) begin
      $display("ERROR: rate change not pending");
      errors++;
    end
    wait (!rate_busy);
    if (cur_sps != 5'(NEW_SPS) || cur_data_len != 11'(NEW_DATA_LEN) || cur_pilot_len != 7'(NEW_PILOT_LEN)) begin
      $display("ERROR: settings %0d/%0d/%0d after the rate change", cur_sps, cur_data_len, cur_pilot_len);
      errors++;
    end
    wait (data_passes == change_interval + 2);
    @(negedge clk);
    rate_sps       <= 5'(SPS);
    rate_data_len  <= 11'(DATA_LEN);
    rate_pilot_len <= 7'(PILOT_LEN);
    rate_valid     <= 1'b1;
    @(negedge clk);
    rate_valid <= 1'b0;
    wait (!rate_busy);
    wait (data_passes == change_interval + 3);

    // short intervals; with the reader stalled two changes fill the queue and a third waits
    request_rate(SPS, 64, PILOT_LEN);
    wait (!rate_busy);
    wait (data_passes == change_interval + 1);
    // stall the reader inside the next pilot pass, past the boundary it could pop at
    wait (smp_valid && !smp_pass);
    consumer_on = 1'b0;
    request_rate(SPS, 96, PILOT_LEN);
    wait (!rate_busy);
    request_rate(SPS, 128, PILOT_LEN);
    wait (!rate_busy);
    request_rate(SPS, 64, PILOT_LEN);
    #60us;
    if (!rate_busy || dut.u_writer.queue_count != 2'd2) begin
      $display("ERROR: third rate change not held back by a full queue (queue %0d, pending %0d)", dut.u_writer.queue_count, rate_busy);
      errors++;
    end else begin
      $display("PASS  full descriptor queue holds back a rate change");
    end
    consumer_on = 1'b1;
    wait (!rate_busy);
    wait (data_passes == change_interval + 2);
    $display("INFO  %0d pilot and %0d data passes, %0d samples checked (%0d at mu 0), largest error %0d",
             pilot_passes, data_passes, value_checks, exact_checks, max_error);
    if (change_interval < 0) begin
      $display("ERROR: no rate change seen");
      errors++;
    end else begin
      $display("PASS  rate changes land on pilot boundaries and the passes follow them");
    end

    // longest interval that fits the buffer, read at the trellis pace
    consumer_paced = 1'b1;
    request_rate(SPS, 922, PILOT_LEN);
    wait (!rate_busy);
    held_max = 0;
    wait (data_passes == change_interval + 3);
    $display("INFO  D 922: largest occupancy %0d samples", held_max);
    if (sbuf_overflows != 0) begin
      $display("ERROR: %0d sample buffer overflows at D 922 with the reader at the trellis pace", sbuf_overflows);
      errors++;
    end else begin
      $display("PASS  D 922 at the trellis pace gives no sample buffer overflow");
    end
    consumer_paced = 1'b0;

    // stalled consumer: the writer runs into held samples
    consumer_on = 1'b0;
    #250us;
    if (sbuf_overflows != 1) begin
      $display("ERROR: %0d sample buffer overflows with a stalled reader", sbuf_overflows);
      errors++;
    end else begin
      $display("PASS  stalled reader gives a sample buffer overflow");
    end
    @(negedge clk);
    rx_state <= RX_ACQUIRE;
    consumer_on = 1'b1;
    #5us;

    // pilot pass 0 and data pass 0 both read at the acquisition phases, mu 0
    if (!first_write_seen || changes != 7 || data_passes < 12 || exact_checks != 128 + 4 * (interval_data[0] + 2)) begin
      $display("ERROR: writer or reader incomplete");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS  cap_tb");
    end else begin
      $display("FAIL  cap_tb, %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL  cap_tb, time-out");
    $finish;
  end

endmodule

// Simulation models of the kit cells used by the unit
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule

module RM_IHPSG13_1P_512x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM
);

  logic [31:0] memory [512];

  always @(posedge A_CLK) begin
    if (A_MEN && A_WEN) begin
      memory[A_ADDR] <= A_DIN;
    end else if (A_MEN && A_REN) begin
      A_DOUT <= memory[A_ADDR];
    end
  end

endmodule
