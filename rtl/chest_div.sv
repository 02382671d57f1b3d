// Serial restoring divider: floor(rem0 x 2^bits / divisor), one quotient bit a cycle.
// The caller passes the dividend already shifted down by the quotient width,
// so a start remainder at or above the divisor flags an overflow. The divisor
// is held from the start, because the caller's operand mux moves on.
module chest_div (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        start,
  input  logic [27:0] start_remainder,
  input  logic [23:0] divisor,
  input  logic [3:0]  bits,
  output logic        busy,
  output logic        overflow,
  output logic [13:0] quotient
);

  logic [3:0]  count;
  logic [23:0] held_divisor;
  logic [23:0] remainder;
  logic [24:0] doubled;
  logic        fits;
  logic [23:0] difference;

  assign doubled = {remainder, 1'b0};
  assign fits = (doubled >= {1'b0, held_divisor});
  assign difference = 24'(doubled - {1'b0, held_divisor});

  // every register holds unless a division starts or runs
  logic gclk_div;

  stcpm_clkgate u_cg_div (
    .clk         (clk),
    .enable      (start | busy),
    .test_enable (test_mode),
    .gclk        (gclk_div)
  );

  always_ff @(posedge gclk_div or negedge rst_n) begin
    if (!rst_n) begin
      count <= 4'd0;
      busy <= 1'b0;
      overflow <= 1'b0;
      remainder <= 24'd0;
      held_divisor <= 24'd0;
      quotient <= 14'd0;
    end else if (start) begin
      held_divisor <= divisor;
      count <= bits;
      busy <= (start_remainder < {4'd0, divisor}) && (bits != 4'd0);
      overflow <= (start_remainder >= {4'd0, divisor});
      remainder <= 24'(start_remainder);
      quotient <= 14'd0;
    end else if (busy) begin
      count <= count - 4'd1;
      busy <= (count != 4'd1);
      if (fits) begin
        remainder <= difference;
        quotient <= {quotient[12:0], 1'b1};
      end else begin
        remainder <= doubled[23:0];
        quotient <= {quotient[12:0], 1'b0};
      end
    end
  end

endmodule
