// Control unit: host FIFO, packet parser, registers and output framer
module ctl_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        host_clk,
  input  logic        host_rst_n,
  input  logic        host_rst_raw_n,
  input  logic [7:0]  host_d,
  input  logic        host_valid,
  output logic        out_clk,
  output logic [3:0]  out_d,
  output logic        out_valid,
  output logic [1:0]  rx_state,
  output logic        rate_valid,
  output logic [4:0]  rate_sps,
  output logic [10:0] rate_data_len,
  output logic [6:0]  rate_pilot_len,
  input  logic [4:0]  cur_sps,
  input  logic [10:0] cur_data_len,
  input  logic [6:0]  cur_pilot_len,
  output logic [7:0]  cfg_acq_threshold,
  output logic [3:0]  cfg_kp_shift,
  output logic [3:0]  cfg_ki_shift,
  output logic [2:0]  cfg_drift_shift,
  input  logic        ev_sample_gap,
  input  logic        ev_sbuf_overflow,
  input  logic        ev_adc_fifo_overflow,
  input  logic        ev_pilot_lost,
  input  logic        ev_pilot_found,
  input  logic        ev_interval_done,
  input  logic        blk_valid,
  output logic        blk_ready,
  input  logic [3:0]  blk_nibble,
  input  logic        blk_sof,
  input  logic        blk_eof,
  input  logic [5:0]  blk_count,
  input  logic [1:0]  blk_flags
);

  // host FIFO
  logic       clear;
  logic       lost;
  logic       rd_valid;
  logic       rd_sop;
  logic       rd_eop;
  logic [7:0] rd_byte;
  logic [4:0] rd_ptr;
  logic       rd_take;
  logic       ovf_event;
  logic [7:0] ovf_command;
  logic       ovf_written;
  logic [4:0] ovf_ptr;

  ctl_host_fifo u_fifo (
    .host_clk       (host_clk),
    .host_rst_n     (host_rst_n),
    .host_rst_raw_n (host_rst_raw_n),
    .host_d         (host_d),
    .host_valid     (host_valid),
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .clear          (clear),
    .lost           (lost),
    .rd_valid       (rd_valid),
    .rd_sop         (rd_sop),
    .rd_eop         (rd_eop),
    .rd_byte        (rd_byte),
    .rd_ptr         (rd_ptr),
    .rd_take        (rd_take),
    .ovf_event      (ovf_event),
    .ovf_command    (ovf_command),
    .ovf_written    (ovf_written),
    .ovf_ptr        (ovf_ptr)
  );

  // parser
  logic        reg_write;
  logic [7:0]  reg_address;
  logic [7:0]  reg_value;
  logic [15:0] read_value;
  logic        mode_write;
  logic        mode_value;
  logic        rate_accept;
  logic [4:0]  rate_sps_new;
  logic [10:0] rate_data_len_new;
  logic [6:0]  rate_pilot_len_new;
  logic        flag_packet_error;
  logic        flag_rate_reject;
  logic        flag_abort;
  logic        reply_valid;
  logic [27:0] reply_nibbles;
  logic        reply_long;
  logic        reply_take;

  ctl_parser u_parser (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .clear             (clear),
    .lost              (lost),
    .rd_valid          (rd_valid),
    .rd_sop            (rd_sop),
    .rd_eop            (rd_eop),
    .rd_byte           (rd_byte),
    .rd_ptr            (rd_ptr),
    .rd_take           (rd_take),
    .ovf_event         (ovf_event),
    .ovf_command       (ovf_command),
    .ovf_written       (ovf_written),
    .ovf_ptr           (ovf_ptr),
    .reg_write         (reg_write),
    .reg_address       (reg_address),
    .reg_value         (reg_value),
    .read_value        (read_value),
    .rx_state          (rx_state),
    .cur_sps           (cur_sps),
    .cur_data_len      (cur_data_len),
    .cur_pilot_len     (cur_pilot_len),
    .last_sps          (rate_sps),
    .last_data_len     (rate_data_len),
    .last_pilot_len    (rate_pilot_len),
    .mode_write        (mode_write),
    .mode_value        (mode_value),
    .rate_accept       (rate_accept),
    .rate_sps          (rate_sps_new),
    .rate_data_len     (rate_data_len_new),
    .rate_pilot_len    (rate_pilot_len_new),
    .flag_packet_error (flag_packet_error),
    .flag_rate_reject  (flag_rate_reject),
    .flag_abort        (flag_abort),
    .reply_valid       (reply_valid),
    .reply_nibbles     (reply_nibbles),
    .reply_long        (reply_long),
    .reply_take        (reply_take)
  );

  // registers and receiver state
  ctl_regs u_regs (
    .clk                  (clk),
    .rst_n                (rst_n),
    .test_mode            (test_mode),
    .reg_write            (reg_write),
    .reg_address          (reg_address),
    .reg_value            (reg_value),
    .read_value           (read_value),
    .mode_write           (mode_write),
    .mode_value           (mode_value),
    .rate_accept          (rate_accept),
    .rate_sps_new         (rate_sps_new),
    .rate_data_len_new    (rate_data_len_new),
    .rate_pilot_len_new   (rate_pilot_len_new),
    .flag_packet_error    (flag_packet_error),
    .flag_rate_reject     (flag_rate_reject),
    .flag_abort           (flag_abort),
    .flag_host_overflow   (ovf_event),
    .ev_sample_gap        (ev_sample_gap),
    .ev_sbuf_overflow     (ev_sbuf_overflow),
    .ev_adc_fifo_overflow (ev_adc_fifo_overflow),
    .ev_pilot_lost        (ev_pilot_lost),
    .ev_pilot_found       (ev_pilot_found),
    .ev_interval_done     (ev_interval_done),
    .cur_sps              (cur_sps),
    .cur_data_len         (cur_data_len),
    .cur_pilot_len        (cur_pilot_len),
    .rx_state             (rx_state),
    .rate_valid           (rate_valid),
    .rate_sps             (rate_sps),
    .rate_data_len        (rate_data_len),
    .rate_pilot_len       (rate_pilot_len),
    .cfg_acq_threshold    (cfg_acq_threshold),
    .cfg_kp_shift         (cfg_kp_shift),
    .cfg_ki_shift         (cfg_ki_shift),
    .cfg_drift_shift      (cfg_drift_shift)
  );

  // output port
  ctl_framer u_framer (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .out_clk       (out_clk),
    .out_d         (out_d),
    .out_valid     (out_valid),
    .reply_valid   (reply_valid),
    .reply_nibbles (reply_nibbles),
    .reply_long    (reply_long),
    .reply_take    (reply_take),
    .blk_valid     (blk_valid),
    .blk_ready     (blk_ready),
    .blk_nibble    (blk_nibble),
    .blk_sof       (blk_sof),
    .blk_eof       (blk_eof),
    .blk_count     (blk_count),
    .blk_flags     (blk_flags)
  );

endmodule
