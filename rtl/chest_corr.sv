// Pilot correlator
//
// Each pilot sample is multiplied by the conjugate reference of its
// transmitter in one cycle and by the conjugate reference derivative in the
// next, and the products are summed into C and D per transmitter, so a
// sample is taken every second cycle. The pass ends with the last slope
// product of transmitter 2, which comes after that of transmitter 1. The magnitudes of the samples are summed
// too, for the pilot-lost test. Between passes the estimator borrows the
// multiplier through the operation port.
module chest_corr
  import stcpm_tables_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               take,
  output logic               ready,
  input  logic               smp_tx,
  input  logic               smp_first,
  input  logic               smp_last,
  input  logic [9:0]         smp_i,
  input  logic [9:0]         smp_q,
  output logic               pass_done,
  output logic signed [25:0] c1_re,
  output logic signed [25:0] c1_im,
  output logic signed [25:0] c2_re,
  output logic signed [25:0] c2_im,
  output logic signed [25:0] d1_re,
  output logic signed [25:0] d1_im,
  output logic signed [25:0] d2_re,
  output logic signed [25:0] d2_im,
  output logic [10:0]        power1,
  output logic [10:0]        power2,
  input  logic               op_valid,
  input  logic signed [11:0] op_a_re,
  input  logic signed [11:0] op_a_im,
  input  logic signed [7:0]  op_b_re,
  input  logic signed [7:0]  op_b_im,
  output logic               res_valid,
  output logic signed [20:0] res_re,
  output logic signed [20:0] res_im
);

  // sample index per transmitter, and whether transmitter 2 still waits for its first sample
  logic [6:0] index1;
  logic [6:0] index2;
  logic [6:0] index;
  logic       fresh2;
  logic       first;

  assign index = smp_first ? 7'd0 : (smp_tx ? index2 : index1);
  assign first = smp_tx ? fresh2 : smp_first;

  // indices and the sample registers load only at the take
  logic gclk_sample;

  stcpm_clkgate u_cg_sample (
    .clk         (clk),
    .enable      (take),
    .test_enable (test_mode),
    .gclk        (gclk_sample)
  );

  always_ff @(posedge gclk_sample or negedge rst_n) begin
    if (!rst_n) begin
      index1 <= 7'd0;
      index2 <= 7'd0;
      fresh2 <= 1'b0;
    end else begin
      if (smp_first) begin
        index2 <= 7'd0;
      end
      if (smp_tx) begin
        index2 <= index + 7'd1;
        fresh2 <= 1'b0;
      end else begin
        index1 <= index + 7'd1;
        fresh2 <= fresh2 | smp_first;
      end
    end
  end

  // sample and reference registers, held for both products
  logic              sample_valid;
  logic              slope_valid;
  logic              sample_tx;
  logic              sample_first;
  logic              sample_last;
  logic signed [9:0] y_re;
  logic signed [9:0] y_im;
  logic signed [7:0] ref_re;
  logic signed [7:0] ref_im;
  logic signed [7:0] slope_re;
  logic signed [7:0] slope_im;

  assign ready = !sample_valid;

  // The tables are read at both transmitters' own indices, so the sample's
  // flags only pick among the results.
  always_ff @(posedge gclk_sample) begin
    y_re <= smp_i;
    y_im <= smp_q;
    if (smp_first) begin
      ref_re <= smp_tx ? REF2_I[0] : REF1_I[0];
      ref_im <= smp_tx ? REF2_Q[0] : REF1_Q[0];
      slope_re <= smp_tx ? DREF2_I[0] : DREF1_I[0];
      slope_im <= smp_tx ? DREF2_Q[0] : DREF1_Q[0];
    end else begin
      ref_re <= smp_tx ? REF2_I[index2] : REF1_I[index1];
      ref_im <= smp_tx ? REF2_Q[index2] : REF1_Q[index1];
      slope_re <= smp_tx ? DREF2_I[index2] : DREF1_I[index1];
      slope_im <= smp_tx ? DREF2_Q[index2] : DREF1_Q[index1];
    end
  end

  // flags {slope, tx, first, last} follow the multiplier stages
  logic       operand_valid;
  logic       product_valid;
  logic       sum_valid;
  logic [3:0] operand_flags;
  logic [3:0] product_flags;
  logic [3:0] sum_flags;
  logic       magnitude_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      slope_valid <= 1'b0;
      sample_tx <= 1'b0;
      sample_first <= 1'b0;
      sample_last <= 1'b0;
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
      operand_flags <= 4'd0;
      product_flags <= 4'd0;
      sum_flags <= 4'd0;
      pass_done <= 1'b0;
      magnitude_valid <= 1'b0;
    end else begin
      sample_valid <= take;
      slope_valid <= sample_valid;
      if (take) begin
        sample_tx <= smp_tx;
        sample_first <= first;
        sample_last <= smp_last;
      end
      operand_valid <= sample_valid | slope_valid;
      operand_flags <= {slope_valid, sample_tx, sample_first, sample_last};
      product_valid <= operand_valid;
      product_flags <= operand_flags;
      sum_valid <= product_valid;
      sum_flags <= product_flags;
      pass_done <= sum_valid & sum_flags[3] & sum_flags[2] & sum_flags[0];
      magnitude_valid <= sample_valid;
    end
  end

  // the multiplier, shared with the estimator
  logic               cmul_valid;
  logic signed [11:0] a_re;
  logic signed [11:0] a_im;
  logic signed [7:0]  b_re;
  logic signed [7:0]  b_im;

  assign cmul_valid = sample_valid | slope_valid | op_valid;
  assign a_re = op_valid ? op_a_re : 12'(y_re);
  assign a_im = op_valid ? op_a_im : 12'(y_im);
  assign b_re = op_valid ? op_b_re : (slope_valid ? slope_re : ref_re);
  assign b_im = op_valid ? op_b_im : (slope_valid ? slope_im : ref_im);

  chest_cmul #(.A_BITS(12)) u_cmul (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .in_valid  (cmul_valid),
    .a_re      (a_re),
    .a_im      (a_im),
    .b_re      (b_re),
    .b_im      (b_im),
    .out_valid (res_valid),
    .p_re      (res_re),
    .p_im      (res_im)
  );

  // C and D accumulators behind one adder per part. The accumulator of a
  // product is read a cycle ahead into its addend. A sample's C and D products
  // always follow each other, so the accumulator written in that cycle is
  // never the one being read.
  logic               gclk_addend;
  logic signed [25:0] addend_re;
  logic signed [25:0] addend_im;
  logic signed [25:0] next_re;
  logic signed [25:0] next_im;
  logic               gclk_sum;

  stcpm_clkgate u_cg_addend (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (test_mode),
    .gclk        (gclk_addend)
  );

  always_ff @(posedge gclk_addend) begin
    if (product_flags[1]) begin
      addend_re <= 26'sd0;
      addend_im <= 26'sd0;
    end else begin
      case (product_flags[3:2])
        2'b00: begin
          addend_re <= c1_re;
          addend_im <= c1_im;
        end
        2'b01: begin
          addend_re <= c2_re;
          addend_im <= c2_im;
        end
        2'b10: begin
          addend_re <= d1_re;
          addend_im <= d1_im;
        end
        default: begin
          addend_re <= d2_re;
          addend_im <= d2_im;
        end
      endcase
    end
  end

  assign next_re = addend_re + 26'(res_re);
  assign next_im = addend_im + 26'(res_im);

  stcpm_clkgate u_cg_sum (
    .clk         (clk),
    .enable      (sum_valid),
    .test_enable (test_mode),
    .gclk        (gclk_sum)
  );

  always_ff @(posedge gclk_sum or negedge rst_n) begin
    if (!rst_n) begin
      c1_re <= 26'sd0;
      c1_im <= 26'sd0;
      c2_re <= 26'sd0;
      c2_im <= 26'sd0;
      d1_re <= 26'sd0;
      d1_im <= 26'sd0;
      d2_re <= 26'sd0;
      d2_im <= 26'sd0;
    end else begin
      case (sum_flags[3:2])
        2'b00: begin
          c1_re <= next_re;
          c1_im <= next_im;
        end
        2'b01: begin
          c2_re <= next_re;
          c2_im <= next_im;
        end
        2'b10: begin
          d1_re <= next_re;
          d1_im <= next_im;
        end
        default: begin
          d2_re <= next_re;
          d2_im <= next_im;
        end
      endcase
    end
  end

  // sample magnitudes, max + min / 2, registered a cycle before they are
  // summed; the lost test needs the upper 11 bits of the sums
  logic [16:0] power1_sum;
  logic [16:0] power2_sum;
  logic [9:0]  abs_re;
  logic [9:0]  abs_im;
  logic [10:0] sample_magnitude;
  logic        magnitude_tx;
  logic        magnitude_first;
  logic [10:0] magnitude;
  logic [16:0] power_next;
  logic        gclk_magnitude;
  logic        gclk_power;

  assign abs_re = y_re[9] ? 10'(-y_re) : 10'(y_re);
  assign abs_im = y_im[9] ? 10'(-y_im) : 10'(y_im);
  assign sample_magnitude = (abs_re > abs_im) ? 11'(abs_re) + 11'(abs_im >> 1) : 11'(abs_im) + 11'(abs_re >> 1);

  stcpm_clkgate u_cg_magnitude (
    .clk         (clk),
    .enable      (sample_valid),
    .test_enable (test_mode),
    .gclk        (gclk_magnitude)
  );

  always_ff @(posedge gclk_magnitude) begin
    magnitude <= sample_magnitude;
    magnitude_tx <= sample_tx;
    magnitude_first <= sample_first;
  end

  assign power_next = (magnitude_first ? 17'd0 : (magnitude_tx ? power2_sum : power1_sum)) + 17'(magnitude);

  stcpm_clkgate u_cg_power (
    .clk         (clk),
    .enable      (magnitude_valid),
    .test_enable (test_mode),
    .gclk        (gclk_power)
  );

  always_ff @(posedge gclk_power or negedge rst_n) begin
    if (!rst_n) begin
      power1_sum <= 17'd0;
      power2_sum <= 17'd0;
    end else if (magnitude_tx) begin
      power2_sum <= power_next;
    end else begin
      power1_sum <= power_next;
    end
  end

  assign power1 = power1_sum[16:6];
  assign power2 = power2_sum[16:6];

endmodule
