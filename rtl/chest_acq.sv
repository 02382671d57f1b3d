// Pilot search on the live stream
//
// We keep every SPS/2-th live sample in a 64-sample line and correlate it
// with the signs of the 64 reference samples after the run-in, for both
// transmitters. The line sits in eight banks of eight, and each bank hands
// one tap a cycle to the sums, so one correlation takes eight cycles of eight
// taps per transmitter. A transmitter-1 peak strictly above the threshold is
// final once four later grid points stayed below it, and transmitter 2 takes
// its largest leak-corrected correlation within four grid points on either
// side of that peak. At P = 66 the table is sent twice, so a final peak is
// taken only if the correlation is above the threshold again 64 grid points
// later, and the search goes on otherwise.
module chest_acq
  import stcpm_tables_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        enable,
  input  logic [7:0]  threshold,
  input  logic [4:0]  cur_sps,
  input  logic [6:0]  pilot_len,
  input  logic        live_valid,
  input  logic [15:0] live_count,
  input  logic [7:0]  live_i,
  input  logic [7:0]  live_q,
  output logic        found,
  output logic [15:0] start1,
  output logic [15:0] start2
);

  localparam int TAPS = 64;
  localparam int BANKS = TAPS / 8;
  localparam int SIDE = 4;

  // quarter-turn index m of each reference sign pair, conj(sign) = (1 - j) j^m
  function automatic logic [1:0] turn(input logic negative_re, input logic negative_im);
    case ({negative_re, negative_im})
      2'b00:   turn = 2'd0;
      2'b01:   turn = 2'd1;
      2'b11:   turn = 2'd2;
      default: turn = 2'd3;
    endcase
  endfunction

  // j^m y
  function automatic logic signed [5:0] turn_re(input logic [1:0] m, input logic signed [5:0] y_re, input logic signed [5:0] y_im);
    case (m)
      2'd0:    turn_re = y_re;
      2'd1:    turn_re = -y_im;
      2'd2:    turn_re = -y_re;
      default: turn_re = y_im;
    endcase
  endfunction

  function automatic logic signed [5:0] turn_im(input logic [1:0] m, input logic signed [5:0] y_re, input logic signed [5:0] y_im);
    case (m)
      2'd0:    turn_im = y_im;
      2'd1:    turn_im = y_re;
      2'd2:    turn_im = -y_im;
      default: turn_im = -y_re;
    endcase
  endfunction

  // max + min / 2
  function automatic logic [12:0] magnitude(input logic signed [12:0] re, input logic signed [12:0] im);
    logic [12:0] a;
    logic [12:0] b;
    a = re[12] ? 13'(-re) : 13'(re);
    b = im[12] ? 13'(-im) : 13'(im);
    magnitude = (a > b) ? a + (b >> 1) : b + (a >> 1);
  endfunction

  // grid of SPS/2 live samples, at least one
  logic [3:0] half_sps;
  logic [3:0] grid;
  logic [3:0] skip;
  logic       on_grid;

  assign half_sps = 4'(cur_sps >> 1);
  assign grid = (half_sps == 4'd0) ? 4'd1 : half_sps;
  assign on_grid = (skip == 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skip <= 4'd0;
    end else if (!enable) begin
      skip <= 4'd0;
    end else if (live_valid) begin
      skip <= (skip == grid - 4'd1) ? 4'd0 : skip + 4'd1;
    end
  end

  // A grid sample waits here while the previous correlation finishes, because
  // the FIFO can hand over two samples closer than one correlation apart.
  logic        waiting;
  logic [11:0] held;
  logic [15:0] held_count;
  logic        hold_load;
  logic        gclk_hold;

  // sequence: 0 idle, 1..8 tap groups, 9 magnitudes, 10 decision
  logic [3:0]  phase;
  logic [3:0]  next_phase;
  logic        take;
  logic        rotate;
  logic [2:0]  next_group;

  assign hold_load = enable & live_valid & on_grid;
  assign take = waiting & (phase == 4'd0);
  assign rotate = (phase != 4'd0) & (phase <= 4'd8);
  assign next_group = 3'(next_phase - 4'd1);

  always_comb begin
    if (!enable || phase == 4'd10) begin
      next_phase = 4'd0;
    end else if (take) begin
      next_phase = 4'd1;
    end else if (phase != 4'd0) begin
      next_phase = phase + 4'd1;
    end else begin
      next_phase = 4'd0;
    end
  end

  stcpm_clkgate u_cg_hold (
    .clk         (clk),
    .enable      (hold_load),
    .test_enable (test_mode),
    .gclk        (gclk_hold)
  );

  always_ff @(posedge gclk_hold) begin
    held <= {6'(signed'(live_i) >>> 2), 6'(signed'(live_q) >>> 2)};
    held_count <= live_count;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      phase <= 4'd0;
    end else if (!enable) begin
      waiting <= 1'b0;
      phase <= 4'd0;
    end else begin
      waiting <= hold_load | (waiting & !take);
      phase <= next_phase;
    end
  end

  // Bank 0 (taps 0 to 7) rotates through the groups, as the whole line did
  // in release 1.0, and serves as its own tail. A search that stops in the
  // middle of a correlation leaves it turned as far as it got, and these
  // stale samples still reach the transmitter-2 history of the first
  // decisions after a restart, so the bank must keep that behavior.
  logic signed [5:0] bank0_re [8];
  logic signed [5:0] bank0_im [8];
  logic              gclk_group;

  stcpm_clkgate u_cg_group (
    .clk         (clk),
    .enable      (take | rotate),
    .test_enable (test_mode),
    .gclk        (gclk_group)
  );

  always_ff @(posedge gclk_group) begin
    if (rotate) begin
      bank0_re[0] <= bank0_re[7];
      bank0_im[0] <= bank0_im[7];
    end else begin
      bank0_re[0] <= held[11:6];
      bank0_im[0] <= held[5:0];
    end
    for (int k = 1; k < 8; k++) begin
      bank0_re[k] <= bank0_re[k-1];
      bank0_im[k] <= bank0_im[k-1];
    end
  end

  // Banks 1 to 7 shift once per grid sample. Tap 63 has no flop, because
  // its tail takes the sample from tap 62 at the take.
  logic signed [5:0] line_re [8:TAPS-2];
  logic signed [5:0] line_im [8:TAPS-2];
  logic              gclk_line;

  stcpm_clkgate u_cg_line (
    .clk         (clk),
    .enable      (take),
    .test_enable (test_mode),
    .gclk        (gclk_line)
  );

  always_ff @(posedge gclk_line) begin
    line_re[8] <= bank0_re[7];
    line_im[8] <= bank0_im[7];
    for (int k = 9; k < TAPS - 1; k++) begin
      line_re[k] <= line_re[k-1];
      line_im[k] <= line_im[k-1];
    end
  end

  // The tail of bank b holds tap 8b + 7 - group in the cycle of that group,
  // loaded a cycle ahead so that the sums start from flops. At the take the
  // line shifts in the same edge, so the tail takes tap 8b + 6 and tap 8b + 7
  // is never selected. The one-hot select is registered an edge ahead,
  // because a binary select into mux4 cells cost 0.9 mW in idle. The tails
  // loaded in group 7 are not used.
  logic [2:0]        select_next;
  logic [7:1]        tail_select;
  logic signed [5:0] tail_re [1:BANKS-1];
  logic signed [5:0] tail_im [1:BANKS-1];
  logic signed [5:0] next_tail_re [1:BANKS-1];
  logic signed [5:0] next_tail_im [1:BANKS-1];
  logic signed [5:0] tap_re [BANKS];
  logic signed [5:0] tap_im [BANKS];

  assign select_next = (next_phase >= 4'd1 && next_phase <= 4'd7) ? next_phase[2:0] : 3'd1;

  always_ff @(posedge gclk_group or negedge rst_n) begin
    if (!rst_n) begin
      tail_select <= 7'd1;
    end else begin
      for (int u = 1; u < 8; u++) begin
        tail_select[u] <= (select_next == 3'(u));
      end
    end
  end

  always_comb begin
    for (int b = 1; b < BANKS; b++) begin
      next_tail_re[b] = 6'sd0;
      next_tail_im[b] = 6'sd0;
      for (int u = 1; u < 8; u++) begin
        next_tail_re[b] = next_tail_re[b] | (tail_select[u] ? line_re[8 * b + 7 - u] : 6'sd0);
        next_tail_im[b] = next_tail_im[b] | (tail_select[u] ? line_im[8 * b + 7 - u] : 6'sd0);
      end
    end
  end

  always_ff @(posedge gclk_group) begin
    for (int b = 1; b < BANKS; b++) begin
      tail_re[b] <= next_tail_re[b];
      tail_im[b] <= next_tail_im[b];
    end
  end

  always_comb begin
    tap_re[0] = bank0_re[7];
    tap_im[0] = bank0_im[7];
    for (int b = 1; b < BANKS; b++) begin
      tap_re[b] = tail_re[b];
      tap_im[b] = tail_im[b];
    end
  end

  // The tail of bank b meets reference sample 56 - 8b + group. The signs
  // are looked up a cycle ahead too.
  logic [BANKS-1:0][1:0] turn1;
  logic [BANKS-1:0][1:0] turn2;

  function automatic logic turn_bit(input int transmitter, input int k, input int i);
    logic [1:0] m;
    m = (transmitter == 1) ? turn(REF1_I[k][7], REF1_Q[k][7]) : turn(REF2_I[k][7], REF2_Q[k][7]);
    return m[i];
  endfunction

  function automatic logic turn_fixed(input int transmitter, input int b, input int i);
    for (int g = 1; g < 8; g++) begin
      if (turn_bit(transmitter, 56 - 8 * b + g, i) != turn_bit(transmitter, 56 - 8 * b, i)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // A bit that is the same for all eight groups of a bank (turn1[0][1],
  // turn1[1][1] and turn2[0][1] with the current tables) is a constant, not a
  // flop. Synthesis drops a flop with a constant input even under keep, and
  // the netlist would then lack an RTL register.
  for (genvar b = 0; b < BANKS; b++) begin : g_turn
    for (genvar i = 0; i < 2; i++) begin : g_bit
      if (turn_fixed(1, b, i)) begin : g_fixed1
        assign turn1[b][i] = turn_bit(1, 56 - 8 * b, i);
      end else begin : g_flop1
        always_ff @(posedge gclk_group) begin
          turn1[b][i] <= turn_bit(1, 56 - 8 * b + int'(next_group), i);
        end
      end

      if (turn_fixed(2, b, i)) begin : g_fixed2
        assign turn2[b][i] = turn_bit(2, 56 - 8 * b, i);
      end else begin : g_flop2
        always_ff @(posedge gclk_group) begin
          turn2[b][i] <= turn_bit(2, 56 - 8 * b + int'(next_group), i);
        end
      end
    end
  end

  // correlation sums
  logic signed [12:0] sum1_re;
  logic signed [12:0] sum1_im;
  logic signed [12:0] sum2_re;
  logic signed [12:0] sum2_im;
  logic signed [12:0] next1_re;
  logic signed [12:0] next1_im;
  logic signed [12:0] next2_re;
  logic signed [12:0] next2_im;

  always_comb begin
    next1_re = sum1_re;
    next1_im = sum1_im;
    next2_re = sum2_re;
    next2_im = sum2_im;
    for (int b = 0; b < BANKS; b++) begin
      next1_re = next1_re + 13'(turn_re(turn1[b], tap_re[b], tap_im[b]));
      next1_im = next1_im + 13'(turn_im(turn1[b], tap_re[b], tap_im[b]));
      next2_re = next2_re + 13'(turn_re(turn2[b], tap_re[b], tap_im[b]));
      next2_im = next2_im + 13'(turn_im(turn2[b], tap_re[b], tap_im[b]));
    end
  end

  // The sums are cleared at the take, the cycle before group 0, so that no
  // phase decode sits in front of the adder tree.
  always_ff @(posedge gclk_group) begin
    if (take) begin
      sum1_re <= 13'sd0;
      sum1_im <= 13'sd0;
      sum2_re <= 13'sd0;
      sum2_im <= 13'sd0;
    end else if (rotate) begin
      sum1_re <= next1_re;
      sum1_im <= next1_im;
      sum2_re <= next2_re;
      sum2_im <= next2_im;
    end
  end

  // input power, about 32 times the mean magnitude of the grid samples
  logic [11:0] power;
  logic [11:0] sample_magnitude;
  logic [19:0] level;
  logic [15:0] newest;
  logic        gclk_sample;

  assign sample_magnitude = 12'(magnitude(13'(signed'(held[11:6])), 13'(signed'(held[5:0]))));

  stcpm_clkgate u_cg_sample (
    .clk         (clk),
    .enable      (take | rotate),
    .test_enable (test_mode),
    .gclk        (gclk_sample)
  );

  always_ff @(posedge gclk_line or negedge rst_n) begin
    if (!rst_n) begin
      power <= 12'd0;
      newest <= 16'd0;
    end else begin
      power <= power - (power >> 5) + sample_magnitude;
      newest <= held_count;
    end
  end

  // threshold times power, shift and add over the eight tap groups, taking
  // the threshold bits from a copy shifted once per group
  logic [7:0] threshold_bits;

  always_ff @(posedge gclk_sample) begin
    if (take) begin
      level <= 20'd0;
      threshold_bits <= threshold;
    end else begin
      level <= (level << 1) + (threshold_bits[7] ? 20'(power) : 20'd0);
      threshold_bits <= threshold_bits << 1;
    end
  end

  // Transmitter 1 leaks into the transmitter-2 correlation through the
  // nearly orthogonal pilots and pulls its peak by up to a grid step at
  // SPS = 8, so we remove kappa C1 first. kappa = 0.0561 - 0.0456j is the
  // transmitter-1 reference against the transmitter-2 signs, relative to its
  // own signs, taken as (57 - 47j) / 1024.
  logic [12:0]        magnitude1;
  logic [12:0]        magnitude1_now;
  logic [18:0]        scaled1;
  // |kappa C1| is at most 416, so the leak is held in 10 bits
  logic signed [9:0]  leak_re;
  logic signed [9:0]  leak_im;
  logic signed [12:0] held2_re;
  logic signed [12:0] held2_im;
  logic signed [19:0] times57_re;
  logic signed [19:0] times57_im;
  logic signed [19:0] times47_re;
  logic signed [19:0] times47_im;
  logic [15:0]        position;
  logic [15:0]        span;
  logic               gclk_result;

  // 63 grid steps back from the newest sample is 32 SPS - SPS/2 live samples
  assign span = {6'd0, grid, 6'd0} - {12'd0, grid};
  assign magnitude1_now = magnitude(sum1_re, sum1_im);
  assign times57_re = (20'(sum1_re) <<< 6) - (20'(sum1_re) <<< 3) + 20'(sum1_re);
  assign times57_im = (20'(sum1_im) <<< 6) - (20'(sum1_im) <<< 3) + 20'(sum1_im);
  assign times47_re = (20'(sum1_re) <<< 5) + (20'(sum1_re) <<< 4) - 20'(sum1_re);
  assign times47_im = (20'(sum1_im) <<< 5) + (20'(sum1_im) <<< 4) - 20'(sum1_im);

  stcpm_clkgate u_cg_result (
    .clk         (clk),
    .enable      (phase == 4'd9),
    .test_enable (test_mode),
    .gclk        (gclk_result)
  );

  always_ff @(posedge gclk_result) begin
    magnitude1 <= magnitude1_now;
    leak_re <= 10'((times57_re + times47_im) >>> 10);
    leak_im <= 10'((times57_im - times47_re) >>> 10);
    held2_re <= sum2_re;
    held2_im <= sum2_im;
    position <= newest - span;
  end

  // The magnitude is scaled in the decision phase, and the decision itself
  // is taken in the cycle after it, because magnitude, scaling and compare do
  // not fit one cycle. Its flags still reach the window update in time.
  logic gclk_scaled;

  stcpm_clkgate u_cg_scaled (
    .clk         (clk),
    .enable      (phase == 4'd10),
    .test_enable (test_mode),
    .gclk        (gclk_scaled)
  );

  always_ff @(posedge gclk_scaled) begin
    scaled1 <= ({6'd0, magnitude1} << 5) + ({6'd0, magnitude1} << 4) + 19'(magnitude1);
  end

  // Transmitter 2 after the leak takes the exact power |C2|^2 in its top 16
  // bits, because the coarser max + min / 2 moved its peak at the rounding
  // edge. Subtraction, the two squares on one multiplier and the sum take a
  // cycle each after the decision phase, and the window is updated in the
  // cycle after them.
  logic [3:0]         second_stage;
  logic               second_step;
  logic signed [12:0] square_operand;
  logic [24:0]        square;
  logic [24:0]        square_re;
  logic [24:0]        square_im;
  logic [15:0]        magnitude2;
  logic [15:0]        position2;
  logic [15:0]        position3;
  logic [15:0]        position4;
  logic [3:0]         gclk_second;

  assign second_step = second_stage[3];
  assign square = 25'(square_operand * square_operand);

  for (genvar k = 0; k < 4; k++) begin : g_second_cg
    stcpm_clkgate u_cg (
      .clk         (clk),
      .enable      ((k == 0) ? (phase == 4'd10) : second_stage[k-1]),
      .test_enable (test_mode),
      .gclk        (gclk_second[k])
    );
  end

  // the multiplier operand is registered, first the real and then the imaginary part
  logic gclk_operand;

  stcpm_clkgate u_cg_operand (
    .clk         (clk),
    .enable      ((phase == 4'd10) | second_stage[0]),
    .test_enable (test_mode),
    .gclk        (gclk_operand)
  );

  always_ff @(posedge gclk_operand) begin
    square_operand <= second_stage[0] ? held2_im - leak_im : held2_re - leak_re;
  end

  always_ff @(posedge gclk_second[0]) begin
    position2 <= position;
  end

  always_ff @(posedge gclk_second[1]) begin
    square_re <= square;
  end

  always_ff @(posedge gclk_second[2]) begin
    square_im <= square;
    position3 <= position2;
  end

  always_ff @(posedge gclk_second[3]) begin
    magnitude2 <= 16'((26'(square_re) + 26'(square_im)) >> 10);
    position4 <= position3;
  end

  // transmitter-2 history of the last SIDE grid points
  logic [15:0] history [SIDE];
  logic [15:0] history_position [SIDE];
  logic        gclk_history;

  stcpm_clkgate u_cg_history (
    .clk         (clk),
    .enable      (second_step),
    .test_enable (test_mode),
    .gclk        (gclk_history)
  );

  always_ff @(posedge gclk_history) begin
    history[0] <= magnitude2;
    history_position[0] <= position4;
    for (int k = 1; k < SIDE; k++) begin
      history[k] <= history[k-1];
      history_position[k] <= history_position[k-1];
    end
  end

  // largest of the history and the newest point, the newer one on a tie
  logic [15:0] pair_a;
  logic [15:0] pair_a_position;
  logic [15:0] pair_b;
  logic [15:0] pair_b_position;
  logic [15:0] pair_c;
  logic [15:0] pair_c_position;
  logic [15:0] recent_best;
  logic [15:0] recent_position;

  always_comb begin
    pair_a = (history[1] > history[0]) ? history[1] : history[0];
    pair_a_position = (history[1] > history[0]) ? history_position[1] : history_position[0];
    pair_b = (history[3] > history[2]) ? history[3] : history[2];
    pair_b_position = (history[3] > history[2]) ? history_position[3] : history_position[2];
    pair_c = (pair_b > pair_a) ? pair_b : pair_a;
    pair_c_position = (pair_b > pair_a) ? pair_b_position : pair_a_position;
  end

  // The history's best is registered in the cycle after each shift. Grid
  // points are a correlation apart, so it is current at the next one, and
  // only the last compare stays in the window update.
  logic        history_load;
  logic        gclk_history_best;
  logic [15:0] history_best;
  logic [15:0] history_best_position;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_load <= 1'b0;
    end else begin
      history_load <= second_step;
    end
  end

  stcpm_clkgate u_cg_history_best (
    .clk         (clk),
    .enable      (history_load),
    .test_enable (test_mode),
    .gclk        (gclk_history_best)
  );

  always_ff @(posedge gclk_history_best) begin
    history_best <= pair_c;
    history_best_position <= pair_c_position;
  end

  assign recent_best = (history_best > magnitude2) ? history_best : magnitude2;
  assign recent_position = (history_best > magnitude2) ? history_best_position : position4;

  // peak search, transmitter 1 in the cycle after the decision phase
  logic        above1;
  logic        better1;
  logic        close;
  logic        new_peak;
  logic        finish;
  logic        candidate;
  logic [2:0]  countdown;
  logic        done;
  logic        confirming;
  logic        decide;
  logic        decide_next;
  logic [12:0] best1;
  logic [15:0] best2;
  logic        gclk_first;
  logic        gclk_window;

  // A zero input gives a zero level, and it must not pass, so the compare is strict.
  assign above1 = ({1'b0, scaled1} > level);
  assign better1 = above1 & !confirming & (!candidate | (magnitude1 > best1));
  assign close = decide & !better1 & candidate & (countdown == 3'd1);

  // P = 66 sends the table twice
  logic long_pilot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      long_pilot <= 1'b0;
    end else begin
      long_pilot <= (pilot_len == 7'd66);
    end
  end

  // The power average and the sample line need 64 grid samples to settle
  // after the search starts, so decisions wait for them. At P = 66 the same
  // counter then times the wait from a final peak to its second copy. It is
  // loaded with 4 at the close, four points after the peak, so that it reads
  // 63 at the point one table after the peak.
  logic [5:0] point_count;
  logic       warm;
  logic       confirm_point;

  assign confirm_point = confirming & (point_count == 6'd63);
  assign decide_next = (phase == 4'd10) & warm & (!done | confirm_point);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      point_count <= 6'd0;
      warm <= 1'b0;
    end else if (!enable) begin
      point_count <= 6'd0;
      warm <= 1'b0;
    end else if (close) begin
      point_count <= 6'd4;
    end else if (phase == 4'd10 && (!warm || confirming)) begin
      point_count <= point_count + 6'd1;
      warm <= warm | (point_count == 6'd63);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate <= 1'b0;
      countdown <= 3'd0;
      done <= 1'b0;
      confirming <= 1'b0;
      found <= 1'b0;
      second_stage <= 4'd0;
      new_peak <= 1'b0;
      finish <= 1'b0;
      decide <= 1'b0;
    end else if (!enable) begin
      candidate <= 1'b0;
      countdown <= 3'd0;
      done <= 1'b0;
      confirming <= 1'b0;
      found <= 1'b0;
      second_stage <= 4'd0;
      new_peak <= 1'b0;
      finish <= 1'b0;
      decide <= 1'b0;
    end else begin
      decide <= decide_next;
      found <= (second_step & finish & !confirming) | (decide & confirming & above1);
      second_stage <= {second_stage[2:0], phase == 4'd10};
      // both flags wait for the window update three cycles after the decision
      if (decide) begin
        new_peak <= better1;
      end else if (second_step) begin
        new_peak <= 1'b0;
      end
      if (second_step) begin
        finish <= 1'b0;
      end
      if (decide) begin
        if (better1) begin
          candidate <= 1'b1;
          countdown <= 3'(SIDE);
        end else if (candidate) begin
          countdown <= countdown - 3'd1;
        end
      end
      if (close) begin
        candidate <= 1'b0;
        finish <= 1'b1;
        done <= 1'b1;
        confirming <= long_pilot;
      end

      // A peak without a second copy was the second copy itself, so the search goes on.
      if (decide && confirming) begin
        confirming <= 1'b0;
        done <= above1;
      end
    end
  end

  stcpm_clkgate u_cg_first (
    .clk         (clk),
    .enable      (decide & better1),
    .test_enable (test_mode),
    .gclk        (gclk_first)
  );

  always_ff @(posedge gclk_first or negedge rst_n) begin
    if (!rst_n) begin
      best1 <= 13'd0;
      start1 <= 16'd0;
    end else begin
      best1 <= magnitude1;
      start1 <= position;
    end
  end

  stcpm_clkgate u_cg_window (
    .clk         (clk),
    .enable      (second_step & (new_peak | candidate | finish)),
    .test_enable (test_mode),
    .gclk        (gclk_window)
  );

  always_ff @(posedge gclk_window or negedge rst_n) begin
    if (!rst_n) begin
      best2 <= 16'd0;
      start2 <= 16'd0;
    end else if (new_peak) begin
      best2 <= recent_best;
      start2 <= recent_position;
    end else if (magnitude2 > best2) begin
      best2 <= magnitude2;
      start2 <= position4;
    end
  end

endmodule
