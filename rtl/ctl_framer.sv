// Output framer and the out_clk divider.
// The framer works in nibble slots of four core cycles and decides at each slot
// boundary. A frame in progress always runs to its end. When a reply and a data
// frame both wait, the kind that did not go last goes first, so each waits for
// at most one frame of the other. Every frame is followed by one slot with
// out_valid low.
module ctl_framer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  output logic        out_clk,
  output logic [3:0]  out_d,
  output logic        out_valid,
  input  logic        reply_valid,
  input  logic [27:0] reply_nibbles,
  input  logic        reply_long,
  output logic        reply_take,
  input  logic        blk_valid,
  output logic        blk_ready,
  input  logic [3:0]  blk_nibble,
  // a frame starts at the block with blk_sof, so the framer reads its count only
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        blk_sof,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        blk_eof,
  input  logic [5:0]  blk_count,
  input  logic [1:0]  blk_flags
);

  // clock divider
  //
  // out_clk_q goes high at core edge E (phase 01 -> 10) and stays high for two
  // periods. The output registers load only at edge E+1, so out_d and out_valid
  // change one core period after the rising out_clk and three periods before
  // the next one. out_clk leaves straight from its flop for the generated clock.
  logic phase_q;
  logic out_clk_q;
  logic slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q   <= 1'b0;
      out_clk_q <= 1'b0;
    end else begin
      phase_q   <= ~phase_q;
      out_clk_q <= out_clk_q ^ phase_q;
    end
  end

  assign slot    = out_clk_q & ~phase_q;
  assign out_clk = out_clk_q;

  // framer registers tick once per slot
  logic framer_clk;

  stcpm_clkgate u_framer_cg (
    .clk         (clk),
    .enable      (slot),
    .test_enable (test_mode),
    .gclk        (framer_clk)
  );

  typedef enum logic [1:0] {
    F_IDLE,
    F_HEAD,
    F_PAYLOAD,
    F_GAP
  } frame_state_t;

  frame_state_t state_q;
  logic [23:0]  shift_q;
  logic [2:0]   left_q;
  logic         data_q;
  logic [3:0]   out_d_q;
  logic         out_valid_q;
  logic [4:0]   count_minus_one;
  logic         reply_last_q;
  logic         data_first;

  assign count_minus_one = 5'(blk_count - 6'd1);
  assign data_first      = blk_valid & reply_last_q;

  always_ff @(posedge framer_clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q      <= F_IDLE;
      shift_q      <= 24'd0;
      left_q       <= 3'd0;
      data_q       <= 1'b0;
      out_d_q      <= 4'd0;
      out_valid_q  <= 1'b0;
      reply_last_q <= 1'b0;
    end else if (slot) begin
      case (state_q)
        F_IDLE: begin
          if (reply_valid & ~data_first) begin
            out_valid_q  <= 1'b1;
            out_d_q      <= reply_nibbles[27:24];
            shift_q      <= reply_nibbles[23:0];
            left_q       <= reply_long ? 3'd6 : 3'd3;
            data_q       <= 1'b0;
            reply_last_q <= 1'b1;
            state_q      <= F_HEAD;
          end else if (blk_valid) begin
            out_valid_q  <= 1'b1;
            out_d_q      <= 4'hD;
            shift_q      <= {2'b00, blk_flags, 3'b000, count_minus_one, 12'd0};
            left_q       <= 3'd3;
            data_q       <= 1'b1;
            reply_last_q <= 1'b0;
            state_q      <= F_HEAD;
          end else begin
            out_valid_q <= 1'b0;
          end
        end

        F_HEAD: begin
          out_d_q <= shift_q[23:20];
          shift_q <= shift_q << 4;
          left_q  <= left_q - 3'd1;
          if (left_q == 3'd1) begin
            state_q <= data_q ? F_PAYLOAD : F_GAP;
          end
        end

        F_PAYLOAD: begin
          out_valid_q <= blk_valid;
          out_d_q     <= blk_nibble;
          if (blk_valid & blk_eof) begin
            state_q <= F_GAP;
          end
        end

        default: begin
          out_valid_q <= 1'b0;
          state_q     <= F_IDLE;
        end
      endcase
    end
  end

  assign reply_take = slot & (state_q == F_IDLE) & ~data_first;
  assign blk_ready  = slot & (state_q == F_PAYLOAD);
  assign out_d      = out_d_q;
  assign out_valid  = out_valid_q;

endmodule
