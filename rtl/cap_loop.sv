// Timing loops of both transmitters: a PI filter on each pilot timing error, one datapath for both.
// A phase is the sampling position in 1/256 input samples, integer offset
// above the 8-bit mu. The error step n SPS is shifted before any sign change,
// and the correction (step >>> kp) plus the integral is subtracted from the
// phase. The errors arrive once per pilot, so the shifts go one bit per cycle
// and a single adder does the integration and both sums.
// Transmitter 1 is updated first, and an update waits while the reader holds
// the phases for a pass.
module cap_loop (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        init,
  input  logic [11:0] init_offset2,
  input  logic        ted_valid,
  input  logic [15:0] ted_error1,
  input  logic [15:0] ted_error2,
  input  logic [3:0]  kp_shift,
  input  logic [3:0]  ki_shift,
  input  logic        hold,
  output logic [19:0] phase1,
  output logic [19:0] phase2
);

  typedef enum logic [2:0] {
    L_IDLE,
    L_SHIFT,
    L_INTEGRATE,
    L_SUM,
    L_APPLY
  } lstate_t;

  lstate_t            state;
  logic               second;
  logic               busy;
  logic               loop_clk;
  logic signed [12:0] error_held;
  logic signed [16:0] error_load;
  logic signed [19:0] error_p;
  logic signed [16:0] error_i;
  logic [3:0]         count_p;
  logic [3:0]         count_i;
  logic signed [19:0] integral1;
  logic signed [19:0] integral2;
  logic [19:0]        operand_a;
  logic [19:0]        operand_b;
  logic [19:0]        sum;

  assign busy = ted_valid | (state != L_IDLE) | init;

  stcpm_clkgate u_loop_cg (
    .clk         (clk),
    .enable      (busy),
    .test_enable (test_mode),
    .gclk        (loop_clk)
  );

  // one adder for integral + error_i, integral + error_p and phase + adjustment
  assign error_load = (state == L_IDLE) ? 17'($signed(ted_error1)) : 17'(error_held);
  assign operand_a  = (state == L_APPLY) ? (second ? phase2 : phase1) : (second ? integral2 : integral1);
  assign operand_b  = (state == L_INTEGRATE) ? 20'(error_i) : ((state == L_APPLY) ? ~error_p : error_p);
  assign sum        = operand_a + operand_b + 20'(state == L_APPLY);

  always_ff @(posedge loop_clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= L_IDLE;
      second     <= 1'b0;
      error_held <= '0;
      error_p    <= '0;
      error_i    <= '0;
      count_p    <= '0;
      count_i    <= '0;
      integral1  <= '0;
      integral2  <= '0;
      phase1     <= '0;
      phase2     <= '0;
    end else if (init) begin
      state     <= L_IDLE;
      second    <= 1'b0;
      integral1 <= '0;
      integral2 <= '0;
      phase1    <= '0;
      phase2    <= {init_offset2, 8'd0};
    end else begin
      case (state)
        L_IDLE: begin
          if (ted_valid) begin
            state      <= L_SHIFT;
            second     <= 1'b0;
            // the estimator's steps are 13-bit values, sign-extended on the port
            error_held <= 13'($signed(ted_error2));
            error_p    <= 20'(error_load);
            error_i    <= error_load;
            count_p    <= kp_shift;
            count_i    <= ki_shift;
          end
        end
        L_SHIFT: begin
          if (count_p != 4'd0) begin
            count_p <= count_p - 4'd1;
            error_p <= error_p >>> 1;
          end
          if (count_i != 4'd0) begin
            count_i <= count_i - 4'd1;
            error_i <= error_i >>> 1;
          end
          if ((count_p == 4'd0) && (count_i == 4'd0)) begin
            state <= L_INTEGRATE;
          end
        end
        L_INTEGRATE: begin
          state <= L_SUM;
          if (second) begin
            integral2 <= sum;
          end else begin
            integral1 <= sum;
          end
        end
        L_SUM: begin
          state   <= L_APPLY;
          error_p <= sum;
        end
        default: begin
          if (!hold) begin
            if (second) begin
              state  <= L_IDLE;
              phase2 <= sum;
            end else begin
              state   <= L_SHIFT;
              second  <= 1'b1;
              phase1  <= sum;
              error_p <= 20'(error_load);
              error_i <= error_load;
              count_p <= kp_shift;
              count_i <= ki_shift;
            end
          end
        end
      endcase
    end
  end

endmodule
