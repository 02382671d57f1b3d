// Configuration packet parser.
// A packet starts at an entry with the start bit and ends at the next start,
// after the FIFO has stayed empty for END_WAIT cycles, or at a host reset. Only
// then is it checked and acted on, so a packet with extra bytes is dropped as a
// whole. A host reset ends a packet only if its last byte came with the end
// bit, and aborts it otherwise. Replies wait in one register until the framer
// takes them, and the parser stalls behind a reply that has not left.
module ctl_parser
  import stcpm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        clear,
  input  logic        lost,
  input  logic        rd_valid,
  input  logic        rd_sop,
  input  logic        rd_eop,
  input  logic [7:0]  rd_byte,
  input  logic [4:0]  rd_ptr,
  output logic        rd_take,
  input  logic        ovf_event,
  input  logic [7:0]  ovf_command,
  input  logic        ovf_written,
  input  logic [4:0]  ovf_ptr,
  output logic        reg_write,
  output logic [7:0]  reg_address,
  output logic [7:0]  reg_value,
  input  logic [15:0] read_value,
  input  logic [1:0]  rx_state,
  input  logic [4:0]  cur_sps,
  input  logic [10:0] cur_data_len,
  input  logic [6:0]  cur_pilot_len,
  input  logic [4:0]  last_sps,
  input  logic [10:0] last_data_len,
  input  logic [6:0]  last_pilot_len,
  output logic        mode_write,
  output logic        mode_value,
  output logic        rate_accept,
  output logic [4:0]  rate_sps,
  output logic [10:0] rate_data_len,
  output logic [6:0]  rate_pilot_len,
  output logic        flag_packet_error,
  output logic        flag_rate_reject,
  output logic        flag_abort,
  output logic        reply_valid,
  output logic [27:0] reply_nibbles,
  output logic        reply_long,
  input  logic        reply_take
);

  // a byte of one packet follows the last within 6 cycles at 25 MHz
  localparam logic [3:0] END_WAIT = 4'd12;

  localparam logic [7:0] CMD_WRITE = 8'h11;
  localparam logic [7:0] CMD_READ  = 8'h12;
  localparam logic [7:0] CMD_RATE  = 8'h13;
  localparam logic [7:0] CMD_MODE  = 8'h14;

  localparam logic [3:0] ERR_MALFORMED = 4'd1;
  localparam logic [3:0] ERR_CHECKSUM  = 4'd2;
  localparam logic [3:0] ERR_COMMAND   = 4'd3;
  localparam logic [3:0] ERR_RATE      = 4'd4;
  localparam logic [3:0] ERR_ABORT     = 4'd5;
  localparam logic [3:0] ERR_OVERFLOW  = 4'd6;

  typedef enum logic [2:0] {
    S_IDLE,
    S_PACKET,
    S_CHECK,
    S_FIT,
    S_RATE,
    S_REPLY
  } state_t;

  state_t      state_q;
  logic [2:0]  count_q;
  logic [3:0]  wait_q;
  logic [7:0]  command_q;
  logic [7:0]  byte1_q;
  logic [7:0]  byte2_q;
  logic [7:0]  byte3_q;
  logic [7:0]  byte4_q;
  logic [7:0]  checksum_q;
  logic        eop_seen_q;
  logic        abort_pending_q;
  logic [7:0]  abort_command_q;
  logic        cut_armed_q;
  logic        cut_written_q;
  logic [4:0]  cut_ptr_q;
  logic [7:0]  cut_command_q;
  logic        range_ok_q;
  logic [27:0] reply_q;
  logic        reply_long_q;

  // parser clock, open while a packet, an entry or a cut is in hand
  logic parser_clk;
  logic parser_enable;

  assign parser_enable = (state_q != S_IDLE) | rd_valid | ovf_event | cut_armed_q | abort_pending_q | clear;

  stcpm_clkgate u_parser_cg (
    .clk         (clk),
    .enable      (parser_enable),
    .test_enable (test_mode),
    .gclk        (parser_clk)
  );

  // packet length of each command
  logic [2:0] expected_length;
  logic       known_command;

  always_comb begin
    case (command_q)
      CMD_WRITE: expected_length = 3'd5;
      CMD_READ:  expected_length = 3'd3;
      CMD_RATE:  expected_length = 3'd6;
      CMD_MODE:  expected_length = 3'd3;
      default:   expected_length = 3'd0;
    endcase
  end

  assign known_command = (expected_length != 3'd0);

  // packet end and its causes
  logic cut_here;
  logic idle_abort;
  logic idle_cut;
  logic packet_end;
  logic abort_cut;

  assign cut_here   = cut_armed_q & (rd_ptr == cut_ptr_q);
  assign idle_abort = (state_q == S_IDLE) & abort_pending_q & ~clear;
  assign idle_cut   = (state_q == S_IDLE) & ~abort_pending_q & cut_here & ~cut_written_q & ~clear;
  assign abort_cut  = (state_q == S_PACKET) & clear & ~eop_seen_q;
  assign packet_end = (state_q == S_PACKET) & ~abort_cut & (clear | (rd_valid & rd_sop) | (wait_q == END_WAIT));

  assign rd_take = ~clear & rd_valid & ~idle_abort & ~idle_cut & ((state_q == S_IDLE) | ((state_q == S_PACKET) & ~rd_sop));

  // verdict on a complete packet
  logic       overflow_cut_q;
  logic       packet_ok;
  logic [3:0] error_code;
  logic       mode_ok;

  assign mode_ok = (byte1_q[7:1] == 7'd0);

  always_comb begin
    packet_ok  = 1'b0;
    error_code = ERR_MALFORMED;
    if (overflow_cut_q) begin
      error_code = ERR_OVERFLOW;
    end else if (!known_command) begin
      error_code = ERR_COMMAND;
    end else if (count_q != expected_length) begin
      error_code = ERR_MALFORMED;
    end else if (checksum_q != 8'd0) begin
      error_code = ERR_CHECKSUM;
    end else if ((command_q == CMD_MODE) && !mode_ok) begin
      error_code = ERR_MALFORMED;
    end else begin
      packet_ok = 1'b1;
    end
  end

  // rate range: SPS even 2..16, D even 64..1024, P 34 or 66
  logic [10:0] rate_d;
  logic        range_ok;

  assign rate_d   = {byte2_q[2:0], byte3_q};
  assign range_ok = ~byte1_q[0] & (byte1_q >= 8'd2) & (byte1_q <= 8'd16) & (byte2_q[7:3] == 5'd0) & ~rate_d[0] & (rate_d >= 11'd64) & (rate_d <= 11'd1024) & ((byte4_q == 8'd34) | (byte4_q == 8'd66));

  // An interval at S, D, P is held with the next pilot at S', P' and its
  // estimation: S (D + P) + S' (P' + 2) + 6 max(S, S') <= 2040 - ceil(Delta' / 12).
  // The new settings are the pilot. They are checked as the held interval
  // too, and outside the off state so are the settings in use and the last
  // accepted ones, because either can come before the boundary where the
  // change applies.
  localparam logic [2:0] FIT_LAST_STEP = 3'd4;

  logic [10:0] fit_limit;
  logic [11:0] pilot_term;
  logic [2:0]  fit_step_q;
  logic [11:0] fit_pilot_q;
  logic [4:0]  fit_sps_q;
  logic [11:0] fit_len_q;
  logic [16:0] fit_product_q;
  logic        fit_ok_q;

  assign fit_limit = (byte4_q == 8'd34) ? 11'd1998 : 11'd1977;

  // S' (P' + 2) for P' of 34 or 66
  assign pilot_term = (byte4_q == 8'd34) ? ({2'd0, byte1_q[4:0], 5'd0} + {5'd0, byte1_q[4:0], 2'd0}) : ({1'b0, byte1_q[4:0], 6'd0} + {5'd0, byte1_q[4:0], 2'd0});

  // held interval by step: the new settings, those in use, the last accepted
  logic [4:0]  held_sps;
  logic [10:0] held_data_len;
  logic [6:0]  held_pilot_len;
  logic [4:0]  wider_sps;

  always_comb begin
    case (fit_step_q[1:0])
      2'd0: begin
        held_sps       = byte1_q[4:0];
        held_data_len  = rate_d;
        held_pilot_len = byte4_q[6:0];
      end
      2'd1: begin
        held_sps       = cur_sps;
        held_data_len  = cur_data_len;
        held_pilot_len = cur_pilot_len;
      end
      default: begin
        held_sps       = last_sps;
        held_data_len  = last_data_len;
        held_pilot_len = last_pilot_len;
      end
    endcase
  end

  assign wider_sps = (fit_sps_q > byte1_q[4:0]) ? fit_sps_q : byte1_q[4:0];

  // state machine
  logic       check_state;
  logic       fit_state;
  logic       fit_compare;
  logic       rate_state;
  logic       rate_fits;

  assign check_state = (state_q == S_CHECK);
  assign fit_state   = (state_q == S_FIT);
  assign fit_compare = fit_state & ((fit_step_q == 3'd2) | ((fit_step_q > 3'd2) & (rx_state != RX_OFF)));
  assign rate_state  = (state_q == S_RATE);
  assign rate_fits   = range_ok_q & fit_ok_q;

  always_ff @(posedge parser_clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q        <= S_IDLE;
      count_q        <= 3'd0;
      wait_q         <= 4'd0;
      command_q      <= 8'd0;
      checksum_q     <= 8'd0;
      eop_seen_q     <= 1'b0;
      overflow_cut_q <= 1'b0;
      reply_q        <= 28'd0;
      reply_long_q   <= 1'b0;
    end else begin
      case (state_q)
        S_IDLE: begin
          if (idle_abort) begin
            reply_q      <= {4'hE, ERR_ABORT, abort_command_q, 12'd0};
            reply_long_q <= 1'b0;
            state_q      <= S_REPLY;
          end else if (idle_cut) begin
            reply_q      <= {4'hE, ERR_OVERFLOW, cut_command_q, 12'd0};
            reply_long_q <= 1'b0;
            state_q      <= S_REPLY;
          end else if (rd_take & rd_sop) begin
            command_q      <= rd_byte;
            checksum_q     <= rd_byte;
            eop_seen_q     <= rd_eop;
            count_q        <= 3'd1;
            wait_q         <= 4'd0;
            overflow_cut_q <= 1'b0;
            state_q        <= S_PACKET;
          end
        end

        S_PACKET: begin
          if (abort_cut) begin
            reply_q      <= {4'hE, ERR_ABORT, command_q, 12'd0};
            reply_long_q <= 1'b0;
            state_q      <= S_REPLY;
          end else if (packet_end) begin
            overflow_cut_q <= cut_here & cut_written_q & ~clear;
            state_q        <= S_CHECK;
          end else if (rd_take) begin
            checksum_q <= checksum_q ^ rd_byte;
            eop_seen_q <= rd_eop;
            wait_q     <= 4'd0;
            if (count_q != 3'd7) begin
              count_q <= count_q + 3'd1;
            end
          end else begin
            wait_q <= wait_q + 4'd1;
          end
        end

        S_CHECK: begin
          if (!packet_ok) begin
            reply_q      <= {4'hE, error_code, command_q, 12'd0};
            reply_long_q <= 1'b0;
            state_q      <= S_REPLY;
          end else if (command_q == CMD_READ) begin
            reply_q      <= {4'h5, byte1_q, read_value};
            reply_long_q <= 1'b1;
            state_q      <= S_REPLY;
          end else if (command_q == CMD_RATE) begin
            state_q <= S_FIT;
          end else begin
            state_q <= S_IDLE;
          end
        end

        S_FIT: begin
          if (fit_step_q == FIT_LAST_STEP) begin
            state_q <= S_RATE;
          end
        end

        S_RATE: begin
          if (rate_fits) begin
            state_q <= S_IDLE;
          end else begin
            reply_q      <= {4'hE, ERR_RATE, command_q, 12'd0};
            reply_long_q <= 1'b0;
            state_q      <= S_REPLY;
          end
        end

        S_REPLY: begin
          if (reply_take) begin
            state_q <= S_IDLE;
          end
        end

        default: begin
          state_q <= S_IDLE;
        end
      endcase
    end
  end

  // packet body, kept by byte position
  always_ff @(posedge parser_clk or negedge rst_n) begin
    if (!rst_n) begin
      byte1_q <= 8'd0;
      byte2_q <= 8'd0;
      byte3_q <= 8'd0;
      byte4_q <= 8'd0;
    end else if ((state_q == S_PACKET) & rd_take) begin
      case (count_q)
        3'd1: byte1_q <= rd_byte;
        3'd2: byte2_q <= rd_byte;
        3'd3: byte3_q <= rd_byte;
        3'd4: byte4_q <= rd_byte;
        default: ;
      endcase
    end
  end

  // fit arithmetic, one held interval a cycle: operands, product, compare
  always_ff @(posedge parser_clk or negedge rst_n) begin
    if (!rst_n) begin
      range_ok_q    <= 1'b0;
      fit_ok_q      <= 1'b0;
      fit_step_q    <= 3'd0;
      fit_pilot_q   <= 12'd0;
      fit_sps_q     <= 5'd0;
      fit_len_q     <= 12'd0;
      fit_product_q <= 17'd0;
    end else begin
      if (check_state) begin
        range_ok_q  <= range_ok;
        fit_ok_q    <= 1'b1;
        fit_step_q  <= 3'd0;
        fit_pilot_q <= pilot_term;
      end
      if (fit_state) begin
        fit_step_q    <= fit_step_q + 3'd1;
        fit_sps_q     <= held_sps;
        fit_len_q     <= 12'(held_data_len) + 12'(held_pilot_len);
        fit_product_q <= (fit_sps_q * fit_len_q) + {9'd0, wider_sps, 2'd0} + {10'd0, wider_sps, 1'b0};
        if (fit_compare) begin
          fit_ok_q <= fit_ok_q & (({1'b0, fit_product_q} + {6'd0, fit_pilot_q}) <= {7'd0, fit_limit});
        end
      end
    end
  end

  // entries lost to a host reset behind a complete packet
  always_ff @(posedge parser_clk or negedge rst_n) begin
    if (!rst_n) begin
      abort_pending_q <= 1'b0;
      abort_command_q <= 8'd0;
    end else if (lost & ~abort_cut) begin
      abort_pending_q <= 1'b1;
      abort_command_q <= rd_byte;
    end else if (idle_abort) begin
      abort_pending_q <= 1'b0;
    end
  end

  // Overflow cut, matched against the read pointer. A whole dropped packet
  // must not replace a cut inside a packet that is still ahead of the read
  // pointer, or that packet's bytes in the FIFO would run into the next
  // packet. The drop still sets the overflow flag.
  always_ff @(posedge parser_clk or negedge rst_n) begin
    if (!rst_n) begin
      cut_armed_q   <= 1'b0;
      cut_written_q <= 1'b0;
      cut_ptr_q     <= 5'd0;
      cut_command_q <= 8'd0;
    end else if (clear) begin
      cut_armed_q <= 1'b0;
    end else if (ovf_event & ~(cut_armed_q & cut_written_q & ~ovf_written)) begin
      cut_armed_q   <= 1'b1;
      cut_written_q <= ovf_written;
      cut_ptr_q     <= ovf_ptr;
      cut_command_q <= ovf_command;
    end else if (cut_here & ((state_q == S_IDLE) | (packet_end & cut_written_q))) begin
      cut_armed_q <= 1'b0;
    end
  end

  // actions and flags
  assign reg_address    = byte1_q;
  assign reg_value      = byte3_q;
  assign reg_write      = check_state & packet_ok & (command_q == CMD_WRITE);
  assign mode_write     = check_state & packet_ok & (command_q == CMD_MODE);
  assign mode_value     = byte1_q[0];
  assign rate_accept    = rate_state & rate_fits;
  assign rate_sps       = byte1_q[4:0];
  assign rate_data_len  = rate_d;
  assign rate_pilot_len = byte4_q[6:0];

  assign flag_packet_error = check_state & ~packet_ok & (error_code != ERR_OVERFLOW);
  assign flag_rate_reject  = rate_state & ~rate_fits;
  assign flag_abort        = abort_cut | lost;

  assign reply_valid   = (state_q == S_REPLY);
  assign reply_nibbles = reply_q;
  assign reply_long    = reply_long_q;

endmodule
