// Sample buffer reader: pass sequencing, fetch and the interpolated output stream.
// Once the writer has passed the end of the next pilot, we run the pilot pass
// over it with the current phases and then the data pass over the interval
// before it, with the phases that the previous pilot pass used. Each output sample takes a
// slot of two cycles, with one or two RAM reads and one multiplier beat each
// for I and Q. A slot is issued only when the four-entry output queue has room
// for it, so the fixed-latency pipeline never stalls. The queue holds eight
// samples, because the interpolator takes eleven cycles from issue to push.
module cap_reader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        track_stop,
  input  logic        desc_valid,
  input  logic [4:0]  desc_sps,
  input  logic [10:0] desc_data_len,
  input  logic [6:0]  desc_pilot_len,
  input  logic [11:0] desc_len,
  input  logic [10:0] desc_addr,
  output logic        desc_pop,
  input  logic [11:0] wr_count,
  input  logic        write_now,
  input  logic        write_next,
  input  logic [19:0] phase1,
  input  logic [19:0] phase2,
  output logic        phase_hold,
  output logic [11:0] release_index,
  output logic        rd_en0,
  output logic [8:0]  rd_addr0,
  output logic        rd_en1,
  output logic [8:0]  rd_addr1,
  input  logic [31:0] rd_data0,
  input  logic [31:0] rd_data1,
  output logic        smp_valid,
  input  logic        smp_ready,
  output logic        smp_tx,
  output logic        smp_pass,
  output logic        smp_first,
  output logic        smp_last,
  output logic [9:0]  smp_i,
  output logic [9:0]  smp_q,
  output logic        pass_data_active,
  output logic [4:0]  ivl_sps,
  output logic [10:0] ivl_data_len,
  output logic [6:0]  ivl_pilot_len
);

  function automatic logic negative(logic signed [11:0] value);
    return value < 12'sd0;
  endfunction

  typedef enum logic [3:0] {
    R_IDLE,
    R_PLEN,
    R_PEND,
    R_PWAIT,
    R_PHOLD,
    R_PCHECK,
    R_PSTART,
    R_PPOS,
    R_PRUN,
    R_PDRAIN,
    R_DSTART,
    R_DPOS,
    R_DRUN,
    R_DDRAIN,
    R_NEXT,
    R_NEXT2
  } rstate_t;

  rstate_t state;

  // bases of the next pilot and of the interval being read
  logic [11:0] pilot_base;
  logic [11:0] data_base;
  logic        have_data;
  logic [4:0]  next_sps;
  logic [10:0] next_data_len;
  logic [6:0]  next_pilot_len;
  logic [11:0] next_len;
  logic [11:0] next_span;
  logic [4:0]  read_sps;
  logic [10:0] read_data_len;
  logic [6:0]  read_pilot_len;
  logic [11:0] read_span;
  logic [11:0] need_base;
  logic [11:0] need_end;
  logic [11:0] base_start;

  // phases of the last pilot pass, and of the pilot that starts the interval being read
  logic [19:0] pilot_phase1;
  logic [19:0] pilot_phase2;
  logic [19:0] data_phase1;
  logic [19:0] data_phase2;

  // integer offsets of the two transmitters
  logic [11:0] offset1;
  logic [11:0] offset2;
  logic        offset2_earlier;
  logic [11:0] offset_max;
  logic [11:0] offset_min;

  // the offsets wrap with the buffer index, so they are compared by their difference
  assign offset1         = phase1[19:8];
  assign offset2         = phase2[19:8];
  assign offset2_earlier = negative(offset2 - offset1);
  assign offset_max      = offset2_earlier ? offset1 : offset2;
  assign offset_min      = offset2_earlier ? offset2 : offset1;

  // token generation
  logic [19:0] position1;
  logic [19:0] position2;
  logic [19:0] position_now;
  logic [19:0] position_step;
  logic [11:0] index;
  logic [11:0] index_last;
  logic        tx_now;
  logic        pass_now;
  logic        generating;
  logic        token_take;
  logic        token_final;

  logic        token_valid;
  logic [10:0] token_start;
  logic [7:0]  token_mu;
  logic [3:0]  token_flags;

  logic        issue;
  logic [3:0]  occupancy;
  logic        slot_last;

  assign generating  = (state == R_PRUN) | (state == R_DRUN);
  assign token_take  = generating & (~token_valid | issue);
  assign token_final = tx_now & (index == index_last);
  assign position_now     = tx_now ? position2 : position1;
  assign position_step    = {7'd0, pass_now ? read_sps : next_sps, 8'd0} >> 1;

  // The data pass frees the buffer behind it as it reads. The earlier
  // transmitter's next position less two symbols stays behind the waiting token
  // and the first interpolator tap. R_NEXT still counts, because data_base
  // moves only at its end.
  logic        data_offset2_earlier;
  logic        data_reading;
  logic [11:0] data_position;
  logic [11:0] data_release;

  assign data_reading  = (state == R_DRUN) | (state == R_DDRAIN) | (state == R_NEXT);
  assign data_position = data_offset2_earlier ? position2[19:8] : position1[19:8];
  assign data_release  = data_position - 12'({read_sps, 1'b0});

  // the written count includes a first half-word still outside the RAM
  logic [11:0] written;
  logic        pilot_written;

  assign written       = {wr_count[11:1], 1'b0};
  assign pilot_written = ~negative(written - need_end);

  // the settings of the next pilot are known once the writer has reached it
  logic boundary_passed;

  assign boundary_passed = ~negative(wr_count - pilot_base);

  // pass sequencing
  logic drained;

  assign drained    = ~token_valid & (occupancy == 4'd0);
  assign phase_hold = (state == R_PHOLD) | (state == R_PCHECK) | (state == R_PSTART) | (state == R_PPOS) |
                      (state == R_PRUN) | (state == R_PDRAIN) | (state == R_DSTART) | (state == R_DPOS);
  assign desc_pop   = desc_valid & ((state == R_IDLE) | ((state == R_NEXT2) & boundary_passed & (desc_addr == pilot_base[10:0])));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= R_IDLE;
      pilot_base    <= '0;
      data_base     <= '0;
      have_data     <= 1'b0;
      next_span     <= '0;
      need_base     <= '0;
      need_end      <= '0;
      base_start    <= '0;
      position1     <= '0;
      position2     <= '0;
      index         <= '0;
      index_last    <= '0;
      tx_now        <= 1'b0;
      pass_now      <= 1'b0;
      ivl_sps       <= 5'd2;
      ivl_data_len  <= 11'd256;
      ivl_pilot_len <= 7'd34;
      release_index <= '0;
      data_offset2_earlier <= 1'b0;
      pilot_phase1  <= '0;
      pilot_phase2  <= '0;
      data_phase1   <= '0;
      data_phase2   <= '0;
    end else if (track_stop) begin
      state      <= R_IDLE;
      pilot_base <= '0;
      have_data  <= 1'b0;
    end else begin
      if (data_reading) begin
        release_index <= data_release;
      end else begin
        release_index <= (have_data ? data_base : pilot_base) + offset_min;
      end

      if (token_take) begin
        if (tx_now) begin
          position2 <= position2 + position_step;
          index     <= index + 12'd1;
        end else begin
          position1 <= position1 + position_step;
        end
        tx_now <= ~tx_now;
      end

      case (state)
        R_IDLE: begin
          if (desc_valid) begin
            state <= R_PLEN;
          end
        end
        R_PLEN: begin
          state     <= R_PEND;
          next_span <= 12'(next_sps * next_pilot_len);
        end
        R_PEND: begin
          state     <= R_PWAIT;
          need_base <= pilot_base + next_span + 12'd3;
        end
        // the loops may move the phases while we wait, so check again once they are held
        R_PWAIT: begin
          need_end <= need_base + offset_max;
          if (pilot_written) begin
            state <= R_PHOLD;
          end
        end
        R_PHOLD: begin
          state    <= R_PCHECK;
          need_end <= need_base + offset_max;
        end
        R_PCHECK: begin
          if (pilot_written) begin
            state      <= R_PSTART;
            base_start <= pilot_base + 12'({next_sps, 1'b0});
          end else begin
            state <= R_PWAIT;
          end
        end
        R_PSTART: begin
          state         <= R_PPOS;
          ivl_sps       <= next_sps;
          ivl_data_len  <= next_data_len;
          ivl_pilot_len <= next_pilot_len;
        end
        R_PPOS: begin
          state        <= R_PRUN;
          position1    <= {base_start, 8'd0} + phase1;
          position2    <= {base_start, 8'd0} + phase2;
          pilot_phase1 <= phase1;
          pilot_phase2 <= phase2;
          index      <= '0;
          index_last <= 12'({next_pilot_len, 1'b0}) - 12'd5;
          tx_now     <= 1'b0;
          pass_now   <= 1'b0;
        end
        R_PRUN: begin
          if (token_take & token_final) begin
            state <= R_PDRAIN;
          end
        end
        R_PDRAIN: begin
          if (drained) begin
            state      <= have_data ? R_DSTART : R_NEXT;
            base_start <= data_base + read_span;
          end
        end
        R_DSTART: begin
          state         <= R_DPOS;
          ivl_sps       <= read_sps;
          ivl_data_len  <= read_data_len;
          ivl_pilot_len <= read_pilot_len;
        end
        R_DPOS: begin
          state      <= R_DRUN;
          position1  <= {base_start, 8'd0} + data_phase1;
          position2  <= {base_start, 8'd0} + data_phase2;
          index      <= '0;
          index_last <= {read_data_len, 1'b0} + 12'd3;
          tx_now     <= 1'b0;
          pass_now   <= 1'b1;
        end
        R_DRUN: begin
          if (token_take & token_final) begin
            state <= R_DDRAIN;
          end
        end
        R_DDRAIN: begin
          if (drained) begin
            state <= R_NEXT;
          end
        end
        R_NEXT: begin
          state       <= R_NEXT2;
          data_base   <= pilot_base;
          data_phase1 <= pilot_phase1;
          data_phase2 <= pilot_phase2;
          data_offset2_earlier <= negative(pilot_phase2[19:8] - pilot_phase1[19:8]);
          pilot_base <= pilot_base + next_len;
          have_data  <= 1'b1;
        end
        R_NEXT2: begin
          if (boundary_passed) begin
            state <= R_PLEN;
          end
        end
        default: begin
          state <= R_IDLE;
        end
      endcase
    end
  end

  // settings of the next pilot's interval and of the interval being read
  logic next_set_clk;
  logic read_set_clk;

  stcpm_clkgate u_next_set_cg (
    .clk         (clk),
    .enable      (desc_pop),
    .test_enable (test_mode),
    .gclk        (next_set_clk)
  );

  stcpm_clkgate u_read_set_cg (
    .clk         (clk),
    .enable      (state == R_NEXT),
    .test_enable (test_mode),
    .gclk        (read_set_clk)
  );

  always_ff @(posedge next_set_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_sps       <= '0;
      next_data_len  <= '0;
      next_pilot_len <= '0;
      next_len       <= '0;
    end else begin
      next_sps       <= desc_sps;
      next_data_len  <= desc_data_len;
      next_pilot_len <= desc_pilot_len;
      next_len       <= desc_len;
    end
  end

  always_ff @(posedge read_set_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_sps       <= '0;
      read_data_len  <= '0;
      read_pilot_len <= '0;
      read_span      <= '0;
    end else begin
      read_sps       <= next_sps;
      read_data_len  <= next_data_len;
      read_pilot_len <= next_pilot_len;
      read_span      <= next_span;
    end
  end

  // token register: first of the four input samples, mu and the flags
  logic [10:0] first_sample;

  assign first_sample = 11'(position_now[19:8] - 12'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_valid <= 1'b0;
      token_start <= '0;
      token_mu    <= '0;
      token_flags <= '0;
    end else if (track_stop) begin
      token_valid <= 1'b0;
    end else if (token_take) begin
      token_valid <= 1'b1;
      token_start <= first_sample;
      token_mu    <= position_now[7:0];
      token_flags <= {tx_now, pass_now, index == 12'd0, index == index_last};
    end else if (issue) begin
      token_valid <= 1'b0;
    end
  end

  // slot issue: the writer wins, so a slot avoids its write cycles
  logic       pop;
  logic [9:0] word;

  assign issue = token_valid & (occupancy != 4'd8) & ~slot_last & ~write_now & (~token_start[0] | ~write_next);
  assign pop   = smp_valid & smp_ready;
  assign word  = token_start[10:1];

  // pipeline: B lands the first read, C the second, D loads the window,
  // E to K run the interpolator and L pushes into the output queue
  logic       land_valid;
  logic       land_odd;
  logic       land_word_odd;
  logic [8:0] land_row;
  logic       third_valid;
  logic       third_needed;
  logic       third_word_odd;
  logic [10:0] stage_valid;
  logic [10:0][3:0] stage_flags;

  // stage_valid[0] is B, [1] C, [2] D and so on to [10] L
  assign land_valid  = stage_valid[0];
  assign third_valid = stage_valid[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_last      <= 1'b0;
      stage_valid    <= '0;
      stage_flags    <= '0;
      land_odd       <= 1'b0;
      land_word_odd  <= 1'b0;
      land_row       <= '0;
      third_needed   <= 1'b0;
      third_word_odd <= 1'b0;
      occupancy      <= '0;
    end else if (track_stop) begin
      slot_last   <= 1'b0;
      stage_valid <= '0;
      occupancy   <= '0;
    end else begin
      slot_last      <= issue;
      stage_valid    <= {stage_valid[9:0], issue};
      stage_flags    <= {stage_flags[9:0], token_flags};
      land_odd       <= token_start[0];
      land_word_odd  <= word[0];
      land_row       <= word[9:1];
      third_needed   <= land_odd;
      third_word_odd <= land_word_odd;
      occupancy      <= occupancy + 4'(issue) - 4'(pop);
    end
  end

  // RAM reads: the first read takes both RAMs, the second the RAM of the first word again.
  // Word w and w + 1 share a row unless w is odd, when sbuf0 holds w + 1 in the next row.
  logic       second_read;
  logic [8:0] row_next;

  assign second_read = land_valid & land_odd;
  assign row_next    = (issue ? word[9:1] : land_row) + 9'd1;
  assign rd_en0      = issue | (second_read & ~land_word_odd);
  assign rd_en1      = issue | (second_read & land_word_odd);
  assign rd_addr0    = (issue & ~word[0]) ? word[9:1] : row_next;
  assign rd_addr1    = issue ? word[9:1] : row_next;

  // landing
  logic [31:0] word_first;
  logic [31:0] word_second;
  logic [15:0] third_high;
  logic [47:0] land_in;
  logic [47:0] land;
  logic [15:0] land_last;
  logic        land_clk;
  logic        last_clk;
  logic        last_load;

  assign word_first  = land_word_odd ? rd_data1 : rd_data0;
  assign word_second = land_word_odd ? rd_data0 : rd_data1;
  assign third_high  = third_word_odd ? rd_data1[31:16] : rd_data0[31:16];
  assign land_in     = land_odd ? {word_first[15:0], word_second} : {word_first, word_second[31:16]};
  assign last_load   = (land_valid & ~land_odd) | (third_valid & third_needed);

  stcpm_clkgate u_land_cg (
    .clk         (clk),
    .enable      (land_valid),
    .test_enable (test_mode),
    .gclk        (land_clk)
  );

  stcpm_clkgate u_last_cg (
    .clk         (clk),
    .enable      (last_load),
    .test_enable (test_mode),
    .gclk        (last_clk)
  );

  always_ff @(posedge land_clk) begin
    land <= land_in;
  end

  always_ff @(posedge last_clk) begin
    land_last <= third_valid ? third_high : word_second[15:0];
  end

  // interpolator, with mu following the reads to the window
  logic [7:0] mu_land;
  logic [7:0] mu_third;
  logic [7:0] mu_window;
  logic [9:0] sample_i;
  logic [9:0] sample_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mu_land   <= '0;
      mu_third  <= '0;
      mu_window <= '0;
    end else begin
      if (issue) begin
        mu_land <= token_mu;
      end
      if (stage_valid[0]) begin
        mu_third <= mu_land;
      end
      if (stage_valid[1]) begin
        mu_window <= mu_third;
      end
    end
  end

  cap_farrow u_farrow (
    .clk       (clk),
    .test_mode (test_mode),
    .stages    (stage_valid[9:2]),
    .window_in ({land, land_last}),
    .mu_in     (mu_window),
    .sample_i  (sample_i),
    .sample_q  (sample_q)
  );

  // output queue
  logic [3:0]  out_wr;
  logic [3:0]  out_rd;
  logic [23:0] out_entry [8];
  logic        push;

  assign push = stage_valid[10];

  for (genvar e = 0; e < 8; e++) begin : g_out
    logic entry_clk;
    logic [23:0] entry;

    stcpm_clkgate u_cg (
      .clk         (clk),
      .enable      (push & (out_wr[2:0] == e)),
      .test_enable (test_mode),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry <= '0;
      end else begin
        entry <= {stage_flags[10], sample_i, sample_q};
      end
    end

    assign out_entry[e] = entry;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_wr <= '0;
      out_rd <= '0;
    end else if (track_stop) begin
      out_wr <= '0;
      out_rd <= '0;
    end else begin
      if (push) begin
        out_wr <= out_wr + 4'd1;
      end
      if (pop) begin
        out_rd <= out_rd + 4'd1;
      end
    end
  end

  assign smp_valid = (out_wr != out_rd);
  assign {smp_tx, smp_pass, smp_first, smp_last, smp_i, smp_q} = out_entry[out_rd[2:0]];

  // data pass activity for the trellis clock gates
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_data_active <= 1'b0;
    end else if (track_stop) begin
      pass_data_active <= 1'b0;
    end else if (state == R_DSTART) begin
      pass_data_active <= 1'b1;
    end else if (pop & smp_tx & smp_pass & smp_last) begin
      pass_data_active <= 1'b0;
    end
  end

endmodule
