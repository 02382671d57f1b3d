`timescale 1ns/1ps
// Chip-level testbench of stcpm_chip, driven at the pads
module stcpm_tb;

  localparam real ADC_PERIOD  = 104.16;
  localparam real HOST_PERIOD = 40.0;

  localparam logic [7:0] CMD_WRITE = 8'h11;
  localparam logic [7:0] CMD_READ  = 8'h12;
  localparam logic [7:0] CMD_RATE  = 8'h13;
  localparam logic [7:0] CMD_MODE  = 8'h14;

  localparam logic [7:0] REG_CAPABILITY = 8'h00;
  localparam logic [7:0] REG_STATUS     = 8'h01;
  localparam logic [7:0] REG_STATE      = 8'h02;
  localparam logic [7:0] REG_SPS        = 8'h03;
  localparam logic [7:0] REG_DATA_LEN   = 8'h04;
  localparam logic [7:0] REG_PILOT_LEN  = 8'h05;
  localparam logic [7:0] REG_THRESHOLD  = 8'h06;
  localparam logic [7:0] REG_TIMING     = 8'h07;
  localparam logic [7:0] REG_DRIFT      = 8'h08;
  localparam logic [7:0] REG_INTERVALS  = 8'h10;

  localparam logic [15:0] FLAG_GAP       = 16'h0001;
  localparam logic [15:0] FLAG_LOST      = 16'h0002;
  localparam logic [15:0] FLAG_BUFFER    = 16'h0004;
  localparam logic [15:0] FLAG_HOST_OVF  = 16'h0010;
  localparam logic [15:0] FLAG_PACKET    = 16'h0020;
  localparam logic [15:0] FLAG_REJECTED  = 16'h0040;
  localparam logic [15:0] FLAG_ABORT     = 16'h0080;

  localparam int ERR_MALFORMED = 1;
  localparam int ERR_CHECKSUM  = 2;
  localparam int ERR_UNKNOWN   = 3;
  localparam int ERR_RATE      = 4;
  localparam int ERR_ABORT     = 5;
  localparam int ERR_HOST_OVF  = 6;

  localparam int MEM_SAMPLES = 1 << 17;
  localparam int MEM_NIBBLES = 1 << 15;

  // pads
  logic       clk = 1'b0;
  logic       rst_n = 1'b1;
  logic       adc_clk = 1'b0;
  logic       adc_rst_n = 1'b1;
  logic [7:0] adc_d = 8'h00;
  logic       host_clk = 1'b0;
  logic       host_rst_n = 1'b1;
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

  // run control
  string test_name = "workload";
  bit    verbose = 1'b0;
  real   clk_period = 8.68;
  real   watchdog_ns = 3.0e6;
  int    acs_units = 0;

  bit failed = 1'b0;

  // the first failure ends the run; later ones in the same time step stay quiet
  function automatic void fail(input string message);
    if (!failed) begin
      $display("BENCH FAIL: %s (at %0.1f ns)", message, $realtime);
    end
    failed = 1'b1;
    $finish;
  endfunction

  initial begin
    forever begin
      #(10000.0);
      if ($realtime > watchdog_ns) begin
        fail("watchdog: run did not finish in time");
      end
    end
  end

  // clocks, asynchronous to each other
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 8.68;
    end
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  // adc_clk stops low while adc_run is clear, and adc_hold_ns stretches one low phase
  logic adc_run = 1'b1;
  real  adc_hold_ns = 0.0;

  initial begin
    #(31.7);
    forever begin
      #(ADC_PERIOD / 2.0);
      if (adc_run || adc_clk) begin
        adc_clk = ~adc_clk;
      end
      if (!adc_clk && adc_hold_ns > 0.0) begin
        #(adc_hold_ns);
        adc_hold_ns = 0.0;
      end
    end
  end

  // host_clk stops low while host_run is clear, and host_hold_ns stretches one low phase
  logic host_run = 1'b1;
  real  host_hold_ns = 0.0;

  initial begin
    #(13.3);
    forever begin
      #(HOST_PERIOD / 2.0);
      if (host_run || host_clk) begin
        host_clk = ~host_clk;
      end
      if (!host_clk && host_hold_ns > 0.0) begin
        #(host_hold_ns);
        host_hold_ns = 0.0;
      end
    end
  end

  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // vectors
  logic [16:0] adc_mem [MEM_SAMPLES];
  logic [4:0]  tx_mem  [MEM_NIBBLES];
  int          adc_count = 0;
  int          tx_count = 0;

  // feed segments and the rate changes inside them
  int seg_count = 0;
  int seg_base [8] = '{default: 0};
  int seg_lead [8] = '{default: 0};
  int seg_sps [8] = '{default: 2};
  int seg_data [8] = '{default: 256};
  int seg_pilot [8] = '{default: 34};
  int seg_intervals [8] = '{default: 0};
  int change_count = 0;
  int change_at [8];
  int change_sps [8];
  int change_data [8];
  int change_pilot [8];
  int unchecked_count = 0;
  int alternative_count = 0;
  int alternative_first [8];
  int alternative_pilot [8];
  int alternative_errors [8];
  int unchecked_first [8];
  int unchecked_blocks [8];
  int case_timing = -1;
  int silent_count = 0;
  int silent_pilot [8];
  int silent_first [8];
  int silent_end [8];

  function automatic bit file_exists(input string name);
    int fd;
    fd = $fopen(name, "r");
    if (fd == 0) begin
      return 1'b0;
    end
    $fclose(fd);
    return 1'b1;
  endfunction

  // Parameter files hold "name value" lines. A "change" line gives the
  // sample index where new settings start, then SPS, D and P. An "unchecked"
  // line gives the first nibble and the length of an interval that the model
  // could not decode, because its closing pilot has new settings. An
  // "alternative" line gives the first nibble, the first interval, the
  // offsets of both transmitters and the block errors of the model's
  // decisions for one start that acquisition can give. A
  // "timing_loop" line gives the timing loop register the model ran with.
  // A "silent" line gives a pilot and the first and last sample of the
  // window around it in which both transmitters are off.
  task automatic read_params(input string name, input int base, input int nibble_base);
    int    fd;
    int    fields;
    string line;
    string key;
    int    v0;
    int    v1;
    int    v2;
    int    v3;
    int    v4;
    fd = $fopen(name, "r");
    if (fd == 0) begin
      fail({"cannot open ", name});
    end
    while (!$feof(fd)) begin
      line = "";
      void'($fgets(line, fd));
      key = "";
      v0 = 0;
      v1 = 0;
      v2 = 0;
      v3 = 0;
      v4 = 0;
      fields = $sscanf(line, "%s %d", key, v0);
      if (fields != 2 || key.len() == 0 || key.getc(0) == 8'h23) begin
        continue;
      end
      if (key == "change") begin
        fields = $sscanf(line, "%s %d %d %d %d", key, v0, v1, v2, v3);
      end
      if (key == "unchecked") begin
        fields = $sscanf(line, "%s %d %d", key, v0, v1);
      end
      if (key == "alternative") begin
        fields = $sscanf(line, "%s %d %d %d %d %d", key, v0, v1, v2, v3, v4);
      end
      if (key == "silent") begin
        fields = $sscanf(line, "%s %d %d %d", key, v0, v1, v2);
      end
      case (key)
        "sps", "SPS": seg_sps[seg_count] = v0;
        "data_length", "D": seg_data[seg_count] = v0;
        "pilot_length", "P": seg_pilot[seg_count] = v0;
        "pilot0_sample_tx1": seg_lead[seg_count] = v0;
        "intervals": seg_intervals[seg_count] = v0;
        "timing_loop": case_timing = v0;
        "change": begin
          if (fields == 5 && change_count < 8) begin
            change_at[change_count] = base + v0;
            change_sps[change_count] = v1;
            change_data[change_count] = v2;
            change_pilot[change_count] = v3;
            change_count++;
          end
        end
        "unchecked": begin
          if (fields == 3 && unchecked_count < 8) begin
            unchecked_first[unchecked_count] = nibble_base + v0;
            unchecked_blocks[unchecked_count] = v1;
            unchecked_count++;
          end
        end
        "alternative": begin
          if (fields == 6 && alternative_count < 8) begin
            alternative_first[alternative_count] = nibble_base + v0;
            alternative_pilot[alternative_count] = v1;
            alternative_errors[alternative_count] = v4;
            alternative_count++;
          end
        end
        "silent": begin
          if (fields == 4 && silent_count < 8) begin
            silent_pilot[silent_count] = v0;
            silent_first[silent_count] = base + v1;
            silent_end[silent_count] = base + v2;
            silent_count++;
          end
        end
        default: ;
      endcase
    end
    $fclose(fd);
  endtask

  function automatic int count_samples(input int start);
    int index;
    index = start;
    while (index < MEM_SAMPLES && !adc_mem[index][16]) begin
      index++;
    end
    return index;
  endfunction

  function automatic int count_nibbles(input int start);
    int index;
    index = start;
    while (index < MEM_NIBBLES && !tx_mem[index][4]) begin
      index++;
    end
    return index;
  endfunction

  function automatic bit case_exists(input string name);
    return file_exists({"tests/cases/", name, "_adc.hex"})
        && file_exists({"tests/cases/", name, "_data.hex"});
  endfunction

  // Appends one vector case to the feed. The end of each file is found by
  // the marker bit that $readmemh leaves clear in every loaded word.
  task automatic load_case(input string name);
    string stem;
    int    first_change;
    int    nibble_base;
    stem = {"tests/cases/", name};
    if (!case_exists(name)) begin
      fail({"missing vectors ", stem, "_adc.hex and _data.hex"});
    end
    if (seg_count == 0) begin
      for (int i = 0; i < MEM_SAMPLES; i++) begin
        adc_mem[i] = 17'h10000;
      end
      for (int i = 0; i < MEM_NIBBLES; i++) begin
        tx_mem[i] = 5'h10;
      end
    end
    seg_base[seg_count] = adc_count;
    seg_lead[seg_count] = 0;
    seg_sps[seg_count] = 2;
    seg_data[seg_count] = 256;
    seg_pilot[seg_count] = 34;
    first_change = change_count;
    nibble_base = tx_count;
    $readmemh({stem, "_adc.hex"}, adc_mem, adc_count);
    $readmemh({stem, "_data.hex"}, tx_mem, tx_count);
    adc_count = count_samples(adc_count);
    tx_count = count_nibbles(tx_count);
    if (file_exists({stem, ".txt"})) begin
      read_params({stem, ".txt"}, seg_base[seg_count], nibble_base);
    end
    if (adc_count == seg_base[seg_count] || tx_count == 0) begin
      fail({"empty vectors ", stem});
    end
    $display("vectors %s: %0d samples, %0d nibbles, SPS %0d, D %0d, P %0d, %0d rate changes",
             stem, adc_count - seg_base[seg_count], tx_count, seg_sps[seg_count],
             seg_data[seg_count], seg_pilot[seg_count], change_count - first_change);
    seg_count++;
  endtask

  // ADC source: I on the rising edge, Q on the falling edge
  localparam int SRC_NOISE  = 0;
  localparam int SRC_VECTOR = 1;
  localparam int SRC_ZERO   = 2;

  int          adc_source = SRC_NOISE;
  int          adc_index = 0;
  bit          feed_done = 1'b0;
  real         feed_done_ns = 0.0;
  logic [7:0]  sample_i = 8'h00;
  logic [7:0]  sample_q = 8'h00;
  int          noise_phase = 0;
  int          noise_symbol = 0;
  int          noise_count = 0;
  int          sine [64];

  initial begin
    for (int k = 0; k < 64; k++) begin
      sine[k] = $rtoi(90.0 * $sin(2.0 * 3.14159265358979 * k / 64.0));
    end
  end

  // Constant-envelope signal with random quaternary phase steps, CPM-like
  // but with no pilot, so acquisition has live samples to hunt through.
  task automatic noise_sample();
    int step;
    if (noise_count % 2 == 0) begin
      noise_symbol = 2 * int'($urandom_range(3)) - 3;
    end
    step = noise_symbol * ((noise_count % 4 < 2) ? 4 : 5);
    noise_phase = (noise_phase + step + 640) % 64;
    sample_i = 8'(sine[(noise_phase + 16) % 64] + int'($urandom_range(6)) - 3);
    sample_q = 8'(sine[noise_phase] + int'($urandom_range(6)) - 3);
    noise_count++;
  endtask

  task automatic next_sample();
    if (adc_source == SRC_VECTOR && adc_index < adc_count) begin
      sample_i = adc_mem[adc_index][15:8];
      sample_q = adc_mem[adc_index][7:0];
    end else if (adc_source == SRC_ZERO) begin
      sample_i = 8'h00;
      sample_q = 8'h00;
    end else begin
      if (adc_source == SRC_VECTOR && !feed_done) begin
        feed_done = 1'b1;
        feed_done_ns = $realtime;
      end
      noise_sample();
    end
    adc_index++;
  endtask

  always @(negedge adc_clk) begin
    #(15.0);
    if (!test_mode) begin
      next_sample();
      adc_d = sample_i;
    end
  end

  always @(posedge adc_clk) begin
    #(15.0);
    if (!test_mode) begin
      adc_d = sample_q;
    end
  end

  // in test mode clk takes the place of adc_clk
  always @(negedge clk) begin
    if (test_mode) begin
      #(1.0);
      next_sample();
      adc_d = sample_i;
    end
  end

  always @(posedge clk) begin
    if (test_mode) begin
      #(1.0);
      adc_d = sample_q;
    end
  end

  task automatic start_feed(input int index);
    adc_index = index;
    feed_done = 1'b0;
    adc_source = SRC_VECTOR;
  endtask

  // output port monitor
  int unsigned quiet_cycles = 0;
  bit          reset_seen = 1'b0;
  bit          mon_on;
  real         last_out_rise = -1.0e9;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_cycles <= 0;
    end else if (quiet_cycles < 16) begin
      quiet_cycles <= quiet_cycles + 1;
    end
  end

  assign mon_on = reset_seen && rst_n && (quiet_cycles >= 16) && !scan_en;

  // out_clk is clk / 4 with two cycles high
  always @(posedge out_clk) begin
    if (mon_on && last_out_rise > 0.0) begin
      if ($realtime - last_out_rise < 3.5 * clk_period || $realtime - last_out_rise > 4.5 * clk_period) begin
        fail($sformatf("out_clk period %0.2f ns, expected four core cycles", $realtime - last_out_rise));
      end
    end
    last_out_rise = $realtime;
  end

  always @(negedge out_clk) begin
    if (mon_on && ($realtime - last_out_rise < 1.5 * clk_period || $realtime - last_out_rise > 2.5 * clk_period)) begin
      fail("out_clk high time is not two core cycles");
    end
  end

  // The output registers load only in the core cycle after out_clk rises,
  // so any change of out_d or out_valid must come one core period after it.
  always @(out_d or out_valid) begin
    if (mon_on) begin
      if ($realtime - last_out_rise < 0.5 * clk_period || $realtime - last_out_rise > 1.5 * clk_period) begin
        fail($sformatf("out_d/out_valid changed %0.2f ns after the rising out_clk", $realtime - last_out_rise));
      end
    end
  end

  // The func constraints take scan_in as asynchronous and unchecked for
  // hold, which is safe only while scan_en deselects it, so we drive it
  // with a pattern at the falling core clock edges in every run.
  always @(negedge clk) begin
    if (reset_seen && !test_mode && !scan_en) begin
      scan_in = {scan_in[2:0], ~(scan_in[3] ^ scan_in[2])};
    end
  end

  always @(posedge clk) begin
    if (mon_on && !test_mode && scan_out !== 4'h0) begin
      fail($sformatf("scan_out is %b in func", scan_out));
    end
    if (mon_on && (^{out_valid, out_clk} === 1'bx || (out_valid === 1'b1 && ^out_d === 1'bx))) begin
      fail("unknown value on the output port");
    end
  end

  // replies
  typedef struct {
    bit          is_error;
    logic [7:0]  field;
    logic [15:0] value;
  } reply_t;

  reply_t reply_q [$];
  int     frames_total = 0;
  int     data_frames = 0;
  int     replies_total = 0;

  // decoded data against the transmitted nibbles
  logic [3:0] ivl_buf [$];
  bit         ivl_open = 1'b0;
  bit         disturbed = 1'b0;
  bit         aligned = 1'b0;
  int         align_next = 0;
  int         intervals_seen = 0;
  int         intervals_good = 0;
  int         intervals_late = 0;
  int         expected_blocks = 0;
  bit         data_allowed = 1'b1;
  int         good_last = -1;
  bit         settling = 1'b0;

  // decoded intervals kept whole, for a comparison with the model's decisions
  bit         collect = 1'b0;
  logic [3:0] collected [$];

  // transmitted intervals of a stream with rate changes, by first nibble,
  // with the wrong blocks allowed and those seen (-1 before alignment)
  int         table_first [$];
  int         table_blocks [$];
  int         table_allowed [$];
  int         table_errors [$];

  // frame spacing for the symbol rate
  bit     prev_full = 1'b0;
  longint prev_start = 0;
  longint spacing_sum = 0;
  int     spacing_count = 0;
  bit     reply_between = 1'b0;

  logic [3:0] frame [$];
  longint     frame_start = 0;

  // header of a frame that closes an interval, and the cycle of its last nibble
  event       closing_header;
  longint     closing_end = 0;

  function automatic int mismatches_at(input int offset);
    int errors;
    errors = 0;
    for (int i = 0; i < ivl_buf.size(); i++) begin
      if (offset + i >= tx_count || tx_mem[offset + i][3:0] != ivl_buf[i]) begin
        errors++;
      end
    end
    return errors;
  endfunction

  function automatic int table_index(input int first);
    foreach (table_first[i]) begin
      if (table_first[i] == first) begin
        return i;
      end
    end
    return -1;
  endfunction

  // The first interval after each acquisition sets the alignment; every
  // later one must match the next transmitted interval exactly, unless its
  // table entry allows some wrong blocks.
  function automatic void check_interval();
    int length;
    int best;
    int best_errors;
    int errors;
    int entry;
    length = ivl_buf.size();
    intervals_seen++;
    if (expected_blocks != 0 && length != expected_blocks) begin
      fail($sformatf("decoded interval has %0d blocks, expected %0d", length, expected_blocks));
    end
    if (collect) begin
      foreach (ivl_buf[i]) begin
        collected.push_back(ivl_buf[i]);
      end
      return;
    end
    if (tx_count == 0) begin
      return;
    end
    if (!aligned) begin
      best = 0;
      best_errors = length + 1;
      for (int offset = 0; offset + length <= tx_count; offset++) begin
        errors = mismatches_at(offset);
        if (errors < best_errors) begin
          best = offset;
          best_errors = errors;
        end
        if (errors == 0) begin
          break;
        end
      end
      if (best_errors * 10 > length) begin
        if (feed_done) begin
          intervals_late++;
          return;
        end
        if (settling) begin
          $display("interval of %0d blocks while the timing loop settles: %0d errors at nibble %0d",
                   length, best_errors, best);
          return;
        end
        fail($sformatf("decoded interval of %0d blocks matches no transmitted interval (best %0d errors at %0d)",
                       length, best_errors, best));
        return;
      end
      $display("interval aligned at nibble %0d with %0d errors", best, best_errors);
      entry = table_index(best);
      if (entry >= 0) begin
        table_errors[entry] = best_errors;
      end
      aligned = 1'b1;
      settling = 1'b0;
      align_next = best + length;
      if (best_errors == 0) begin
        intervals_good++;
        good_last = best;
      end
      return;
    end
    errors = mismatches_at(align_next);
    entry = table_index(align_next);
    if (table_first.size() != 0 && (entry < 0 || table_blocks[entry] != length)) begin
      fail($sformatf("decoded interval at nibble %0d has %0d blocks, the transmitted one %0d",
                     align_next, length, (entry < 0) ? -1 : table_blocks[entry]));
      return;
    end
    if (entry >= 0) begin
      table_errors[entry] = errors;
    end
    if (errors != 0 && entry >= 0 && errors <= table_allowed[entry]) begin
      $display("interval at nibble %0d, beside a pilot with new settings: %0d of %0d blocks differ",
               align_next, errors, length);
      align_next += length;
      return;
    end
    if (errors != 0) begin
      if (feed_done) begin
        intervals_late++;
        return;
      end
      fail($sformatf("decoded interval at nibble %0d has %0d of %0d blocks wrong, %0d allowed", align_next, errors,
                     length, (entry < 0) ? 0 : table_allowed[entry]));
      return;
    end
    good_last = align_next;
    align_next += length;
    intervals_good++;
  endfunction

  function automatic void data_frame(input logic [1:0] flags, input int count, input longint start);
    bit full;
    data_frames++;
    if (verbose) begin
      $display("%0.1f ns: data frame flags %b, %0d blocks", $realtime, flags, count);
    end
    if (!data_allowed) begin
      fail("data frame while no pilot was sent");
    end
    if (flags[0]) begin
      if (ivl_open && !disturbed) begin
        fail("new interval before the last frame of the previous one");
      end
      ivl_buf.delete();
      ivl_open = 1'b1;
      prev_full = 1'b0;
    end else if (!ivl_open) begin
      if (!disturbed) begin
        fail("data frame outside an interval");
      end
      return;
    end
    for (int i = 0; i < count; i++) begin
      ivl_buf.push_back(frame[4 + i]);
    end

    // spacing of back-to-back full frames inside one interval
    full = (count == 32) && !flags[1];
    if (full && prev_full && !reply_between) begin
      spacing_sum += start - prev_start;
      spacing_count++;
    end
    prev_full = full;
    prev_start = start;
    reply_between = 1'b0;

    if (flags[1]) begin
      ivl_open = 1'b0;
      disturbed = 1'b0;
      check_interval();
    end
  endfunction

  function automatic void end_frame();
    int     count;
    reply_t reply;
    frames_total++;
    case (frame[0])
      4'hD: begin
        if (frame.size() < 5) begin
          fail($sformatf("data frame of %0d nibbles", frame.size()));
        end
        count = {frame[2], frame[3]} + 1;
        if (frame[1][3:2] != 2'b00 || count > 32 || frame.size() != 4 + count) begin
          fail($sformatf("data frame flags %h, count %0d, %0d nibbles", frame[1], count, frame.size()));
        end
        data_frame(frame[1][1:0], count, frame_start);
      end
      4'h5: begin
        if (frame.size() != 7) begin
          fail($sformatf("status reply of %0d nibbles", frame.size()));
        end
        reply.is_error = 1'b0;
        reply.field = {frame[1], frame[2]};
        reply.value = {frame[3], frame[4], frame[5], frame[6]};
        reply_q.push_back(reply);
        replies_total++;
        reply_between = 1'b1;
      end
      4'hE: begin
        if (frame.size() != 4) begin
          fail($sformatf("error reply of %0d nibbles", frame.size()));
        end
        if (frame[1] < 4'd1 || frame[1] > 4'd6) begin
          fail($sformatf("error reply with code %0d", frame[1]));
        end
        reply.is_error = 1'b1;
        reply.field = {4'h0, frame[1]};
        reply.value = {8'h00, frame[2], frame[3]};
        reply_q.push_back(reply);
        replies_total++;
        reply_between = 1'b1;
      end
      default: fail($sformatf("frame of unknown type %h", frame[0]));
    endcase
  endfunction

  always @(posedge out_clk) begin
    if (!mon_on) begin
      frame.delete();
    end else if (out_valid) begin
      if (frame.size() == 0) begin
        frame_start = cycle;
      end
      frame.push_back(out_d);
      if (frame.size() > 40) begin
        fail("frame longer than 36 nibbles");
      end
      if (frame.size() == 4 && frame[0] == 4'hD && frame[1][1]) begin
        closing_end = frame_start + 4 * ({frame[2], frame[3]} + 4);
        -> closing_header;
      end
    end else if (frame.size() > 0) begin
      end_frame();
      frame.delete();
    end
  end

  // host port, on clk in test mode
  task automatic host_slot();
    if (test_mode) begin
      @(negedge clk);
      #(1.0);
    end else begin
      @(posedge host_clk);
      #(16.0);
    end
  endtask

  task automatic host_byte(input logic [7:0] value);
    host_slot();
    host_valid = 1'b1;
    host_d = value;
  endtask

  task automatic host_idle(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      host_slot();
      host_valid = 1'b0;
      host_d = 8'($urandom);
    end
  endtask

  function automatic logic [7:0] checksum(input logic [7:0] bytes [$]);
    logic [7:0] sum;
    sum = 8'h00;
    foreach (bytes[i]) begin
      sum ^= bytes[i];
    end
    return sum;
  endfunction

  // sends the bytes and their checksum, then one idle cycle
  task automatic send_packet(input logic [7:0] bytes [$]);
    bytes.push_back(checksum(bytes));
    send_raw(bytes);
  endtask

  task automatic send_raw(input logic [7:0] bytes [$]);
    foreach (bytes[i]) begin
      host_byte(bytes[i]);
    end
    host_idle(1);
  endtask

  task automatic wait_reply(output reply_t reply, input real timeout_ns);
    real limit;
    limit = $realtime + timeout_ns;
    while (reply_q.size() == 0) begin
      @(posedge clk);
      if ($realtime > limit) begin
        fail("no reply from the output port");
      end
    end
    reply = reply_q.pop_front();
  endtask

  task automatic expect_no_reply(input real wait_ns);
    #(wait_ns);
    if (reply_q.size() != 0) begin
      fail($sformatf("unexpected reply: error %0d, field %h, value %h",
                     reply_q[0].is_error, reply_q[0].field, reply_q[0].value));
    end
  endtask

  task automatic read_reg(input logic [7:0] address, output logic [15:0] value);
    reply_t reply;
    if (reply_q.size() != 0) begin
      fail($sformatf("unexpected reply: error %0d, field %h, value %h",
                     reply_q[0].is_error, reply_q[0].field, reply_q[0].value));
    end
    send_packet('{CMD_READ, address});
    wait_reply(reply, 20000.0);
    if (reply.is_error || reply.field != address) begin
      fail($sformatf("read of %h answered with error %0d, field %h", address, reply.is_error, reply.field));
    end
    value = reply.value;
  endtask

  task automatic expect_reg(input logic [7:0] address, input logic [15:0] expected);
    logic [15:0] value;
    read_reg(address, value);
    if (value !== expected) begin
      fail($sformatf("register %h reads %h, expected %h", address, value, expected));
    end
  endtask

  task automatic write_reg(input logic [7:0] address, input logic [15:0] value);
    send_packet('{CMD_WRITE, address, value[15:8], value[7:0]});
  endtask

  task automatic set_rate(input int sps, input int data_len, input int pilot_len);
    logic [10:0] d;
    d = 11'(data_len);
    send_packet('{CMD_RATE, 8'(sps), {5'b0, d[10:8]}, d[7:0], 8'(pilot_len)});
  endtask

  task automatic set_mode(input logic [7:0] mode);
    send_packet('{CMD_MODE, mode});
  endtask

  // Sends a mode packet whose checksum byte is captured by the host_clk edge
  // at capture_ns. One low phase of host_clk before the packet is stretched
  // by less than a period to put its edges there. The call must come at
  // least 240 ns ahead.
  task automatic set_mode_at(input logic [7:0] mode, input real capture_ns);
    real first_ns;
    real rise_ns;
    @(posedge host_clk);
    rise_ns = $realtime + HOST_PERIOD;
    first_ns = capture_ns - 3.0 * HOST_PERIOD;
    if (first_ns < rise_ns) begin
      fail("mode packet placed too late");
    end
    host_hold_ns = first_ns - rise_ns - HOST_PERIOD * $floor((first_ns - rise_ns) / HOST_PERIOD);
    #(first_ns - $realtime - 5.0);
    set_mode(mode);
  endtask

  task automatic expect_error(input int code, input logic [7:0] command);
    reply_t reply;
    wait_reply(reply, 20000.0);
    if (!reply.is_error || reply.field != 8'(code) || reply.value[7:0] != command) begin
      fail($sformatf("expected error %0d for command %h, got error %0d, field %h, value %h",
                     code, command, reply.is_error, reply.field, reply.value));
    end
  endtask

  task automatic clear_status();
    write_reg(REG_STATUS, 16'hFFFF);
    expect_reg(REG_STATUS, 16'h0000);
  endtask

  // status flags must be exactly the given set; they are cleared afterwards
  task automatic expect_status(input logic [15:0] flags, input logic [15:0] may);
    logic [15:0] value;
    read_reg(REG_STATUS, value);
    if ((value & ~may) !== (flags & ~may)) begin
      fail($sformatf("status reads %h, expected %h", value, flags));
    end
    if (value != 16'h0000) begin
      clear_status();
    end
  endtask

  // Replies to a packet cut by a host reset, then to a read sent in the
  // first host cycle after the reset. The cut packet gets an abort reply, or
  // with may_finish its own reply when it was through before the reset. With
  // may_vanish it may get none, because a reset within two core cycles of the
  // FIFO write of its only entry returns the write pointer to zero before it
  // crosses. The read may go unanswered, since the host side leaves reset two
  // host cycles after its pad and drops a packet that started earlier. The
  // abort flag must be set exactly when an abort was replied.
  task automatic expect_cut(input logic [7:0] command, input bit may_finish, input bit may_vanish,
                            input logic [7:0] cut_address, input logic [15:0] cut_value,
                            input logic [7:0] address, input logic [15:0] expected, input string where);
    reply_t reply;
    bit     aborted;
    #(3000.0);
    if (reply_q.size() == 0) begin
      if (!may_vanish) begin
        fail($sformatf("%s: no reply for the cut packet", where));
      end
      expect_status(16'h0000, 16'h0000);
      return;
    end
    reply = reply_q.pop_front();
    aborted = reply.is_error;
    if (reply.is_error && (reply.field != 8'(ERR_ABORT) || reply.value[7:0] != command)) begin
      fail($sformatf("%s: cut packet %h answered with error %0d for %h", where, command, reply.field, reply.value[7:0]));
    end
    if (!reply.is_error && (!may_finish || reply.field != cut_address || reply.value != cut_value)) begin
      fail($sformatf("%s: cut packet %h answered with register %h = %h", where, command, reply.field, reply.value));
    end
    if (reply_q.size() != 0) begin
      reply = reply_q.pop_front();
      if (reply.is_error || reply.field != address || reply.value != expected) begin
        fail($sformatf("%s: read after the reset answered with error %0d, field %h, value %h",
                       where, reply.is_error, reply.field, reply.value));
      end
    end
    if (reply_q.size() != 0) begin
      fail($sformatf("%s: %0d replies too many after a cut packet", where, reply_q.size()));
    end
    expect_status(aborted ? FLAG_ABORT : 16'h0000, 16'h0000);
  endtask

  task automatic read_state(output logic [15:0] value);
    read_reg(REG_STATE, value);
  endtask

  task automatic wait_state(input logic [1:0] state, input real timeout_ns);
    logic [15:0] value;
    real         limit;
    limit = $realtime + timeout_ns;
    forever begin
      read_state(value);
      if (value[1:0] == state) begin
        if (verbose) begin
          $display("%0.1f ns: receiver state %0d", $realtime, state);
        end
        return;
      end
      if ($realtime > limit) begin
        fail($sformatf("receiver state %0d, waited for %0d", value[1:0], state));
      end
      #(3000.0);
    end
  endtask

  task automatic show_registers();
    logic [15:0] state;
    logic [15:0] status;
    logic [15:0] intervals;
    read_reg(REG_STATE, state);
    read_reg(REG_STATUS, status);
    read_reg(REG_INTERVALS, intervals);
    $display("%0.1f ns: state %h, status %h, intervals %0d, data frames %0d, feed at %0d",
             $realtime, state, status, intervals, data_frames, adc_index);
  endtask

  task automatic wait_good(input int count, input real timeout_ns);
    real limit;
    limit = $realtime + timeout_ns;
    while (intervals_good < count) begin
      #(1000.0);
      if (verbose && int'($realtime) % 50000 < 1000) begin
        show_registers();
      end
      if ($realtime > limit) begin
        fail($sformatf("%0d intervals decoded correctly, waited for %0d", intervals_good, count));
      end
    end
  endtask

  task automatic wait_feed(input int index);
    while (adc_index < index) begin
      @(posedge adc_clk);
    end
  endtask

  // Marks the data checker for a resynchronization. An interval whose pass
  // the receiver drops on leaving tracking never gets its last frame, so the
  // mark holds until an interval closes.
  task automatic disturb();
    disturbed = 1'b1;
    aligned = 1'b0;
    prev_full = 1'b0;
  endtask

  function automatic real interval_ns(input int sps, input int data_len, input int pilot_len);
    return sps * (data_len + pilot_len) * ADC_PERIOD;
  endfunction

  // resets
  // longest of 4 core cycles and 3 cycles of each running port clock
  localparam real CORE_RESET_NS = 320.0;
  localparam real ADC_RESET_NS  = 320.0;
  localparam real HOST_RESET_NS = 120.0;

  // Resets start high and fall once every reset synchronizer has released,
  // because a flop behind a stopped clock gate takes its reset value only
  // from a falling edge of its reset.
  task automatic power_on_reset();
    #(400.0);
    rst_n = 1'b0;
    reset_seen = 1'b1;
    adc_rst_n = 1'b0;
    host_rst_n = 1'b0;
    #(1000.0);
    adc_rst_n = 1'b1;
    #(37.0);
    host_rst_n = 1'b1;
    #(53.0);
    rst_n = 1'b1;
    #(1000.0);
  endtask

  task automatic check_reset_registers();
    expect_reg(REG_STATUS, 16'h0000);
    expect_reg(REG_STATE, 16'h0000);
    expect_reg(REG_SPS, 16'd2);
    expect_reg(REG_DATA_LEN, 16'd256);
    expect_reg(REG_PILOT_LEN, 16'd34);
    expect_reg(REG_THRESHOLD, 16'h0040);
    expect_reg(REG_TIMING, 16'h0042);
    expect_reg(REG_DRIFT, 16'h0002);
    expect_reg(REG_INTERVALS, 16'h0000);
  endtask

  task automatic read_capability();
    logic [15:0] value;
    read_reg(REG_CAPABILITY, value);
    if (value[15:12] != 4'd5 || value[7:0] != 8'h00) begin
      fail($sformatf("capability reads %h", value));
    end
    if (value[11:8] != 4'd2 && value[11:8] != 4'd4 && value[11:8] != 4'd8) begin
      fail($sformatf("capability gives %0d ACS units", value[11:8]));
    end
    acs_units = value[11:8];
  endtask

  // runs
  // buffer fit of a configuration, with Delta = 8 (P - 2) + 240 and W = 6 SPS + 8
  function automatic bit fits(input int sps, input int data_len, input int pilot_len);
    int delta;
    delta = 8 * (pilot_len - 2) + 240;
    return sps * (data_len + pilot_len) + sps * (pilot_len + 2) + (delta + 11) / 12 + 6 * sps + 8 <= 2048;
  endfunction

  // acquisition on the first segment, then tracking
  task automatic start_tracking();
    if (!fits(seg_sps[0], seg_data[0], seg_pilot[0])) begin
      fail($sformatf("vectors use SPS %0d, D %0d, P %0d, which do not fit the sample buffer",
                     seg_sps[0], seg_data[0], seg_pilot[0]));
    end
    set_rate(seg_sps[0], seg_data[0], seg_pilot[0]);
    expect_no_reply(2000.0);
    set_mode(8'd1);
    wait_state(2'd1, 20000.0);
    expected_blocks = seg_data[0] / 2;
    start_feed(0);
    wait_state(2'd2, seg_lead[0] * ADC_PERIOD + 4.0 * interval_ns(seg_sps[0], seg_data[0], seg_pilot[0]));
    expect_reg(REG_SPS, 16'(seg_sps[0]));
    expect_reg(REG_DATA_LEN, 16'(seg_data[0]));
    expect_reg(REG_PILOT_LEN, 16'(seg_pilot[0]));
  endtask

  task automatic finish_decoding(input int minimum);
    real ivl;
    ivl = interval_ns(seg_sps[0], seg_data[0], seg_pilot[0]);
    wait_good(minimum, 6.0 * ivl);
    while (!feed_done) begin
      #(1000.0);
    end
    expect_status(16'h0000, 16'h0000);
    #(1.5 * ivl);
    if (intervals_good < minimum) begin
      fail($sformatf("only %0d intervals decoded correctly", intervals_good));
    end
    $display("intervals decoded %0d, correct %0d, after the vectors ended %0d",
             intervals_seen, intervals_good, intervals_late);
  endtask

  task automatic run_decode(input string name);
    real ivl;
    load_case(name);
    ivl = interval_ns(seg_sps[0], seg_data[0], seg_pilot[0]);
    watchdog_ns = $realtime + seg_lead[0] * ADC_PERIOD + (adc_count + 100) * ADC_PERIOD + 3.0 * ivl;
    start_tracking();
    finish_decoding(3);
  endtask

  task automatic run_workload();
    logic [15:0] value;
    int          symbol_cycles;
    run_decode("workload");
    read_reg(REG_INTERVALS, value);
    if (value != 16'(intervals_seen)) begin
      fail($sformatf("interval counter %0d, %0d intervals seen", value, intervals_seen));
    end
    if (spacing_count < 2) begin
      fail($sformatf("only %0d spacings of full data frames", spacing_count));
    end
    symbol_cycles = int'((spacing_sum + 32 * spacing_count - 1) / (32 * spacing_count));
    $display("FIGURE symbol_cycles %0d", symbol_cycles);
    $display("frame spacing %0d cycles over %0d spacings", spacing_sum, spacing_count);
    if (symbol_cycles > 64 / acs_units + 8) begin
      fail($sformatf("%0d cycles a step, the ACS array promises %0d", symbol_cycles, 64 / acs_units + 8));
    end
  endtask

  // Off, the writer is idle and takes a rate packet at once. The edges of
  // the buffer fit are D = 922 at SPS 2 and 172 at SPS 8 with P = 34, and
  // 848 at SPS 2 with P = 66.
  task automatic check_fit_edges();
    int edges [3][3] = '{'{2, 922, 34}, '{8, 172, 34}, '{2, 848, 66}};
    foreach (edges[e]) begin
      if (!fits(edges[e][0], edges[e][1], edges[e][2]) || fits(edges[e][0], edges[e][1] + 2, edges[e][2])) begin
        fail($sformatf("fit edge %0d is not where the buffer fit puts it", e));
      end
      set_rate(edges[e][0], edges[e][1] + 2, edges[e][2]);
      expect_error(ERR_RATE, CMD_RATE);
      set_rate(edges[e][0], edges[e][1], edges[e][2]);
      expect_no_reply(2000.0);
      expect_reg(REG_SPS, 16'(edges[e][0]));
      expect_reg(REG_DATA_LEN, 16'(edges[e][1]));
      expect_reg(REG_PILOT_LEN, 16'(edges[e][2]));
    end

    // pilot lengths one bit away from 34 and 66, SPS and D just out of range
    for (int b = 0; b < 8; b++) begin
      set_rate(2, 256, 34 ^ (1 << b));
      expect_error(ERR_RATE, CMD_RATE);
      set_rate(2, 256, 66 ^ (1 << b));
      expect_error(ERR_RATE, CMD_RATE);
    end
    set_rate(1, 256, 34);
    expect_error(ERR_RATE, CMD_RATE);
    set_rate(17, 64, 34);
    expect_error(ERR_RATE, CMD_RATE);
    set_rate(2, 62, 34);
    expect_error(ERR_RATE, CMD_RATE);
    expect_reg(REG_DATA_LEN, 16'd848);
    expect_status(FLAG_REJECTED, 16'h0000);
    set_rate(2, 256, 34);
    expect_no_reply(2000.0);
    expect_reg(REG_DATA_LEN, 16'd256);
  endtask

  // Stretches one low phase of adc_clk so that two ADC FIFO words arrive the
  // given number of core cycles apart. The stretch is a whole number of core
  // periods, which keeps the phase of the two clocks and with it the
  // synchronizer delay, so the spacing holds exactly on the read side.
  task automatic adc_spacing(input int cycles, input bit gap);
    logic [15:0] value;
    @(posedge adc_clk);
    adc_hold_ns = (cycles - $rtoi(ADC_PERIOD / clk_period + 0.5)) * clk_period;
    @(posedge adc_clk);
    #(2000.0);
    read_state(value);
    if (value != 16'h0001) begin
      fail($sformatf("state %h after ADC words %0d core cycles apart", value, cycles));
    end
    expect_status(gap ? FLAG_GAP : 16'h0000, 16'h0000);
  endtask

  // The test_mode pin is static, so it changes only while rst_n holds every
  // domain in reset. host_clk stands still for the whole stay, because clk
  // must run the host domain then.
  task automatic enter_test_mode();
    host_run = 1'b0;
    rst_n = 1'b0;
    #(CORE_RESET_NS);
    test_mode = 1'b1;
    #(CORE_RESET_NS);
    rst_n = 1'b1;
    #(1000.0);
  endtask

  task automatic leave_test_mode();
    rst_n = 1'b0;
    #(CORE_RESET_NS);
    test_mode = 1'b0;
    adc_run = 1'b1;
    host_run = 1'b1;
    #(1000.0);
    rst_n = 1'b1;
    #(1000.0);
  endtask

  // No SRAM enable in idle is checked by the simulation block at the end of
  // stcpm_core, where the enables are visible; from the pads we check state,
  // flags and frames.
  task automatic run_idle();
    logic [15:0] value;
    data_allowed = 1'b0;
    watchdog_ns = $realtime + 600000.0;
    check_fit_edges();
    set_mode(8'd1);
    wait_state(2'd1, 20000.0);
    for (int i = 0; i < 12; i++) begin
      #(25000.0);
      read_state(value);
      if (value != 16'h0001) begin
        fail($sformatf("state %h with no pilot sent", value));
      end
    end
    expect_status(16'h0000, 16'h0000);
    expect_reg(REG_INTERVALS, 16'h0000);
    if (data_frames != 0) begin
      fail("data frames with no pilot sent");
    end

    // the sample gap watchdog bites after 48 core cycles without a word
    adc_spacing(24, 1'b0);
    adc_spacing(36, 1'b0);
    adc_spacing(45, 1'b0);
    adc_spacing(51, 1'b1);
    adc_spacing(60, 1'b1);

    // the off state stops capture but leaves the host port answering
    set_mode(8'd0);
    wait_state(2'd0, 20000.0);
    #(5000.0);
    expect_status(16'h0000, 16'h0000);

    // Test mode: packets and samples on clk. Once capture has run for a
    // while, adc_clk stops, and the watchdog must stay quiet because clk
    // keeps the ADC domain going.
    enter_test_mode();
    check_reset_registers();
    write_reg(REG_DRIFT, 16'h0005);
    expect_reg(REG_DRIFT, 16'h0005);
    set_mode(8'd1);
    wait_state(2'd1, 20000.0);
    #(2000.0);
    adc_run = 1'b0;
    #(20000.0);
    read_state(value);
    if (value != 16'h0001) begin
      fail($sformatf("state %h in test mode with no pilot sent", value));
    end
    expect_status(16'h0000, 16'h0000);

    // back in func the host and ADC clocks take their domains again
    leave_test_mode();
    check_reset_registers();
    set_mode(8'd1);
    wait_state(2'd1, 20000.0);
    adc_spacing(51, 1'b1);
    check_off_restarts(5);
  endtask

  task automatic run_quarter();
    run_decode("quarter_rate");
    expect_reg(REG_SPS, 16'd8);
  endtask

  // The rate packet goes out half an interval before the pilot that starts
  // the new settings. A packet is applied at the next pilot boundary, but
  // which sample of the pilot counts as the boundary, and how long a packet
  // takes through the host port, are left open, so we keep half an interval
  // away from both boundaries.
  task automatic send_change(input int c, input int span);
    logic [15:0] value;
    int          lead;
    lead = change_at[c] - span / 2;
    if (!fits(change_sps[c], change_data[c], change_pilot[c])) begin
      fail($sformatf("rate change to SPS %0d, D %0d, P %0d does not fit the sample buffer",
                     change_sps[c], change_data[c], change_pilot[c]));
    end
    wait_feed(lead);
    read_state(value);
    if (value != 16'h0002) begin
      fail($sformatf("state %h before rate change %0d", value, c));
    end
    set_rate(change_sps[c], change_data[c], change_pilot[c]);
    expect_no_reply(2000.0);
    read_state(value);
    if (value != 16'h0012) begin
      fail($sformatf("state %h after rate packet %0d, expected tracking with the change pending", value, c));
    end

    // applied at the boundary of the pilot that starts the new settings
    wait_feed(change_at[c] + change_sps[c] * change_pilot[c] + 64);
    read_state(value);
    if (value[4]) begin
      fail("rate change still pending after the pilot boundary");
    end
    expect_reg(REG_SPS, 16'(change_sps[c]));
    expect_reg(REG_DATA_LEN, 16'(change_data[c]));
    expect_reg(REG_PILOT_LEN, 16'(change_pilot[c]));
    $display("rate change %0d applied: SPS %0d, D %0d, P %0d", c, change_sps[c], change_data[c], change_pilot[c]);
  endtask

  // Transmitted intervals of the rate stream of one segment, from its first
  // nibble and first change, with the new D after each unchecked one. An
  // unchecked interval may have a tenth of its blocks wrong.
  task automatic build_interval_table(input int segment, input int first_nibble, input int first_change);
    int first;
    int blocks;
    int next;
    bit loose;
    first = first_nibble;
    next = first_change;
    blocks = seg_data[segment] / 2;
    while (first < tx_count) begin
      loose = (next < unchecked_count) && (first == unchecked_first[next]);
      table_first.push_back(first);
      table_blocks.push_back(blocks);
      table_allowed.push_back(loose ? blocks / 10 : 0);
      table_errors.push_back(-1);
      first += blocks;
      if (loose) begin
        if (unchecked_blocks[next] != blocks) begin
          fail($sformatf("unchecked interval at nibble %0d has %0d blocks, the stream %0d",
                         unchecked_first[next], unchecked_blocks[next], blocks));
        end
        blocks = change_data[next] / 2;
        next++;
      end
    end
    if (first != tx_count || next != change_count) begin
      fail("rate vectors: intervals and changes do not add up");
    end
  endtask

  task automatic run_rates();
    int first_new;
    int limit;
    int span;
    load_case("rates");
    if (change_count < 2 || unchecked_count != change_count) begin
      fail("rate vectors need two changes or more, each after an unchecked interval");
    end
    build_interval_table(0, 0, 0);
    watchdog_ns = $realtime + (adc_count + 3000) * ADC_PERIOD + 2.0e5;

    // the first interval after acquisition may be wrong while the timing loop pulls in
    settling = 1'b1;
    start_tracking();
    expected_blocks = 0;

    // rejected packets: no fit, D odd, P not 34 or 66, SPS out of range
    set_rate(16, 1024, 66);
    expect_error(ERR_RATE, CMD_RATE);
    set_rate(2, 257, 34);
    expect_error(ERR_RATE, CMD_RATE);
    set_rate(2, 256, 40);
    expect_error(ERR_RATE, CMD_RATE);
    set_rate(1, 256, 34);
    expect_error(ERR_RATE, CMD_RATE);
    expect_status(FLAG_REJECTED, 16'h0000);
    expect_reg(REG_STATE, 16'h0002);

    // each change must give exact decoding by the second interval with its settings
    wait_feed(change_at[0] - seg_sps[0] * (seg_data[0] + seg_pilot[0]));
    if (good_last < 0) begin
      fail("no exact interval before the first rate change");
    end
    for (int c = 0; c < change_count; c++) begin
      span = (c == 0) ? seg_sps[0] * (seg_data[0] + seg_pilot[0])
                      : change_sps[c - 1] * (change_data[c - 1] + change_pilot[c - 1]);
      send_change(c, span);
      first_new = unchecked_first[c] + unchecked_blocks[c];
      limit = change_at[c] + 5 * change_sps[c] * (change_data[c] + change_pilot[c]) / 2;
      while (good_last < first_new) begin
        @(posedge adc_clk);
        if (adc_index > limit) begin
          fail($sformatf("no exact interval within two intervals after rate change %0d", c));
        end
      end
      $display("rate change %0d: interval at nibble %0d decoded exactly", c, good_last);
    end
    while (!feed_done) begin
      #(1000.0);
    end
    expect_status(16'h0000, 16'h0000);
    limit = adc_index + change_sps[change_count - 1] * (change_data[change_count - 1] + change_pilot[change_count - 1]);
    while (align_next != tx_count) begin
      @(posedge adc_clk);
      if (adc_index > limit) begin
        fail($sformatf("decoding stopped at nibble %0d of %0d", align_next, tx_count));
      end
    end
    $display("intervals decoded %0d, correct %0d", intervals_seen, intervals_good);
  endtask

  // Only P changes, from 34 to 66, while we track. The first pilot with the
  // new length must be estimated as one of that length, or its gain comes out
  // twice as large and the interval that it closes and the one that it opens
  // decode badly. Both may have 6% of their blocks plus 3 wrong, and every
  // later interval must decode exactly.
  task automatic check_pilot_change();
    int  segment;
    int  first_nibble;
    int  first_change;
    int  closed;
    int  entry;
    int  span;
    int  limit;
    real ivl;
    first_nibble = tx_count;
    first_change = change_count;
    next_case("pilots", segment);
    if (change_count != first_change + 1 || unchecked_count != change_count) begin
      fail("pilot vectors need one change, after an unchecked interval");
    end
    if (change_sps[first_change] != seg_sps[segment] || change_data[first_change] != seg_data[segment] ||
        change_pilot[first_change] == seg_pilot[segment]) begin
      fail("pilot vectors change more than P");
    end
    build_interval_table(segment, first_nibble, first_change);
    closed = table_index(unchecked_first[first_change]);
    if (closed < 0 || closed + 2 >= table_first.size()) begin
      fail("pilot vectors end too early after the change");
    end
    for (entry = closed; entry <= closed + 1; entry++) begin
      table_allowed[entry] = (6 * table_blocks[entry] + 300) / 100;
    end
    span = seg_sps[segment] * (seg_data[segment] + seg_pilot[segment]);
    ivl = interval_ns(seg_sps[segment], seg_data[segment], seg_pilot[segment]);
    watchdog_ns = $realtime + (adc_count - seg_base[segment] + 3000) * ADC_PERIOD + 2.0e5;

    // acquisition and tracking on P = 34
    expected_blocks = 0;
    settling = 1'b1;
    set_mode(8'd1);
    wait_state(2'd1, 20000.0);
    expect_status(16'h0000, FLAG_GAP);
    start_feed(seg_base[segment]);
    wait_state(2'd2, seg_lead[segment] * ADC_PERIOD + 4.0 * ivl);
    while (good_last < first_nibble) begin
      @(posedge adc_clk);
      if (adc_index > change_at[first_change] - span / 2) begin
        fail("no exact interval before the pilot length change");
      end
    end

    // P = 66 from the boundary on, exact from the second interval with it
    send_change(first_change, span);
    span = change_sps[first_change] * (change_data[first_change] + change_pilot[first_change]);
    limit = change_at[first_change] + 7 * span / 2;
    while (good_last < table_first[closed + 2]) begin
      @(posedge adc_clk);
      if (adc_index > limit) begin
        fail("second interval with the new pilot length not decoded exactly in time");
      end
    end
    while (!feed_done) begin
      #(1000.0);
    end
    expect_status(16'h0000, 16'h0000);
    limit = adc_index + span;
    while (align_next != tx_count) begin
      @(posedge adc_clk);
      if (adc_index > limit) begin
        fail($sformatf("decoding stopped at nibble %0d of %0d", align_next, tx_count));
      end
    end

    // wrong blocks of every interval after the one that set the alignment
    entry = table_index(first_nibble);
    while (table_errors[entry] < 0) begin
      entry++;
    end
    entry++;
    while (entry < table_first.size()) begin
      $display("interval at nibble %0d, P %0d: %0d of %0d blocks wrong, %0d allowed", table_first[entry],
               (entry <= closed) ? seg_pilot[segment] : change_pilot[first_change], table_errors[entry],
               table_blocks[entry], table_allowed[entry]);
      entry++;
    end
    $display("FIGURE pilot_change_closed_errors %0d", table_errors[closed]);
    $display("FIGURE pilot_change_opened_errors %0d", table_errors[closed + 1]);
  endtask

  // The chip must reproduce the model's decisions, errors included, for the
  // start that its acquisition took. The alternatives lie one after the
  // other in the data file, each up to the end of the stream.
  task automatic match_model(output int matched);
    int length;
    int errors;
    matched = -1;
    for (int a = 0; a < alternative_count; a++) begin
      length = ((a + 1 < alternative_count) ? alternative_first[a + 1] : tx_count) - alternative_first[a];
      if (length != collected.size()) begin
        continue;
      end
      errors = 0;
      for (int i = 0; i < length; i++) begin
        if (tx_mem[alternative_first[a] + i][3:0] != collected[i]) begin
          errors++;
        end
      end
      if (verbose) begin
        $display("alternative %0d: %0d of %0d blocks differ", a, errors, length);
      end
      if (errors == 0) begin
        matched = a;
      end
    end
    if (matched < 0) begin
      fail($sformatf("%0d decoded blocks match the model's decisions for no start", collected.size()));
    end
    $display("decisions equal to the model's from pilot %0d, alternative %0d, %0d blocks, %0d block errors",
             alternative_pilot[matched], matched, collected.size(), alternative_errors[matched]);
  endtask

  task automatic run_match(input string name);
    int  matched;
    real ivl;
    load_case(name);
    if (alternative_count == 0) begin
      fail({name, " vectors give no alternative"});
    end
    ivl = interval_ns(seg_sps[0], seg_data[0], seg_pilot[0]);
    watchdog_ns = $realtime + (adc_count + 100) * ADC_PERIOD + 3.0 * ivl;
    if (case_timing >= 0) begin
      write_reg(REG_TIMING, 16'(case_timing));
      expect_reg(REG_TIMING, 16'(case_timing));
    end
    collect = 1'b1;
    start_tracking();
    while (!feed_done) begin
      #(1000.0);
    end
    expect_status(16'h0000, 16'h0000);
    #(1.5 * ivl);
    collect = 1'b0;
    match_model(matched);
  endtask

  task automatic run_freq();
    run_decode("freq_offset");
  endtask

  // state and flags while the long interval runs; an overflow is named on its own
  task automatic expect_tracking(input logic [15:0] flags);
    logic [15:0] value;
    read_reg(REG_STATUS, value);
    if ((value & FLAG_BUFFER) != 16'h0000) begin
      fail($sformatf("sample buffer overflow at SPS %0d, D %0d, P %0d (status %h)",
                     seg_sps[0], seg_data[0], seg_pilot[0], value));
    end
    if (value != flags) begin
      fail($sformatf("status reads %h, expected %h", value, flags));
    end
    if (value != 16'h0000) begin
      clear_status();
    end
    read_state(value);
    if (value != 16'h0002) begin
      fail($sformatf("state %h at SPS %0d, D %0d, P %0d, expected tracking",
                     value, seg_sps[0], seg_data[0], seg_pilot[0]));
    end
  endtask

  // The longest interval that fits the sample buffer at full rate. The
  // decisions must equal the model's, which reads every sample as it was
  // written, so a sample overwritten before its data pass shows up there.
  task automatic run_long();
    int  matched;
    real ivl;
    real limit;
    load_case("long");
    if (alternative_count == 0) begin
      fail("long vectors give no alternative");
    end
    if (!fits(seg_sps[0], seg_data[0], seg_pilot[0]) || fits(seg_sps[0], seg_data[0] + 2, seg_pilot[0])) begin
      fail($sformatf("long vectors with SPS %0d, D %0d, P %0d are not at the edge of the buffer fit",
                     seg_sps[0], seg_data[0], seg_pilot[0]));
    end
    ivl = interval_ns(seg_sps[0], seg_data[0], seg_pilot[0]);
    watchdog_ns = $realtime + (adc_count + 100) * ADC_PERIOD + 3.0 * ivl;
    collect = 1'b1;
    start_tracking();
    limit = $realtime + 4.0 * ivl;
    while (intervals_seen == 0) begin
      #(0.25 * ivl);
      expect_tracking(16'h0000);
      if ($realtime > limit) begin
        fail("no interval decoded at the longest fitting length");
      end
    end

    // two data symbols more no longer fit, refused while tracking
    set_rate(seg_sps[0], seg_data[0] + 2, seg_pilot[0]);
    expect_error(ERR_RATE, CMD_RATE);
    expect_tracking(FLAG_REJECTED);
    expect_reg(REG_DATA_LEN, 16'(seg_data[0]));
    check_fit_with_interval();

    while (!feed_done) begin
      #(0.5 * ivl);
      expect_tracking(16'h0000);
    end
    #(1.5 * ivl);
    collect = 1'b0;
    match_model(matched);
  endtask

  task automatic run_errors();
    logic [15:0] value;
    reply_t      reply;
    logic [7:0]  burst [$];
    int          good;
    int          answered;
    int          dropped;
    int          expect_index;
    int          interval;
    int          position;
    int          boundary;
    load_case("workload");
    watchdog_ns = $realtime + 12.0 * interval_ns(seg_sps[0], seg_data[0], seg_pilot[0]) + 2.0e5;
    start_tracking();
    wait_good(1, 4.0 * interval_ns(seg_sps[0], seg_data[0], seg_pilot[0]));
    good = intervals_good;

    // bad checksum
    send_raw('{CMD_READ, REG_SPS, 8'h00});
    expect_error(ERR_CHECKSUM, CMD_READ);
    send_raw('{CMD_WRITE, REG_THRESHOLD, 8'h00, 8'h55, 8'h00});
    expect_error(ERR_CHECKSUM, CMD_WRITE);
    expect_reg(REG_THRESHOLD, 16'h0040);

    // unknown commands
    send_packet('{8'h20, 8'h01});
    expect_error(ERR_UNKNOWN, 8'h20);
    send_packet('{8'h00, 8'h00, 8'h00});
    expect_error(ERR_UNKNOWN, 8'h00);

    // lengths that do not match the command
    send_packet('{CMD_READ, REG_SPS, 8'h00});
    expect_error(ERR_MALFORMED, CMD_READ);
    send_packet('{CMD_WRITE, REG_THRESHOLD, 8'h33});
    expect_error(ERR_MALFORMED, CMD_WRITE);
    send_packet('{CMD_MODE});
    expect_error(ERR_MALFORMED, CMD_MODE);
    send_packet('{CMD_RATE, 8'd2, 8'd1, 8'd0});
    expect_error(ERR_MALFORMED, CMD_RATE);
    expect_reg(REG_THRESHOLD, 16'h0040);

    // a mode outside 0 and 1 is refused; its error code is not specified
    send_packet('{CMD_MODE, 8'd2});
    wait_reply(reply, 20000.0);
    if (!reply.is_error || reply.value[7:0] != CMD_MODE) begin
      fail("mode 2 was not refused");
    end
    read_state(value);
    if (value[1:0] != 2'd2) begin
      fail("mode 2 changed the receiver state");
    end
    expect_status(FLAG_PACKET, 16'h0000);

    // registers that take writes, and read-only ones that ignore them
    write_reg(REG_THRESHOLD, 16'h0031);
    write_reg(REG_TIMING, 16'h0053);
    write_reg(REG_DRIFT, 16'h0003);
    expect_reg(REG_THRESHOLD, 16'h0031);
    expect_reg(REG_TIMING, 16'h0053);
    expect_reg(REG_DRIFT, 16'h0003);
    write_reg(REG_THRESHOLD, 16'h0040);
    write_reg(REG_TIMING, 16'h0042);
    write_reg(REG_DRIFT, 16'h0002);
    expect_reg(REG_THRESHOLD, 16'h0040);
    expect_reg(REG_TIMING, 16'h0042);
    expect_reg(REG_DRIFT, 16'h0002);
    expect_reg(8'h09, 16'h0000);
    expect_reg(8'hFF, 16'h0000);

    // packet cut by the host reset
    host_byte(CMD_WRITE);
    host_byte(REG_THRESHOLD);
    host_byte(8'h00);
    @(posedge host_clk);
    #(16.0);
    host_valid = 1'b0;
    host_rst_n = 1'b0;
    #(HOST_RESET_NS);
    host_rst_n = 1'b1;
    host_idle(4);
    expect_cut(CMD_WRITE, 1'b0, 1'b0, REG_THRESHOLD, 16'h0000, REG_THRESHOLD, 16'h0040, "host reset in a write");
    expect_reg(REG_THRESHOLD, 16'h0040);

    // status requests that ignore the one-outstanding rule
    burst.delete();
    for (int i = 0; i < 64; i++) begin
      burst.push_back(8'(3 + i % 4));
    end
    foreach (burst[i]) begin
      send_packet('{CMD_READ, burst[i]});
    end
    #(30000.0);
    answered = 0;
    dropped = 0;
    expect_index = 0;
    while (reply_q.size() != 0) begin
      reply = reply_q.pop_front();
      if (reply.is_error) begin
        if (reply.field != 8'(ERR_HOST_OVF) || reply.value[7:0] != CMD_READ) begin
          fail($sformatf("error %0d for command %h in a request burst", reply.field, reply.value[7:0]));
        end
        dropped++;
        continue;
      end
      while (expect_index < burst.size() && burst[expect_index] != reply.field) begin
        expect_index++;
      end
      if (expect_index == burst.size()) begin
        fail($sformatf("reply for %h out of order in a request burst", reply.field));
      end
      case (reply.field)
        REG_SPS: value = 16'(seg_sps[0]);
        REG_DATA_LEN: value = 16'(seg_data[0]);
        REG_PILOT_LEN: value = 16'(seg_pilot[0]);
        default: value = 16'h0040;
      endcase
      if (reply.value != value) begin
        fail($sformatf("burst reply for %h is %h", reply.field, reply.value));
      end
      expect_index++;
      answered++;
    end
    $display("request burst: %0d of %0d answered, %0d overflow replies", answered, burst.size(), dropped);
    if (answered == burst.size()) begin
      fail("a burst of 64 requests was answered in full");
    end
    expect_status(FLAG_HOST_OVF, FLAG_PACKET);

    // no interval may be lost or corrupted by the burst
    wait_good(good + 2, 4.0 * interval_ns(seg_sps[0], seg_data[0], seg_pilot[0]));
    expect_status(16'h0000, 16'h0000);

    // A second rate packet before the pilot boundary replaces the pending
    // one. The first asks for D = 128 and the second for the settings in
    // use, so the intervals after the boundary must decode as before.
    interval = seg_sps[0] * (seg_data[0] + seg_pilot[0]);
    do begin
      @(posedge adc_clk);
      position = (adc_index - seg_lead[0]) % interval;
    end while (position != seg_sps[0] * seg_pilot[0] + seg_sps[0] * seg_data[0] / 4);
    boundary = adc_index - position + interval;
    good = intervals_good;
    set_rate(seg_sps[0], 128, seg_pilot[0]);
    expect_no_reply(2000.0);
    read_state(value);
    if (value != 16'h0012) begin
      fail($sformatf("state %h after a rate packet, expected tracking with the change pending", value));
    end
    set_rate(seg_sps[0], seg_data[0], seg_pilot[0]);
    expect_no_reply(2000.0);
    wait_feed(boundary + seg_sps[0] * seg_pilot[0] + 64);
    read_state(value);
    if (value != 16'h0002) begin
      fail($sformatf("state %h after the pilot boundary, the replacing rate packet was not applied", value));
    end
    expect_reg(REG_DATA_LEN, 16'(seg_data[0]));
    wait_good(good + 2, 3.0 * interval_ns(seg_sps[0], seg_data[0], seg_pilot[0]));
    expect_status(16'h0000, 16'h0000);
    check_cut_packets();
    check_request_flood("short", 3);
  endtask

  task automatic run_adcstop();
    logic [15:0] value;
    int          position;
    int          interval;
    int          good;
    real         ivl;
    load_case("workload");
    ivl = interval_ns(seg_sps[0], seg_data[0], seg_pilot[0]);
    interval = seg_sps[0] * (seg_data[0] + seg_pilot[0]);
    watchdog_ns = $realtime + (adc_count + 200) * ADC_PERIOD + 3.0 * ivl;
    start_tracking();
    wait_good(1, 4.0 * ivl);

    // stop in the middle of the data of an interval
    do begin
      @(posedge adc_clk);
      position = (adc_index - seg_lead[0]) % interval;
    end while (position != seg_sps[0] * seg_pilot[0] + seg_sps[0] * seg_data[0] / 2);
    @(negedge adc_clk);
    adc_run = 1'b0;
    disturb();
    #(5000.0);
    read_state(value);
    if (value[1:0] != 2'd1) begin
      fail($sformatf("state %h while adc_clk is stopped", value));
    end
    expect_status(FLAG_GAP, FLAG_LOST);
    #(5000.0);

    // the transmitter went on while the clock was stopped
    adc_index += 96;
    adc_run = 1'b1;
    good = intervals_good;
    wait_state(2'd2, 5.0 * ivl);
    wait_good(good + 2, 5.0 * ivl);
    expect_status(16'h0000, FLAG_GAP | FLAG_LOST);
    $display("after the stop: %0d intervals decoded correctly", intervals_good - good);
    check_off_in_gain_fetch();
  endtask

  // reset runs

  // restarts reception after a core reset, from the start of the vectors
  task automatic restart();
    check_reset_registers();
    set_mode(8'd1);
    wait_state(2'd1, 20000.0);
    start_feed(0);
  endtask

  task automatic wait_decoding(input int more);
    int  good;
    real ivl;
    ivl = interval_ns(seg_sps[0], seg_data[0], seg_pilot[0]);
    good = intervals_good;
    wait_state(2'd2, seg_lead[0] * ADC_PERIOD + 4.0 * ivl);
    wait_good(good + more, 5.0 * ivl);
  endtask

  // releases a reset just before a host_clk edge that then samples a byte
  task automatic release_with_byte(input bit core);
    @(posedge host_clk);
    #(16.0);
    if (core) begin
      rst_n = 1'b1;
    end else begin
      host_rst_n = 1'b1;
    end
    host_valid = 1'b1;
    host_d = CMD_READ;
    host_byte(REG_SPS);
    host_byte(CMD_READ ^ REG_SPS);
    host_idle(1);
  endtask

  task automatic run_resets();
    logic [15:0] value;
    int          offset;
    real         ivl;
    load_case("workload");
    ivl = interval_ns(seg_sps[0], seg_data[0], seg_pilot[0]);
    watchdog_ns = $realtime + 30.0 * ivl + 1.0e6;

    start_tracking();
    wait_good(1, 4.0 * ivl);

    // host reset alone in mid-packet: decoding goes on undisturbed
    host_byte(CMD_RATE);
    host_byte(8'd2);
    @(posedge host_clk);
    #(16.0);
    host_valid = 1'b0;
    host_rst_n = 1'b0;
    #(HOST_RESET_NS);
    release_with_byte(1'b0);
    expect_cut(CMD_RATE, 1'b0, 1'b0, REG_SPS, 16'h0000, REG_SPS, 16'd2, "host reset in a rate packet");
    expect_reg(REG_SPS, 16'd2);
    wait_good(intervals_good + 1, 3.0 * ivl);

    // ADC reset alone in mid-traffic: sample gap, acquisition, reacquisition
    #($urandom_range(20000) * 1.0);
    adc_rst_n = 1'b0;
    disturb();
    #(ADC_RESET_NS);
    adc_rst_n = 1'b1;
    adc_index = 0;
    #(2000.0);
    read_state(value);
    if (value[1:0] != 2'd1) begin
      fail($sformatf("state %h after the ADC reset", value));
    end
    expect_status(FLAG_GAP, FLAG_LOST);
    wait_decoding(1);
    expect_status(16'h0000, FLAG_LOST);

    // core reset alone in mid-traffic, a host byte in its first cycle after
    #($urandom_range(20000) * 1.0);
    @(posedge host_clk);
    #(16.0);
    rst_n = 1'b0;
    disturb();
    #(CORE_RESET_NS);
    release_with_byte(1'b1);
    #(3000.0);
    while (reply_q.size() != 0) begin
      reply_t reply;
      reply = reply_q.pop_front();
      if (reply.is_error || reply.field != REG_SPS || reply.value != 16'd2) begin
        fail("wrong reply to a read in the first cycle after the core reset");
      end
    end
    expect_reg(REG_STATE, 16'h0000);
    clear_status();
    restart();
    wait_decoding(1);

    // Core reset in the last cycles of a frame that closes an interval, when
    // the interval counter takes its count. Each shot lands one cycle later,
    // and restart() checks that every register left reset at its reset value.
    for (int shot = 0; shot < 3; shot++) begin
      @(closing_header);
      while (cycle < closing_end - 4 + shot) begin
        @(posedge clk);
      end
      #(0.5 * clk_period);
      rst_n = 1'b0;
      disturb();
      #(CORE_RESET_NS);
      rst_n = 1'b1;
      #(2000.0);
      while (reply_q.size() != 0) begin
        void'(reply_q.pop_front());
      end
      restart();
      wait_decoding(1);
    end

    // host FIFO transfer: each reset edge swept over the core cycles after the write
    for (int i = 0; i < 12; i++) begin
      fork
        send_packet('{CMD_READ, REG_PILOT_LEN});
        begin
          repeat (3) @(posedge host_clk);
          #(i * clk_period + 1.0);
          host_rst_n = 1'b0;
          #(HOST_RESET_NS);
          host_rst_n = 1'b1;
        end
      join
      send_packet('{CMD_READ, REG_SPS});
      expect_cut(CMD_READ, 1'b1, i * clk_period + 1.0 < 2.0 * clk_period, REG_PILOT_LEN, 16'd34, REG_SPS, 16'd2,
                 $sformatf("host reset %0d core cycles into a transfer", i));
      expect_reg(REG_PILOT_LEN, 16'd34);
    end

    for (int i = 0; i < 12; i++) begin
      fork
        send_packet('{CMD_READ, REG_DATA_LEN});
        begin
          repeat (3) @(posedge host_clk);
          #(i * clk_period + 1.0);
          rst_n = 1'b0;
          #(CORE_RESET_NS);
          rst_n = 1'b1;
        end
      join
      disturb();
      #(3000.0);
      while (reply_q.size() != 0) begin
        void'(reply_q.pop_front());
      end
      expect_reg(REG_STATE, 16'h0000);
      expect_reg(REG_STATUS, 16'h0000);
      expect_reg(REG_DATA_LEN, 16'd256);
    end

    // ADC FIFO transfer: the same sweep against a sample's write edge
    set_mode(8'd1);
    wait_state(2'd1, 20000.0);
    for (int i = 0; i < 12; i++) begin
      @(posedge adc_clk);
      #(i * clk_period + 1.0);
      adc_rst_n = 1'b0;
      #(ADC_RESET_NS);
      adc_rst_n = 1'b1;
      #(1500.0);
      read_state(value);
      if (value[1:0] != 2'd1) begin
        fail($sformatf("state %h after ADC reset %0d cycles into a transfer", value, i));
      end
      expect_status(FLAG_GAP, 16'h0000);
    end
    for (int i = 0; i < 12; i++) begin
      @(posedge adc_clk);
      #(i * clk_period + 1.0);
      rst_n = 1'b0;
      #(CORE_RESET_NS);
      rst_n = 1'b1;
      #(1500.0);
      expect_reg(REG_STATE, 16'h0000);
      expect_reg(REG_STATUS, 16'h0000);
      set_mode(8'd1);
      wait_state(2'd1, 20000.0);
    end

    // all three together from a random point of traffic, at the shortest length
    start_feed(0);
    wait_decoding(1);
    for (int round = 0; round < 2; round++) begin
      #($urandom_range(30000) * 1.0);
      offset = $urandom_range(100);
      fork
        begin
          #($urandom_range(50) * 1.0);
          rst_n = 1'b0;
          #(CORE_RESET_NS);
          rst_n = 1'b1;
        end
        begin
          #($urandom_range(50) * 1.0);
          adc_rst_n = 1'b0;
          #(ADC_RESET_NS);
          adc_rst_n = 1'b1;
        end
        begin
          #($urandom_range(50) * 1.0);
          host_rst_n = 1'b0;
          #(HOST_RESET_NS);
          host_rst_n = 1'b1;
        end
        if (offset < 50) begin
          send_packet('{CMD_WRITE, REG_TIMING, 8'h00, 8'h21});
        end
      join
      disturb();
      #(2000.0);
      while (reply_q.size() != 0) begin
        void'(reply_q.pop_front());
      end
      expect_reg(REG_STATE, 16'h0000);
      clear_status();
      restart();
      wait_decoding(1);
    end
    check_gap_after_peak();
  endtask

  // ADC resets in acquisition at the start of pilot 0 and near its end,
  // where the pilot search takes transmitter 1's peak and confirms it four
  // grid points later. The samples of the gap are lost, so a peak kept over the gap
  // would place the stream late by their number. Each try starts from the
  // off state with the feed at sample 0, and the receiver must then lock on
  // a later pilot and decode two intervals exactly, with the gap flag alone.
  task automatic check_gap_after_peak();
    int          offsets [3] = '{0, 62, 70};
    int          good;
    int          reset_at;
    int          tracking_at;
    logic [15:0] value;
    real         ivl;
    ivl = interval_ns(seg_sps[0], seg_data[0], seg_pilot[0]);
    watchdog_ns = $realtime + $size(offsets) * 8.0 * ivl + 1.0e5;
    foreach (offsets[k]) begin

      // off, then acquisition with the feed from its first sample
      set_mode(8'd0);
      disturb();
      wait_state(2'd0, 20000.0);
      set_mode(8'd1);
      wait_state(2'd1, 20000.0);
      expect_status(16'h0000, FLAG_GAP);
      start_feed(0);

      // the reset falls between the I and Q captures of sample reset_at
      reset_at = seg_lead[0] + offsets[k];
      wait_feed(reset_at + 1);
      #(ADC_PERIOD / 4.0);
      adc_rst_n = 1'b0;
      #(ADC_RESET_NS);
      adc_rst_n = 1'b1;
      #(1000.0);
      read_state(value);
      if (value[1:0] != 2'd1) begin
        fail($sformatf("state %h after an ADC reset at sample %0d", value, reset_at));
      end

      // lock on a later pilot, then two exact intervals
      good = intervals_good;
      wait_state(2'd2, 2.5 * ivl);
      tracking_at = adc_index;
      wait_good(good + 2, 5.0 * ivl);
      expect_status(FLAG_GAP, 16'h0000);
      $display("ADC reset at sample %0d: tracking at sample %0d, two exact intervals at sample %0d",
               reset_at, tracking_at, adc_index);
    end
  endtask

  // port checks: buffer fit with the interval in use, off and on again, cut packets, request flood

  // waits for a reply for at most the given time and tells whether one came
  task automatic reply_within(input real timeout_ns, output bit arrived);
    real limit;
    limit = $realtime + timeout_ns;
    while (reply_q.size() == 0 && $realtime < limit) begin
      @(posedge clk);
    end
    arrived = (reply_q.size() != 0);
  endtask

  // A new pilot length must fit together with the interval that is held
  // when it arrives. At D = 922 and P = 34 a pilot of 66 symbols after it
  // needs 2,131 words, so 2/256/66 is refused although it fits alone.
  task automatic check_fit_with_interval();
    logic [15:0] value;
    bit          arrived;
    set_rate(2, 256, 66);
    reply_within(8000.0, arrived);
    if (!arrived) begin
      read_state(value);
      fail($sformatf("rate 2/256/66 accepted while an interval of D %0d, P %0d is held (state %h)",
                     seg_data[0], seg_pilot[0], value));
    end
    expect_error(ERR_RATE, CMD_RATE);
    expect_tracking(FLAG_REJECTED);
    expect_reg(REG_DATA_LEN, 16'(seg_data[0]));
    expect_reg(REG_PILOT_LEN, 16'(seg_pilot[0]));
  endtask

  // Off and on again with the ADC running. The words that the ADC side
  // writes after capture stops must not make the watchdog report a gap.
  task automatic check_off_restarts(input int rounds);
    logic [15:0] value;
    int          pause;
    for (int round = 0; round < rounds; round++) begin
      pause = $urandom_range(4200, 200);
      set_mode(8'd1);
      repeat (500) @(posedge clk);
      set_mode(8'd0);
      repeat (pause) @(posedge clk);
      set_mode(8'd1);
      repeat (600) @(posedge clk);
      read_reg(REG_STATUS, value);
      if (value != 16'h0000) begin
        fail($sformatf("status %h after %0d core cycles off with the ADC running", value, pause));
      end
      read_state(value);
      if (value != 16'h0001) begin
        fail($sformatf("state %h after mode 1", value));
      end
    end
  endtask

  // Mode 0 in the first gain fetch of a data pass, then mode 1 after 600
  // core cycles. The estimation unit must not carry the fetch into
  // acquisition, where the SRAM check in stcpm_core would see the gain RAM
  // enabled. We time the packet from the ADC side, because the pass follows
  // the samples, which come exactly 12 core cycles apart, while frames wait
  // for out_clk. With the short vectors the first fetch of a pass begins
  // 1,351 core cycles after the first rising clk that follows the rising
  // adc_clk at which adc_index reaches the first sample of an interval. A
  // mode packet takes effect 22 cycles after its checksum byte is captured
  // 3 ns after a rising clk. The three shots land one cycle before, in and
  // after that fetch.
  task automatic check_off_in_gain_fetch();
    int  last;
    int  interval;
    real ivl;
    real capture_ns;
    switch_stream("short");
    last = seg_count - 1;
    interval = seg_sps[last] * (seg_data[last] + seg_pilot[last]);
    ivl = interval_ns(seg_sps[last], seg_data[last], seg_pilot[last]);
    watchdog_ns = $realtime + 40.0 * ivl;
    restart_stream();
    wait_good(intervals_good + 1, 10.0 * ivl);
    for (int shot = 0; shot < 3; shot++) begin
      do begin
        @(posedge adc_clk);
      end while ((adc_index - seg_base[last] - seg_lead[last]) % interval != 0);
      @(posedge clk);
      capture_ns = $realtime + (1351 - 22 - 1 + shot) * clk_period + 3.0;
      set_mode_at(8'd0, capture_ns);
      disturb();
      while ($realtime < capture_ns + 600.0 * clk_period) begin
        @(posedge clk);
      end
      restart_stream();
      wait_good(intervals_good + 1, 10.0 * ivl);
    end
    expect_status(16'h0000, FLAG_GAP | FLAG_LOST);
  endtask

  // Takes another vector case from the off state: its settings are applied
  // at once, and the stream starts with acquisition.
  task automatic switch_stream(input string name);
    int last;
    load_case(name);
    last = seg_count - 1;
    set_mode(8'd0);
    wait_state(2'd0, 20000.0);
    while (reply_q.size() != 0) begin
      void'(reply_q.pop_front());
    end
    set_rate(seg_sps[last], seg_data[last], seg_pilot[last]);
    expect_no_reply(2000.0);
    clear_status();
    expected_blocks = seg_data[last] / 2;
  endtask

  task automatic restart_stream();
    int last;
    last = seg_count - 1;
    set_mode(8'd1);
    wait_state(2'd1, 20000.0);
    disturb();
    settling = 1'b1;
    start_feed(seg_base[last]);
    wait_state(2'd2, seg_lead[last] * ADC_PERIOD + 4.0 * interval_ns(seg_sps[last], seg_data[last], seg_pilot[last]));
  endtask

  // Sends the bytes with host_valid high throughout and asserts host_rst_n
  // with the byte of slot cut_slot, for four host cycles; host_valid falls
  // when the reset is released.
  task automatic cut_packet(input logic [7:0] bytes [$], input int cut_slot);
    for (int slot = 0; slot < cut_slot + 4; slot++) begin
      host_byte(bytes[slot]);
      if (slot == cut_slot) begin
        host_rst_n = 1'b0;
      end
    end
    host_slot();
    host_rst_n = 1'b1;
    host_valid = 1'b0;
    host_idle(4);
  endtask

  // Packets that run on past their command's length, cut by a host reset a
  // few slots after that length has been sent. How many bytes are still in
  // the host capture and FIFO at the reset depends on the clock phases, so
  // the cut moves over four slots; at one of them exactly the command's
  // length has crossed into the core. Every cut packet is answered with an
  // abort and never executed.
  task automatic check_cut_packets();
    logic [7:0] write_bytes [$];
    logic [7:0] read_bytes [$];
    logic [7:0] rate_bytes [$];
    logic [7:0] value;
    set_mode(8'd0);
    wait_state(2'd0, 20000.0);
    expect_status(16'h0000, FLAG_LOST | FLAG_GAP);
    value = 8'h1a;
    write_bytes = '{CMD_WRITE, REG_THRESHOLD, 8'h00, value, CMD_WRITE ^ REG_THRESHOLD ^ value,
                    8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06};
    write_bytes.push_back(checksum(write_bytes));
    read_bytes = '{CMD_READ, REG_SPS, CMD_READ ^ REG_SPS, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07};
    rate_bytes = '{CMD_RATE, 8'd2, 8'd1, 8'd0, 8'd34, CMD_RATE ^ 8'd2 ^ 8'd1 ^ 8'd34,
                   8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07};
    for (int cut = 5; cut < 9; cut++) begin
      cut_packet(write_bytes, cut);
      expect_cut(CMD_WRITE, 1'b0, 1'b0, REG_THRESHOLD, 16'h0000, REG_THRESHOLD, 16'h0040,
                 $sformatf("host reset in slot %0d of a write that runs on", cut));
      expect_reg(REG_THRESHOLD, 16'h0040);
      cut_packet(read_bytes, cut - 2);
      expect_cut(CMD_READ, 1'b0, 1'b0, REG_SPS, 16'h0000, REG_SPS, 16'd2,
                 $sformatf("host reset in slot %0d of a read that runs on", cut - 2));
      cut_packet(rate_bytes, cut + 1);
      expect_cut(CMD_RATE, 1'b0, 1'b0, REG_SPS, 16'h0000, REG_SPS, 16'd2,
                 $sformatf("host reset in slot %0d of a rate packet that runs on", cut + 1));
      expect_reg(REG_DATA_LEN, 16'(seg_data[seg_count - 1]));
    end
  endtask

  // Status requests back to back while fewer than 8 request bytes are
  // unanswered, for the given number of intervals. Replies stay in order and
  // overflow replies are allowed, but every interval must come out whole.
  task automatic check_request_flood(input string name, input int intervals);
    reply_t      reply;
    logic [15:0] value;
    logic [15:0] last_count;
    int          outstanding;
    int          replies;
    int          overflows;
    int          good;
    int          quiet;
    real         ivl;
    real         flood_end;

    // the short stream from acquisition
    switch_stream(name);
    ivl = interval_ns(seg_sps[seg_count - 1], seg_data[seg_count - 1], seg_pilot[seg_count - 1]);
    watchdog_ns = $realtime + (intervals + 16) * ivl + 1.0e5;
    restart_stream();
    wait_good(intervals_good + 1, 10.0 * ivl);

    // flood
    good = intervals_good;
    outstanding = 0;
    replies = 0;
    overflows = 0;
    quiet = 0;
    last_count = 16'h0000;
    flood_end = $realtime + intervals * ivl;
    while ($realtime < flood_end || (outstanding > 0 && quiet < 200)) begin
      while (reply_q.size() != 0) begin
        reply = reply_q.pop_front();
        outstanding = (outstanding > 0) ? outstanding - 1 : 0;
        quiet = 0;
        if (reply.is_error) begin
          if (reply.field != 8'(ERR_HOST_OVF) || reply.value[7:0] != CMD_READ) begin
            fail($sformatf("error %0d for command %h in a request flood", reply.field, reply.value[7:0]));
          end
          overflows++;
          continue;
        end
        if (reply.field != REG_INTERVALS || reply.value < last_count) begin
          fail($sformatf("flood reply for %h is %0d after %0d", reply.field, reply.value, last_count));
        end
        last_count = reply.value;
        replies++;
      end
      if ($realtime < flood_end && 3 * outstanding < 8) begin
        send_packet('{CMD_READ, REG_INTERVALS});
        outstanding++;
      end else begin
        host_idle(1);
        quiet++;
      end
    end
    $display("request flood: %0d replies, %0d overflow replies, %0d intervals decoded meanwhile",
             replies, overflows, intervals_good - good);

    // every interval of the flood comes out, in order and whole
    wait_good(good + intervals, 3.0 * ivl);
    read_state(value);
    if (value != 16'h0002) begin
      fail($sformatf("state %h after a request flood", value));
    end
    expect_status(16'h0000, FLAG_HOST_OVF);
  endtask

  // pilot search and pilot loss

  // Back to the off state for a second case in the same run. The
  // checker forgets the interval in progress and the counts go on. A
  // restart from the off state can set the sample gap flag, so the callers
  // clear it once acquisition runs.
  task automatic next_case(input string name, output int segment);
    set_mode(8'd0);
    wait_state(2'd0, 20000.0);
    disturb();
    #(2000.0);
    while (reply_q.size() != 0) begin
      void'(reply_q.pop_front());
    end
    expect_status(16'h0000, FLAG_LOST | FLAG_GAP);
    segment = seg_count;
    load_case(name);
    if (!fits(seg_sps[segment], seg_data[segment], seg_pilot[segment])) begin
      fail($sformatf("%s vectors do not fit the sample buffer", name));
    end
    set_rate(seg_sps[segment], seg_data[segment], seg_pilot[segment]);
    expect_no_reply(2000.0);
    expect_reg(REG_SPS, 16'(seg_sps[segment]));
    expect_reg(REG_DATA_LEN, 16'(seg_data[segment]));
    expect_reg(REG_PILOT_LEN, 16'(seg_pilot[segment]));
    expected_blocks = seg_data[segment] / 2;
    collect = 1'b0;
    settling = 1'b0;
  endtask

  // A rate packet with odd SPS is refused even where it fits the buffer.
  task automatic check_rate_parity();
    reply_t reply;
    real    limit;
    watchdog_ns = $realtime + 2.0e5;
    set_mode(8'd0);
    wait_state(2'd0, 20000.0);
    for (int sps = 3; sps <= 15; sps += 2) begin
      int data_len;
      data_len = (sps == 3) ? 128 : 64;
      if (!fits(sps, data_len, 34)) begin
        continue;
      end
      set_rate(sps, data_len, 34);
      limit = $realtime + 5000.0;
      while (reply_q.size() == 0 && $realtime < limit) begin
        @(posedge clk);
      end
      if (reply_q.size() == 0) begin
        fail($sformatf("rate packet with odd SPS %0d, D %0d, P 34 was accepted", sps, data_len));
      end
      reply = reply_q.pop_front();
      if (!reply.is_error || reply.field != 8'(ERR_RATE) || reply.value[7:0] != CMD_RATE) begin
        fail($sformatf("rate packet with SPS %0d answered with error %0d, field %h", sps, reply.is_error, reply.field));
      end
      expect_reg(REG_SPS, 16'd2);
    end
    expect_status(FLAG_REJECTED, 16'h0000);

    // every even SPS up to the buffer limit is taken
    for (int sps = 4; sps <= 14; sps += 2) begin
      set_rate(sps, 64, 34);
      expect_no_reply(2000.0);
      expect_reg(REG_SPS, 16'(sps));
    end
    set_rate(2, 256, 34);
    expect_no_reply(2000.0);
    expect_status(16'h0000, 16'h0000);
  endtask

  // An ADC in standby gives zero on both edges. That is not a pilot, however
  // small the threshold times the measured power becomes.
  task automatic check_zero_input();
    logic [15:0] value;
    real         ivl;
    set_mode(8'd0);
    wait_state(2'd0, 20000.0);
    set_rate(2, 64, 34);
    expect_no_reply(2000.0);
    ivl = interval_ns(2, 64, 34);
    watchdog_ns = $realtime + 6.0 * ivl + 1.0e5;
    adc_source = SRC_ZERO;
    set_mode(8'd1);
    wait_state(2'd1, 20000.0);
    for (int i = 0; i < 20; i++) begin
      #(0.25 * ivl);
      read_state(value);
      if (value != 16'h0001) begin
        fail($sformatf("state %h on a zero input", value));
      end
    end
    expect_status(16'h0000, 16'h0000);
    expect_reg(REG_INTERVALS, 16'h0000);
    adc_source = SRC_NOISE;
  endtask

  // Both transmitters are off around some pilots. Each missing pilot must
  // take the receiver back to acquisition with the lost flag within one
  // interval of the window's end, and the interval that leads up to it must
  // never be sent as complete. While the checker stays aligned it holds
  // every closed interval to the transmitted one.
  task automatic check_silent_pilots();
    logic [15:0] value;
    int          segment;
    int          span;
    bit          left;
    real         ivl;
    next_case("silent", segment);
    if (silent_count == 0) begin
      fail("silent vectors give no window");
    end
    span = seg_sps[segment] * (seg_data[segment] + seg_pilot[segment]);
    ivl = interval_ns(seg_sps[segment], seg_data[segment], seg_pilot[segment]);
    watchdog_ns = $realtime + (adc_count - seg_base[segment] + 200) * ADC_PERIOD + 3.0 * ivl;
    settling = 1'b1;
    set_mode(8'd1);
    wait_state(2'd1, 20000.0);
    expect_status(16'h0000, FLAG_GAP);
    start_feed(seg_base[segment]);
    wait_state(2'd2, seg_lead[segment] * ADC_PERIOD + 3.0 * ivl);
    expect_status(16'h0000, 16'h0000);

    for (int w = 0; w < silent_count; w++) begin
      wait_feed(silent_first[w]);
      left = 1'b0;
      while (!left && adc_index < silent_end[w] + span) begin
        read_state(value);
        left = (value[1:0] == 2'd1);
      end
      if (!left) begin
        read_reg(REG_STATUS, value);
        fail($sformatf("pilot %0d missing: still tracking one interval after it, status %h",
                       silent_pilot[w], value));
      end
      disturb();
      settling = 1'b1;
      expect_status(FLAG_LOST, 16'h0000);
      $display("pilot %0d missing: lost at sample %0d, window %0d to %0d",
               silent_pilot[w], adc_index - seg_base[segment], silent_first[w] - seg_base[segment],
               silent_end[w] - seg_base[segment]);
      wait_state(2'd2, 3.0 * ivl);
      expect_status(16'h0000, 16'h0000);
    end
  endtask

  // With P = 66 the pilot holds its table twice. A search started inside
  // the first copy must not take the second copy for the pilot start. We
  // send the mode packet 20 samples into pilot 1, and the chip must then
  // decode from pilot 1 or 2 on with no lost pilot.
  task automatic check_pilot_halves();
    int  segment;
    int  span;
    real ivl;
    next_case("pilot66", segment);
    span = seg_sps[segment] * (seg_data[segment] + seg_pilot[segment]);
    ivl = interval_ns(seg_sps[segment], seg_data[segment], seg_pilot[segment]);
    watchdog_ns = $realtime + (adc_count - seg_base[segment] + 200) * ADC_PERIOD + 3.0 * ivl;
    start_feed(seg_base[segment]);

    // the mode packet ends about one sample after it starts
    wait_feed(seg_base[segment] + seg_lead[segment] + span + 19);
    set_mode(8'd1);
    #(2000.0);
    expect_status(16'h0000, FLAG_GAP);
    wait_state(2'd2, 2.5 * ivl);
    wait_good(intervals_good + 2, 5.0 * ivl);
    expect_status(16'h0000, 16'h0000);
  endtask

  // sequence
  initial begin
    void'($value$plusargs("test=%s", test_name));
    verbose = $test$plusargs("verbose");
    $display("run %s, clk period %0.2f ns", test_name, clk_period);
    power_on_reset();
    read_capability();
    $display("FIGURE acs_units %0d", acs_units);
    check_reset_registers();
    case (test_name)
      "workload": run_workload();
      "idle": begin
        run_idle();
        check_rate_parity();
        check_zero_input();
      end
      "quarter":  run_quarter();
      "rates": begin
        run_rates();
        check_pilot_change();
      end
      "pilots":   check_pilot_change();
      "errors":   run_errors();
      "adcstop": begin
        run_adcstop();
        check_silent_pilots();
      end
      "resets":   run_resets();
      "freq":     run_freq();
      "long":     run_long();
      "noisy": begin
        run_match("noisy");
        check_pilot_halves();
      end
      "weak":     run_match("weak");
      "loop":     run_match("weak_loop");
      default:    fail({"unknown test ", test_name});
    endcase
    #(2000.0);
    if (reply_q.size() != 0) begin
      fail("replies left over at the end of the run");
    end
    $display("frames %0d, data frames %0d, replies %0d", frames_total, data_frames, replies_total);
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
