// Host byte capture and the 16-entry Gray-pointer FIFO into the core domain.
// Each entry holds a packet byte, a start-of-packet bit and an end bit that
// says host_valid was low in the cycle after the byte. A full FIFO drops
// the rest of the packet and reports the cut through a toggle. A host reset
// reaches the read side only as a synchronous clear, and the write pointer
// takes one flop more than the clear, so the clear always acts first.
module ctl_host_fifo (
  input  logic       host_clk,
  input  logic       host_rst_n,
  input  logic       host_rst_raw_n,
  input  logic [7:0] host_d,
  input  logic       host_valid,
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  output logic       clear,
  output logic       lost,
  output logic       rd_valid,
  output logic       rd_sop,
  output logic       rd_eop,
  output logic [7:0] rd_byte,
  output logic [4:0] rd_ptr,
  input  logic       rd_take,
  output logic       ovf_event,
  output logic [7:0] ovf_command,
  output logic       ovf_written,
  output logic [4:0] ovf_ptr
);

  // host input registers
  logic       host_d_clk;
  logic [7:0] byte_q;
  logic       valid_q;
  logic       valid_prev_q;
  logic       armed_q;
  logic       dropping_q;
  logic       sop;

  stcpm_clkgate u_input_cg (
    .clk         (host_clk),
    .enable      (host_valid),
    .test_enable (test_mode),
    .gclk        (host_d_clk)
  );

  always_ff @(posedge host_d_clk) begin
    byte_q <= host_d;
  end

  // a host side leaving reset waits for host_valid low, so a packet that
  // was running at the release is dropped whole
  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      valid_q      <= 1'b0;
      valid_prev_q <= 1'b0;
      armed_q      <= 1'b0;
    end else begin
      valid_q      <= host_valid;
      valid_prev_q <= valid_q;
      armed_q      <= armed_q | ~host_valid;
    end
  end

  assign sop = valid_q & ~valid_prev_q;

  // write side
  logic       want_write;
  logic       full;
  logic       wr_en;
  logic       overflow;
  logic [4:0] wr_bin_q;
  logic [4:0] wr_bin_next;
  logic [4:0] wr_gray_q;
  logic [4:0] rd_gray_q;
  logic [4:0] rd_gray_host;

  // a packet that has lost a byte stays cut until the next start
  assign want_write  = valid_q & armed_q & (sop | ~dropping_q);
  assign full        = (wr_gray_q == {~rd_gray_host[4:3], rd_gray_host[2:0]});
  assign wr_en       = want_write & ~full;
  assign overflow    = want_write & full;
  assign wr_bin_next = wr_bin_q + 5'd1;

  stcpm_sync #(.WIDTH(5)) u_rd_ptr_sync (
    .clk   (host_clk),
    .rst_n (host_rst_n),
    .d     (rd_gray_q),
    .q     (rd_gray_host)
  );

  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      dropping_q <= 1'b0;
    end else if (sop) begin
      dropping_q <= overflow;
    end else begin
      dropping_q <= dropping_q | overflow;
    end
  end

  // storage and write pointer, clocked only on a write
  logic       write_clk;
  logic [9:0] storage [16];

  stcpm_clkgate u_write_cg (
    .clk         (host_clk),
    .enable      (wr_en),
    .test_enable (test_mode),
    .gclk        (write_clk)
  );

  // The byte written now was captured in the last cycle, so host_valid
  // low at this edge marks it as the last byte of its packet.
  always_ff @(posedge write_clk) begin
    storage[wr_bin_q[3:0]] <= {sop, ~host_valid, byte_q};
  end

  always_ff @(posedge write_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      wr_bin_q  <= 5'd0;
      wr_gray_q <= 5'd0;
    end else if (wr_en) begin
      wr_bin_q  <= wr_bin_next;
      wr_gray_q <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  // overflow report, held until the next cut
  logic       command_clk;
  logic       overflow_clk;
  logic [7:0] command_q;
  logic       ovf_toggle_q;
  logic [7:0] ovf_command_q;
  logic       ovf_written_q;
  logic [4:0] ovf_ptr_q;

  stcpm_clkgate u_command_cg (
    .clk         (host_clk),
    .enable      (sop),
    .test_enable (test_mode),
    .gclk        (command_clk)
  );

  always_ff @(posedge command_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      command_q <= 8'd0;
    end else if (sop) begin
      command_q <= byte_q;
    end
  end

  stcpm_clkgate u_overflow_cg (
    .clk         (host_clk),
    .enable      (overflow),
    .test_enable (test_mode),
    .gclk        (overflow_clk)
  );

  always_ff @(posedge overflow_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      ovf_toggle_q  <= 1'b0;
      ovf_command_q <= 8'd0;
      ovf_written_q <= 1'b0;
      ovf_ptr_q     <= 5'd0;
    end else if (overflow) begin
      ovf_toggle_q  <= ~ovf_toggle_q;
      ovf_command_q <= sop ? byte_q : command_q;
      ovf_written_q <= ~sop;
      ovf_ptr_q     <= wr_bin_q;
    end
  end

  // host reset as a synchronous clear of the read side
  logic host_alive;

  stcpm_sync u_clear_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (host_rst_raw_n),
    .q     (host_alive)
  );

  assign clear = ~host_alive;

  // entries still unread when a clear starts are reported as lost
  logic clear_q;
  logic pending_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_q   <= 1'b1;
      pending_q <= 1'b0;
    end else begin
      clear_q   <= clear;
      pending_q <= rd_valid & ~rd_take;
    end
  end

  assign lost = clear & ~clear_q & pending_q;

  // write pointer into the core domain, one stage longer than the clear
  logic [4:0] wr_gray_meta;
  logic [4:0] wr_gray_core_q;

  stcpm_sync #(.WIDTH(5)) u_wr_ptr_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (wr_gray_q),
    .q     (wr_gray_meta)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_gray_core_q <= 5'd0;
    end else if (clear) begin
      wr_gray_core_q <= 5'd0;
    end else begin
      wr_gray_core_q <= wr_gray_meta;
    end
  end

  // read side
  logic       read_clk;
  logic       advance;
  logic [4:0] rd_bin_q;
  logic [4:0] rd_bin_next;
  logic [3:0] head_address;
  logic [9:0] head;

  assign rd_bin_next = rd_bin_q + 5'd1;
  assign advance     = rd_take & rd_valid;
  assign rd_valid    = (rd_gray_q != wr_gray_core_q) & ~clear;
  assign rd_sop      = head[9];
  assign rd_eop      = head[8];
  assign rd_byte     = head[7:0];
  assign rd_ptr      = rd_bin_q;

  stcpm_clkgate u_read_cg (
    .clk         (clk),
    .enable      (rd_take | clear),
    .test_enable (test_mode),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_bin_q  <= 5'd0;
      rd_gray_q <= 5'd0;
    end else if (clear) begin
      rd_bin_q  <= 5'd0;
      rd_gray_q <= 5'd0;
    end else if (advance) begin
      rd_bin_q  <= rd_bin_next;
      rd_gray_q <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  // The head entry is registered at the address that the read pointer will
  // hold, so the crossing from the storage ends at a flop and the parser
  // gets a full cycle after it. An entry is written at least two core cycles
  // before its write pointer arrives, so the head is refreshed in time.
  assign head_address = clear ? 4'd0 : advance ? rd_bin_next[3:0] : rd_bin_q[3:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
    end else begin
      head <= storage[head_address];
    end
  end

  // overflow toggle into the core domain; the third stage lets the clear
  // mask the toggle that a host reset returns to zero
  logic ovf_meta;
  logic ovf_seen_q;
  logic ovf_prev_q;

  stcpm_sync u_ovf_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ovf_toggle_q),
    .q     (ovf_meta)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ovf_seen_q <= 1'b0;
      ovf_prev_q <= 1'b0;
    end else begin
      ovf_seen_q <= ovf_meta;
      ovf_prev_q <= ovf_seen_q;
    end
  end

  assign ovf_event   = (ovf_seen_q ^ ovf_prev_q) & ~clear;
  assign ovf_command = ovf_command_q;
  assign ovf_written = ovf_written_q;
  assign ovf_ptr     = ovf_ptr_q;

endmodule
