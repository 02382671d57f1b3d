// One ACS unit: 16 candidates of one destination state, one state per cycle
//
// The unit picks its 16 predecessors from the rotated metric store, forms
// the signed three-term branch sum with the predecessor's pi bits, adds the
// normalized predecessor metric with saturation, and runs the 16-way compare
// one tree level per stage. The lower branch wins a tie, so a later candidate
// must be strictly smaller to replace an earlier one.
module acs_unit
  import stcpm_pkg::*;
#(
  parameter int UNIT = 0
) (
  input  logic [7:1]                 stage_clk,
  input  logic [7:0][7:0][15:0]      rotated,
  input  logic [15:0][TABLE_BITS-1:0] tab_l2,
  input  logic [15:0][TABLE_BITS-1:0] tab_x,
  input  logic [15:0][TABLE_BITS-1:0] l1,
  input  logic [2:0]                 dest_row,
  input  logic [2:0]                 dest_column,
  input  logic                       parity,
  input  logic [METRIC_BITS-1:0]     minimum,
  output logic [METRIC_BITS-1:0]     metric,
  output logic [1:0]                 pi,
  output logic [3:0]                 branch
);

  localparam int MB = METRIC_BITS;
  localparam int TB = TABLE_BITS;
  localparam logic [MB-1:0] SATURATED = '1;

  // predecessor offset F - p' of a branch, floor(-M/2) with M odd
  function automatic int offset(input int transmitter, input int uv);
    int u;
    int v;
    int move;
    u = 2 * (uv / 4) - 3;
    v = 2 * (uv % 4) - 3;
    move = (transmitter == 1) ? 4 * u + 5 * v : 5 * u - 4 * v;
    return (-move - 1) / 2;
  endfunction

  // tx-2 pi-bit carry of a branch at one column and next parity
  function automatic logic carry2_of(input int column_value, input int parity_value, input int uv);
    logic [3:0] sum;
    sum = 4'(column_value) + 4'(parity_value) + 4'(offset(2, uv));
    return sum[3];
  endfunction

  // whether the unit's own column bits fix that carry for every input
  function automatic logic carry2_fixed(input int uv);
    for (int c = 0; c < 8; c++) begin
      for (int p = 0; p < 2; p++) begin
        if (carry2_of((c | UNIT) & 7, p, uv) != carry2_of(UNIT & 7, 0, uv)) begin
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  // predecessor read, with the L2 and X terms of the destination
  logic [15:0][MB-1:0] read_metric;
  logic [15:0][1:0]    read_pi;
  logic [15:0][TB-1:0] read_l2;
  logic [15:0][TB-1:0] read_x;

  always_ff @(posedge stage_clk[1]) begin
    for (int uv = 0; uv < 16; uv++) begin
      read_metric[uv] <= rotated[offset(1, uv) & 7][(UNIT + offset(2, uv)) & 7][MB-1:0];
      read_pi[uv]     <= rotated[offset(1, uv) & 7][(UNIT + offset(2, uv)) & 7][15:14];
    end
    read_l2 <= tab_l2;
    read_x <= tab_x;
  end

  // predecessor index, pi-bit carry and cross-term sign, registered with the
  // read because the parity fans out to every candidate
  logic [15:0][3:0] path1;
  logic [15:0][3:0] path2;
  logic [2:0]       column;
  logic             parity_next;
  logic [15:0]      cross_sign;
  logic [15:0]      carry1;
  logic [15:0]      carry2;

  assign column = dest_column | 3'(UNIT);
  assign parity_next = ~parity;

  // bits 2:0 give the predecessor state, bit 3 the carry into the pi bit
  always_comb begin
    for (int uv = 0; uv < 16; uv++) begin
      path1[uv] = 4'(dest_row) + 4'(parity_next) + 4'(offset(1, uv));
      path2[uv] = 4'(column) + 4'(parity_next) + 4'(offset(2, uv));
    end
  end

  always_ff @(posedge stage_clk[1]) begin
    for (int uv = 0; uv < 16; uv++) begin
      cross_sign[uv] <= path2[uv][2:0] < path1[uv][2:0];
      carry1[uv] <= path1[uv][3];
    end
  end

  // A carry that the unit's column fixes (branches 8 and 10 of unit 1 at
  // N = 2) is a constant, not a flop. Synthesis drops a flop with a constant
  // input even under keep, and the netlist would then lack an RTL register.
  for (genvar uv = 0; uv < 16; uv++) begin : g_carry2
    if (carry2_fixed(uv)) begin : g_fixed
      assign carry2[uv] = carry2_of(UNIT & 7, 0, uv);
    end else begin : g_flop
      always_ff @(posedge stage_clk[1]) begin
        carry2[uv] <= path2[uv][3];
      end
    end
  end

  // branch sum, and the predecessor metric less the normalization
  logic [15:0][MB:0]   base_metric;
  logic [15:0][MB-1:0] branch_sum;
  logic [15:0][1:0]    next_pi;

  always_ff @(posedge stage_clk[2]) begin
    for (int uv = 0; uv < 16; uv++) begin
      logic               b1;
      logic               b2;
      logic               bx;
      logic               negate1;
      logic               negate2;
      logic signed [TB-1:0] term1;
      logic signed [TB-1:0] term2;
      logic signed [TB-1:0] term3;
      logic [MB-1:0]      sum;

      b1 = read_pi[uv][1];
      b2 = read_pi[uv][0];
      bx = b1 ^ b2 ^ cross_sign[uv];
      negate1 = ~b1;
      negate2 = ~b2;

      // conditional negation as invert plus a carry-in
      term1 = l1[uv] ^ {TB{negate1}};
      term2 = read_l2[uv] ^ {TB{negate2}};
      term3 = read_x[uv] ^ {TB{bx}};
      sum = MB'(6144) + MB'(term1) + MB'(term2) + MB'(term3) + MB'(negate1) + MB'(negate2) + MB'(bx);

      branch_sum[uv] <= sum;
      base_metric[uv] <= (MB+1)'(read_metric[uv]) - (MB+1)'(minimum);
      next_pi[uv] <= {b1 ^ carry1[uv], b2 ^ carry2[uv]};
    end
  end

  // normalized candidates
  logic [15:0][MB+1:0] candidate;

  always_ff @(posedge stage_clk[3]) begin
    for (int uv = 0; uv < 16; uv++) begin
      logic [MB+1:0] total;
      total = (MB+2)'(signed'(base_metric[uv])) + (MB+2)'(branch_sum[uv]);
      candidate[uv] <= {next_pi[uv], (total[MB+1:MB] != 2'b00) ? SATURATED : total[MB-1:0]};
    end
  end

  // compare tree, one level per stage, entries {branch bits, pi bits, metric}
  logic [7:0][MB+2:0] level1;
  logic [3:0][MB+3:0] level2;
  logic [1:0][MB+4:0] level3;
  logic [MB+5:0]      level4;

  always_ff @(posedge stage_clk[4]) begin
    for (int i = 0; i < 8; i++) begin
      if (candidate[2*i+1][MB-1:0] < candidate[2*i][MB-1:0]) begin
        level1[i] <= {1'b1, candidate[2*i+1]};
      end else begin
        level1[i] <= {1'b0, candidate[2*i]};
      end
    end
  end

  always_ff @(posedge stage_clk[5]) begin
    for (int i = 0; i < 4; i++) begin
      if (level1[2*i+1][MB-1:0] < level1[2*i][MB-1:0]) begin
        level2[i] <= {1'b1, level1[2*i+1]};
      end else begin
        level2[i] <= {1'b0, level1[2*i]};
      end
    end
  end

  always_ff @(posedge stage_clk[6]) begin
    for (int i = 0; i < 2; i++) begin
      if (level2[2*i+1][MB-1:0] < level2[2*i][MB-1:0]) begin
        level3[i] <= {1'b1, level2[2*i+1]};
      end else begin
        level3[i] <= {1'b0, level2[2*i]};
      end
    end
  end

  always_ff @(posedge stage_clk[7]) begin
    if (level3[1][MB-1:0] < level3[0][MB-1:0]) begin
      level4 <= {1'b1, level3[1]};
    end else begin
      level4 <= {1'b0, level3[0]};
    end
  end

  assign metric = level4[MB-1:0];
  assign pi     = level4[MB+1:MB];
  assign branch = level4[MB+5:MB+2];

endmodule
