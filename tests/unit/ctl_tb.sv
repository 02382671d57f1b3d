// Unit testbench of the control unit
`timescale 1ns / 1ps

module ctl_tb;

  import stcpm_pkg::*;

  // clocks and resets
  logic clk = 1'b0;
  logic host_clk = 1'b0;
  logic rst_n = 1'b1;
  logic host_rst_raw_n = 1'b1;
  logic host_side_rst_n;

  always #4.34 clk = ~clk;

  initial begin
    #3.1;
    forever #20.0 host_clk = ~host_clk;
  end

  stcpm_rst_sync u_host_rst_sync (
    .clk        (host_clk),
    .rst_n      (host_rst_raw_n & rst_n),
    .test_mode  (1'b0),
    .rst_n_sync (host_side_rst_n)
  );

  // device under test
  logic [7:0]  host_d = 8'd0;
  logic        host_valid = 1'b0;
  logic        out_clk;
  logic [3:0]  out_d;
  logic        out_valid;
  logic [1:0]  rx_state;
  logic        rate_valid;
  logic [4:0]  rate_sps;
  logic [10:0] rate_data_len;
  logic [6:0]  rate_pilot_len;
  logic [4:0]  cur_sps = 5'd2;
  logic [10:0] cur_data_len = 11'd256;
  logic [6:0]  cur_pilot_len = 7'd34;
  logic [7:0]  cfg_acq_threshold;
  logic [3:0]  cfg_kp_shift;
  logic [3:0]  cfg_ki_shift;
  logic [2:0]  cfg_drift_shift;
  logic        ev_sample_gap = 1'b0;
  logic        ev_sbuf_overflow = 1'b0;
  logic        ev_adc_fifo_overflow = 1'b0;
  logic        ev_pilot_lost = 1'b0;
  logic        ev_pilot_found = 1'b0;
  logic        ev_interval_done = 1'b0;
  logic        blk_valid = 1'b0;
  logic        blk_ready;
  logic [3:0]  blk_nibble = 4'd0;
  logic        blk_sof = 1'b0;
  logic        blk_eof = 1'b0;
  logic [5:0]  blk_count = 6'd0;
  logic [1:0]  blk_flags = 2'd0;

  ctl_top u_dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .test_mode            (1'b0),
    .host_clk             (host_clk),
    .host_rst_n           (host_side_rst_n),
    .host_rst_raw_n       (host_rst_raw_n),
    .host_d               (host_d),
    .host_valid           (host_valid),
    .out_clk              (out_clk),
    .out_d                (out_d),
    .out_valid            (out_valid),
    .rx_state             (rx_state),
    .rate_valid           (rate_valid),
    .rate_sps             (rate_sps),
    .rate_data_len        (rate_data_len),
    .rate_pilot_len       (rate_pilot_len),
    .cur_sps              (cur_sps),
    .cur_data_len         (cur_data_len),
    .cur_pilot_len        (cur_pilot_len),
    .cfg_acq_threshold    (cfg_acq_threshold),
    .cfg_kp_shift         (cfg_kp_shift),
    .cfg_ki_shift         (cfg_ki_shift),
    .cfg_drift_shift      (cfg_drift_shift),
    .ev_sample_gap        (ev_sample_gap),
    .ev_sbuf_overflow     (ev_sbuf_overflow),
    .ev_adc_fifo_overflow (ev_adc_fifo_overflow),
    .ev_pilot_lost        (ev_pilot_lost),
    .ev_pilot_found       (ev_pilot_found),
    .ev_interval_done     (ev_interval_done),
    .blk_valid            (blk_valid),
    .blk_ready            (blk_ready),
    .blk_nibble           (blk_nibble),
    .blk_sof              (blk_sof),
    .blk_eof              (blk_eof),
    .blk_count            (blk_count),
    .blk_flags            (blk_flags)
  );

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("FAIL %0t: %s", $time, text);
  endtask

  // output phase rule: out_clk runs 0011, and out_d / out_valid change only
  // at the edge in the middle of the high phase
  logic       last_clk_q = 1'b0;
  logic [4:0] last_out_q = 5'd0;
  int         phase_count = 0;

  always @(posedge clk) begin
    #0.5;
    if (rst_n) begin
      if ({out_valid, out_d} != last_out_q && !(out_clk && last_clk_q)) begin
        fail("output changed outside the out_clk high phase");
      end
      if (out_clk == last_clk_q) begin
        phase_count++;
        if (phase_count > 1) begin
          fail("out_clk level held longer than two cycles");
        end
      end else begin
        phase_count = 0;
      end
    end
    if (!rst_n) begin
      phase_count = -4;
    end
    last_clk_q = out_clk;
    last_out_q = {out_valid, out_d};
  end

  // receiver side: frames sampled on the rising out_clk
  logic [3:0] frame [$];
  logic [3:0] frames [$][$];
  logic       was_valid = 1'b0;

  always @(posedge out_clk) begin
    if (out_valid) begin
      frame.push_back(out_d);
    end else if (was_valid) begin
      frames.push_back(frame);
      frame.delete();
    end
    was_valid = out_valid;
  end

  // rate requests to the capture unit
  logic [22:0] rate_expected [$];
  logic        rate_valid_last = 1'b0;
  int          rate_requests = 0;

  always @(negedge clk) begin
    if (rate_valid && rate_valid_last) begin
      fail("rate request held for more than one cycle");
    end else if (rate_valid) begin
      rate_requests++;
      if (rate_expected.size() == 0) begin
        fail($sformatf("rate request %0d/%0d/%0d without a packet", rate_sps, rate_data_len, rate_pilot_len));
      end else if ({rate_sps, rate_data_len, rate_pilot_len} != rate_expected[0]) begin
        fail($sformatf("rate request %0d/%0d/%0d, expected %0d/%0d/%0d", rate_sps, rate_data_len, rate_pilot_len,
                       rate_expected[0][22:18], rate_expected[0][17:7], rate_expected[0][6:0]));
      end
      if (rate_expected.size() != 0) begin
        void'(rate_expected.pop_front());
      end
    end
    rate_valid_last = rate_valid;
  end

  // host side
  task automatic send(input logic [7:0] bytes [$], input bit add_checksum);
    logic [7:0] sum;
    sum = 8'd0;
    foreach (bytes[i]) begin
      sum = sum ^ bytes[i];
    end
    if (add_checksum) begin
      bytes.push_back(sum);
    end
    foreach (bytes[i]) begin
      @(posedge host_clk);
      #2.0;
      host_d = bytes[i];
      host_valid = 1'b1;
    end
    @(posedge host_clk);
    #2.0;
    host_valid = 1'b0;
    host_d = 8'd0;
    @(posedge host_clk);
  endtask

  task automatic wait_frames(input int count);
    int guard;
    guard = 0;
    while (frames.size() < count && guard < 20000) begin
      @(posedge clk);
      guard++;
    end
    if (frames.size() < count) begin
      fail($sformatf("timeout waiting for %0d frames, have %0d", count, frames.size()));
    end
  endtask

  function automatic string show(input logic [3:0] nibbles [$]);
    string text;
    text = "";
    foreach (nibbles[i]) begin
      text = {text, $sformatf("%h", nibbles[i])};
    end
    return text;
  endfunction

  task automatic expect_frame(input string want);
    string have;
    wait_frames(1);
    if (frames.size() == 0) begin
      return;
    end
    have = show(frames.pop_front());
    if (have != want) begin
      fail($sformatf("frame %s, expected %s", have, want));
    end else begin
      $display("ok   frame %s", have);
    end
  endtask

  task automatic read_register(input logic [7:0] address, input logic [15:0] value);
    send('{8'h12, address}, 1'b1);
    expect_frame($sformatf("5%h%h", address, value));
  endtask

  task automatic pulse(ref logic event_line);
    @(posedge clk);
    #1.0;
    event_line = 1'b1;
    @(posedge clk);
    #1.0;
    event_line = 1'b0;
  endtask

  task automatic settle(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic host_reset(input int host_cycles);
    #1.3;
    host_rst_raw_n = 1'b0;
    repeat (host_cycles) @(posedge host_clk);
    #7.7;
    host_rst_raw_n = 1'b1;
    repeat (3) @(posedge host_clk);
  endtask

  // Bytes one a cycle with host_valid high until the bytes run out or the
  // host reset has been released. The reset falls reset_after host cycles
  // after the edge that captures the first byte and is held for hold cycles.
  task automatic send_cut(input logic [7:0] bytes [$], input int reset_after, input int hold);
    bit released;
    released = 1'b0;
    fork
      begin
        foreach (bytes[i]) begin
          @(posedge host_clk);
          #2.0;
          if (released) begin
            break;
          end
          host_d = bytes[i];
          host_valid = 1'b1;
        end
        while (!released) begin
          @(posedge host_clk);
          #2.0;
          host_valid = 1'b0;
        end
        @(posedge host_clk);
        #2.0;
        host_valid = 1'b0;
        host_d = 8'd0;
      end
      begin
        repeat (reset_after + 2) @(posedge host_clk);
        #1.3;
        host_rst_raw_n = 1'b0;
        repeat (hold) @(posedge host_clk);
        #7.7;
        host_rst_raw_n = 1'b1;
        released = 1'b1;
      end
    join
    repeat (3) @(posedge host_clk);
  endtask

  // data frames from a stand-in block source
  task automatic send_blocks(input int count, input logic [1:0] flags, input int seed);
    for (int i = 0; i < count; i++) begin
      #1.0;
      blk_valid = 1'b1;
      blk_nibble = 4'((seed + i) * 7);
      blk_sof = (i == 0);
      blk_eof = (i == count - 1);
      blk_count = (i == 0) ? 6'(count) : 6'd0;
      blk_flags = (i == 0) ? flags : 2'd0;
      do @(negedge clk); while (!blk_ready);
      @(posedge clk);
    end
    #1.0;
    blk_valid = 1'b0;
    blk_sof = 1'b0;
    blk_eof = 1'b0;
  endtask

  function automatic string data_frame(input int count, input logic [1:0] flags, input int seed);
    string text;
    text = $sformatf("d%h%h", flags, 8'(count - 1));
    for (int i = 0; i < count; i++) begin
      text = {text, $sformatf("%h", 4'((seed + i) * 7))};
    end
    return text;
  endfunction

  // rate packets
  task automatic request_rate(input int sps, input int data_len, input int pilot_len);
    int earlier;
    earlier = rate_requests;
    rate_expected.push_back({5'(sps), 11'(data_len), 7'(pilot_len)});
    send('{8'h13, 8'(sps), 8'(data_len >> 8), 8'(data_len), 8'(pilot_len)}, 1'b1);
    settle(40);
    if (rate_requests != earlier + 1) begin
      fail($sformatf("rate %0d/%0d/%0d gave %0d requests", sps, data_len, pilot_len, rate_requests - earlier));
      rate_expected.delete();
    end
  endtask

  task automatic reject_rate(input int sps, input int data_len, input int pilot_len);
    int earlier;
    earlier = rate_requests;
    send('{8'h13, 8'(sps), 8'(data_len >> 8), 8'(data_len), 8'(pilot_len)}, 1'b1);
    expect_frame("e413");
    if (rate_requests != earlier) begin
      fail($sformatf("rejected rate %0d/%0d/%0d gave a request", sps, data_len, pilot_len));
    end
  endtask

  initial begin
    #1.0;
    rst_n = 1'b0;
    repeat (5) @(posedge clk);
    #1.0;
    rst_n = 1'b1;
    repeat (10) @(posedge host_clk);

    // reset values
    read_register(8'h00, 16'h5000 | 16'(ACS_UNITS) << 8);
    read_register(8'h01, 16'h0000);
    read_register(8'h02, 16'h0000);
    read_register(8'h03, 16'h0002);
    read_register(8'h04, 16'h0100);
    read_register(8'h05, 16'h0022);
    read_register(8'h06, 16'h0040);
    read_register(8'h07, 16'h0042);
    read_register(8'h08, 16'h0002);
    read_register(8'h10, 16'h0000);
    read_register(8'h09, 16'h0000);

    // register writes
    send('{8'h11, 8'h06, 8'h00, 8'h80}, 1'b1);
    send('{8'h11, 8'h07, 8'h00, 8'h5a}, 1'b1);
    send('{8'h11, 8'h08, 8'h00, 8'h07}, 1'b1);
    send('{8'h11, 8'h03, 8'h00, 8'h09}, 1'b1);
    read_register(8'h06, 16'h0080);
    read_register(8'h07, 16'h005a);
    read_register(8'h08, 16'h0007);
    read_register(8'h03, 16'h0002);
    if (cfg_acq_threshold != 8'h80 || cfg_kp_shift != 4'ha || cfg_ki_shift != 4'h5 || cfg_drift_shift != 3'd7) begin
      fail("configuration outputs");
    end

    // malformed packets
    send('{8'h12, 8'h00, 8'h55}, 1'b0);
    expect_frame("e212");
    send('{8'h20, 8'h01}, 1'b1);
    expect_frame("e320");
    send('{8'h12}, 1'b1);
    expect_frame("e112");
    send('{8'h12, 8'h00, 8'h00}, 1'b1);
    expect_frame("e112");
    send('{8'h11, 8'h06, 8'h00, 8'h11, 8'h00}, 1'b1);
    expect_frame("e111");
    send('{8'h14, 8'h02}, 1'b1);
    expect_frame("e114");
    read_register(8'h06, 16'h0080);
    read_register(8'h01, 16'h0020);
    send('{8'h11, 8'h01, 8'h00, 8'h20}, 1'b1);
    read_register(8'h01, 16'h0000);

    // receiver state and sticky flags
    send('{8'h14, 8'h01}, 1'b1);
    settle(40);
    if (rx_state != RX_ACQUIRE) fail("mode 1 does not start acquisition");
    pulse(ev_pilot_found);
    settle(2);
    if (rx_state != RX_TRACK) fail("pilot found does not start tracking");
    pulse(ev_pilot_lost);
    settle(2);
    if (rx_state != RX_ACQUIRE) fail("pilot lost does not return to acquisition");
    pulse(ev_pilot_found);
    pulse(ev_sample_gap);
    pulse(ev_sbuf_overflow);
    pulse(ev_adc_fifo_overflow);
    read_register(8'h02, 16'h0001);
    read_register(8'h01, 16'h000f);
    send('{8'h11, 8'h01, 8'h00, 8'h05}, 1'b1);
    read_register(8'h01, 16'h000a);
    send('{8'h14, 8'h00}, 1'b1);
    settle(40);
    if (rx_state != RX_OFF) fail("mode 0 does not stop the receiver");
    pulse(ev_sample_gap);
    settle(2);
    if (rx_state != RX_OFF) fail("a sample gap leaves the off state");
    send('{8'h11, 8'h01, 8'h00, 8'hff}, 1'b1);
    repeat (3) pulse(ev_interval_done);
    read_register(8'h10, 16'h0003);

    // rate requests
    request_rate(2, 922, 34);
    read_register(8'h02, 16'h0010);
    request_rate(4, 240, 66);
    read_register(8'h02, 16'h0010);
    request_rate(4, 240, 66);
    read_register(8'h02, 16'h0010);
    cur_sps = 5'd4;
    cur_data_len = 11'd240;
    cur_pilot_len = 7'd66;
    read_register(8'h02, 16'h0000);
    read_register(8'h03, 16'h0004);

    // rejected rate packets
    reject_rate(2, 924, 34);
    reject_rate(2, 256, 40);
    reject_rate(17, 64, 34);
    reject_rate(2, 65, 34);
    reject_rate(1, 64, 34);
    reject_rate(15, 64, 34);
    reject_rate(2, 850, 66);
    reject_rate(2, 62, 34);
    reject_rate(3, 128, 34);
    reject_rate(5, 64, 66);
    reject_rate(7, 128, 34);
    reject_rate(9, 64, 34);
    read_register(8'h02, 16'h0000);
    request_rate(14, 64, 34);
    request_rate(2, 848, 66);
    request_rate(2, 64, 34);

    // A rejected packet while a change is pending must leave that change as
    // it was, so the state clears only once the settings in use are 2/64/34.
    read_register(8'h02, 16'h0010);
    reject_rate(16, 64, 34);
    read_register(8'h02, 16'h0010);
    cur_sps = 5'd2;
    cur_data_len = 11'd64;
    cur_pilot_len = 7'd34;
    read_register(8'h02, 16'h0000);

    // Outside the off state a rate packet must also fit after the settings
    // in use and after the last accepted ones. 2/256/66 after 2/922/34 needs
    // 2,131 samples, after 2/880/34 exactly 2,047.
    send('{8'h14, 8'h01}, 1'b1);
    settle(40);
    request_rate(2, 922, 34);
    reject_rate(2, 256, 66);
    cur_data_len = 11'd922;
    reject_rate(2, 256, 66);
    request_rate(2, 880, 34);
    reject_rate(2, 256, 66);
    cur_data_len = 11'd880;
    request_rate(2, 256, 66);
    cur_data_len = 11'd256;
    cur_pilot_len = 7'd66;

    // the span of the faster side counts across an SPS change
    request_rate(2, 882, 34);
    cur_data_len = 11'd882;
    cur_pilot_len = 7'd34;
    reject_rate(4, 64, 34);
    request_rate(2, 880, 34);
    cur_data_len = 11'd880;
    request_rate(4, 64, 34);
    cur_sps = 5'd4;
    cur_data_len = 11'd64;

    // tracking, and back off, where the new settings count alone
    pulse(ev_pilot_found);
    settle(2);
    if (rx_state != RX_TRACK) fail("pilot found does not start tracking");
    request_rate(2, 922, 34);
    cur_sps = 5'd2;
    cur_data_len = 11'd922;
    reject_rate(8, 64, 34);
    read_register(8'h03, 16'h0002);
    send('{8'h14, 8'h00}, 1'b1);
    settle(40);
    request_rate(8, 172, 34);
    request_rate(2, 64, 34);
    cur_data_len = 11'd64;
    read_register(8'h02, 16'h0000);
    read_register(8'h01, 16'h0040);
    send('{8'h11, 8'h01, 8'h00, 8'hff}, 1'b1);

    // malformed rate packets
    send('{8'h13, 8'd2, 8'h01, 8'h00, 8'd34, 8'h00}, 1'b0);
    expect_frame("e213");
    send('{8'h13, 8'd2, 8'h01, 8'h00}, 1'b1);
    expect_frame("e113");
    send('{8'h13, 8'd2, 8'h01, 8'h00, 8'd34, 8'h00}, 1'b1);
    expect_frame("e113");
    read_register(8'h01, 16'h0020);
    send('{8'h11, 8'h01, 8'h00, 8'hff}, 1'b1);

    // packet cut by a host reset, then a packet straight after the release
    fork
      send('{8'h11, 8'h06, 8'h00, 8'h33}, 1'b1);
      begin
        repeat (4) @(posedge host_clk);
        host_reset(4);
      end
    join
    expect_frame("e511");
    read_register(8'h06, 16'h0080);
    read_register(8'h01, 16'h0080);
    send('{8'h11, 8'h01, 8'h00, 8'hff}, 1'b1);

    // A write whose five bytes reach the core before a host reset, with
    // host_valid still high, is cut and must not be carried out.
    for (int cycles = 2; cycles <= 9; cycles++) begin
      send_cut('{8'h11, 8'h06, 8'h00, 8'h1a, 8'h0d, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07}, cycles, 4);
      expect_frame("e511");
      read_register(8'h06, 16'h0080);
      read_register(8'h01, 16'h0080);
      send('{8'h11, 8'h01, 8'h00, 8'hff}, 1'b1);
    end

    // a complete write: cut when the reset falls before host_valid has
    // been seen low, carried out when it falls a cycle after that
    send_cut('{8'h11, 8'h06, 8'h00, 8'h1a, 8'h0d}, 4, 4);
    expect_frame("e511");
    read_register(8'h06, 16'h0080);
    read_register(8'h01, 16'h0080);
    send('{8'h11, 8'h01, 8'h00, 8'hff}, 1'b1);
    send_cut('{8'h11, 8'h06, 8'h00, 8'h1a, 8'h0d}, 6, 4);
    read_register(8'h06, 16'h001a);
    read_register(8'h01, 16'h0000);
    send('{8'h11, 8'h06, 8'h00, 8'h80}, 1'b1);

    // host reset held across a whole packet drops it without a reply
    settle(40);
    fork
      host_reset(12);
      begin
        repeat (2) @(posedge host_clk);
        send('{8'h11, 8'h06, 8'h00, 8'h44}, 1'b1);
      end
    join
    read_register(8'h06, 16'h0080);
    read_register(8'h01, 16'h0000);

    // a reply waits for the data frame in progress, then goes ahead of the next one
    fork
      begin
        send_blocks(20, 2'b01, 3);
        send_blocks(32, 2'b10, 9);
      end
      begin
        settle(30);
        send('{8'h12, 8'h06}, 1'b1);
      end
    join
    expect_frame(data_frame(20, 2'b01, 3));
    expect_frame("5060080");
    expect_frame(data_frame(32, 2'b10, 9));

    // a burst of requests overflows the host FIFO
    for (int i = 0; i < 24; i++) begin
      send('{8'h12, 8'h06}, 1'b1);
    end
    settle(6000);
    begin
      int replies;
      int overflows;
      int others;
      string have;
      replies = 0;
      overflows = 0;
      others = 0;
      while (frames.size() > 0) begin
        have = show(frames.pop_front());
        if (have == "5060080") replies++;
        else if (have == "e612") overflows++;
        else if (have == "e112") others++;
        else fail($sformatf("unexpected frame %s in the burst", have));
      end
      $display("burst: %0d replies, %0d overflow replies, %0d other frames", replies, overflows, others);
      if (overflows == 0) fail("no overflow reply");
      if (replies + overflows + others > 24 || replies < 10) fail("burst reply count");
      // a cut whose report was overtaken by the next cut shows as a short packet
      read_register(8'h01, (others > 0) ? 16'h0030 : 16'h0010);
    end
    send('{8'h11, 8'h01, 8'h00, 8'hff}, 1'b1);
    read_register(8'h01, 16'h0000);

    // Under a flood of requests a waiting data frame goes after at most one
    // reply, and the replies still come out in order with the overflows.
    begin
      int start;
      int seen;
      int others;
      int data_frames;
      int replies;
      string have;
      fork
        for (int i = 0; i < 40; i++) begin
          send('{8'h12, 8'h06}, 1'b1);
        end
        begin
          settle(400);
          start = frames.size();
          for (int k = 0; k < 3; k++) begin
            send_blocks(8, 2'b00, 5 + 8 * k);
          end
        end
      join
      settle(6000);
      seen = 0;
      others = 0;
      data_frames = 0;
      replies = 0;
      while (frames.size() > 0) begin
        have = show(frames.pop_front());
        if (have[0] == "d") begin
          if (have != data_frame(8, 2'b00, 5 + 8 * data_frames)) fail($sformatf("flood data frame %s", have));
          if (seen >= start && others > 1) fail($sformatf("data frame %0d waited behind %0d replies", data_frames, others));
          data_frames++;
          others = 0;
        end else if (have == "5060080") begin
          replies++;
          if (seen >= start) others++;
        end else if (have == "e612" || have == "e112") begin
          if (seen >= start) others++;
        end else begin
          fail($sformatf("unexpected frame %s in the flood", have));
        end
        seen++;
      end
      $display("flood: %0d replies, %0d data frames in %0d frames", replies, data_frames, seen);
      if (data_frames != 3) fail("flood data frame count");
    end
    send('{8'h11, 8'h01, 8'h00, 8'hff}, 1'b1);
    read_register(8'h01, 16'h0000);

    // core reset in mid-traffic
    fork
      send('{8'h11, 8'h06, 8'h00, 8'h21}, 1'b1);
      begin
        repeat (2) @(posedge host_clk);
        #0.7;
        rst_n = 1'b0;
        settle(6);
        #1.0;
        rst_n = 1'b1;
      end
    join
    repeat (4) @(posedge host_clk);
    read_register(8'h06, 16'h0040);
    read_register(8'h01, 16'h0000);

    settle(200);
    if (frames.size() != 0) fail($sformatf("%0d unexpected frames", frames.size()));
    if (errors == 0) begin
      $display("PASS ctl_tb");
    end else begin
      $display("FAIL ctl_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #3000000;
    $display("FAIL ctl_tb: global timeout");
    $finish;
  end

endmodule
