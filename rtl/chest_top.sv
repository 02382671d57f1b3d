// Channel estimation: pilot search, pilot correlation, phase-step rounding and gain interpolation
module chest_top
  import stcpm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [1:0]  rx_state,
  input  logic        search_restart,
  input  logic [7:0]  cfg_acq_threshold,
  input  logic [4:0]  cur_sps,
  input  logic [6:0]  cur_pilot_len,
  input  logic [2:0]  cfg_drift_shift,
  input  logic        live_valid,
  input  logic [15:0] live_count,
  input  logic [7:0]  live_i,
  input  logic [7:0]  live_q,
  output logic        acq_found,
  output logic [15:0] acq_start1,
  output logic [15:0] acq_start2,
  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic        smp_tx,
  input  logic        smp_pass,
  input  logic        smp_first,
  input  logic        smp_last,
  input  logic [9:0]  smp_i,
  input  logic [9:0]  smp_q,
  input  logic [4:0]  ivl_sps,
  input  logic [10:0] ivl_data_len,
  input  logic [6:0]  ivl_pilot_len,
  output logic        ted_valid,
  output logic [15:0] ted_error1,
  output logic [15:0] ted_error2,
  input  logic        gain_req,
  input  logic [9:0]  gain_block,
  output logic        gain_valid,
  output logic [11:0] gain1_i,
  output logic [11:0] gain1_q,
  output logic [11:0] gain2_i,
  output logic [11:0] gain2_q,
  output logic        end_valid,
  output logic [5:0]  end_state,
  output logic        ev_pilot_found,
  output logic        ev_pilot_lost
);

  logic acquiring;
  logic tracking;

  assign acquiring = (rx_state == RX_ACQUIRE);
  assign tracking = (rx_state == RX_TRACK);

  // Pilot search. An event that sends the receiver to acquisition (a sample
  // gap from an ADC reset or the watchdog, or an overflow) also stops the
  // search for one cycle when it is already acquiring, which clears its peak,
  // countdown, confirmation and warm-up, so only samples read after the
  // event can place the stream.
  logic search_on;

  assign search_on = acquiring & !search_restart;

  chest_acq u_acq (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .enable     (search_on),
    .threshold  (cfg_acq_threshold),
    .cur_sps    (cur_sps),
    .pilot_len  (cur_pilot_len),
    .live_valid (live_valid),
    .live_count (live_count),
    .live_i     (live_i),
    .live_q     (live_q),
    .found      (acq_found),
    .start1     (acq_start1),
    .start2     (acq_start2)
  );

  assign ev_pilot_found = acq_found;

  // pilot correlation
  logic               busy;
  logic               take;
  logic               pass_start;
  logic               pass_done;
  logic signed [25:0] c1_re;
  logic signed [25:0] c1_im;
  logic signed [25:0] c2_re;
  logic signed [25:0] c2_im;
  logic signed [25:0] d1_re;
  logic signed [25:0] d1_im;
  logic signed [25:0] d2_re;
  logic signed [25:0] d2_im;
  logic [10:0]        power1;
  logic [10:0]        power2;
  logic               op_valid;
  logic signed [11:0] op_a_re;
  logic signed [11:0] op_a_im;
  logic signed [7:0]  op_b_re;
  logic signed [7:0]  op_b_im;
  logic               res_valid;
  logic signed [20:0] res_re;
  logic signed [20:0] res_im;

  // a sample every second cycle, and none while the estimator works
  logic corr_ready;

  assign smp_ready = !busy & corr_ready;
  assign take = tracking & smp_valid & !smp_pass & smp_ready;
  // The reader issues index 0 of a pass for transmitter 1 and then for
  // transmitter 2, so the pass starts at transmitter 1's first sample alone.
  assign pass_start = take & smp_first & !smp_tx;

  chest_corr u_corr (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .take      (take),
    .ready     (corr_ready),
    .smp_tx    (smp_tx),
    .smp_first (smp_first),
    .smp_last  (smp_last),
    .smp_i     (smp_i),
    .smp_q     (smp_q),
    .pass_done (pass_done),
    .c1_re     (c1_re),
    .c1_im     (c1_im),
    .c2_re     (c2_re),
    .c2_im     (c2_im),
    .d1_re     (d1_re),
    .d1_im     (d1_im),
    .d2_re     (d2_re),
    .d2_im     (d2_im),
    .power1    (power1),
    .power2    (power2),
    .op_valid  (op_valid),
    .op_a_re   (op_a_re),
    .op_a_im   (op_a_im),
    .op_b_re   (op_b_re),
    .op_b_im   (op_b_im),
    .res_valid (res_valid),
    .res_re    (res_re),
    .res_im    (res_im)
  );

  // estimation and interpolation
  logic        ram_en;
  logic        ram_we;
  logic [7:0]  ram_addr;
  logic [31:0] ram_wdata;
  logic [31:0] ram_rdata;

  chest_est u_est (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .tracking    (tracking),
    .pass_start  (pass_start),
    .pass_done   (pass_done),
    .sps         (ivl_sps),
    .pilot_len   (ivl_pilot_len),
    .data_len    (ivl_data_len),
    .threshold_half (cfg_acq_threshold[7:1]),
    .drift_shift (cfg_drift_shift),
    .c1_re       (c1_re),
    .c1_im       (c1_im),
    .c2_re       (c2_re),
    .c2_im       (c2_im),
    .d1_re       (d1_re),
    .d1_im       (d1_im),
    .d2_re       (d2_re),
    .d2_im       (d2_im),
    .power1      (power1),
    .power2      (power2),
    .busy        (busy),
    .op_valid    (op_valid),
    .op_a_re     (op_a_re),
    .op_a_im     (op_a_im),
    .op_b_re     (op_b_re),
    .op_b_im     (op_b_im),
    .res_valid   (res_valid),
    .res_re      (res_re),
    .res_im      (res_im),
    .ram_en      (ram_en),
    .ram_we      (ram_we),
    .ram_addr    (ram_addr),
    .ram_wdata   (ram_wdata),
    .ram_rdata   (ram_rdata),
    .ted_valid   (ted_valid),
    .ted_error1  (ted_error1),
    .ted_error2  (ted_error2),
    .end_valid   (end_valid),
    .end_state   (end_state),
    .pilot_lost  (ev_pilot_lost),
    .gain_req    (gain_req),
    .gain_block  (gain_block),
    .gain_valid  (gain_valid),
    .gain1_i     (gain1_i),
    .gain1_q     (gain1_q),
    .gain2_i     (gain2_i),
    .gain2_q     (gain2_q)
  );

  // pilot gains, address {block[6:0], transmitter}
  stcpm_sram #(.WORDS(256), .BITS(32)) u_gain (
    .clk   (clk),
    .en    (ram_en),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

endmodule
