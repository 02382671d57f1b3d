// Sample capture: ADC capture and FIFO, sample buffer writer and reader, interpolators and timing loops
module cap_top
  import stcpm_pkg::*;
(
  input  logic        adc_clk,
  input  logic        adc_rst_n,
  input  logic        adc_rst_raw_n,
  input  logic [7:0]  adc_d,
  input  logic        core_clk,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [1:0]  rx_state,
  input  logic        rate_valid,
  input  logic [4:0]  rate_sps,
  input  logic [10:0] rate_data_len,
  input  logic [6:0]  rate_pilot_len,
  output logic        rate_busy,
  output logic [4:0]  cur_sps,
  output logic [10:0] cur_data_len,
  output logic [6:0]  cur_pilot_len,
  input  logic [3:0]  cfg_kp_shift,
  input  logic [3:0]  cfg_ki_shift,
  output logic        live_valid,
  output logic [15:0] live_count,
  output logic [7:0]  live_i,
  output logic [7:0]  live_q,
  input  logic        acq_found,
  input  logic [15:0] acq_start1,
  input  logic [15:0] acq_start2,
  output logic        smp_valid,
  input  logic        smp_ready,
  output logic        smp_tx,
  output logic        smp_pass,
  output logic        smp_first,
  output logic        smp_last,
  output logic [9:0]  smp_i,
  output logic [9:0]  smp_q,
  output logic        pass_data_active,
  output logic [4:0]  ivl_sps,
  output logic [10:0] ivl_data_len,
  output logic [6:0]  ivl_pilot_len,
  input  logic        ted_valid,
  input  logic [15:0] ted_error1,
  input  logic [15:0] ted_error2,
  output logic        ev_sample_gap,
  output logic        ev_sbuf_overflow,
  output logic        ev_adc_fifo_overflow
);

  // ADC domain
  logic        adc_gclk;
  logic        pair_valid;
  logic [15:0] pair_data;
  logic        capture_on;

  cap_adc u_adc (
    .adc_clk     (adc_clk),
    .adc_rst_n   (adc_rst_n),
    .test_mode   (test_mode),
    .adc_d       (adc_d),
    .rx_state    (rx_state),
    .adc_gclk    (adc_gclk),
    .pair_valid  (pair_valid),
    .pair_data   (pair_data),
    .capture_on  (capture_on)
  );

  // FIFO into the core domain
  logic        read_now;
  logic [15:0] live_data;

  cap_fifo u_fifo (
    .adc_clk              (adc_clk),
    .adc_gclk             (adc_gclk),
    .adc_rst_n            (adc_rst_n),
    .adc_rst_raw_n        (adc_rst_raw_n),
    .test_mode            (test_mode),
    .pair_valid           (pair_valid),
    .pair_data            (pair_data),
    .capture_on           (capture_on),
    .core_clk             (core_clk),
    .clk                  (clk),
    .rst_n                (rst_n),
    .rx_state             (rx_state),
    .read_now             (read_now),
    .live_valid           (live_valid),
    .live_count           (live_count),
    .live_data            (live_data),
    .ev_sample_gap        (ev_sample_gap),
    .ev_adc_fifo_overflow (ev_adc_fifo_overflow)
  );

  assign live_i = live_data[15:8];
  assign live_q = live_data[7:0];

  // writer
  logic        track_stop;
  logic        track_start;
  logic [11:0] start_offset;
  logic [11:0] wr_count;
  logic [11:0] release_index;
  logic        desc_valid;
  logic [4:0]  desc_sps;
  logic [10:0] desc_data_len;
  logic [6:0]  desc_pilot_len;
  logic [11:0] desc_len;
  logic [10:0] desc_addr;
  logic        desc_pop;
  logic        wr_en;
  logic        wr_sel;
  logic [8:0]  wr_addr;
  logic [31:0] wr_data;
  logic        write_next;

  cap_writer u_writer (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .rx_state         (rx_state),
    .rate_valid       (rate_valid),
    .rate_sps         (rate_sps),
    .rate_data_len    (rate_data_len),
    .rate_pilot_len   (rate_pilot_len),
    .rate_busy        (rate_busy),
    .cur_sps          (cur_sps),
    .cur_data_len     (cur_data_len),
    .cur_pilot_len    (cur_pilot_len),
    .read_now         (read_now),
    .live_valid       (live_valid),
    .live_count       (live_count),
    .live_data        (live_data),
    .acq_found        (acq_found),
    .acq_start1       (acq_start1),
    .acq_start2       (acq_start2),
    .track_stop       (track_stop),
    .track_start      (track_start),
    .start_offset     (start_offset),
    .wr_count         (wr_count),
    .release_index    (release_index),
    .desc_valid       (desc_valid),
    .desc_sps         (desc_sps),
    .desc_data_len    (desc_data_len),
    .desc_pilot_len   (desc_pilot_len),
    .desc_len         (desc_len),
    .desc_addr        (desc_addr),
    .desc_pop         (desc_pop),
    .wr_en            (wr_en),
    .wr_sel           (wr_sel),
    .wr_addr          (wr_addr),
    .wr_data          (wr_data),
    .write_next       (write_next),
    .ev_sbuf_overflow (ev_sbuf_overflow)
  );

  // timing loops, transmitter 1 on the interval grid
  logic        phase_hold;
  logic        loop_init;
  logic [19:0] phase1;
  logic [19:0] phase2;

  assign loop_init = track_start | track_stop;

  cap_loop u_loop (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .init         (loop_init),
    .init_offset2 (start_offset),
    .ted_valid    (ted_valid),
    .ted_error1   (ted_error1),
    .ted_error2   (ted_error2),
    .kp_shift     (cfg_kp_shift),
    .ki_shift     (cfg_ki_shift),
    .hold         (phase_hold),
    .phase1       (phase1),
    .phase2       (phase2)
  );

  // reader
  logic        rd_en0;
  logic        rd_en1;
  logic [8:0]  rd_addr0;
  logic [8:0]  rd_addr1;
  logic [31:0] rd_data0;
  logic [31:0] rd_data1;

  cap_reader u_reader (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .track_stop       (track_stop),
    .desc_valid       (desc_valid),
    .desc_sps         (desc_sps),
    .desc_data_len    (desc_data_len),
    .desc_pilot_len   (desc_pilot_len),
    .desc_len         (desc_len),
    .desc_addr        (desc_addr),
    .desc_pop         (desc_pop),
    .wr_count         (wr_count),
    .write_now        (wr_en),
    .write_next       (write_next),
    .phase1           (phase1),
    .phase2           (phase2),
    .phase_hold       (phase_hold),
    .release_index    (release_index),
    .rd_en0           (rd_en0),
    .rd_addr0         (rd_addr0),
    .rd_en1           (rd_en1),
    .rd_addr1         (rd_addr1),
    .rd_data0         (rd_data0),
    .rd_data1         (rd_data1),
    .smp_valid        (smp_valid),
    .smp_ready        (smp_ready),
    .smp_tx           (smp_tx),
    .smp_pass         (smp_pass),
    .smp_first        (smp_first),
    .smp_last         (smp_last),
    .smp_i            (smp_i),
    .smp_q            (smp_q),
    .pass_data_active (pass_data_active),
    .ivl_sps          (ivl_sps),
    .ivl_data_len     (ivl_data_len),
    .ivl_pilot_len    (ivl_pilot_len)
  );

  // sample buffer, even words in sbuf0 and odd words in sbuf1
  logic       tracking;
  logic       sbuf0_en;
  logic       sbuf0_we;
  logic [8:0] sbuf0_addr;
  logic       sbuf1_en;
  logic       sbuf1_we;
  logic [8:0] sbuf1_addr;

  // no access in the cycle that leaves tracking
  assign tracking   = (rx_state == RX_TRACK);
  assign sbuf0_we   = wr_en & ~wr_sel;
  assign sbuf1_we   = wr_en & wr_sel;
  assign sbuf0_en   = tracking & (sbuf0_we | rd_en0);
  assign sbuf1_en   = tracking & (sbuf1_we | rd_en1);
  assign sbuf0_addr = sbuf0_we ? wr_addr : rd_addr0;
  assign sbuf1_addr = sbuf1_we ? wr_addr : rd_addr1;

  stcpm_sram #(.WORDS(512), .BITS(32)) u_sbuf0 (
    .clk   (clk),
    .en    (sbuf0_en),
    .we    (sbuf0_we),
    .addr  (sbuf0_addr),
    .wdata (wr_data),
    .rdata (rd_data0)
  );

  stcpm_sram #(.WORDS(512), .BITS(32)) u_sbuf1 (
    .clk   (clk),
    .en    (sbuf1_en),
    .we    (sbuf1_we),
    .addr  (sbuf1_addr),
    .wdata (wr_data),
    .rdata (rd_data1)
  );

endmodule
