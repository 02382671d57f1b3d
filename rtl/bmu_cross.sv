// Cross terms Re{kappa e^(+j pi 2d/16)} of one branch at the rows d, before the
// shift by 7, from the multiples 3 and 11 of both parts. With four rows the unit
// covers d = 0..3 and, after a turn, d = 4..7 of the same kappa. The operand is
// registered first and its multiples a cycle later, so the sums follow the
// inputs by two cycles.
module bmu_cross #(
  parameter int IN_BITS  = 16,
  parameter int SUM_BITS = IN_BITS + 8,
  parameter int ROWS     = 8
) (
  input  logic                       clk,
  input  logic signed [IN_BITS-1:0]  re,
  input  logic signed [IN_BITS-1:0]  im,
  input  logic                       turn,
  output logic signed [SUM_BITS-1:0] sum [ROWS]
);

  localparam int SB = SUM_BITS;
  localparam int XB = IN_BITS + 1;

  // A turn reloads the operand with j kappa = (-im, re), because
  // Re{kappa e^(j pi (2d + 8)/16)} = Re{j kappa e^(j pi 2d/16)}. The inputs are
  // not used in that cycle.
  logic signed [XB-1:0] x_next;
  logic signed [XB-1:0] y_next;
  logic signed [XB-1:0] x_operand;
  logic signed [XB-1:0] y_operand;

  // both parts and their multiples
  logic signed [XB-1:0] x;
  logic signed [XB-1:0] y;
  logic signed [XB+1:0] x3;
  logic signed [XB+1:0] y3;
  logic signed [XB+3:0] x11;
  logic signed [XB+3:0] y11;

  if (ROWS == 8) begin : g_direct
    logic unused;

    assign unused = turn;
    assign x_next = XB'(re);
    assign y_next = XB'(im);
  end else begin : g_turn
    assign x_next = turn ? -y_operand : XB'(re);
    assign y_next = turn ? x_operand : XB'(im);
  end

  always_ff @(posedge clk) begin
    x_operand <= x_next;
    y_operand <= y_next;
  end

  always_ff @(posedge clk) begin
    x <= x_operand;
    y <= y_operand;
    x3 <= (XB+2)'(x_operand) + ((XB+2)'(x_operand) <<< 1);
    y3 <= (XB+2)'(y_operand) + ((XB+2)'(y_operand) <<< 1);
    x11 <= (XB+4)'(x_operand) + ((XB+4)'(x_operand) <<< 1) + ((XB+4)'(x_operand) <<< 3);
    y11 <= (XB+4)'(y_operand) + ((XB+4)'(y_operand) <<< 1) + ((XB+4)'(y_operand) <<< 3);
  end

  // 127 = 128 - 1, 117 = 128 - 11, 90 = 8 * 11 + 2, 49 = 16 * 3 + 1
  logic signed [SB-1:0] x1;
  logic signed [SB-1:0] x2;
  logic signed [SB-1:0] x128;
  logic signed [SB-1:0] x3_16;
  logic signed [SB-1:0] x11_1;
  logic signed [SB-1:0] x11_8;
  logic signed [SB-1:0] y1;
  logic signed [SB-1:0] y2;
  logic signed [SB-1:0] y128;
  logic signed [SB-1:0] y3_16;
  logic signed [SB-1:0] y11_1;
  logic signed [SB-1:0] y11_8;

  assign x1 = SB'(x);
  assign x2 = SB'(x) <<< 1;
  assign x128 = SB'(x) <<< 7;
  assign x3_16 = SB'(x3) <<< 4;
  assign x11_1 = SB'(x11);
  assign x11_8 = SB'(x11) <<< 3;
  assign y1 = SB'(y);
  assign y2 = SB'(y) <<< 1;
  assign y128 = SB'(y) <<< 7;
  assign y3_16 = SB'(y3) <<< 4;
  assign y11_1 = SB'(y11);
  assign y11_8 = SB'(y11) <<< 3;

  assign sum[0] = x128 - x1;
  assign sum[1] = x128 - x11_1 - y3_16 - y1;
  assign sum[2] = x11_8 + x2 - y11_8 - y2;
  assign sum[3] = x3_16 + x1 - y128 + y11_1;

  if (ROWS == 8) begin : g_second_quarter
    assign sum[4] = y1 - y128;
    assign sum[5] = y11_1 - x3_16 - x1 - y128;
    assign sum[6] = SB'(0) - x11_8 - x2 - y11_8 - y2;
    assign sum[7] = x11_1 - x128 - y3_16 - y1;
  end

endmodule
