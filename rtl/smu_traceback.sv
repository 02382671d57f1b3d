// Segment traceback and decoded-block queue of the survivor memory.
// Every 32 steps, once 64 steps of the interval are stored, a job traces back
// 64 steps from the best state and keeps the older 32. The last step of the
// interval starts a job from the known end state that keeps every step not
// yet sent. A job traces newest first and fills the queue from the top, so the
// framer reads it oldest first; the next job waits until the queue is empty.
module smu_traceback (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_mode,
  input  logic          step_done,
  input  logic          step_first,
  input  logic          step_last,
  input  logic          step_parity,
  input  logic [5:0]    best_state,
  input  logic          end_valid,
  input  logic [5:0]    end_state,
  input  logic [7:0]    write_address,
  output logic          read_request,
  output logic [1:0]    read_group,
  output logic [7:0]    read_address,
  input  logic          read_grant,
  input  logic [255:0]  read_data,
  output logic          active,
  output logic          blk_valid,
  input  logic          blk_ready,
  output logic [3:0]    blk_nibble,
  output logic          blk_sof,
  output logic          blk_eof,
  output logic [5:0]    blk_count,
  output logic [1:0]    blk_flags,
  output logic          ev_interval_done
);

  // step bookkeeping within the interval
  logic       step_clk;
  logic [9:0] step_index;
  logic [9:0] step_count_q;
  logic [9:0] sent_q;
  logic [9:0] sent;
  logic [9:0] stored;
  logic       segment_due;
  logic       trigger;

  assign step_index  = step_first ? 10'd0 : step_count_q;
  assign sent        = step_first ? 10'd0 : sent_q;
  assign stored      = step_index + 10'd1;
  assign segment_due = ~step_last & (stored >= 10'd64) & (stored[4:0] == 5'd0);
  assign trigger     = step_done & (segment_due | step_last);

  stcpm_clkgate u_step_cg (
    .clk         (clk),
    .enable      (step_done),
    .test_enable (test_mode),
    .gclk        (step_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_count_q <= 10'd0;
      sent_q       <= 10'd0;
    end else if (step_done) begin
      step_count_q <= stored;
      if (segment_due) begin
        sent_q <= sent + 10'd32;
      end else if (step_first) begin
        sent_q <= 10'd0;
      end
    end
  end

  // end state from the estimator
  logic       end_clk;
  logic [5:0] end_state_q;

  stcpm_clkgate u_end_cg (
    .clk         (clk),
    .enable      (end_valid),
    .test_enable (test_mode),
    .gclk        (end_clk)
  );

  always_ff @(posedge end_clk or negedge rst_n) begin
    if (!rst_n) begin
      end_state_q <= 6'd0;
    end else if (end_valid) begin
      end_state_q <= end_state;
    end
  end

  // pending job
  logic       job_clk;
  logic       pending_q;
  logic [7:0] pending_address_q;
  logic       pending_parity_q;
  logic [5:0] pending_state_q;
  logic [6:0] pending_length_q;
  logic       pending_first_q;
  logic       pending_last_q;
  logic       load;

  stcpm_clkgate u_job_cg (
    .clk         (clk),
    .enable      (trigger | load),
    .test_enable (test_mode),
    .gclk        (job_clk)
  );

  always_ff @(posedge job_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q         <= 1'b0;
      pending_address_q <= 8'd0;
      pending_parity_q  <= 1'b0;
      pending_state_q   <= 6'd0;
      pending_length_q  <= 7'd0;
      pending_first_q   <= 1'b0;
      pending_last_q    <= 1'b0;
    end else if (trigger) begin
      pending_q         <= 1'b1;
      pending_address_q <= write_address;
      pending_parity_q  <= step_parity;
      pending_state_q   <= step_last ? (end_valid ? end_state : end_state_q) : best_state;
      pending_length_q  <= step_last ? 7'(stored - sent) : 7'd64;
      pending_first_q   <= (sent == 10'd0);
      pending_last_q    <= step_last;
    end else if (load) begin
      pending_q <= 1'b0;
    end
  end

  // trace engine: issue a read, capture the branch, step to the predecessor
  typedef enum logic [2:0] {
    E_IDLE,
    E_ISSUE,
    E_CAPTURE,
    E_ADVANCE,
    E_EMIT
  } engine_state_t;

  engine_state_t state_q;
  logic          engine_clk;
  logic [5:0]    trace_state_q;
  logic [7:0]    trace_address_q;
  logic          trace_parity_q;
  logic [6:0]    trace_left_q;
  logic [6:0]    keep_q;
  logic [5:0]    queue_write_q;
  logic          job_first_q;
  logic          job_last_q;
  logic [6:0]    read_index_q;
  logic [6:0]    remaining_q;
  logic          interval_done_q;
  logic          emit_last;
  logic [5:0]    predecessor;
  logic [15:0]   candidates;
  logic [3:0]    branch;

  assign load      = (state_q == E_IDLE) & pending_q;
  assign emit_last = (state_q == E_EMIT) & blk_ready & (remaining_q == 7'd1);

  stcpm_clkgate u_engine_cg (
    .clk         (clk),
    .enable      ((state_q != E_IDLE) | pending_q | interval_done_q),
    .test_enable (test_mode),
    .gclk        (engine_clk)
  );

  // predecessor along branch uv: s = (s' + floor((p' - M) / 2)) mod 8 per transmitter
  function automatic logic [2:0] offset(input logic signed [6:0] move, input logic parity_after);
    logic signed [6:0] difference;
    difference = $signed({6'd0, parity_after}) - move;
    return 3'(difference >>> 1);
  endfunction

  logic signed [6:0] value_u;
  logic signed [6:0] value_v;
  logic signed [6:0] move1;
  logic signed [6:0] move2;

  assign value_u     = $signed({4'd0, branch[3:2], 1'b1}) - 7'sd4;
  assign value_v     = $signed({4'd0, branch[1:0], 1'b1}) - 7'sd4;
  assign move1       = 7'sd4 * value_u + 7'sd5 * value_v;
  assign move2       = 7'sd5 * value_u - 7'sd4 * value_v;
  assign predecessor = {trace_state_q[5:3] + offset(move1, ~trace_parity_q), trace_state_q[2:0] + offset(move2, ~trace_parity_q)};

  // Branch candidates, one register beside each RAM. The field of the traced
  // state is taken from each RAM's own output and the group is selected after
  // the register, because the RAM's access leaves no time for the wire
  // across the SRAM column. Only the RAM that was read loads its candidate.
  for (genvar g = 0; g < 4; g++) begin : g_candidate
    logic       candidate_clk;
    logic       capture;
    logic [3:0] candidate_q;

    assign capture = (state_q == E_CAPTURE) & (trace_state_q[5:4] == 2'(g));

    stcpm_clkgate u_candidate_cg (
      .clk         (clk),
      .enable      (capture),
      .test_enable (test_mode),
      .gclk        (candidate_clk)
    );

    always_ff @(posedge candidate_clk) begin
      if (capture) begin
        candidate_q <= read_data[64 * g + 4 * trace_state_q[3:0] +: 4];
      end
    end

    assign candidates[4 * g +: 4] = candidate_q;
  end

  assign branch = candidates[4 * trace_state_q[5:4] +: 4];

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q         <= E_IDLE;
      trace_state_q   <= 6'd0;
      trace_address_q <= 8'd0;
      trace_parity_q  <= 1'b0;
      trace_left_q    <= 7'd0;
      keep_q          <= 7'd0;
      queue_write_q   <= 6'd0;
      job_first_q     <= 1'b0;
      job_last_q      <= 1'b0;
      read_index_q    <= 7'd0;
      remaining_q     <= 7'd0;
      interval_done_q <= 1'b0;
    end else begin
      interval_done_q <= emit_last & job_last_q;
      case (state_q)
        E_IDLE: begin
          if (pending_q) begin
            trace_state_q   <= pending_state_q;
            trace_address_q <= pending_address_q;
            trace_parity_q  <= pending_parity_q;
            trace_left_q    <= pending_length_q;
            keep_q          <= pending_last_q ? pending_length_q : 7'd32;
            queue_write_q   <= pending_last_q ? 6'(pending_length_q - 7'd1) : 6'd31;
            job_first_q     <= pending_first_q;
            job_last_q      <= pending_last_q;
            state_q         <= E_ISSUE;
          end
        end

        E_ISSUE: begin
          if (read_grant) begin
            state_q <= E_CAPTURE;
          end
        end

        E_CAPTURE: begin
          state_q <= E_ADVANCE;
        end

        E_ADVANCE: begin
          trace_state_q   <= predecessor;
          trace_address_q <= trace_address_q - 8'd1;
          trace_parity_q  <= ~trace_parity_q;
          trace_left_q    <= trace_left_q - 7'd1;
          if (trace_left_q <= keep_q) begin
            queue_write_q <= queue_write_q - 6'd1;
          end
          if (trace_left_q == 7'd1) begin
            read_index_q <= 7'd0;
            remaining_q  <= keep_q;
            state_q      <= E_EMIT;
          end else begin
            state_q <= E_ISSUE;
          end
        end

        E_EMIT: begin
          if (blk_ready) begin
            read_index_q <= read_index_q + 7'd1;
            remaining_q  <= remaining_q - 7'd1;
            if (emit_last) begin
              state_q <= E_IDLE;
            end
          end
        end

        default: begin
          state_q <= E_IDLE;
        end
      endcase
    end
  end

  // decoded-block queue; a branch index becomes data bits through the Gray map
  logic       queue_clk;
  logic       queue_write;
  logic [3:0] queue_q [64];
  logic [3:0] data_bits;

  assign queue_write = (state_q == E_ADVANCE) & (trace_left_q <= keep_q);
  assign data_bits   = {branch[3], branch[3] ^ branch[2], branch[1], branch[1] ^ branch[0]};

  stcpm_clkgate u_queue_cg (
    .clk         (clk),
    .enable      (queue_write),
    .test_enable (test_mode),
    .gclk        (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (queue_write) begin
      queue_q[queue_write_q] <= data_bits;
    end
  end

  // Block stream in frames of at most 32. The blocks still to emit are
  // counted down in their own register, so the framer's header fields come
  // without a subtraction.
  logic [6:0] remaining;

  assign remaining = remaining_q;

  assign blk_valid        = (state_q == E_EMIT);
  assign blk_nibble       = queue_q[read_index_q[5:0]];
  assign blk_sof          = (read_index_q[4:0] == 5'd0);
  assign blk_eof          = (read_index_q[4:0] == 5'd31) | (remaining == 7'd1);
  assign blk_count        = (remaining > 7'd32) ? 6'd32 : 6'(remaining);
  assign blk_flags        = {job_last_q & (remaining <= 7'd32), job_first_q & (read_index_q < 7'd32)};
  assign ev_interval_done = interval_done_q;

  assign read_request = (state_q == E_ISSUE);
  assign read_group   = trace_state_q[5:4];
  assign read_address = trace_address_q;
  assign active       = (state_q != E_IDLE) | pending_q | trigger | interval_done_q | (emit_last & job_last_q);

`ifndef SYNTHESIS
  // A trigger while a job is still pending would overwrite that job and lose
  // its blocks. The output framer keeps every job short enough that this never
  // happens, so the bench stops here if it does. A trigger in the cycle of the
  // load is safe, because the engine takes the old job at that edge.
  always @(posedge clk) begin
    if (trigger === 1'b1 && pending_q === 1'b1 && load !== 1'b1) begin
      $error("traceback job overwritten while pending");
    end
  end
`endif

endmodule
