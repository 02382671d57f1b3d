// Metric store and predecessor read network of the ACS array
//
// The array writes each step's metrics into the write bank, one group of N
// entries per cycle, and the whole write bank is copied into the read bank
// when the next step's tables are taken. The copy lands with the last
// group's write, so that group comes straight from the write data. The read
// side turns the read bank into a predecessor-aligned copy with two barrel
// rotations, rows by s1' + p' and columns by the first destination column
// + p', so every unit finds its 16 predecessors at fixed positions that depend
// only on the branch. The first step of an interval reads a start image instead.
module acs_store #(
  parameter  int N          = 4,
  localparam int GROUPS     = 64 / N,
  localparam int GROUP_BITS = $clog2(GROUPS)
) (
  input  logic                   clk,
  input  logic                   test_mode,
  input  logic                   swap,
  input  logic                   start_enable,
  input  logic [7:0]             start_row,
  input  logic [7:0]             start_column,
  input  logic [1:0]             start_pi,
  input  logic [2:0]             row_shift,
  input  logic [2:0]             column_shift,
  output logic [7:0][7:0][15:0]  rotated,
  input  logic [GROUPS-1:0]      write_select,
  input  logic [N-1:0][15:0]     write_data
);

  logic [63:0][15:0] write_word;
  logic [63:0][15:0] read_word;

  // write bank, one clock gate per group
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic               gclk;
    logic [N-1:0][15:0] entry;

    stcpm_clkgate u_cg (
      .clk         (clk),
      .enable      (write_select[group]),
      .test_enable (test_mode),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk) begin
      entry <= write_data;
    end

    assign write_word[group*N +: N] = entry;
  end

  // read bank
  logic               read_clk;
  logic               last_write;
  logic [N-1:0][15:0] last_entry;

  assign last_write = write_select[GROUPS-1];
  assign last_entry = last_write ? write_data : write_word[63 -: N];

  stcpm_clkgate u_read_cg (
    .clk         (clk),
    .enable      (swap),
    .test_enable (test_mode),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_word <= {last_entry, write_word[63-N:0]};
  end

  logic [7:0][7:0][15:0] row_stage [4];
  logic [7:0][7:0][15:0] column_stage [4];

  assign row_stage[0] = read_word;

  // row rotation: output row i is bank row (row_shift + i) mod 8
  for (genvar level = 0; level < 3; level++) begin : g_row
    for (genvar row = 0; row < 8; row++) begin : g_line
      assign row_stage[level+1][row] = row_shift[level] ? row_stage[level][(row + (1 << level)) % 8] : row_stage[level][row];
    end
  end

  // column rotation: output column k is column (column_shift + k) mod 8
  assign column_stage[0] = row_stage[3];

  for (genvar level = 0; level < 3; level++) begin : g_column
    for (genvar row = 0; row < 8; row++) begin : g_line
      for (genvar column = 0; column < 8; column++) begin : g_entry
        assign column_stage[level+1][row][column] = column_shift[level] ? column_stage[level][row][(column + (1 << level)) % 8] : column_stage[level][row][column];
      end
    end
  end

  // start image, applied after the rotations to keep the mux levels of the
  // network regular: the start state at metric 0 with the start pi bits,
  // every other state saturated with pi bits 0. The start row and column
  // come one-hot, already rotated.
  for (genvar row = 0; row < 8; row++) begin : g_start
    for (genvar column = 0; column < 8; column++) begin : g_entry
      logic hit;

      assign hit = start_row[row] && start_column[column];
      assign rotated[row][column] = start_enable ? (hit ? {start_pi, 14'h0000} : {2'b00, 14'h3fff}) : column_stage[3][row][column];
    end
  end

endmodule
