// Pilot estimator and gain interpolator
//
// After each pilot pass we turn the correlations into gains and slopes,
// remove the other pilot's leakage from them, normalize the timing errors,
// run the pilot-lost test, store the gains, and round the phase step from the
// previous pilot on its known-parity grid against the predicted drift. The
// rounded step gives the end state and is removed from the newer gain. All
// products go through the correlator's 12 x 8 reference multiplier, one at a
// time, with wider operands split into chunks whose products are shifted and
// summed in one accumulator, and one serial divider serves the timing errors
// and the interpolation step.
//
// The first pilot after acquisition has no predecessor: its gain is stored
// and becomes the start gain, and neither an end state nor an interval
// follows from it. The first data interval is the one that ends at the next
// pilot.
module chest_est
  import stcpm_pkg::*;
  import stcpm_tables_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               tracking,
  input  logic               pass_start,
  input  logic               pass_done,
  input  logic [4:0]         sps,
  input  logic [6:0]         pilot_len,
  input  logic [10:0]        data_len,
  input  logic [6:0]         threshold_half,
  input  logic [2:0]         drift_shift,
  input  logic signed [25:0] c1_re,
  input  logic signed [25:0] c1_im,
  input  logic signed [25:0] c2_re,
  input  logic signed [25:0] c2_im,
  input  logic signed [25:0] d1_re,
  input  logic signed [25:0] d1_im,
  input  logic signed [25:0] d2_re,
  input  logic signed [25:0] d2_im,
  input  logic [10:0]        power1,
  input  logic [10:0]        power2,
  output logic               busy,
  output logic               op_valid,
  output logic signed [11:0] op_a_re,
  output logic signed [11:0] op_a_im,
  output logic signed [7:0]  op_b_re,
  output logic signed [7:0]  op_b_im,
  input  logic               res_valid,
  input  logic signed [20:0] res_re,
  input  logic signed [20:0] res_im,
  output logic               ram_en,
  output logic               ram_we,
  output logic [7:0]         ram_addr,
  output logic [31:0]        ram_wdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]        ram_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic               ted_valid,
  output logic [15:0]        ted_error1,
  output logic [15:0]        ted_error2,
  output logic               end_valid,
  output logic [5:0]         end_state,
  output logic               pilot_lost,
  input  logic               gain_req,
  input  logic [9:0]         gain_block,
  output logic               gain_valid,
  output logic [11:0]        gain1_i,
  output logic [11:0]        gain1_q,
  output logic [11:0]        gain2_i,
  output logic [11:0]        gain2_q
);

  // arithmetic helpers, saturation by the sign bits
  function automatic logic signed [11:0] sat12(input logic signed [25:0] value);
    if (value[25:11] == {15{value[25]}}) begin
      sat12 = value[11:0];
    end else begin
      sat12 = {value[25], {11{!value[25]}}};
    end
  endfunction

  function automatic logic signed [11:0] scale(input logic signed [25:0] value, input logic long);
    if (long) begin
      scale = sat12(value >>> (GAIN_SHIFT + 1));
    end else begin
      scale = sat12(value >>> GAIN_SHIFT);
    end
  endfunction

  // value minus a leak product in 1/1024, saturated
  function automatic logic signed [11:0] unleak(input logic signed [11:0] value, input logic signed [20:0] product);
    unleak = sat12(26'(value) - 26'(product >>> 10));
  endfunction

  function automatic logic [12:0] magnitude(input logic signed [11:0] re, input logic signed [11:0] im);
    logic [12:0] a;
    logic [12:0] b;
    a = re[11] ? 13'(-13'(re)) : 13'(re);
    b = im[11] ? 13'(-13'(im)) : 13'(im);
    magnitude = (a > b) ? a + (b >> 1) : b + (a >> 1);
  endfunction

  // states
  typedef enum logic [4:0] {
    S_IDLE, S_GAIN, S_LEAK, S_LEAK_WAIT, S_SLOPE, S_SLOPE_WAIT, S_TED, S_TED_WAIT,
    S_RATIO, S_RATIO_WAIT, S_LOST, S_LOST_WAIT, S_WRITE, S_READ, S_LOAD, S_Q,
    S_Q_WAIT, S_R, S_R_WAIT, S_DEC, S_DEC_WAIT, S_M, S_M_WAIT, S_ROT,
    S_ROT_WAIT, S_NEXT, S_FINISH
  } state_t;

  state_t state;
  logic   tx;
  logic   has_prev;
  logic [6:0] block;
  logic [6:0] base_block;
  logic [1:0] q_valid;
  logic [1:0] lost;
  logic [5:0] steps;
  logic [3:0] issue;
  logic [3:0] capture;
  logic [4:0] best_step;
  logic signed [39:0] best_score;
  logic       parity;
  logic       long_pilot;
  logic [4:0]  pilot_sps;
  logic [6:0]  last_pilot_len;
  logic [10:0] last_data_len;
  logic [10:0] interval_len;
  logic [5:0]  pilot_half;

  // sequencer data clock
  logic gclk_work;

  stcpm_clkgate u_cg_work (
    .clk         (clk),
    .enable      (busy | pass_start | pass_done),
    .test_enable (test_mode),
    .gclk        (gclk_work)
  );

  // Settings, latched once per pass when it takes transmitter 1's first
  // sample, while the reader holds the descriptor of the pilot being read. The pilot's own SPS and
  // length set the error scale, the gain scale, the cross table and the lost
  // floor. The interval that ends at this pilot was sent with the previous
  // pilot's descriptor, kept from the previous pass: its P and D set the
  // interpolation, the interval length and the parity of the step, which both
  // transmitters share.
  always_ff @(posedge gclk_work or negedge rst_n) begin
    if (!rst_n) begin
      long_pilot <= 1'b0;
      pilot_sps <= 5'd2;
      last_pilot_len <= 7'd34;
      last_data_len <= 11'd256;
      parity <= 1'b0;
      interval_len <= 11'd0;
      pilot_half <= 6'd0;
    end else if (pass_start) begin
      long_pilot <= (pilot_len == 7'd66);
      pilot_sps <= sps;
      last_pilot_len <= pilot_len;
      last_data_len <= data_len;
      pilot_half <= last_pilot_len[6:1];
      parity <= ((last_pilot_len == 7'd66) ? START_PHASE_TX1_P66[0] : START_PHASE_TX1_P34[0]) ^ last_data_len[1];
      interval_len <= 11'(last_pilot_len) + last_data_len;
    end
  end

  // gains of this pilot
  logic signed [11:0] new1_re;
  logic signed [11:0] new1_im;
  logic signed [11:0] new2_re;
  logic signed [11:0] new2_im;
  logic signed [11:0] new_re;
  logic signed [11:0] new_im;
  logic signed [11:0] slope1_re;
  logic signed [11:0] slope1_im;
  logic signed [11:0] slope2_re;
  logic signed [11:0] slope2_im;
  logic [12:0]        gain_magnitude;
  logic [12:0]        previous1_magnitude;
  logic [12:0]        previous2_magnitude;
  logic [12:0]        previous_magnitude;
  logic signed [20:0] lost_level;
  logic               gain_floor;
  logic               gain_falls;
  logic               gain_rises;
  logic [10:0]        power;

  assign new_re = tx ? new2_re : new1_re;
  assign new_im = tx ? new2_im : new1_im;

  // Lost-pilot test. The floor thr/8 x power/64 is brought to the gain scale:
  // times 64 for the dropped bits of the power sum and divided by 2^shift
  // like the gain. Noise alone gives a gain near thr/2 x power, so we also
  // compare |g| with the same transmitter's |g| at the last pilot, and a rise
  // by four finds a noise-only first pilot at the pilot after it.
  assign lost_level = long_pilot ? (res_re >>> (GAIN_SHIFT - 3)) : (res_re >>> (GAIN_SHIFT - 4));
  assign power = tx ? power2 : power1;
  assign previous_magnitude = tx ? previous2_magnitude : previous1_magnitude;
  assign gain_floor = (21'(gain_magnitude) <= lost_level);
  assign gain_falls = ({gain_magnitude, 2'b00} <= 15'(previous_magnitude));
  assign gain_rises = ({previous_magnitude, 2'b00} <= 15'(gain_magnitude));

  // working registers
  logic [1:0]         op_minor;
  logic [3:0]         op_major;
  logic signed [11:0] old_re;
  logic signed [11:0] old_im;
  logic signed [16:0] q_re;
  logic signed [16:0] q_im;
  logic signed [27:0] r_re;
  logic signed [27:0] r_im;
  logic signed [17:0] drift1_re;
  logic signed [17:0] drift1_im;
  logic signed [17:0] drift2_re;
  logic signed [17:0] drift2_im;
  logic signed [17:0] drift_re;
  logic signed [17:0] drift_im;
  logic signed [11:0] rot1_re;
  logic signed [11:0] rot1_im;
  logic signed [11:0] rot2_re;
  logic signed [11:0] rot2_im;
  logic [4:0]         rot_index;
  logic signed [7:0]  rot_cos;
  logic signed [7:0]  rot_sin;
  logic signed [20:0] rotated_re;
  logic signed [20:0] rotated_im;

  assign drift_re = tx ? drift2_re : drift1_re;
  assign drift_im = tx ? drift2_im : drift1_im;
  assign rot_index = (state == S_DEC) ? {op_major, parity} : best_step;
  assign rot_cos = COS16[rot_index];
  assign rot_sin = SIN16[rot_index];
  assign rotated_re = res_re >>> 7;
  assign rotated_im = res_im >>> 7;

  // Chunked products: op_minor and op_major count the issues of a product,
  // cap_minor and cap_major the results. q and m split into 11-bit chunks,
  // r into 11-bit chunks and the drift into 7-bit chunks. An r that fits the
  // 12-bit operand takes one product per candidate instead of three, which
  // saves 64 cycles in the usual case.
  logic        r_short;
  logic [1:0]  cap_minor;
  logic [3:0]  cap_major;
  logic [1:0]  minor_last;
  logic [3:0]  major_last;
  logic        op_last;
  logic        cap_last;
  logic        chunk_state;
  logic        chunk_wait;
  logic        acc_done;
  logic        compare_next;
  logic        compare_due;
  logic [3:0]  compare_major_next;
  logic [3:0]  compare_major;

  assign chunk_state = (state == S_Q) | (state == S_R) | (state == S_DEC) | (state == S_M);
  assign chunk_wait = (state == S_Q_WAIT) | (state == S_R_WAIT) | (state == S_DEC_WAIT) | (state == S_M_WAIT);

  always_comb begin
    case (state)
      S_R, S_R_WAIT: begin
        minor_last = 2'd2;
        major_last = 4'd1;
      end
      S_DEC, S_DEC_WAIT: begin
        minor_last = r_short ? 2'd0 : 2'd2;
        major_last = 4'd15;
      end
      default: begin
        minor_last = 2'd1;
        major_last = 4'd0;
      end
    endcase
  end

  assign op_last = (op_minor == minor_last) & (op_major == major_last);
  assign cap_last = (cap_minor == minor_last) & (cap_major == major_last);

  // operand chunks
  logic signed [11:0] q_chunk_re;
  logic signed [11:0] q_chunk_im;
  logic signed [11:0] r_chunk_re;
  logic signed [11:0] r_chunk_im;
  logic signed [7:0]  drift_chunk_re;
  logic signed [7:0]  drift_chunk_im;

  always_comb begin
    q_chunk_re = op_major[0] ? 12'(q_re >>> 11) : {1'b0, q_re[10:0]};
    q_chunk_im = op_major[0] ? 12'(q_im >>> 11) : {1'b0, q_im[10:0]};
    if (state == S_M) begin
      q_chunk_re = op_minor[0] ? 12'(q_re >>> 11) : {1'b0, q_re[10:0]};
      q_chunk_im = op_minor[0] ? 12'(q_im >>> 11) : {1'b0, q_im[10:0]};
    end
    case (op_minor)
      2'd0: begin
        r_chunk_re = r_short ? r_re[11:0] : {1'b0, r_re[10:0]};
        r_chunk_im = r_short ? r_im[11:0] : {1'b0, r_im[10:0]};
        drift_chunk_re = {1'b0, drift_re[6:0]};
        drift_chunk_im = {1'b0, drift_im[6:0]};
      end
      2'd1: begin
        r_chunk_re = {1'b0, r_re[21:11]};
        r_chunk_im = {1'b0, r_im[21:11]};
        drift_chunk_re = {1'b0, drift_re[13:7]};
        drift_chunk_im = {1'b0, drift_im[13:7]};
      end
      default: begin
        r_chunk_re = 12'(r_re >>> 22);
        r_chunk_im = 12'(r_im >>> 22);
        drift_chunk_re = 8'(drift_re >>> 14);
        drift_chunk_im = 8'(drift_im >>> 14);
      end
    endcase
  end

  // result shift of the chunk in hand and the start of a new sum
  logic [4:0] acc_shift;
  logic       acc_clear;

  always_comb begin
    case (state)
      S_Q, S_Q_WAIT: acc_shift = cap_minor[0] ? 5'd0 : 5'd4;
      S_R, S_R_WAIT: acc_shift = (cap_major[0] ? 5'd11 : 5'd0) + ((cap_minor == 2'd0) ? 5'd0 : ((cap_minor == 2'd1) ? 5'd7 : 5'd14));
      default:       acc_shift = (cap_minor == 2'd0) ? 5'd0 : ((cap_minor == 2'd1) ? 5'd11 : 5'd22);
    endcase
  end

  assign acc_clear = (cap_minor == 2'd0) & ((state == S_DEC) | (state == S_DEC_WAIT) | (cap_major == 4'd0));

  // The shifted result is registered before the 40-bit sum, because shift
  // select, shift and sum do not fit one cycle. The sum is complete two
  // cycles after the last result.
  logic signed [39:0] addend_re;
  logic signed [39:0] addend_im;
  logic               addend_clear;
  logic               addend_valid;
  logic               addend_last;
  logic signed [39:0] acc_re;
  logic signed [39:0] acc_im;
  logic               gclk_addend;
  logic               gclk_acc;

  stcpm_clkgate u_cg_chunk (
    .clk         (clk),
    .enable      ((chunk_state | chunk_wait) & res_valid),
    .test_enable (test_mode),
    .gclk        (gclk_addend)
  );

  always_ff @(posedge gclk_addend) begin
    addend_re <= 40'(res_re) <<< acc_shift;
    addend_im <= 40'(res_im) <<< acc_shift;
    addend_clear <= acc_clear;
  end

  stcpm_clkgate u_cg_acc (
    .clk         (clk),
    .enable      (addend_valid),
    .test_enable (test_mode),
    .gclk        (gclk_acc)
  );

  always_ff @(posedge gclk_acc) begin
    acc_re <= (addend_clear ? 40'sd0 : acc_re) + addend_re;
    acc_im <= (addend_clear ? 40'sd0 : acc_im) + addend_im;
  end

  // bits 27:11 of a 28-bit value all equal, so it fits 12 bits
  function automatic logic fits12(input logic [16:0] top);
    fits12 = (top == 17'h00000) | (top == 17'h1ffff);
  endfunction

  function automatic state_t chunk_next(input state_t current);
    case (current)
      S_Q:     chunk_next = S_Q_WAIT;
      S_R:     chunk_next = S_R_WAIT;
      S_DEC:   chunk_next = S_DEC_WAIT;
      default: chunk_next = S_M_WAIT;
    endcase
  endfunction

  // leakage constants rho, sigma1, sigma2 of the pilot length
  function automatic logic signed [7:0] cross_re(input logic [1:0] index);
    cross_re = long_pilot ? PILOT_CROSS_I[1][index] : PILOT_CROSS_I[0][index];
  endfunction

  function automatic logic signed [7:0] cross_im(input logic [1:0] index);
    cross_im = long_pilot ? PILOT_CROSS_Q[1][index] : PILOT_CROSS_Q[0][index];
  endfunction

  // operands of the timing-error products, transmitter issue[2]
  logic signed [11:0] ted_a_re;
  logic signed [11:0] ted_a_im;
  logic signed [11:0] ted_gain_re;
  logic signed [11:0] ted_gain_im;

  assign ted_gain_re = issue[2] ? new2_re : new1_re;
  assign ted_gain_im = issue[2] ? new2_im : new1_im;
  assign ted_a_re = issue[1] ? ted_gain_re : (issue[2] ? slope2_re : slope1_re);
  assign ted_a_im = issue[1] ? ted_gain_im : (issue[2] ? slope2_im : slope1_im);

  // operation issue
  always_comb begin
    op_valid = 1'b0;
    op_a_re = 12'sd0;
    op_a_im = 12'sd0;
    op_b_re = 8'sd0;
    op_b_im = 8'sd0;
    case (state)
      S_LEAK: begin
        op_valid = 1'b1;
        op_a_re = issue[0] ? new1_re : new2_re;
        op_a_im = issue[0] ? new1_im : new2_im;
        op_b_re = cross_re(2'd0);
        op_b_im = issue[0] ? cross_im(2'd0) : -cross_im(2'd0);
      end
      S_SLOPE: begin
        op_valid = 1'b1;
        op_a_re = issue[0] ? new1_re : new2_re;
        op_a_im = issue[0] ? new1_im : new2_im;
        op_b_re = issue[0] ? cross_re(2'd2) : cross_re(2'd1);
        op_b_im = issue[0] ? -cross_im(2'd2) : -cross_im(2'd1);
      end
      // products of the slope and of the gain with the high and low gain parts
      S_TED: begin
        op_valid = 1'b1;
        op_a_re = ted_a_re;
        op_a_im = ted_a_im;
        op_b_re = issue[0] ? {4'd0, ted_gain_re[3:0]} : ted_gain_re[11:4];
        op_b_im = issue[0] ? {4'd0, ted_gain_im[3:0]} : ted_gain_im[11:4];
      end
      S_LOST: begin
        op_valid = 1'b1;
        op_a_re = {1'b0, power};
        op_b_re = {1'b0, threshold_half};
      end
      S_Q: begin
        op_valid = 1'b1;
        op_a_re = new_re;
        op_a_im = new_im;
        op_b_re = op_minor[0] ? {4'd0, old_re[3:0]} : old_re[11:4];
        op_b_im = op_minor[0] ? {4'd0, old_im[3:0]} : old_im[11:4];
      end
      S_R: begin
        op_valid = 1'b1;
        op_a_re = q_chunk_re;
        op_a_im = q_chunk_im;
        op_b_re = drift_chunk_re;
        op_b_im = drift_chunk_im;
      end
      S_DEC: begin
        op_valid = 1'b1;
        op_a_re = r_chunk_re;
        op_a_im = r_chunk_im;
        op_b_re = rot_cos;
        op_b_im = rot_sin;
      end
      S_M: begin
        op_valid = 1'b1;
        op_a_re = q_chunk_re;
        op_a_im = q_chunk_im;
        op_b_re = rot_cos;
        op_b_im = rot_sin;
      end
      S_ROT: begin
        op_valid = 1'b1;
        op_a_re = new_re;
        op_a_im = new_im;
        op_b_re = rot_cos;
        op_b_im = rot_sin;
      end
      default: begin
      end
    endcase
  end

  // gain RAM, written and read by the estimator here and read by the interpolator below
  logic       est_ram_en;
  logic       est_ram_we;
  logic [7:0] est_ram_addr;
  logic       interp_ram_en;
  logic [7:0] interp_ram_addr;

  // no access in the cycle that leaves tracking
  assign est_ram_en = tracking & ((state == S_WRITE) | (state == S_READ));
  assign est_ram_we = (state == S_WRITE);
  assign est_ram_addr = (state == S_WRITE) ? {block, tx} : {7'(block - 7'd1), tx};
  assign ram_en = est_ram_en | interp_ram_en;
  assign ram_we = est_ram_we;
  assign ram_addr = est_ram_en ? est_ram_addr : interp_ram_addr;
  assign ram_wdata = {16'(new_re), 16'(new_im)};

  // timing-error sums e = Re{slope conj(gain)} and p = |gain|^2, in the order of the issues
  logic signed [25:0] ted_sum [4];
  logic [2:0]         ted_index;
  logic signed [25:0] ted_addend;
  logic               gclk_ted;

  assign ted_index = capture[2:0] ^ 3'b100;
  assign ted_addend = ted_index[0] ? ted_sum[ted_index[2:1]] : 26'sd0;

  stcpm_clkgate u_cg_ted (
    .clk         (clk),
    .enable      ((state == S_TED || state == S_TED_WAIT) && res_valid),
    .test_enable (test_mode),
    .gclk        (gclk_ted)
  );

  always_ff @(posedge gclk_ted) begin
    ted_sum[ted_index[2:1]] <= ted_addend + (ted_index[0] ? 26'(res_re) : (26'(res_re) <<< 4));
  end

  // Divider: n = 1024 e / p truncated and clamped to 127 in S_RATIO, and
  // R = 2^20 / (D + P) from S_LOST of transmitter 1 on, while the phase
  // steps are found, so that the division does not lengthen the estimation.
  logic               div_start;
  logic               div_busy;
  logic               div_overflow;
  logic [13:0]        quotient;
  logic signed [25:0] ratio_error;
  logic [23:0]        ratio_power;
  logic [24:0]        error_magnitude;
  logic [27:0]        div_remainder;
  logic [23:0]        div_divisor;
  logic [6:0]         ratio;
  logic signed [7:0]  normalized;
  logic               scale_start;
  logic signed [7:0]  normalized_held;
  logic signed [12:0] ted_product;
  logic signed [12:0] ted_step1;
  logic signed [12:0] ted_step2;

  assign ratio_error = issue[0] ? ted_sum[2] : ted_sum[0];
  assign ratio_power = issue[0] ? 24'(ted_sum[3]) : 24'(ted_sum[1]);
  assign error_magnitude = ratio_error[25] ? 25'(-ratio_error) : 25'(ratio_error);
  assign scale_start = (state == S_LOST) & !tx;
  assign div_start = (state == S_RATIO) | scale_start;
  assign div_remainder = scale_start ? 28'd64 : {error_magnitude, 3'd0};
  assign div_divisor = scale_start ? 24'(interval_len) : ratio_power;

  chest_div u_div (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .start           (div_start),
    .start_remainder (div_remainder),
    .divisor         (div_divisor),
    .bits            (scale_start ? 4'd14 : 4'd7),
    .busy            (div_busy),
    .overflow        (div_overflow),
    .quotient        (quotient)
  );

  // The error step is n SPS, and a zero power gives n = 0. Each n is held
  // when its division ends and multiplied by SPS in the cycle after.
  assign ratio = div_overflow ? 7'd127 : quotient[6:0];
  assign normalized = (ratio_power == 24'd0) ? 8'sd0 : (ratio_error[25] ? -$signed({1'b0, ratio}) : $signed({1'b0, ratio}));
  assign ted_product = 13'(normalized_held) * $signed({8'd0, pilot_sps});

  // The steps are held at the product's width and sign-extended at the
  // ports, so no flop is a copy of a sign bit.
  assign ted_error1 = 16'(ted_step1);
  assign ted_error2 = 16'(ted_step2);

  // Outside tracking the sequencer only clears its state, so its clock
  // stops once every cleared register holds its cleared value.
  logic sequencer_cleared;
  logic gclk_sequencer;

  assign sequencer_cleared = (state == S_IDLE) & !tx & !has_prev & (block == 7'd0) & (q_valid == 2'b00) &
                             !ted_valid & !end_valid & !pilot_lost;

  stcpm_clkgate u_cg_sequencer (
    .clk         (clk),
    .enable      (tracking | !sequencer_cleared),
    .test_enable (test_mode),
    .gclk        (gclk_sequencer)
  );

  // sequencer
  always_ff @(posedge gclk_sequencer or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_IDLE;
      tx <= 1'b0;
      has_prev <= 1'b0;
      block <= 7'd0;
      base_block <= 7'd0;
      q_valid <= 2'b00;
      lost <= 2'b00;
      issue <= 4'd0;
      capture <= 4'd0;
      ted_valid <= 1'b0;
      end_valid <= 1'b0;
      pilot_lost <= 1'b0;
    end else if (!tracking) begin
      state <= S_IDLE;
      tx <= 1'b0;
      has_prev <= 1'b0;
      block <= 7'd0;
      q_valid <= 2'b00;
      ted_valid <= 1'b0;
      end_valid <= 1'b0;
      pilot_lost <= 1'b0;
    end else begin
      ted_valid <= 1'b0;
      end_valid <= 1'b0;
      pilot_lost <= 1'b0;
      case (state)
        S_IDLE: begin
          if (pass_done) begin
            tx <= 1'b0;
            state <= S_GAIN;
          end
        end
        S_GAIN: begin
          state <= S_LEAK;
          issue <= 4'd0;
          capture <= 4'd0;
        end
        S_LEAK: begin
          issue <= issue + 4'd1;
          if (issue[0]) begin
            state <= S_LEAK_WAIT;
          end
        end
        S_LEAK_WAIT: begin
          if (res_valid && capture[0]) begin
            state <= S_SLOPE;
            issue <= 4'd0;
          end
        end
        S_SLOPE: begin
          issue <= issue + 4'd1;
          if (issue[0]) begin
            state <= S_SLOPE_WAIT;
          end
        end
        S_SLOPE_WAIT: begin
          if (res_valid && capture[0]) begin
            state <= S_TED;
            issue <= 4'd0;
          end
        end
        S_TED: begin
          issue <= issue + 4'd1;
          if (issue[2:0] == 3'd7) begin
            state <= S_TED_WAIT;
          end
        end
        S_TED_WAIT: begin
          if (res_valid && ted_index == 3'd7) begin
            state <= S_RATIO;
            issue <= 4'd0;
          end
        end
        S_RATIO: begin
          state <= S_RATIO_WAIT;
        end
        S_RATIO_WAIT: begin
          if (!div_busy) begin
            issue <= 4'd1;
            state <= issue[0] ? S_LOST : S_RATIO;
          end
        end
        S_LOST: begin
          state <= S_LOST_WAIT;
        end
        S_LOST_WAIT: begin
          if (res_valid) begin
            lost[tx] <= gain_floor | (has_prev & (gain_falls | gain_rises));
            state <= S_WRITE;
          end
        end
        S_WRITE: begin
          state <= has_prev ? S_READ : S_NEXT;
        end
        S_READ: begin
          state <= S_LOAD;
        end
        S_LOAD: begin
          state <= S_Q;
        end
        S_Q, S_R, S_DEC, S_M: begin
          if (op_last) begin
            state <= chunk_next(state);
          end
        end
        S_Q_WAIT: begin
          if (acc_done) begin
            state <= q_valid[tx] ? S_R : S_DEC;
          end
        end
        S_R_WAIT: begin
          if (acc_done) begin
            state <= S_DEC;
          end
        end
        S_DEC_WAIT: begin
          if (acc_done) begin
            state <= S_M;
          end
        end
        S_M_WAIT: begin
          if (acc_done) begin
            q_valid[tx] <= 1'b1;
            state <= S_ROT;
          end
        end
        S_ROT: begin
          state <= S_ROT_WAIT;
        end
        S_ROT_WAIT: begin
          if (res_valid) begin
            state <= S_NEXT;
          end
        end
        S_NEXT: begin
          if (!tx) begin
            tx <= 1'b1;
            state <= S_LOST;
          end else begin
            state <= S_FINISH;
          end
        end
        S_FINISH: begin
          if (!div_busy) begin
            ted_valid <= 1'b1;
            end_valid <= has_prev;
            pilot_lost <= |lost;
            base_block <= 7'(block - 7'd1);
            block <= block + 7'd1;
            has_prev <= 1'b1;
            state <= S_IDLE;
          end
        end
        default: begin
          state <= S_IDLE;
        end
      endcase

      // captures trail the issues by the multiplier latency
      if ((state == S_LEAK || state == S_LEAK_WAIT || state == S_SLOPE || state == S_SLOPE_WAIT ||
           state == S_TED || state == S_TED_WAIT) && res_valid) begin
        capture <= capture + 4'd1;
      end
    end
  end

  assign busy = (state != S_IDLE);

  // One leak subtraction serves both transmitters, gains and slopes. The
  // slopes are scaled with the gains, so every operand comes from a flop.
  logic               leak_gain;
  logic signed [11:0] leaky_re;
  logic signed [11:0] leaky_im;
  logic signed [11:0] unleaked_re;
  logic signed [11:0] unleaked_im;

  assign leak_gain = (state == S_LEAK) | (state == S_LEAK_WAIT);

  always_comb begin
    case ({leak_gain, capture[0]})
      2'b11:   {leaky_re, leaky_im} = {new2_re, new2_im};
      2'b10:   {leaky_re, leaky_im} = {new1_re, new1_im};
      2'b01:   {leaky_re, leaky_im} = {slope2_re, slope2_im};
      default: {leaky_re, leaky_im} = {slope1_re, slope1_im};
    endcase
  end

  assign unleaked_re = unleak(leaky_re, res_re);
  assign unleaked_im = unleak(leaky_im, res_im);

  // data registers of the sequencer
  always_ff @(posedge gclk_work or negedge rst_n) begin
    if (!rst_n) begin
      new1_re <= 12'sd0;
      new1_im <= 12'sd0;
      new2_re <= 12'sd0;
      new2_im <= 12'sd0;
      slope1_re <= 12'sd0;
      slope1_im <= 12'sd0;
      slope2_re <= 12'sd0;
      slope2_im <= 12'sd0;
      ted_step1 <= 13'sd0;
      ted_step2 <= 13'sd0;
      normalized_held <= 8'sd0;
      gain_magnitude <= 13'd0;
      previous1_magnitude <= 13'd0;
      previous2_magnitude <= 13'd0;
      steps <= 6'd0;
      end_state <= 6'd0;
      rot1_re <= 12'sd0;
      rot1_im <= 12'sd0;
      rot2_re <= 12'sd0;
      rot2_im <= 12'sd0;
    end else begin
      case (state)
        S_GAIN: begin
          new1_re <= scale(c1_re, long_pilot);
          new1_im <= scale(c1_im, long_pilot);
          new2_re <= scale(c2_re, long_pilot);
          new2_im <= scale(c2_im, long_pilot);
          slope1_re <= scale(d1_re, long_pilot);
          slope1_im <= scale(d1_im, long_pilot);
          slope2_re <= scale(d2_re, long_pilot);
          slope2_im <= scale(d2_im, long_pilot);
        end
        S_LEAK, S_LEAK_WAIT: begin
          if (res_valid && !capture[0]) begin
            new1_re <= unleaked_re;
            new1_im <= unleaked_im;
          end
          if (res_valid && capture[0]) begin
            new2_re <= unleaked_re;
            new2_im <= unleaked_im;
          end
        end
        S_SLOPE, S_SLOPE_WAIT: begin
          if (res_valid && !capture[0]) begin
            slope1_re <= unleaked_re;
            slope1_im <= unleaked_im;
          end
          if (res_valid && capture[0]) begin
            slope2_re <= unleaked_re;
            slope2_im <= unleaked_im;
          end
        end
        S_RATIO: begin
          if (issue[0]) begin
            ted_step1 <= ted_product;
          end
        end
        S_RATIO_WAIT: begin
          if (!div_busy) begin
            normalized_held <= normalized;
          end
        end
        S_LOST: begin
          if (!tx) begin
            ted_step2 <= ted_product;
          end
          gain_magnitude <= magnitude(new_re, new_im);
        end
        S_LOST_WAIT: begin
          if (res_valid && !tx) begin
            previous1_magnitude <= gain_magnitude;
          end
          if (res_valid && tx) begin
            previous2_magnitude <= gain_magnitude;
          end
        end
        S_ROT_WAIT: begin
          if (res_valid && !tx) begin
            rot1_re <= sat12(26'(rotated_re));
            rot1_im <= sat12(26'(rotated_im));
            steps[5:3] <= best_step[3:1];
          end
          if (res_valid && tx) begin
            rot2_re <= sat12(26'(rotated_re));
            rot2_im <= sat12(26'(rotated_im));
            steps[2:0] <= best_step[3:1];
          end
        end
        S_FINISH: begin
          if (has_prev && !div_busy) begin
            end_state <= steps;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Chunk counters. acc_done marks the cycle in which the sum is complete,
  // two after the last result, and a candidate score is compared two cycles
  // after its last chunk for the same reason.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_minor <= 2'd0;
      op_major <= 4'd0;
      cap_minor <= 2'd0;
      cap_major <= 4'd0;
      addend_valid <= 1'b0;
      addend_last <= 1'b0;
      acc_done <= 1'b0;
      compare_next <= 1'b0;
      compare_due <= 1'b0;
      compare_major_next <= 4'd0;
      compare_major <= 4'd0;
    end else begin
      addend_valid <= (chunk_state | chunk_wait) & res_valid;
      addend_last <= chunk_wait & res_valid & cap_last;
      acc_done <= addend_last;
      compare_next <= ((state == S_DEC) | (state == S_DEC_WAIT)) & res_valid & (cap_minor == minor_last);
      compare_due <= compare_next;
      compare_major_next <= cap_major;
      compare_major <= compare_major_next;
      if (chunk_state) begin
        op_minor <= (op_minor == minor_last) ? 2'd0 : op_minor + 2'd1;
        op_major <= (op_minor == minor_last) ? op_major + 4'd1 : op_major;
      end else begin
        op_minor <= 2'd0;
        op_major <= 4'd0;
      end
      if ((chunk_state | chunk_wait) & res_valid & !cap_last) begin
        cap_minor <= (cap_minor == minor_last) ? 2'd0 : cap_minor + 2'd1;
        cap_major <= (cap_minor == minor_last) ? cap_major + 4'd1 : cap_major;
      end else if (!chunk_state & !chunk_wait | res_valid & cap_last) begin
        cap_minor <= 2'd0;
        cap_major <= 4'd0;
      end
    end
  end

  // q, r and the step search; strictly greater wins, so the lowest step wins a tie
  always_ff @(posedge gclk_work) begin
    if (state == S_LOAD) begin
      old_re <= ram_rdata[27:16];
      old_im <= ram_rdata[11:0];
    end
    if ((state == S_Q_WAIT || state == S_R_WAIT) && acc_done) begin
      r_re <= 28'(acc_re >>> 8);
      r_im <= 28'(acc_im >>> 8);
      r_short <= fits12(acc_re[35:19]) & fits12(acc_im[35:19]);
    end
    if (state == S_Q_WAIT && acc_done) begin
      q_re <= 17'(acc_re >>> 8);
      q_im <= 17'(acc_im >>> 8);
    end
    if (compare_due) begin
      if (compare_major == 4'd0 || acc_re > best_score) begin
        best_score <= acc_re;
        best_step <= {compare_major, parity};
      end
    end
  end

  // Drift phasors: the rotated step m at first, then a first-order average.
  // The difference to the average is registered when m is complete, shifted
  // in S_ROT, and added to the transmitter's phasor when the rotation result
  // arrives, because subtraction, shift and sum do not fit one cycle.
  logic signed [17:0] measured_re;
  logic signed [17:0] measured_im;
  logic signed [17:0] drift_delta_re;
  logic signed [17:0] drift_delta_im;
  logic               drift_average;
  logic signed [17:0] drift_next_re;
  logic signed [17:0] drift_next_im;

  assign measured_re = 18'(acc_re >>> 7);
  assign measured_im = 18'(acc_im >>> 7);
  assign drift_next_re = drift_average ? drift_re + drift_delta_re : drift_delta_re;
  assign drift_next_im = drift_average ? drift_im + drift_delta_im : drift_delta_im;

  always_ff @(posedge gclk_work or negedge rst_n) begin
    if (!rst_n) begin
      drift_delta_re <= 18'sd0;
      drift_delta_im <= 18'sd0;
      drift_average <= 1'b0;
    end else if (state == S_M_WAIT && acc_done) begin
      drift_delta_re <= q_valid[tx] ? measured_re - drift_re : measured_re;
      drift_delta_im <= q_valid[tx] ? measured_im - drift_im : measured_im;
      drift_average <= q_valid[tx];
    end else if (state == S_ROT && drift_average) begin
      drift_delta_re <= drift_delta_re >>> drift_shift;
      drift_delta_im <= drift_delta_im >>> drift_shift;
    end
  end

  always_ff @(posedge gclk_work or negedge rst_n) begin
    if (!rst_n) begin
      drift1_re <= 18'sd0;
      drift1_im <= 18'sd0;
      drift2_re <= 18'sd0;
      drift2_im <= 18'sd0;
    end else if (state == S_ROT_WAIT && res_valid) begin
      if (!tx) begin
        drift1_re <= drift_next_re;
        drift1_im <= drift_next_im;
      end else begin
        drift2_re <= drift_next_re;
        drift2_im <= drift_next_im;
      end
    end
  end

  // interpolation step R = 2^20 / (D + P), taken when its division ends
  logic [13:0] interp_scale;
  logic        scale_pending;
  logic        gclk_scale;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_pending <= 1'b0;
    end else begin
      scale_pending <= scale_start | (scale_pending & div_busy);
    end
  end

  stcpm_clkgate u_cg_scale (
    .clk         (clk),
    .enable      (scale_pending & !div_busy),
    .test_enable (test_mode),
    .gclk        (gclk_scale)
  );

  always_ff @(posedge gclk_scale or negedge rst_n) begin
    if (!rst_n) begin
      interp_scale <= 14'd0;
    end else begin
      interp_scale <= quotient;
    end
  end

  // Block m takes g = g_k + (((g'_(k+1) - g_k) alpha) >>> 16) per part, with
  // alpha = ((P/2 + 2m) R) >>> 4. The product for alpha is summed from three
  // 4-bit digits of P/2 + 2m while the gains are read, each digit registered
  // a cycle before its product. Each part's 13 x 16 product is taken as two
  // 13 x 8 halves on one multiplier.
  typedef enum logic [2:0] {
    G_IDLE, G_READ1, G_READ2, G_LOAD2, G_ALPHA, G_LOW, G_HIGH, G_SUM
  } gain_state_t;

  gain_state_t gain_state;
  logic [9:0]  target;
  logic [1:0]  part;
  logic        gclk_interp;
  logic signed [11:0] base_gain [4];
  logic [15:0]        alpha;
  logic [10:0]        alpha_weight;
  logic [3:0]         alpha_digit;
  logic [17:0]        alpha_partial;
  logic [19:0]        alpha_sum;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [19:0]        alpha_total;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]         next_part;
  logic signed [11:0] next_rotated_part;
  logic signed [11:0] rotated_operand;
  logic signed [11:0] base_operand;
  logic signed [12:0] delta;
  logic [7:0]         alpha_byte;
  logic signed [20:0] half_product;
  logic signed [20:0] product_low;
  logic signed [20:0] product_high;
  logic signed [28:0] product;
  logic signed [11:0] interp_gain [4];

  // no read in the cycle that leaves tracking
  assign interp_ram_en = tracking & ((gain_state == G_READ1) | (gain_state == G_READ2));
  assign interp_ram_addr = {base_block, gain_state == G_READ2};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_state <= G_IDLE;
      target <= 10'd0;
      part <= 2'd0;
      gain_valid <= 1'b0;
    end else if (!tracking) begin
      gain_state <= G_IDLE;
      gain_valid <= 1'b0;
    end else begin
      gain_valid <= 1'b0;
      case (gain_state)
        G_IDLE: begin
          // the request is still high in the cycle of gain_valid and must not start a second fetch
          if (gain_req && !gain_valid && !busy && !pass_done && !scale_pending) begin
            target <= gain_block;
            gain_state <= G_READ1;
          end
        end
        G_READ1: begin
          gain_state <= G_READ2;
        end
        G_READ2: begin
          gain_state <= G_LOAD2;
        end
        G_LOAD2: begin
          gain_state <= G_ALPHA;
        end
        G_ALPHA: begin
          part <= 2'd0;
          gain_state <= G_LOW;
        end
        G_LOW: begin
          gain_state <= G_HIGH;
        end
        G_HIGH: begin
          gain_state <= G_SUM;
        end
        G_SUM: begin
          part <= part + 2'd1;
          if (part == 2'd3) begin
            gain_valid <= 1'b1;
            gain_state <= G_IDLE;
          end else begin
            gain_state <= G_LOW;
          end
        end
        default: begin
          gain_state <= G_IDLE;
        end
      endcase
    end
  end

  stcpm_clkgate u_cg_interp (
    .clk         (clk),
    .enable      (gain_state != G_IDLE),
    .test_enable (test_mode),
    .gclk        (gclk_interp)
  );

  // Parts in the order gain1 I, gain1 Q, gain2 I, gain2 Q. The difference of
  // a part is formed in the cycle before its product, in G_ALPHA for the
  // first part and in G_SUM of the part before for the others, from operands
  // selected in the cycle before that.
  assign next_part = (gain_state == G_LOAD2) ? 2'd0 : part + 2'd1;

  always_comb begin
    case (next_part)
      2'd0:    next_rotated_part = rot1_re;
      2'd1:    next_rotated_part = rot1_im;
      2'd2:    next_rotated_part = rot2_re;
      default: next_rotated_part = rot2_im;
    endcase
  end

  assign alpha_weight = 11'(pilot_half) + {target, 1'b0};
  assign alpha_partial = alpha_digit * interp_scale;
  assign alpha_total = alpha_sum + (20'(alpha_partial) << 8);
  assign half_product = delta * $signed({1'b0, alpha_byte});
  assign product = (29'(product_high) <<< 8) + 29'(product_low);

  always_ff @(posedge gclk_interp) begin
    case (gain_state)
      G_READ1: begin
        alpha_digit <= alpha_weight[3:0];
      end
      G_READ2: begin
        base_gain[0] <= ram_rdata[27:16];
        base_gain[1] <= ram_rdata[11:0];
        alpha_digit <= alpha_weight[7:4];
        alpha_sum <= 20'(alpha_partial);
      end
      G_LOAD2: begin
        base_gain[2] <= ram_rdata[27:16];
        base_gain[3] <= ram_rdata[11:0];
        alpha_digit <= {1'b0, alpha_weight[10:8]};
        alpha_sum <= alpha_sum + (20'(alpha_partial) << 4);
        rotated_operand <= next_rotated_part;
        base_operand <= base_gain[next_part];
      end
      G_ALPHA: begin
        alpha <= alpha_total[19:4];
        alpha_byte <= alpha_total[11:4];
        delta <= 13'(rotated_operand) - 13'(base_operand);
      end
      G_LOW: begin
        product_low <= half_product;
        alpha_byte <= alpha[15:8];
      end
      G_HIGH: begin
        product_high <= half_product;
        rotated_operand <= next_rotated_part;
        base_operand <= base_gain[next_part];
      end
      G_SUM: begin
        interp_gain[part] <= 12'(base_gain[part] + 12'(product >>> 16));
        alpha_byte <= alpha[7:0];
        delta <= 13'(rotated_operand) - 13'(base_operand);
      end
      default: begin
      end
    endcase
  end

  assign gain1_i = interp_gain[0];
  assign gain1_q = interp_gain[1];
  assign gain2_i = interp_gain[2];
  assign gain2_q = interp_gain[3];

endmodule
