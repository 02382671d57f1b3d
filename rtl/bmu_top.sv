// Correlator and branch metrics. In the data pass we keep a 12-sample window per
// transmitter and, once the 8 samples and the gains of a code block are in, issue
// the slots of the step through one pipeline. A slot filters one pulse pair,
// weights it by conj(g) and projects the weight, and alongside it one kappa of
// conj(g1) g2 gives the X rows of a branch. With two ACS units a step has 40
// cycles, so every stage is shared over twice the slots at half the width. The
// pipeline freezes as a whole while a finished set waits for the ACS array, and
// a receiver that leaves tracking abandons the pass.
module bmu_top
  import stcpm_pkg::*;
  import stcpm_tables_pkg::*;
#(
  parameter int N = ACS_UNITS
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,
  output logic                      busy,
  input  logic [1:0]                rx_state,

  input  logic                      smp_valid,
  output logic                      smp_ready,
  input  logic                      smp_tx,
  input  logic                      smp_pass,
  input  logic                      smp_first,
  input  logic                      smp_last,
  input  logic [9:0]                smp_i,
  input  logic [9:0]                smp_q,
  input  logic [10:0]               ivl_data_len,
  input  logic [6:0]                ivl_pilot_len,

  output logic                      gain_req,
  output logic [9:0]                gain_block,
  input  logic                      gain_valid,
  input  logic [11:0]               gain1_i,
  input  logic [11:0]               gain1_q,
  input  logic [11:0]               gain2_i,
  input  logic [11:0]               gain2_q,

  output logic                      tab_ready,
  input  logic                      tab_take,
  output logic                      tab_parity,
  output logic                      tab_first,
  output logic                      tab_last,
  input  logic [2:0]                tab_s1,
  input  logic [N*3-1:0]            tab_s2,
  output logic [16*TABLE_BITS-1:0]  tab_l1,
  output logic [N*16*TABLE_BITS-1:0] tab_l2,
  output logic [N*16*TABLE_BITS-1:0] tab_x
);

  // Widths follow from 10-bit samples, 8-bit taps and 12-bit gains. A filter
  // output needs 19 bits and z = (A -/+ jB) >>> 7 stays within +/-1984.
  localparam int TB = TABLE_BITS;
  localparam int SB = SAMPLE_BITS;
  localparam int PRODUCT_BITS = SB + 7;
  localparam int FILTER_BITS = 19;
  localparam int Z_BITS = 12;
  localparam int GAIN_BITS = 12;
  localparam int WP_BITS = Z_BITS + GAIN_BITS;
  localparam int W_BITS = 13;
  localparam int CG_BITS = 16;
  localparam int KP_BITS = CG_BITS + 7;
  localparam int KAPPA_BITS = 16;
  localparam int PROJ_SUM_BITS = W_BITS + 8;
  localparam int PROJ_BITS = PROJ_SUM_BITS - 7;
  localparam int X_SUM_BITS = KAPPA_BITS + 7;
  localparam int X_BITS = X_SUM_BITS - 7;
  localparam int L_BITS = PROJ_BITS + 1;

  // Sharing. A slot is {tx, symbol, magnitude, half}, and with SHARE = 2 one
  // more bit, the part, splits each slot in two: the filter takes I or Q, the
  // w multipliers the real or imaginary part, and the projection and X units
  // the first or second four angles. A group is the slots of one magnitude.
  localparam int SHARE = (N == 2) ? 2 : 1;
  localparam int SLOT_BITS = 3 + SHARE;
  localparam int GROUP = 2 * SHARE;
  localparam int LANES = 2 / SHARE;
  localparam int ANGLES = 8 / SHARE;
  localparam int TX_BIT = SLOT_BITS - 1;
  localparam int SYMBOL_BIT = SLOT_BITS - 2;
  localparam int MAGNITUDE_BIT = SLOT_BITS - 3;
  localparam int HALF_BIT = SHARE - 1;

  // pipeline stages: w products, kappa products, projection load, table sums, table write
  localparam int W_STAGE = 2 + GROUP;
  localparam int K_STAGE = 2 + SHARE;
  localparam int P_STAGE = W_STAGE + 1 + SHARE;
  localparam int LAST = 5 + 3 * SHARE;
  localparam int WRITE = LAST + 1;

  // kappa of branch 15 - uv is formed from the products of branch uv
  for (genvar uv = 0; uv < 8; uv++) begin : g_xk_check
    if (XK_I[15-uv] != XK_I[uv] || XK_Q[15-uv] != -XK_Q[uv]) begin : g_error
      $error("XK of branch %0d is not the conjugate of branch %0d", 15 - uv, uv);
    end
  end

  // ivl_pilot_len does not matter here: the first step of every interval has parity 1
  logic unused;
  assign unused = ^{ivl_pilot_len, ivl_data_len[0], smp_last};

  function automatic logic signed [TB-1:0] saturate_table(input logic signed [X_BITS-1:0] value);
    if (value > X_BITS'(2047)) begin
      return TB'(2047);
    end else if (value < -X_BITS'(2048)) begin
      return TB'(-2048);
    end
    return value[TB-1:0];
  endfunction

  function automatic logic signed [TB-1:0] saturate_sum(input logic signed [L_BITS-1:0] value);
    if (value > L_BITS'(2047)) begin
      return TB'(2047);
    end else if (value < -L_BITS'(2048)) begin
      return TB'(-2048);
    end
    return value[TB-1:0];
  endfunction

  function automatic logic signed [W_BITS-1:0] saturate_w(input logic signed [WP_BITS-BMU_W_SHIFT:0] value);
    if (value > (WP_BITS-BMU_W_SHIFT+1)'(4095)) begin
      return W_BITS'(4095);
    end else if (value < -(WP_BITS-BMU_W_SHIFT+1)'(4096)) begin
      return W_BITS'(-4096);
    end
    return value[W_BITS-1:0];
  endfunction

  // Radix-4 Booth product x y of an x_bits by y_bits pair, digits taken from y.
  // Each row keeps x_bits + 1 bits with its sign bit inverted, and a constant per
  // row makes up for the inversion, so no row is sign-extended. This maps to
  // about two thirds of the cells of the plain product.
  function automatic logic signed [27:0] booth_product(input logic signed [15:0] x, input logic signed [11:0] y,
                                                       input int x_bits, input int y_bits);
    logic [12:0] extended;
    logic [16:0] doubled;
    logic [27:0] total;
    doubled = {x, 1'b0};
    extended = {y, 1'b0};
    total = '0;
    for (int digit = 0; 2 * digit < y_bits; digit++) begin
      logic [2:0]  bits;
      logic        two;
      logic        negate;
      logic        zero;
      logic [16:0] row;
      bits = extended[2*digit +: 3];
      two = (bits == 3'b011) || (bits == 3'b100);
      negate = bits[2];
      zero = (bits == 3'b000) || (bits == 3'b111);
      row = '0;
      for (int position = 0; position <= x_bits; position++) begin
        if (two) begin
          row[position] = !zero && (doubled[position] ^ negate);
        end else begin
          row[position] = !zero && (x[(position == x_bits) ? x_bits - 1 : position] ^ negate);
        end
      end
      row[x_bits] = ~row[x_bits];
      total = total + (28'(row) << (2 * digit)) + (28'(negate && !zero) << (2 * digit)) - (28'(1) << (2 * digit + x_bits));
    end
    return total;
  endfunction

  function automatic int wrap8(int value);
    return ((value % 8) + 8) % 8;
  endfunction

  // pass and step control
  logic       pass_active;
  logic [9:0] step_total;
  logic [9:0] issue_step;
  logic [SLOT_BITS-1:0] issue_slot;
  logic       issuing;
  logic       issue;
  logic       abort;
  logic       pipe_enable;
  logic [1:0] live;
  logic [1:0][3:0] fill;
  logic       accept;
  logic       start_pass;
  logic       shift;
  logic       set_ready;
  logic       set_parity;
  logic       set_first;
  logic       set_last;
  logic       take;

  // Leaving tracking clears the pass state at the next edge. The reader drops its
  // samples at the same time, and a set of the abandoned pass is never offered.
  assign abort = (rx_state != RX_TRACK);

  assign accept = smp_valid && smp_ready;
  // a new pass waits until the last set of the previous one is taken
  assign smp_ready = !abort && smp_pass && (fill[smp_tx] < 4'd12) && !(smp_first && (live[smp_tx] || (pass_active && live == 2'b00)));
  assign start_pass = accept && smp_first && !pass_active;
  assign take = tab_take && set_ready;

  // gains of the next block and their cross product
  logic [9:0]  fetch_block;
  logic [2:0]  cross_phase;
  logic        next_ready;
  logic        gain_load;
  logic        capture;

  assign capture = gain_valid && gain_req;
  assign next_ready = (cross_phase == 3'd5);

  logic [2:0] cross_phase_next;

  always_comb begin
    cross_phase_next = cross_phase;
    if (start_pass || abort) begin
      cross_phase_next = '0;
    end else if (capture) begin
      cross_phase_next = 3'd1;
    end else if (gain_load) begin
      cross_phase_next = 3'd0;
    end else if (cross_phase != 3'd0 && cross_phase != 3'd5) begin
      cross_phase_next = cross_phase + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_req <= 1'b0;
      fetch_block <= '0;
      cross_phase <= '0;
    end else begin
      cross_phase <= cross_phase_next;
      if (start_pass || abort) begin
        gain_req <= 1'b0;
        fetch_block <= '0;
      end else if (capture) begin
        gain_req <= 1'b0;
        fetch_block <= fetch_block + 1'b1;
      end else if (!gain_load && pass_active && cross_phase == 3'd0 && !gain_req && fetch_block < step_total) begin
        gain_req <= 1'b1;
      end
    end
  end

  assign gain_block = fetch_block;

  logic next_clk;
  logic signed [GAIN_BITS-1:0] next_g1_i;
  logic signed [GAIN_BITS-1:0] next_g1_q;
  logic signed [GAIN_BITS-1:0] next_g2_i;
  logic signed [GAIN_BITS-1:0] next_g2_q;

  stcpm_clkgate u_next_cg (
    .clk         (clk),
    .enable      (capture),
    .test_enable (test_mode),
    .gclk        (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_g1_i <= gain1_i;
    next_g1_q <= gain1_q;
    next_g2_i <= gain2_i;
    next_g2_q <= gain2_q;
  end

  // conj(g1) g2 over four cycles, one product per cycle. The operands of each
  // product are registered a cycle ahead, the first ones straight from the port.
  logic cross_clk;
  logic cross_operand_clk;
  logic cross_busy;
  logic signed [GAIN_BITS-1:0] cross_a;
  logic signed [GAIN_BITS-1:0] cross_b;
  logic signed [WP_BITS-1:0]   cross_product;
  logic signed [WP_BITS-1:0]   cross_partial;
  logic signed [WP_BITS:0]     cross_sum_re;
  logic signed [WP_BITS:0]     cross_sum_im;
  logic signed [CG_BITS-1:0]   next_cg_re;
  logic signed [CG_BITS-1:0]   next_cg_im;

  assign cross_busy = (cross_phase != 3'd0) && (cross_phase != 3'd5);
  assign cross_sum_re = (WP_BITS+1)'(cross_partial) + (WP_BITS+1)'(cross_product);
  assign cross_sum_im = (WP_BITS+1)'(cross_partial) - (WP_BITS+1)'(cross_product);
  assign next_cg_im = CG_BITS'(cross_sum_im >>> BMU_K_SHIFT);

  stcpm_clkgate u_cross_cg (
    .clk         (clk),
    .enable      (cross_busy),
    .test_enable (test_mode),
    .gclk        (cross_clk)
  );

  stcpm_clkgate u_cross_operand_cg (
    .clk         (clk),
    .enable      (capture || (cross_busy && cross_phase != 3'd4)),
    .test_enable (test_mode),
    .gclk        (cross_operand_clk)
  );

  // cross_phase[0] also selects the partial product, so the operand select has its own copy
  logic cross_odd;

  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cross_odd <= 1'b0;
    end else begin
      cross_odd <= cross_phase_next[0];
    end
  end

  always_ff @(posedge cross_operand_clk) begin
    if (capture) begin
      cross_a <= gain1_i;
      cross_b <= gain2_i;
    end else begin
      cross_a <= cross_odd ? next_g1_q : next_g1_i;
      cross_b <= (cross_phase == 3'd3) ? next_g2_i : next_g2_q;
    end
  end

  always_ff @(posedge cross_clk) begin
    cross_product <= WP_BITS'(booth_product(16'(cross_a), cross_b, GAIN_BITS, GAIN_BITS));
    if (cross_phase[0] == 1'b0) begin
      cross_partial <= cross_product;
    end
    if (cross_phase == 3'd3) begin
      next_cg_re <= CG_BITS'(cross_sum_re >>> BMU_K_SHIFT);
    end
  end

  // Pipeline hold, set while a finished set waits and a slot stands at the write
  // stage. We register it so that tab_take reaches a few flops only, at the cost
  // of one cycle after each take that the pipeline waited for. The copies keep
  // the fan-out of each small, and keep stops synthesis from merging them.
  logic [2:0] hold;
  logic       hold_next;
  logic       set_ready_next;
  logic       advance_issue;
  logic       advance_load;
  logic       advance_write;

  assign advance_issue = !hold[0];
  assign advance_load = !hold[1];
  assign advance_write = !hold[2];

  for (genvar copy = 0; copy < 3; copy++) begin : g_hold
    (* keep *) always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        hold[copy] <= 1'b0;
      end else begin
        hold[copy] <= hold_next;
      end
    end
  end

  // issue of the slots of a step
  logic                 steps_left;
  logic                 step_go;
  logic                 last_slot;
  logic [SLOT_BITS-1:0] issue_slot_next;

  assign step_go = pass_active && steps_left && (fill[0] >= 4'd8) && (fill[1] >= 4'd8) && next_ready;
  assign issue = issuing || step_go;
  assign last_slot = &issue_slot;
  assign shift = advance_issue && issue && last_slot;

  always_comb begin
    issue_slot_next = issue_slot;
    if (start_pass || abort) begin
      issue_slot_next = '0;
    end else if (advance_issue && issue) begin
      issue_slot_next = issue_slot + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      issue_slot <= '0;
      issue_step <= '0;
    end else if (start_pass || abort) begin
      issuing <= 1'b0;
      issue_slot <= '0;
      issue_step <= '0;
    end else if (advance_issue && issue) begin
      issuing <= !last_slot;
      issue_slot <= issue_slot_next;
      if (last_slot) begin
        issue_step <= issue_step + 1'b1;
      end
    end
  end

  // Whether steps remain to be issued, registered from the next step count and
  // total, because a compare in front of step_go reached the window selects.
  logic [9:0] issue_step_next;
  logic [9:0] step_total_next;

  always_comb begin
    issue_step_next = issue_step;
    if (start_pass || abort) begin
      issue_step_next = '0;
    end else if (advance_issue && issue && last_slot) begin
      issue_step_next = issue_step + 1'b1;
    end
  end

  assign step_total_next = (!abort && start_pass) ? ivl_data_len[10:1] : step_total;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      steps_left <= 1'b0;
    end else begin
      steps_left <= issue_step_next < step_total_next;
    end
  end

  // Copies of the slot's transmitter, symbol and part, one per tap pair, for the
  // window selects in front of the filter
  logic [2:0][2:0] issue_select;

  for (genvar copy = 0; copy < 3; copy++) begin : g_issue_select
    (* keep *) always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        issue_select[copy] <= '0;
      end else begin
        issue_select[copy] <= {issue_slot_next[TX_BIT], issue_slot_next[SYMBOL_BIT], (SHARE == 2) && issue_slot_next[0]};
      end
    end
  end

  // Pass state. Busy follows pass_active a cycle later, so the unit clock still
  // runs for the edge that applies a clear.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_active <= 1'b0;
      step_total <= '0;
      busy <= 1'b0;
    end else begin
      if (abort) begin
        pass_active <= 1'b0;
      end else if (start_pass) begin
        pass_active <= 1'b1;
        step_total <= ivl_data_len[10:1];
      end else if (take && set_last) begin
        pass_active <= 1'b0;
      end
      busy <= pass_active || set_ready || start_pass;
    end
  end

  // sample windows, one clock gate per entry
  logic [1:0][7:0][SB-1:0] window_i;
  logic [1:0][7:0][SB-1:0] window_q;

  for (genvar tx = 0; tx < 2; tx++) begin : g_window
    logic       write;
    logic [3:0] position;
    logic [11:0][SB-1:0] entry_i;
    logic [11:0][SB-1:0] entry_q;

    assign write = accept && (smp_tx == 1'(tx));
    assign position = (write && smp_first) ? 4'd0 : (shift ? fill[tx] - 4'd4 : fill[tx]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fill[tx] <= '0;
        live[tx] <= 1'b0;
      end else if (abort) begin
        fill[tx] <= '0;
        live[tx] <= 1'b0;
      end else if (write && smp_first) begin
        fill[tx] <= 4'd1;
        live[tx] <= 1'b1;
      end else if (shift && (issue_step == step_total - 1'b1)) begin
        fill[tx] <= '0;
        live[tx] <= 1'b0;
      end else begin
        fill[tx] <= position + {3'b000, write};
      end
    end

    for (genvar entry = 0; entry < 12; entry++) begin : g_entry
      logic          gclk;
      logic          load;
      logic          enable;
      logic [SB-1:0] held_i;
      logic [SB-1:0] held_q;

      assign load = write && (position == 4'(entry));
      assign entry_i[entry] = held_i;
      assign entry_q[entry] = held_q;

      if (entry < 8) begin : g_shifted
        assign enable = load || shift;

        always_ff @(posedge gclk) begin
          if (load) begin
            held_i <= smp_i;
            held_q <= smp_q;
          end else begin
            held_i <= entry_i[entry+4];
            held_q <= entry_q[entry+4];
          end
        end
      end else begin : g_loaded
        assign enable = load;

        always_ff @(posedge gclk) begin
          held_i <= smp_i;
          held_q <= smp_q;
        end
      end

      stcpm_clkgate u_cg (
        .clk         (clk),
        .enable      (enable),
        .test_enable (test_mode),
        .gclk        (gclk)
      );
    end

    assign window_i[tx] = entry_i[7:0];
    assign window_q[tx] = entry_q[7:0];
  end

  // slot tokens along the pipeline; half 0 filters with MF_TAP and half 1 with MF_TAP_Q
  typedef struct packed {
    logic                 valid;
    logic [SLOT_BITS-1:0] slot;
    logic                 parity;
    logic                 first;
    logic                 last;
  } token_t;

  token_t token [WRITE+1];
  token_t issue_token;
  logic   pipe_clk;
  logic   any_token;

  assign issue_token.valid = issue;
  assign issue_token.slot = issue_slot;
  assign issue_token.parity = ~issue_step[0];
  assign issue_token.first = (issue_step == '0);
  assign issue_token.last = (issue_step == step_total - 1'b1);
  assign token[0] = issue_token;

  always_comb begin
    any_token = 1'b0;
    for (int stage = 1; stage <= WRITE; stage++) begin
      any_token = any_token | token[stage].valid;
    end
  end

  // part of each token, and whether it closes its group
  logic [WRITE:0] token_part;
  logic [WRITE:0] token_end;

  always_comb begin
    for (int stage = 0; stage <= WRITE; stage++) begin
      token_part[stage] = (SHARE == 2) && token[stage].slot[0];
      token_end[stage] = &token[stage].slot[HALF_BIT:0];
    end
  end

  // every slot writes the staging set, so a write waits until the pending set is taken
  assign hold_next = !abort && set_ready_next && (advance_write ? token[WRITE-1].valid : token[WRITE].valid);
  assign pipe_enable = abort || (advance_issue && (issue || any_token));

  stcpm_clkgate u_pipe_cg (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (test_mode),
    .gclk        (pipe_clk)
  );

  // The sections of the pipeline lie far apart: the filter and projection
  // beside the windows, the L sums beside the L tables, the kappa products
  // between them and the X rows beside the X table. Each section takes its
  // own gate on the same enable, placed with its registers, and the tokens
  // keep u_pipe_cg.
  logic filter_clk;
  logic project_clk;
  logic sum_clk;
  logic kappa_product_clk;
  logic kappa_upper_clk;
  logic x_row_clk;

  stcpm_clkgate u_filter_cg (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (test_mode),
    .gclk        (filter_clk)
  );

  stcpm_clkgate u_project_cg (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (test_mode),
    .gclk        (project_clk)
  );

  stcpm_clkgate u_sum_cg (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (test_mode),
    .gclk        (sum_clk)
  );

  stcpm_clkgate u_kappa_product_cg (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (test_mode),
    .gclk        (kappa_product_clk)
  );

  stcpm_clkgate u_kappa_upper_cg (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (test_mode),
    .gclk        (kappa_upper_clk)
  );

  stcpm_clkgate u_x_row_cg (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (test_mode),
    .gclk        (x_row_clk)
  );

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= WRITE; stage++) begin
        token[stage] <= '0;
      end
    end else if (abort) begin
      for (int stage = 1; stage <= WRITE; stage++) begin
        token[stage] <= '0;
      end
    end else begin
      for (int stage = 1; stage <= WRITE; stage++) begin
        token[stage] <= token[stage-1];
      end
    end
  end

  // matched filter products; lane l filters component l, or the part's component when shared
  logic       issue_symbol;
  logic       issue_magnitude;
  logic [LANES-1:0][5:0][SB-1:0] tap_sample;
  logic [5:0][7:0]               tap;
  logic signed [PRODUCT_BITS-1:0] product [LANES][6];

  assign issue_symbol = token[0].slot[SYMBOL_BIT];
  assign issue_magnitude = token[0].slot[MAGNITUDE_BIT];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int k = 0; k < 6; k++) begin
        logic [2:0] select;
        select = issue_select[k / 2];
        if ((SHARE == 1 && lane == 1) || select[0]) begin
          tap_sample[lane][k] = window_q[select[2]][2 * select[1] + k];
        end else begin
          tap_sample[lane][k] = window_i[select[2]][2 * select[1] + k];
        end
      end
    end
    for (int k = 0; k < 6; k++) begin
      if (token[0].slot[HALF_BIT]) begin
        tap[k] = MF_TAP_Q[issue_symbol][{1'b0, issue_magnitude}][k];
      end else begin
        tap[k] = MF_TAP[issue_symbol][{1'b0, issue_magnitude}][k];
      end
    end
  end

  always_ff @(posedge filter_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int k = 0; k < 6; k++) begin
        product[lane][k] <= PRODUCT_BITS'(booth_product(16'($signed(tap_sample[lane][k])), 12'($signed(tap[k])), SB, 8));
      end
    end
  end

  // six-tap sums
  logic signed [FILTER_BITS-1:0] filter [LANES];

  always_ff @(posedge filter_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      filter[lane] <= FILTER_BITS'(product[lane][0]) + FILTER_BITS'(product[lane][1]) + FILTER_BITS'(product[lane][2])
                    + FILTER_BITS'(product[lane][3]) + FILTER_BITS'(product[lane][4]) + FILTER_BITS'(product[lane][5]);
    end
  end

  // Filter outputs of the group so far, newest first. The group's slots are
  // issued back to back, so the last slot finds the others here.
  logic signed [FILTER_BITS-1:0] filter_held [GROUP-1][LANES];

  always_ff @(posedge filter_clk) begin
    filter_held[0] <= filter;
    for (int depth = 1; depth < GROUP - 1; depth++) begin
      filter_held[depth] <= filter_held[depth-1];
    end
  end

  // A = sum MF_TAP y and B = sum MF_TAP_Q y of the group
  logic signed [FILTER_BITS-1:0] a_i;
  logic signed [FILTER_BITS-1:0] a_q;
  logic signed [FILTER_BITS-1:0] b_i;
  logic signed [FILTER_BITS-1:0] b_q;

  if (SHARE == 1) begin : g_filter_pair
    assign a_i = filter_held[0][0];
    assign a_q = filter_held[0][1];
    assign b_i = filter[0];
    assign b_q = filter[1];
  end else begin : g_filter_quad
    assign a_i = filter_held[2][0];
    assign a_q = filter_held[1][0];
    assign b_i = filter_held[0][0];
    assign b_q = filter[0];
  end

  // z of both pulses of a magnitude, conj(p) y for the negative value and p y
  // for the positive one. The w multipliers take their z from w_z, which holds
  // the first pulse and takes the second from z_second as the w stage reaches
  // half 1, so no select lies in front of them.
  logic z_clk;
  logic w_z_clk;
  logic z_write;
  logic z_switch;
  logic signed [FILTER_BITS:0] z_sum [4];
  logic signed [Z_BITS-1:0]    w_z_i;
  logic signed [Z_BITS-1:0]    w_z_q;
  logic signed [Z_BITS-1:0]    z_second_i;
  logic signed [Z_BITS-1:0]    z_second_q;

  assign z_write = advance_load && token[2].valid && token_end[2];
  assign z_switch = advance_load && token[W_STAGE].valid && !token[W_STAGE].slot[HALF_BIT] && (SHARE == 1 || token_part[W_STAGE]);

  stcpm_clkgate u_z_cg (
    .clk         (clk),
    .enable      (z_write),
    .test_enable (test_mode),
    .gclk        (z_clk)
  );

  assign z_sum[0] = (FILTER_BITS+1)'(a_i) + (FILTER_BITS+1)'(b_q);
  assign z_sum[1] = (FILTER_BITS+1)'(a_q) - (FILTER_BITS+1)'(b_i);
  assign z_sum[2] = (FILTER_BITS+1)'(a_i) - (FILTER_BITS+1)'(b_q);
  assign z_sum[3] = (FILTER_BITS+1)'(a_q) + (FILTER_BITS+1)'(b_i);

  stcpm_clkgate u_w_z_cg (
    .clk         (clk),
    .enable      (z_write || z_switch),
    .test_enable (test_mode),
    .gclk        (w_z_clk)
  );

  always_ff @(posedge z_clk) begin
    z_second_i <= Z_BITS'(z_sum[2] >>> 7);
    z_second_q <= Z_BITS'(z_sum[3] >>> 7);
  end

  always_ff @(posedge w_z_clk) begin
    w_z_i <= z_write ? Z_BITS'(z_sum[0] >>> 7) : z_second_i;
    w_z_q <= z_write ? Z_BITS'(z_sum[1] >>> 7) : z_second_q;
  end

  // Gains and conj(g1) g2 of the step, each loaded as the first slot of the step
  // reaches the stage before its multipliers, while the last slot of the
  // previous step still uses the old value. The w multipliers see only the gain
  // of the slot's transmitter, which takes g2 as the first tx-2 slot arrives,
  // so no select lies in front of the Booth recoding.
  logic tx2_load;
  logic gain_clk;
  logic gain2_clk;
  logic kappa_load;
  logic kappa_gain_clk;
  logic signed [GAIN_BITS-1:0] w_gain_i;
  logic signed [GAIN_BITS-1:0] w_gain_q;
  logic signed [GAIN_BITS-1:0] g2_i;
  logic signed [GAIN_BITS-1:0] g2_q;
  logic signed [CG_BITS-1:0]   cg_re;
  logic signed [CG_BITS-1:0]   cg_im;

  assign gain_load = advance_load && token[W_STAGE-1].valid && (token[W_STAGE-1].slot == '0);
  assign tx2_load = advance_load && token[W_STAGE-1].valid && (token[W_STAGE-1].slot == SLOT_BITS'(1 << TX_BIT));
  assign kappa_load = advance_load && token[K_STAGE-1].valid && (token[K_STAGE-1].slot == '0);

  stcpm_clkgate u_gain_cg (
    .clk         (clk),
    .enable      (gain_load || tx2_load),
    .test_enable (test_mode),
    .gclk        (gain_clk)
  );

  stcpm_clkgate u_gain2_cg (
    .clk         (clk),
    .enable      (gain_load),
    .test_enable (test_mode),
    .gclk        (gain2_clk)
  );

  stcpm_clkgate u_kappa_gain_cg (
    .clk         (clk),
    .enable      (kappa_load),
    .test_enable (test_mode),
    .gclk        (kappa_gain_clk)
  );

  always_ff @(posedge gain_clk) begin
    w_gain_i <= gain_load ? next_g1_i : g2_i;
    w_gain_q <= gain_load ? next_g1_q : g2_q;
  end

  always_ff @(posedge gain2_clk) begin
    g2_i <= next_g2_i;
    g2_q <= next_g2_q;
  end

  always_ff @(posedge kappa_gain_clk) begin
    cg_re <= next_cg_re;
    cg_im <= next_cg_im;
  end

  // w = z conj(g): half 0 takes the first pulse, half 1 the second. Lane l forms
  // the real part (column 0) or the imaginary part (column 1) of w.
  logic signed [WP_BITS-1:0]   w_product [LANES][2];
  logic [1:0]                  w_part;

  // the part selects the operands of both products, one flop per product
  for (genvar column = 0; column < 2; column++) begin : g_w_part
    (* keep *) always_ff @(posedge project_clk or negedge rst_n) begin
      if (!rst_n) begin
        w_part[column] <= 1'b0;
      end else begin
        w_part[column] <= token_part[W_STAGE-1];
      end
    end
  end

  always_ff @(posedge project_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      w_product[lane][0] <= WP_BITS'(booth_product(16'((lane == 1 || w_part[0]) ? w_z_q : w_z_i), w_gain_i, Z_BITS, GAIN_BITS));
      w_product[lane][1] <= WP_BITS'(booth_product(16'((lane == 1 || w_part[1]) ? w_z_i : w_z_q), w_gain_q, Z_BITS, GAIN_BITS));
    end
  end

  logic signed [WP_BITS:0]  w_sum [LANES];
  logic signed [W_BITS-1:0] w_value [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane == 1 || token_part[W_STAGE+1]) begin
        w_sum[lane] = (WP_BITS+1)'(w_product[lane][0]) - (WP_BITS+1)'(w_product[lane][1]);
      end else begin
        w_sum[lane] = (WP_BITS+1)'(w_product[lane][0]) + (WP_BITS+1)'(w_product[lane][1]);
      end
    end
  end

  always_ff @(posedge project_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      w_value[lane] <= saturate_w((WP_BITS-BMU_W_SHIFT+1)'(w_sum[lane] >>> BMU_W_SHIFT));
    end
  end

  // w at the projection input: the real part arrives one slot before the imaginary part when shared
  logic signed [W_BITS-1:0] w_re;
  logic signed [W_BITS-1:0] w_im;

  if (SHARE == 1) begin : g_w_pair
    assign w_re = w_value[0];
    assign w_im = w_value[1];
  end else begin : g_w_delay
    logic signed [W_BITS-1:0] w_held;

    always_ff @(posedge project_clk) begin
      w_held <= w_value[0];
    end

    assign w_re = w_held;
    assign w_im = w_value[0];
  end

  // projections by destination position
  logic signed [PROJ_SUM_BITS-1:0] proj_sum [ANGLES];
  logic signed [PROJ_BITS-1:0]     proj [ANGLES];
  logic [ANGLES-1:0]               proj_exact;

  bmu_project #(
    .IN_BITS  (W_BITS),
    .SUM_BITS (PROJ_SUM_BITS),
    .ANGLES   (ANGLES)
  ) u_project (
    .clk    (project_clk),
    .rst_n  (rst_n),
    .re     (w_re),
    .im     (w_im),
    .turn   (token_part[P_STAGE]),
    .parity (token[P_STAGE].parity),
    .sum    (proj_sum)
  );

  always_ff @(posedge project_clk) begin
    for (int position = 0; position < ANGLES; position++) begin
      proj[position] <= PROJ_BITS'(proj_sum[position] >>> 7);
      proj_exact[position] <= (proj_sum[position][6:0] == 7'd0);
    end
  end

  // Kappa products. Over a group they are cg_re XK_I, cg_im XK_Q, cg_re XK_Q and
  // cg_im XK_I of branch uv = {tx, symbol, magnitude}, in that order. Both
  // operands are selected a stage ahead, so the Booth product starts from flops.
  // The first slot of a step takes the new conj(g1) g2, which is loaded at
  // the same edge.
  logic [2:0]                kappa_branch;
  logic [LANES-1:0]          kappa_column;
  logic signed [CG_BITS-1:0] kappa_cg_re;
  logic signed [CG_BITS-1:0] kappa_cg_im;
  logic signed [7:0]         kappa_xk [LANES];
  logic signed [CG_BITS-1:0] kappa_cg [LANES];
  logic signed [KP_BITS-1:0] kappa_product [LANES];

  assign kappa_branch = token[K_STAGE-1].slot[TX_BIT:MAGNITUDE_BIT];
  assign kappa_cg_re = kappa_load ? next_cg_re : cg_re;
  assign kappa_cg_im = kappa_load ? next_cg_im : cg_im;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      kappa_column[lane] = (lane == 1) || token_part[K_STAGE-1];
    end
  end

  always_ff @(posedge kappa_product_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (token[K_STAGE-1].slot[HALF_BIT] ^ kappa_column[lane]) begin
        kappa_xk[lane] <= XK_Q[{1'b0, kappa_branch}];
      end else begin
        kappa_xk[lane] <= XK_I[{1'b0, kappa_branch}];
      end
      kappa_cg[lane] <= kappa_column[lane] ? kappa_cg_im : kappa_cg_re;
    end
  end

  // The products and their delay line are held in two parts. The placer
  // keeps the seven low bits, which only carry into the sums, beside the
  // multiplier and strings the upper bits out towards the X rows, so each
  // part has its own gate.
  localparam int KAPPA_LOW = 7;

  logic signed [KP_BITS-1:0]         kappa_next [LANES];
  logic [KAPPA_LOW-1:0]              product_low [LANES];
  logic [KP_BITS-1:KAPPA_LOW]        product_high [LANES];
  logic signed [KP_BITS-1:0]         kappa_held [GROUP-1][LANES];
  logic [KAPPA_LOW-1:0]              held_low [GROUP-1][LANES];
  logic [KP_BITS-1:KAPPA_LOW]        held_high [GROUP-1][LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      kappa_next[lane] = KP_BITS'(booth_product(kappa_cg[lane], 12'(kappa_xk[lane]), CG_BITS, 8));
      kappa_product[lane] = {product_high[lane], product_low[lane]};
      for (int depth = 0; depth < GROUP - 1; depth++) begin
        kappa_held[depth][lane] = {held_high[depth][lane], held_low[depth][lane]};
      end
    end
  end

  always_ff @(posedge kappa_product_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      product_low[lane] <= kappa_next[lane][KAPPA_LOW-1:0];
      held_low[0][lane] <= product_low[lane];
      for (int depth = 1; depth < GROUP - 1; depth++) begin
        held_low[depth][lane] <= held_low[depth-1][lane];
      end
    end
  end

  always_ff @(posedge kappa_upper_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      product_high[lane] <= kappa_next[lane][KP_BITS-1:KAPPA_LOW];
      held_high[0][lane] <= product_high[lane];
      for (int depth = 1; depth < GROUP - 1; depth++) begin
        held_high[depth][lane] <= held_high[depth-1][lane];
      end
    end
  end

  logic signed [KP_BITS-1:0] kappa_term [4];

  if (SHARE == 1) begin : g_kappa_pair
    assign kappa_term[0] = kappa_held[0][0];
    assign kappa_term[1] = kappa_held[0][1];
    assign kappa_term[2] = kappa_product[0];
    assign kappa_term[3] = kappa_product[1];
  end else begin : g_kappa_quad
    assign kappa_term[0] = kappa_held[2][0];
    assign kappa_term[1] = kappa_held[1][0];
    assign kappa_term[2] = kappa_held[0][0];
    assign kappa_term[3] = kappa_product[0];
  end

  // kappa of branch uv and of branch 15 - uv, whose XK is the conjugate
  logic kappa_clk;
  logic kappa_write;
  logic signed [KAPPA_BITS-1:0] kappa_first_re;
  logic signed [KAPPA_BITS-1:0] kappa_first_im;
  logic signed [KAPPA_BITS-1:0] kappa_second_re;
  logic signed [KAPPA_BITS-1:0] kappa_second_im;
  logic signed [KP_BITS:0]      kappa_sum [4];

  assign kappa_write = advance_load && token[K_STAGE+1].valid && token_end[K_STAGE+1];

  stcpm_clkgate u_kappa_cg (
    .clk         (clk),
    .enable      (kappa_write),
    .test_enable (test_mode),
    .gclk        (kappa_clk)
  );

  assign kappa_sum[0] = (KP_BITS+1)'(kappa_term[0]) - (KP_BITS+1)'(kappa_term[1]);
  assign kappa_sum[1] = (KP_BITS+1)'(kappa_term[2]) + (KP_BITS+1)'(kappa_term[3]);
  assign kappa_sum[2] = (KP_BITS+1)'(kappa_term[0]) + (KP_BITS+1)'(kappa_term[1]);
  assign kappa_sum[3] = (KP_BITS+1)'(kappa_term[3]) - (KP_BITS+1)'(kappa_term[2]);

  always_ff @(posedge kappa_clk) begin
    kappa_first_re <= KAPPA_BITS'(kappa_sum[0] >>> 7);
    kappa_first_im <= KAPPA_BITS'(kappa_sum[1] >>> 7);
    kappa_second_re <= KAPPA_BITS'(kappa_sum[2] >>> 7);
    kappa_second_im <= KAPPA_BITS'(kappa_sum[3] >>> 7);
  end

  // X rows of the branch, saturated at the write stage. bmu_cross takes two
  // cycles to its sums, and K_STAGE is chosen so that they meet the L sums at LAST.
  localparam int X_STAGE = K_STAGE + 1 + GROUP;

  if (X_STAGE + 2 != LAST) begin : g_x_stage_error
    $error("X rows reach stage %0d, the L sums stage %0d", X_STAGE + 2, LAST);
  end

  logic signed [X_SUM_BITS-1:0] x_sum [ANGLES];

  bmu_cross #(
    .IN_BITS  (KAPPA_BITS),
    .SUM_BITS (X_SUM_BITS),
    .ROWS     (ANGLES)
  ) u_cross (
    .clk  (x_row_clk),
    .re   (token[X_STAGE].slot[HALF_BIT] ? kappa_second_re : kappa_first_re),
    .im   (token[X_STAGE].slot[HALF_BIT] ? kappa_second_im : kappa_first_im),
    .turn (token_part[X_STAGE]),
    .sum  (x_sum)
  );

  // Table sums. Symbol-0 slots hold their projections, symbol-1 slots form the
  // L sums, and every slot forms its X rows. The sums are registered once more
  // before the store, because every bit is written into columns all over the store.
  logic [1:0] pulse;
  logic       sum_write;

  assign pulse = {token[LAST].slot[HALF_BIT], token[LAST].slot[HALF_BIT] ^ token[LAST].slot[MAGNITUDE_BIT]};
  assign sum_write = advance_write && token[LAST].valid;

  // projections of the first symbol, by pulse and part
  logic [3:0][SHARE-1:0] first_write;
  logic [3:0][7:0][PROJ_BITS-1:0] first_proj;

  for (genvar a = 0; a < 4; a++) begin : g_first
    for (genvar p = 0; p < SHARE; p++) begin : g_part
      logic gclk;
      logic [ANGLES-1:0][PROJ_BITS-1:0] held;

      assign first_write[a][p] = sum_write && !token[LAST].slot[SYMBOL_BIT] && (pulse == 2'(a)) && (token_part[LAST] == 1'(p));

      stcpm_clkgate u_cg (
        .clk         (clk),
        .enable      (first_write[a][p]),
        .test_enable (test_mode),
        .gclk        (gclk)
      );

      always_ff @(posedge gclk) begin
        for (int position = 0; position < ANGLES; position++) begin
          held[position] <= proj[position];
        end
      end

      assign first_proj[a][ANGLES*p +: ANGLES] = held;
    end
  end

  // L sums of the second symbol. Entry (q, j) adds the first-symbol pulse j at
  // position q and this pulse at position q + 4j - 6, negated past a half turn.
  // Position 0 holds angle 15 at parity 1, so the half turn falls one position
  // later there. The position lies in the part's projections at index t, and
  // when shared each adder serves row q in part 0 and row q + 4 in part 1.
  function automatic bit negated(int q, int j, int parity);
    return ((wrap8(q - parity) + 4 * j + 10) % 16) >= 8;
  endfunction

  logic signed [L_BITS-1:0] l_value [ANGLES][4];
  logic signed [L_BITS-1:0] l_held [ANGLES][4];
  logic [7:0][3:0][TB-1:0]  l_sum;

  for (genvar t = 0; t < ANGLES; t++) begin : g_l_position
    for (genvar j = 0; j < 4; j++) begin : g_l_column
      localparam int Q0 = wrap8(t - 4 * j - 2);
      localparam int Q1 = wrap8(t + ANGLES - 4 * j - 2);

      // The part and the sign come from this adder's own flops, registered with
      // the token, because one copy would drive every select of the stage.
      logic                     part;
      logic                     negate;
      logic [PROJ_BITS-1:0]     first;
      logic signed [L_BITS-1:0] total;

      (* keep *) always_ff @(posedge sum_clk or negedge rst_n) begin
        if (!rst_n) begin
          part <= 1'b0;
          negate <= 1'b0;
        end else begin
          part <= token_part[LAST-1];
          case ({token_part[LAST-1], token[LAST-1].parity})
            2'b00: negate <= negated(Q0, j, 0);
            2'b01: negate <= negated(Q0, j, 1);
            2'b10: negate <= negated(Q1, j, 0);
            default: negate <= negated(Q1, j, 1);
          endcase
        end
      end

      assign first = part ? first_proj[j][Q1] : first_proj[j][Q0];
      // floor(-x / 128) = ~floor(x / 128) + 1 when x is a multiple of 128
      assign total = L_BITS'($signed(first)) + L_BITS'($signed(proj[t] ^ {PROJ_BITS{negate}})) + L_BITS'(negate && proj_exact[t]);
      assign l_value[t][j] = total;
    end
  end

  // X rows of the slot's branch, by source row
  logic [ANGLES-1:0][TB-1:0] x_row;
  logic [ANGLES-1:0][TB-1:0] x_held;

  always_comb begin
    for (int row = 0; row < ANGLES; row++) begin
      x_row[row] = saturate_table(X_BITS'(x_sum[row] >>> 7));
    end
  end

  always_ff @(posedge sum_clk) begin
    l_held <= l_value;
  end

  always_ff @(posedge x_row_clk) begin
    x_held <= x_row;
  end

  // The L sums are saturated after their register, because the sum and the
  // saturation together did not fit the cycle.
  logic [ANGLES-1:0][3:0][TB-1:0] l_saturated;

  for (genvar t = 0; t < ANGLES; t++) begin : g_l_saturate
    for (genvar j = 0; j < 4; j++) begin : g_l_column
      assign l_saturated[t][j] = saturate_sum(l_held[t][j]);
    end
  end

  for (genvar s = 0; s < 8; s++) begin : g_l_row
    for (genvar j = 0; j < 4; j++) begin : g_l_column
      assign l_sum[s][j] = l_saturated[wrap8(s + 4 * j + 2) % ANGLES][j];
    end
  end

  // table write stage
  logic [1:0] write_pulse;
  logic       write_part;
  logic       write;

  assign write_pulse = {token[WRITE].slot[HALF_BIT], token[WRITE].slot[HALF_BIT] ^ token[WRITE].slot[MAGNITUDE_BIT]};
  assign write_part = token_part[WRITE];
  assign write = advance_write && token[WRITE].valid;

  logic [3:0][SHARE-1:0] l1_write;
  logic [3:0][SHARE-1:0] l2_write;

  for (genvar a = 0; a < 4; a++) begin : g_l_write
    for (genvar p = 0; p < SHARE; p++) begin : g_part
      assign l1_write[a][p] = write && token[WRITE].slot[SYMBOL_BIT] && !token[WRITE].slot[TX_BIT] && (write_pulse == 2'(a)) && (write_part == 1'(p));
      assign l2_write[a][p] = write && token[WRITE].slot[SYMBOL_BIT] && token[WRITE].slot[TX_BIT] && (write_pulse == 2'(a)) && (write_part == 1'(p));
    end
  end

  logic [3:0]             x_branch;
  logic [15:0][SHARE-1:0] x_write;

  assign x_branch = token[WRITE].slot[HALF_BIT] ? 4'(15 - token[WRITE].slot[TX_BIT:MAGNITUDE_BIT]) : {1'b0, token[WRITE].slot[TX_BIT:MAGNITUDE_BIT]};

  always_comb begin
    for (int uv = 0; uv < 16; uv++) begin
      for (int p = 0; p < SHARE; p++) begin
        x_write[uv][p] = write && (x_branch == 4'(uv)) && (write_part == 1'(p));
      end
    end
  end

  // completed sets
  always_comb begin
    set_ready_next = set_ready;
    if (abort) begin
      set_ready_next = 1'b0;
    end else if (write && (&token[WRITE].slot)) begin
      set_ready_next = 1'b1;
    end else if (take) begin
      set_ready_next = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_ready <= 1'b0;
      set_parity <= 1'b0;
      set_first <= 1'b0;
      set_last <= 1'b0;
    end else begin
      set_ready <= set_ready_next;
      if (write && (&token[WRITE].slot)) begin
        set_parity <= token[WRITE].parity;
        set_first <= token[WRITE].first;
        set_last <= token[WRITE].last;
      end
    end
  end

  assign tab_ready = set_ready;
  assign tab_parity = set_parity;
  assign tab_first = set_first;
  assign tab_last = set_last;

  bmu_store #(
    .N     (N),
    .SHARE (SHARE)
  ) u_store (
    .clk         (clk),
    .test_mode   (test_mode),
    .l1_write    (l1_write),
    .l2_write    (l2_write),
    .x_write     (x_write),
    .l_sum       (l_sum),
    .x_row       (x_held),
    .take        (take),
    .tab_s1      (tab_s1),
    .tab_s2      (tab_s2),
    .tab_l1      (tab_l1),
    .tab_l2      (tab_l2),
    .tab_x       (tab_x)
  );

endmodule
