// ACS array: N units over the 64 joint states, metric store and best state
//
// A step reads the 64 destinations in order 8 s1' + s2', N per cycle, so the
// N units of a cycle share s1'. Each read passes through an 8-stage pipeline
// (read, branch sum, add, four compare levels, group minimum) and is written
// to the other bank in the ninth cycle. The tables are read with the metrics
// and registered for the branch sum stage. The next step's tables are taken in
// the last write cycle, so back-to-back steps take 64/N + 8 cycles and a read
// never sees a metric of its own step. The smallest new metric of a step is
// tracked as it is written and becomes the next step's normalization.
module acs_top
  import stcpm_pkg::*;
#(
  parameter int N = ACS_UNITS
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,
  output logic                      busy,
  input  logic [6:0]                ivl_pilot_len,
  input  logic                      tab_ready,
  output logic                      tab_take,
  input  logic                      tab_parity,
  input  logic                      tab_first,
  input  logic                      tab_last,
  output logic [2:0]                tab_s1,
  output logic [N*3-1:0]            tab_s2,
  input  logic [16*TABLE_BITS-1:0]  tab_l1,
  input  logic [N*16*TABLE_BITS-1:0] tab_l2,
  input  logic [N*16*TABLE_BITS-1:0] tab_x,
  output logic                      dec_valid,
  output logic [5:0]                dec_state,
  output logic [N*4-1:0]            dec_branch,
  output logic                      step_done,
  output logic                      step_first,
  output logic                      step_last,
  output logic                      step_parity,
  output logic [5:0]                best_state
);

  localparam int MB          = METRIC_BITS;
  localparam int TB          = TABLE_BITS;
  localparam int UNIT_BITS   = $clog2(N);
  localparam int GROUPS      = 64 / N;
  localparam int GROUP_BITS  = $clog2(GROUPS);
  localparam int STEP_CYCLES = GROUPS + 8;
  localparam int COUNT_BITS  = $clog2(STEP_CYCLES);

  // step sequencing
  logic                  active;
  logic [COUNT_BITS-1:0] step_cycle;
  logic                  read_enable;
  logic [GROUP_BITS-1:0] read_group;
  logic [5:0]            read_dest;
  logic [5:0]            next_dest;
  logic                  take;
  logic                  take_hold;

  // take_hold is active && step_cycle != STEP_CYCLES - 1, registered so that
  // the handshake into the correlator leaves a flop
  assign take = tab_ready && !take_hold;
  assign read_enable = active && (step_cycle < COUNT_BITS'(GROUPS));
  assign read_group = read_dest[5:UNIT_BITS];
  assign tab_take = take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      step_cycle <= '0;
      take_hold <= 1'b0;
    end else if (take) begin
      active <= 1'b1;
      step_cycle <= '0;
      take_hold <= 1'b1;
    end else if (active) begin
      if (step_cycle == COUNT_BITS'(STEP_CYCLES - 1)) begin
        active <= 1'b0;
      end
      step_cycle <= step_cycle + 1'b1;
      take_hold <= (step_cycle < COUNT_BITS'(STEP_CYCLES - 2));
    end
  end

  // Destination of the read, kept apart from step_cycle because it fans out
  // to the table ports and the units. It runs on past the last group, which
  // no read uses.
  assign next_dest = take ? 6'd0 : read_dest + 6'(N);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_dest <= '0;
    end else if (take || active) begin
      read_dest <= next_dest;
    end
  end

  // step settings, and the start state of an interval
  logic       step_parity_read;
  logic       step_first_read;
  logic       step_last_read;
  logic [5:0] start_state;
  logic [1:0] start_pi;
  logic [4:1] start_phase1;
  logic [4:1] start_phase2;

  // the start phases are odd, so bit 0 is the known parity
  assign start_phase1 = (ivl_pilot_len == 7'd66) ? START_PHASE_TX1_P66[4:1] : START_PHASE_TX1_P34[4:1];
  assign start_phase2 = (ivl_pilot_len == 7'd66) ? START_PHASE_TX2_P66[4:1] : START_PHASE_TX2_P34[4:1];

  logic [5:0] next_start_state;

  assign next_start_state = (take && tab_first) ? {start_phase1[3:1], start_phase2[3:1]} : start_state;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_parity_read <= 1'b0;
      step_first_read <= 1'b0;
      step_last_read <= 1'b0;
      start_state <= '0;
      start_pi <= '0;
    end else if (take) begin
      step_parity_read <= tab_parity;
      step_first_read <= tab_first;
      step_last_read <= tab_last;
      start_state <= next_start_state;
      if (tab_first) begin
        start_pi <= {start_phase1[4], start_phase2[4]};
      end
    end
  end

  // Table read port, in step with the metric read. The table store sits
  // beside the correlator, so its multiplexers get a cycle of their own.
  assign tab_s1 = read_dest[5:3];

  for (genvar unit = 0; unit < N; unit++) begin : g_port
    assign tab_s2[unit*3 +: 3] = read_dest[2:0] | 3'(unit);
  end

  // pipeline valid flags and stage clock gates
  logic [8:1] valid;
  logic [8:1] stage_clk;
  logic [8:1] stage_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[7:1], read_enable};
    end
  end

  assign stage_enable = {valid[7:1], read_enable};

  for (genvar stage = 1; stage <= 8; stage++) begin : g_stage_cg
    stcpm_clkgate u_cg (
      .clk         (clk),
      .enable      (stage_enable[stage]),
      .test_enable (test_mode),
      .gclk        (stage_clk[stage])
    );
  end

  // L1 terms of the read, shared by the units
  logic [16*TB-1:0] read_l1;

  always_ff @(posedge stage_clk[1]) begin
    read_l1 <= tab_l1;
  end

  // metric store
  logic [7:0][7:0][15:0] rotated;
  logic [GROUP_BITS-1:0] write_group;
  logic [GROUPS-1:0]     write_select;
  logic [N-1:0][15:0]    write_data;

  // Read selects for the next cycle, so that the network's selects come
  // straight from flops: rotations by s1' + p' and s2' + p', and the start
  // state's row and column after them.
  logic       next_parity;
  logic [2:0] next_row_shift;
  logic [2:0] next_column_shift;
  logic [2:0] next_start_row;
  logic [2:0] next_start_column;
  logic [2:0] row_shift;
  logic [2:0] column_shift;
  logic [7:0] start_row_hit;
  logic [7:0] start_column_hit;

  assign next_parity = take ? ~tab_parity : ~step_parity_read;
  assign next_row_shift = next_dest[5:3] + 3'(next_parity);
  assign next_column_shift = next_dest[2:0] + 3'(next_parity);
  assign next_start_row = next_start_state[5:3] - next_row_shift;
  assign next_start_column = next_start_state[2:0] - next_column_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_shift <= '0;
      column_shift <= '0;
      start_row_hit <= '0;
      start_column_hit <= '0;
    end else if (take || active) begin
      row_shift <= next_row_shift;
      column_shift <= next_column_shift;
      start_row_hit <= 8'b1 << next_start_row;
      start_column_hit <= 8'b1 << next_start_column;
    end
  end

  acs_store #(
    .N (N)
  ) u_store (
    .clk          (clk),
    .test_mode    (test_mode),
    .swap         (take),
    .start_enable (step_first_read),
    .start_row    (start_row_hit),
    .start_column (start_column_hit),
    .start_pi     (start_pi),
    .row_shift    (row_shift),
    .column_shift (column_shift),
    .rotated      (rotated),
    .write_select (write_select),
    .write_data   (write_data)
  );

  // units
  logic [MB-1:0]             minimum;
  logic [MB-1:0]             minimum_read;
  logic [MB-1:0]             best_metric;
  logic [N-1:0][MB-1:0]      unit_metric;
  logic [N-1:0][1:0]         unit_pi;
  logic [N-1:0][3:0]         unit_branch;

  // The first step of an interval starts from metric 0, so nothing is
  // subtracted. The value is registered with the read, from the minimum that
  // the branch sum stage will see, because it fans out to every candidate.
  // A step's minimum is loaded at the end of the next step's first read cycle.
  always_ff @(posedge stage_clk[1]) begin
    if (step_first_read) begin
      minimum_read <= '0;
    end else if (step_done) begin
      minimum_read <= best_metric;
    end else begin
      minimum_read <= minimum;
    end
  end

  for (genvar unit = 0; unit < N; unit++) begin : g_unit
    acs_unit #(
      .UNIT (unit)
    ) u_unit (
      .stage_clk   (stage_clk[7:1]),
      .rotated     (rotated),
      .tab_l2      (tab_l2[unit*16*TB +: 16*TB]),
      .tab_x       (tab_x[unit*16*TB +: 16*TB]),
      .l1          (read_l1),
      .dest_row    (read_dest[5:3]),
      .dest_column (read_dest[2:0]),
      .parity      (step_parity_read),
      .minimum     (minimum_read),
      .metric      (unit_metric[unit]),
      .pi          (unit_pi[unit]),
      .branch      (unit_branch[unit])
    );
  end

  // group minimum over the units, lower unit on a tie
  logic [2*N-1:1][MB-1:0]    node_metric;
  logic [2*N-1:1][UNIT_BITS-1:0] node_unit;

  always_comb begin
    for (int unit = 0; unit < N; unit++) begin
      node_metric[N+unit] = unit_metric[unit];
      node_unit[N+unit] = UNIT_BITS'(unit);
    end
    for (int node = N - 1; node >= 1; node--) begin
      if (node_metric[2*node+1] < node_metric[2*node]) begin
        node_metric[node] = node_metric[2*node+1];
        node_unit[node] = node_unit[2*node+1];
      end else begin
        node_metric[node] = node_metric[2*node];
        node_unit[node] = node_unit[2*node];
      end
    end
  end

  // write-back stage
  logic [N-1:0][3:0]     write_branch;
  logic [MB-1:0]         group_metric;
  logic [UNIT_BITS-1:0]  group_unit;

  always_ff @(posedge stage_clk[8]) begin
    for (int unit = 0; unit < N; unit++) begin
      write_data[unit] <= {unit_pi[unit], unit_metric[unit]};
    end
    write_branch <= unit_branch;
    group_metric <= node_metric[1];
    group_unit <= node_unit[1];
  end

  // write counter: every step writes all groups in order
  logic last_group;

  assign last_group = (write_group == GROUP_BITS'(GROUPS - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_group <= '0;
    end else if (valid[8]) begin
      write_group <= write_group + 1'b1;
    end
  end

  // Group write selects, one-hot and registered a cycle ahead: each group's
  // clock gate then takes its enable from one flop, since the gates' clocks
  // arrive well ahead of the flops' and a decoded, widely fanned enable
  // missed setup. write_select[g] equals valid[8] && write_group == g.
  logic [GROUP_BITS-1:0] next_write_group;

  assign next_write_group = valid[8] ? write_group + 1'b1 : write_group;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_select <= '0;
    end else begin
      write_select <= valid[7] ? GROUPS'(1) << next_write_group : '0;
    end
  end

  // best state and the next step's minimum

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_metric <= '0;
      best_state <= '0;
    end else if (valid[8]) begin
      if (write_group == '0 || group_metric < best_metric) begin
        best_metric <= group_metric;
        best_state <= {write_group, group_unit};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      minimum <= '0;
    end else if (step_done) begin
      minimum <= best_metric;
    end
  end

  // step report, copied at the last read before the next take overwrites it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_done <= 1'b0;
      step_first <= 1'b0;
      step_last <= 1'b0;
      step_parity <= 1'b0;
    end else begin
      step_done <= valid[8] && last_group;
      if (read_enable && read_group == GROUP_BITS'(GROUPS - 1)) begin
        step_first <= step_first_read;
        step_last <= step_last_read;
        step_parity <= step_parity_read;
      end
    end
  end

  // decisions
  assign dec_valid = valid[8];
  assign dec_state = {write_group, UNIT_BITS'(0)};
  assign dec_branch = write_branch;

  // busy is registered because it opens our own clock gate. A table can only
  // become ready during a data pass, when pass_data_active holds the gate open
  // on its own, so we always see tab_ready and raise busy before the pass ends.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= tab_ready || (active && step_cycle != COUNT_BITS'(STEP_CYCLES - 1)) || (|valid[7:1]) || (valid[8] && last_group);
    end
  end

endmodule
