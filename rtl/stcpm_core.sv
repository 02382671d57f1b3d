// Detector core: clocks, resets and the six units
module stcpm_core
  import stcpm_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       adc_clk,
  input  logic       adc_rst_n,
  input  logic [7:0] adc_d,
  input  logic       host_clk,
  input  logic       host_rst_n,
  input  logic [7:0] host_d,
  input  logic       host_valid,
  output logic       out_clk,
  output logic [3:0] out_d,
  output logic       out_valid,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out
);

  localparam int N = ACS_UNITS;
  localparam int TB = TABLE_BITS;

  // test clock muxes
  logic adc_clk_m;
  logic host_clk_m;

  stcpm_clkmux u_adc_clkmux (
    .clk_func  (adc_clk),
    .clk_test  (clk),
    .test_mode (test_mode),
    .clk_out   (adc_clk_m)
  );

  stcpm_clkmux u_host_clkmux (
    .clk_func  (host_clk),
    .clk_test  (clk),
    .test_mode (test_mode),
    .clk_out   (host_clk_m)
  );

  // reset synchronizers
  logic core_rst_n;
  logic adc_side_rst_n;
  logic host_side_rst_n;
  logic adc_side_rst_in_n;
  logic host_side_rst_in_n;

  // a FIFO write side is cleared by its own reset or by the core reset
  assign adc_side_rst_in_n  = adc_rst_n & rst_n;
  assign host_side_rst_in_n = host_rst_n & rst_n;

  stcpm_rst_sync u_core_rst_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n)
  );

  stcpm_rst_sync u_adc_rst_sync (
    .clk        (adc_clk_m),
    .rst_n      (adc_side_rst_in_n),
    .test_mode  (test_mode),
    .rst_n_sync (adc_side_rst_n)
  );

  stcpm_rst_sync u_host_rst_sync (
    .clk        (host_clk_m),
    .rst_n      (host_side_rst_in_n),
    .test_mode  (test_mode),
    .rst_n_sync (host_side_rst_n)
  );

  // configuration and state from control
  logic [1:0]  rx_state;
  logic        rate_valid;
  logic [4:0]  rate_sps;
  logic [10:0] rate_data_len;
  logic [6:0]  rate_pilot_len;
  logic        rate_busy;
  logic [4:0]  cur_sps;
  logic [10:0] cur_data_len;
  logic [6:0]  cur_pilot_len;
  logic [7:0]  cfg_acq_threshold;
  logic [3:0]  cfg_kp_shift;
  logic [3:0]  cfg_ki_shift;
  logic [2:0]  cfg_drift_shift;

  // events for the status flags and the receiver state
  logic ev_sample_gap;
  logic ev_sbuf_overflow;
  logic ev_adc_fifo_overflow;
  logic ev_pilot_lost;
  logic ev_pilot_found;
  logic ev_interval_done;

  // live stream for acquisition
  logic        live_valid;
  logic [15:0] live_count;
  logic [7:0]  live_i;
  logic [7:0]  live_q;
  logic        acq_found;
  logic [15:0] acq_start1;
  logic [15:0] acq_start2;

  // interpolated samples
  logic        smp_valid;
  logic        smp_ready;
  logic        smp_ready_chest;
  logic        smp_ready_bmu;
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

  // timing error per pilot block
  logic        ted_valid;
  logic [15:0] ted_error1;
  logic [15:0] ted_error2;

  // gains for each code block
  logic        gain_req;
  logic [9:0]  gain_block;
  logic        gain_valid;
  logic [11:0] gain1_i;
  logic [11:0] gain1_q;
  logic [11:0] gain2_i;
  logic [11:0] gain2_q;

  // end of interval: joint end state from the rounded phase steps
  logic        end_valid;
  logic [5:0]  end_state;

  // branch tables to the ACS array
  logic              tab_ready;
  logic              tab_take;
  logic              tab_parity;
  logic              tab_first;
  logic              tab_last;
  logic [2:0]        tab_s1;
  logic [N*3-1:0]    tab_s2;
  logic [16*TB-1:0]  tab_l1;
  logic [N*16*TB-1:0] tab_l2;
  logic [N*16*TB-1:0] tab_x;

  // decisions to the survivor memory
  logic          dec_valid;
  logic [5:0]    dec_state;
  logic [N*4-1:0] dec_branch;
  logic          step_done;
  logic          step_first;
  logic          step_last;
  logic          step_parity;
  logic [5:0]    best_state;

  // decoded blocks to the framer
  logic       blk_valid;
  logic       blk_ready;
  logic [3:0] blk_nibble;
  logic       blk_sof;
  logic       blk_eof;
  logic [5:0] blk_count;
  logic [1:0] blk_flags;

  logic acs_busy;
  logic smu_busy;
  logic bmu_busy;

  // unit clock gates
  logic rx_on;
  logic rx_on_last;
  logic rx_enable;
  logic cap_enable;
  logic gclk_cap;
  logic gclk_chest;
  logic gclk_bmu;
  logic gclk_acs;
  logic gclk_smu;
  logic bmu_enable;
  logic acs_enable;
  logic smu_enable;

  assign rx_on = (rx_state != RX_OFF);

  // Capture and estimation get one more edge after the receiver is switched
  // off, which clears their pass, search and gain fetch state. Without it they
  // would stop with that state held and resume it in the next acquisition.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rx_on_last <= 1'b0;
    end else begin
      rx_on_last <= rx_on;
    end
  end

  assign rx_enable = rx_on | rx_on_last;
  // a rate packet in the off state still has to reach the settings in capture
  assign cap_enable = rx_enable | rate_valid | rate_busy;
  assign bmu_enable = pass_data_active | bmu_busy;
  assign acs_enable = pass_data_active | acs_busy;
  // the ACS array can hand over its last step after the data pass has ended
  assign smu_enable = pass_data_active | smu_busy | acs_busy;

  stcpm_clkgate u_cap_cg (
    .clk         (clk),
    .enable      (cap_enable),
    .test_enable (test_mode),
    .gclk        (gclk_cap)
  );

  stcpm_clkgate u_chest_cg (
    .clk         (clk),
    .enable      (rx_enable),
    .test_enable (test_mode),
    .gclk        (gclk_chest)
  );

  stcpm_clkgate u_bmu_cg (
    .clk         (clk),
    .enable      (bmu_enable),
    .test_enable (test_mode),
    .gclk        (gclk_bmu)
  );

  stcpm_clkgate u_acs_cg (
    .clk         (clk),
    .enable      (acs_enable),
    .test_enable (test_mode),
    .gclk        (gclk_acs)
  );

  stcpm_clkgate u_smu_cg (
    .clk         (clk),
    .enable      (smu_enable),
    .test_enable (test_mode),
    .gclk        (gclk_smu)
  );

  assign smp_ready = smp_pass ? smp_ready_bmu : smp_ready_chest;

  cap_top u_cap (
    .adc_clk              (adc_clk_m),
    .adc_rst_n            (adc_side_rst_n),
    .adc_rst_raw_n        (adc_rst_n),
    .adc_d                (adc_d),
    .core_clk             (clk),
    .clk                  (gclk_cap),
    .rst_n                (core_rst_n),
    .test_mode            (test_mode),
    .rx_state             (rx_state),
    .rate_valid           (rate_valid),
    .rate_sps             (rate_sps),
    .rate_data_len        (rate_data_len),
    .rate_pilot_len       (rate_pilot_len),
    .rate_busy            (rate_busy),
    .cur_sps              (cur_sps),
    .cur_data_len         (cur_data_len),
    .cur_pilot_len        (cur_pilot_len),
    .cfg_kp_shift         (cfg_kp_shift),
    .cfg_ki_shift         (cfg_ki_shift),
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

  chest_top u_chest (
    .clk               (gclk_chest),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .rx_state          (rx_state),
    .search_restart    (ev_sample_gap | ev_sbuf_overflow | ev_adc_fifo_overflow),
    .cfg_acq_threshold (cfg_acq_threshold),
    .cur_sps           (cur_sps),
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
    .smp_ready         (smp_ready_chest),
    .smp_tx            (smp_tx),
    .smp_pass          (smp_pass),
    .smp_first         (smp_first),
    .smp_last          (smp_last),
    .smp_i             (smp_i),
    .smp_q             (smp_q),
    .ivl_sps           (ivl_sps),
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

  bmu_top u_bmu (
    .clk           (gclk_bmu),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .busy          (bmu_busy),
    .rx_state      (rx_state),
    .smp_valid     (smp_valid),
    .smp_ready     (smp_ready_bmu),
    .smp_tx        (smp_tx),
    .smp_pass      (smp_pass),
    .smp_first     (smp_first),
    .smp_last      (smp_last),
    .smp_i         (smp_i),
    .smp_q         (smp_q),
    .ivl_data_len  (ivl_data_len),
    .ivl_pilot_len (ivl_pilot_len),
    .gain_req      (gain_req),
    .gain_block    (gain_block),
    .gain_valid    (gain_valid),
    .gain1_i       (gain1_i),
    .gain1_q       (gain1_q),
    .gain2_i       (gain2_i),
    .gain2_q       (gain2_q),
    .tab_ready     (tab_ready),
    .tab_take      (tab_take),
    .tab_parity    (tab_parity),
    .tab_first     (tab_first),
    .tab_last      (tab_last),
    .tab_s1        (tab_s1),
    .tab_s2        (tab_s2),
    .tab_l1        (tab_l1),
    .tab_l2        (tab_l2),
    .tab_x         (tab_x)
  );

  acs_top u_acs (
    .clk           (gclk_acs),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .busy          (acs_busy),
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

  smu_top u_smu (
    .clk          (gclk_smu),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .busy         (smu_busy),
    .dec_valid    (dec_valid),
    .dec_state    (dec_state),
    .dec_branch   (dec_branch),
    .step_done    (step_done),
    .step_first   (step_first),
    .step_last    (step_last),
    .step_parity  (step_parity),
    .best_state   (best_state),
    .end_valid    (end_valid),
    .end_state    (end_state),
    .blk_valid    (blk_valid),
    .blk_ready    (blk_ready),
    .blk_nibble   (blk_nibble),
    .blk_sof      (blk_sof),
    .blk_eof      (blk_eof),
    .blk_count    (blk_count),
    .blk_flags    (blk_flags),
    .ev_interval_done (ev_interval_done)
  );

  ctl_top u_ctl (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .test_mode            (test_mode),
    .host_clk             (host_clk_m),
    .host_rst_n           (host_side_rst_n),
    .host_rst_raw_n       (host_rst_n),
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

  // scan chains are stitched after placement; their outputs stand tied low here
  assign scan_out = 4'b0000;

`ifndef SYNTHESIS
  // Simulation check of the requirement that no SRAM is enabled in idle
  // (design plan, Memories): in the off or acquisition state, once the
  // correlator, the ACS array and the survivor memory have all stopped, no
  // SRAM chip enable is high at a core clock edge. A data pass under way when
  // the receiver leaves tracking finishes first. The bench runs it on the
  // RTL; synthesis leaves it out.
  logic sram_enabled;
  logic trellis_stopped;

  assign sram_enabled = u_cap.u_sbuf0.men
                      | u_cap.u_sbuf1.men
                      | u_chest.u_gain.men
                      | u_smu.u_ram0.men
                      | u_smu.u_ram1.men
                      | u_smu.u_ram2.men
                      | u_smu.u_ram3.men;
  assign trellis_stopped = ~(bmu_enable | acs_enable | smu_enable);

  always @(posedge clk) begin
    if (core_rst_n === 1'b1 && rx_state !== RX_TRACK && trellis_stopped === 1'b1 && sram_enabled !== 1'b0) begin
      $error("SRAM enabled in idle (rx_state %0d)", rx_state);
    end
  end
`endif

endmodule
