// ADC interface: DDR capture and the capture enable in the ADC domain.
// I is taken on the rising edge and Q on the falling edge of adc_clk. One
// sample is the I of a rising edge with the Q of the falling edge after it,
// and the pair is offered to the FIFO on the next rising edge.
module cap_adc
  import stcpm_pkg::*;
(
  input  logic        adc_clk,
  input  logic        adc_rst_n,
  input  logic        test_mode,
  input  logic [7:0]  adc_d,
  input  logic [1:0]  rx_state,
  output logic        adc_gclk,
  output logic        pair_valid,
  output logic [15:0] pair_data,
  output logic        capture_on
);

  // receiver state in the ADC domain
  logic [1:0] state_sync;

  stcpm_sync #(.WIDTH(2)) u_state_sync (
    .clk   (adc_clk),
    .rst_n (adc_rst_n),
    .d     (rx_state),
    .q     (state_sync)
  );

  // The two state bits cross separately, so a change between acquisition and
  // tracking can read as off for one cycle. Capture stops only after two.
  logic off_now;
  logic off_last;

  assign off_now = (state_sync == RX_OFF);

  always_ff @(posedge adc_clk or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      off_last   <= 1'b1;
      capture_on <= 1'b0;
      pair_valid <= 1'b0;
    end else begin
      off_last   <= off_now;
      capture_on <= ~(off_now & off_last);
      pair_valid <= capture_on;
    end
  end

  // capture clock
  stcpm_clkgate u_capture_cg (
    .clk         (adc_clk),
    .enable      (capture_on),
    .test_enable (test_mode),
    .gclk        (adc_gclk)
  );

  // DDR capture. q_fall holds the only falling-edge flops of the ADC interface,
  // and scan chain 0 starts with them.
  logic [7:0] i_rise;
  logic [7:0] q_fall;

  always_ff @(posedge adc_gclk) begin
    i_rise <= adc_d;
  end

  always_ff @(negedge adc_gclk) begin
    q_fall <= adc_d;
  end

  assign pair_data = {i_rise, q_fall};

endmodule
