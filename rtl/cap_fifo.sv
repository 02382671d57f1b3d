// ADC FIFO: 16 entries of one I/Q sample with Gray pointers into the core domain.
// An ADC-side reset reaches the read side only as a synchronous clear, which
// blocks reads, empties the FIFO and reports a sample gap. The read pointer,
// the clear and the synchronizers run on the core clock ahead of the capture
// gate, so the off state drops every word that arrives and keeps the clear. A
// watchdog reports a gap when no word arrives for 48 core cycles, counting
// from the first word that capture delivers after the receiver is switched on.
module cap_fifo
  import stcpm_pkg::*;
(
  input  logic        adc_clk,
  input  logic        adc_gclk,
  input  logic        adc_rst_n,
  input  logic        adc_rst_raw_n,
  input  logic        test_mode,
  input  logic        pair_valid,
  input  logic [15:0] pair_data,
  input  logic        capture_on,
  input  logic        core_clk,
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  rx_state,
  output logic        read_now,
  output logic        live_valid,
  output logic [15:0] live_count,
  output logic [15:0] live_data,
  output logic        ev_sample_gap,
  output logic        ev_adc_fifo_overflow
);

  localparam logic [5:0] WATCHDOG_LAST = 6'd47;

  // write side
  logic [4:0] rd_gray;
  logic [4:0] wr_bin;
  logic [4:0] wr_gray;
  logic [4:0] wr_bin_next;
  logic [4:0] rd_gray_adc;
  logic       full;
  logic       write;
  logic       overflow_toggle;

  assign full        = (wr_gray == {~rd_gray_adc[4:3], rd_gray_adc[2:0]});
  assign write       = pair_valid & ~full;
  assign wr_bin_next = wr_bin + 5'd1;

  always_ff @(posedge adc_gclk or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      wr_bin          <= '0;
      wr_gray         <= '0;
      overflow_toggle <= 1'b0;
    end else begin
      if (write) begin
        wr_bin  <= wr_bin_next;
        wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
      end
      if (pair_valid & full) begin
        overflow_toggle <= ~overflow_toggle;
      end
    end
  end

  stcpm_sync #(.WIDTH(5)) u_rptr_sync (
    .clk   (adc_clk),
    .rst_n (adc_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_adc)
  );

  // storage, one clock gate per entry
  logic [15:0] entry [16];

  for (genvar e = 0; e < 16; e++) begin : g_entry
    logic entry_clk;
    logic [15:0] word;

    stcpm_clkgate u_cg (
      .clk         (adc_gclk),
      .enable      (write & (wr_bin[3:0] == e)),
      .test_enable (test_mode),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= pair_data;
    end

    assign entry[e] = word;
  end

  // ADC reset as a synchronous clear of the read side
  logic adc_run_core;
  logic clear;
  logic clear_last;

  stcpm_sync u_clear_sync (
    .clk   (core_clk),
    .rst_n (rst_n),
    .d     (adc_rst_raw_n),
    .q     (adc_run_core)
  );

  assign clear = ~adc_run_core;

  // The write pointer, the capture state and the overflow toggle take three
  // flops against two for the clear. A pointer reset by the ADC side therefore
  // arrives no earlier than the clear, and the clear blocks the read in that
  // same cycle.
  logic [4:0] wr_gray_meta;
  logic [4:0] wr_gray_core;
  logic [1:0] adc_flags_meta;
  logic       capture_core;
  logic       overflow_core;

  stcpm_sync #(.WIDTH(5)) u_wptr_sync (
    .clk   (core_clk),
    .rst_n (rst_n),
    .d     (wr_gray),
    .q     (wr_gray_meta)
  );

  stcpm_sync #(.WIDTH(2)) u_flags_sync (
    .clk   (core_clk),
    .rst_n (rst_n),
    .d     ({capture_on, overflow_toggle}),
    .q     (adc_flags_meta)
  );

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_gray_core  <= '0;
      capture_core  <= 1'b0;
      overflow_core <= 1'b0;
    end else begin
      wr_gray_core  <= wr_gray_meta;
      capture_core  <= adc_flags_meta[1];
      overflow_core <= adc_flags_meta[0];
    end
  end

  // read side
  logic       rx_on;
  logic       word_ready;
  logic       drop;
  logic [4:0] rd_bin;
  logic [4:0] rd_bin_next;

  // Words are dropped while the receiver is off or while capture has stopped
  // at the ADC side, so acquisition starts on an empty FIFO.
  assign rx_on       = (rx_state != RX_OFF);
  assign word_ready  = (rd_gray != wr_gray_core) & ~clear;
  assign read_now    = word_ready & rx_on & capture_core;
  assign drop        = word_ready & ~read_now;
  assign rd_bin_next = rd_bin + 5'd1;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (clear) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (read_now | drop) begin
      rd_bin  <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live_valid <= 1'b0;
      live_count <= 16'hffff;
      live_data  <= '0;
    end else begin
      live_valid <= read_now;
      if (read_now) begin
        live_count <= live_count + 16'd1;
        live_data  <= entry[rd_bin[3:0]];
      end
    end
  end

  // events
  logic overflow_seen;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_last    <= 1'b1;
      overflow_seen <= 1'b0;
    end else begin
      clear_last    <= clear;
      overflow_seen <= overflow_core;
    end
  end

  // The watchdog runs on the capture clock, which stays open for one edge
  // after the receiver is switched off. That edge clears it, so it always
  // starts disarmed.
  logic       armed;
  logic [5:0] idle_cycles;
  logic       bite;

  assign bite = armed & (idle_cycles == WATCHDOG_LAST) & ~read_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed                <= 1'b0;
      idle_cycles          <= '0;
      ev_sample_gap        <= 1'b0;
      ev_adc_fifo_overflow <= 1'b0;
    end else begin
      ev_sample_gap        <= rx_on & (bite | (clear & ~clear_last));
      ev_adc_fifo_overflow <= rx_on & ~clear & (overflow_core != overflow_seen);

      if (clear | ~capture_core | ~rx_on) begin
        armed       <= 1'b0;
        idle_cycles <= '0;
      end else if (read_now) begin
        armed       <= 1'b1;
        idle_cycles <= '0;
      end else if (bite) begin
        armed <= 1'b0;
      end else if (armed) begin
        idle_cycles <= idle_cycles + 6'd1;
      end
    end
  end

endmodule
