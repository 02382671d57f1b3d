// Pipelined complex product a * conj(b), three register stages
module chest_cmul #(
  parameter int A_BITS = 12,
  localparam int P_BITS = A_BITS + 9
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_mode,
  input  logic                     in_valid,
  input  logic signed [A_BITS-1:0] a_re,
  input  logic signed [A_BITS-1:0] a_im,
  input  logic signed [7:0]        b_re,
  input  logic signed [7:0]        b_im,
  output logic                     out_valid,
  output logic signed [P_BITS-1:0] p_re,
  output logic signed [P_BITS-1:0] p_im
);

  logic                       operand_valid;
  logic                       product_valid;
  logic                       gclk_operand;
  logic                       gclk_product;
  logic                       gclk_sum;

  // stage valids
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      operand_valid <= in_valid;
      product_valid <= operand_valid;
      out_valid <= product_valid;
    end
  end

  // The callers select the operands through deep multiplexers, so the
  // operands are registered before any product is formed.
  logic signed [A_BITS-1:0] x_re;
  logic signed [A_BITS-1:0] x_im;
  logic signed [7:0]        y_re;
  logic signed [7:0]        y_im;

  stcpm_clkgate u_cg_operand (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (test_mode),
    .gclk        (gclk_operand)
  );

  always_ff @(posedge gclk_operand) begin
    x_re <= a_re;
    x_im <= a_im;
    y_re <= b_re;
    y_im <= b_im;
  end

  // products on the low and high nibble of b, real and imaginary pairs summed
  logic signed [A_BITS+4:0] re_low;
  logic signed [A_BITS+4:0] re_high;
  logic signed [A_BITS+4:0] im_low;
  logic signed [A_BITS+4:0] im_high;

  stcpm_clkgate u_cg_product (
    .clk         (clk),
    .enable      (operand_valid),
    .test_enable (test_mode),
    .gclk        (gclk_product)
  );

  always_ff @(posedge gclk_product) begin
    re_low <= x_re * $signed({1'b0, y_re[3:0]}) + x_im * $signed({1'b0, y_im[3:0]});
    re_high <= x_re * $signed(y_re[7:4]) + x_im * $signed(y_im[7:4]);
    im_low <= x_im * $signed({1'b0, y_re[3:0]}) - x_re * $signed({1'b0, y_im[3:0]});
    im_high <= x_im * $signed(y_re[7:4]) - x_re * $signed(y_im[7:4]);
  end

  // sums
  stcpm_clkgate u_cg_sum (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (test_mode),
    .gclk        (gclk_sum)
  );

  always_ff @(posedge gclk_sum) begin
    p_re <= (P_BITS'(re_high) <<< 4) + P_BITS'(re_low);
    p_im <= (P_BITS'(im_high) <<< 4) + P_BITS'(im_low);
  end

endmodule
