// Unit testbench of the survivor memory
`timescale 1ns / 1ps

module smu_tb;

  import stcpm_pkg::*;

  localparam int N = ACS_UNITS;
  localparam int STEPS = 1209;
  localparam int NIBBLES = 1381;
  localparam int INTERVALS = 10;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #4.34 clk = ~clk;

  // unit clock gate as in the core
  logic pass_active = 1'b0;
  logic busy;
  logic gclk;

  stcpm_clkgate u_cg (
    .clk         (clk),
    .enable      (pass_active | busy),
    .test_enable (1'b0),
    .gclk        (gclk)
  );

  logic           dec_valid = 1'b0;
  logic [5:0]     dec_state = 6'd0;
  logic [N*4-1:0] dec_branch = '0;
  logic           step_done = 1'b0;
  logic           step_first = 1'b0;
  logic           step_last = 1'b0;
  logic           step_parity = 1'b0;
  logic [5:0]     best_state = 6'd0;
  logic           end_valid = 1'b0;
  logic [5:0]     end_state = 6'd0;
  logic           blk_valid;
  logic           blk_ready;
  logic [3:0]     blk_nibble;
  logic           blk_sof;
  logic           blk_eof;
  logic [5:0]     blk_count;
  logic [1:0]     blk_flags;
  logic           ev_interval_done;

  smu_top u_smu (
    .clk              (gclk),
    .rst_n            (rst_n),
    .test_mode        (1'b0),
    .busy             (busy),
    .dec_valid        (dec_valid),
    .dec_state        (dec_state),
    .dec_branch       (dec_branch),
    .step_done        (step_done),
    .step_first       (step_first),
    .step_last        (step_last),
    .step_parity      (step_parity),
    .best_state       (best_state),
    .end_valid        (end_valid),
    .end_state        (end_state),
    .blk_valid        (blk_valid),
    .blk_ready        (blk_ready),
    .blk_nibble       (blk_nibble),
    .blk_sof          (blk_sof),
    .blk_eof          (blk_eof),
    .blk_count        (blk_count),
    .blk_flags        (blk_flags),
    .ev_interval_done (ev_interval_done)
  );

  logic [279:0] steps [STEPS];
  logic [3:0]   expected [NIBBLES];

  initial begin
    $readmemh("tests/cases/smu_steps.hex", steps);
    $readmemh("tests/cases/smu_expected.hex", expected);
  end

  int errors = 0;

  // framer stand-in: one slot every four cycles, four header slots per frame
  // and one empty slot after it, as the control unit does
  logic [3:0] received [$];
  int         slot_phase = 0;
  int         header_left = 0;
  int         gap_left = 0;
  logic       in_frame = 1'b0;
  logic       ready_now = 1'b0;

  assign blk_ready = ready_now;

  // the stand-in works on the falling edge, so the block it reads is the one
  // that the next rising edge consumes
  always @(negedge clk) begin
    slot_phase = (slot_phase + 1) % 4;
    ready_now = 1'b0;
    if (slot_phase == 2) begin
      if (!in_frame && gap_left == 0 && blk_valid) begin
        if (!blk_sof) begin
          errors++;
          $display("FAIL %0t: frame starts without blk_sof", $time);
        end
        received.push_back(4'hD);
        received.push_back({2'b00, blk_flags});
        received.push_back(4'(7'(blk_count - 6'd1) >> 4));
        received.push_back(4'(blk_count - 6'd1));
        in_frame = 1'b1;
        header_left = 3;
      end else if (in_frame && header_left > 0) begin
        header_left--;
      end else if (in_frame) begin
        ready_now = 1'b1;
        if (!blk_valid) begin
          errors++;
          $display("FAIL %0t: block stream stalled inside a frame", $time);
        end else begin
          received.push_back(blk_nibble);
          if (blk_eof) begin
            in_frame = 1'b0;
            gap_left = 1;
          end
        end
      end else if (gap_left > 0) begin
        gap_left--;
      end
    end
  end

  // events, RAM enables and the write-over-read rule
  int intervals_done = 0;
  int collisions = 0;
  int idle_enables = 0;

  always @(negedge clk) begin
    if (ev_interval_done) intervals_done++;
    if (u_smu.write_q && u_smu.read_request) collisions++;
    if (!busy && !pass_active && (u_smu.ram_enable != 4'd0)) idle_enables++;
  end

  // survivor words and the reference path by RAM address, as the steps are sent
  logic [255:0] stored_word [256];
  logic [5:0]   path_state [256];
  int           steps_sent = 0;

  // Every traced step: the branch that the engine takes must be the stored
  // field of the traced state, and the traced state must lie on the path.
  int traced_steps = 0;

  always @(negedge clk) begin
    if (u_smu.u_traceback.state_q == u_smu.u_traceback.E_ADVANCE) begin
      logic [7:0] address;
      logic [5:0] state;
      logic [3:0] stored_branch;
      address = u_smu.u_traceback.trace_address_q;
      state = u_smu.u_traceback.trace_state_q;
      stored_branch = stored_word[address][4 * state +: 4];
      traced_steps++;
      if (u_smu.u_traceback.branch !== stored_branch) begin
        errors++;
        if (errors < 10) $display("FAIL %0t: branch %h at address %0d, state %0d, stored %h", $time, u_smu.u_traceback.branch, address, state, stored_branch);
      end
      if (state !== path_state[address]) begin
        errors++;
        if (errors < 10) $display("FAIL %0t: traced state %0d at address %0d, path state %0d", $time, state, address, path_state[address]);
      end
    end
  end

  // ACS stand-in: N decisions a cycle, a step every 64/N + 8 cycles
  task automatic run_step(input int index);
    logic [279:0] word;
    word = steps[index];
    for (int c = 0; c < 64 / N; c++) begin
      @(posedge clk);
      #1.0;
      dec_valid = 1'b1;
      dec_state = 6'(c * N);
      dec_branch = word[4 * c * N +: 4 * N];
    end
    @(posedge clk);
    #1.0;
    dec_valid = 1'b0;
    repeat (7) @(posedge clk);
    #1.0;
    step_done = 1'b1;
    step_first = word[272];
    step_last = word[273];
    step_parity = word[274];
    best_state = word[269:264];
    stored_word[steps_sent % 256] = word[255:0];
    path_state[steps_sent % 256] = word[269:264];
    steps_sent++;
    @(posedge clk);
    #1.0;
    step_done = 1'b0;
    step_first = 1'b0;
    step_last = 1'b0;
  endtask

  initial begin
    int index;
    int expected_traced;
    #1.0;
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #1.0;
    rst_n = 1'b1;
    repeat (4) @(posedge clk);

    index = 0;
    expected_traced = 0;
    for (int interval = 0; interval < INTERVALS; interval++) begin
      int length;
      int sent;
      length = 0;
      while (index + length < STEPS && !steps[index + length][273]) length++;
      length++;
      // 64 steps traced for every 32 sent inside the interval, then the rest
      sent = 0;
      for (int stored = 64; stored < length; stored += 32) begin
        expected_traced += 64;
        sent += 32;
      end
      expected_traced += length - sent;
      @(posedge clk);
      #1.0;
      pass_active = 1'b1;
      for (int k = 0; k < length; k++) begin
        if (k == length / 2) begin
          fork
            begin
              @(posedge clk);
              #1.0;
              end_valid = 1'b1;
              end_state = steps[index + k][261:256];
              @(posedge clk);
              #1.0;
              end_valid = 1'b0;
            end
          join_none
        end
        run_step(index + k);
      end
      pass_active = 1'b0;
      index += length;
      // the next data pass follows after the pilot pass, at least Delta = 308 cycles
      repeat (308 + 40 * (interval % 3)) @(posedge clk);
    end

    repeat (5000) @(posedge clk);

    if (received.size() != NIBBLES) begin
      errors++;
      $display("FAIL: %0d nibbles received, %0d expected", received.size(), NIBBLES);
    end
    for (int i = 0; i < NIBBLES && i < received.size(); i++) begin
      if (received[i] !== expected[i]) begin
        errors++;
        if (errors < 10) $display("FAIL: nibble %0d is %h, expected %h", i, received[i], expected[i]);
      end
    end
    if (intervals_done != INTERVALS) begin
      errors++;
      $display("FAIL: %0d interval events, %0d expected", intervals_done, INTERVALS);
    end
    if (traced_steps != expected_traced) begin
      errors++;
      $display("FAIL: %0d traced steps, %0d expected", traced_steps, expected_traced);
    end
    if (idle_enables != 0) begin
      errors++;
      $display("FAIL: RAM enabled in %0d idle cycles", idle_enables);
    end
    if (busy) begin
      errors++;
      $display("FAIL: busy after the last interval");
    end
    $display("%0d nibbles, %0d interval events, %0d traced steps, %0d write-read collisions", received.size(), intervals_done, traced_steps, collisions);
    if (errors == 0) begin
      $display("PASS smu_tb");
    end else begin
      $display("FAIL smu_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
