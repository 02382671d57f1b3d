`timescale 1ns/1ps
// Chip testbench with a switching-activity window, for the power runs
module power_top;

  stcpm_tb u_tb ();

  string  activity_file = "activity.saif";
  int     from_frame = 0;
  int     to_frame = 0;
  real    from_ns = 0.0;
  real    to_ns = 0.0;
  real    start_ns;

  // The window opens and closes either on a count of data frames, which
  // keeps it to whole pilot intervals, or at fixed times.
  task automatic wait_mark(input int frame, input real time_ns);
    if (frame > 0) begin
      wait (u_tb.data_frames >= frame);
    end else begin
      #(time_ns - $realtime);
    end
  endtask

  initial begin
    void'($value$plusargs("activity=%s", activity_file));
    void'($value$plusargs("from_frame=%d", from_frame));
    void'($value$plusargs("to_frame=%d", to_frame));
    void'($value$plusargs("from_ns=%f", from_ns));
    void'($value$plusargs("to_ns=%f", to_ns));
    if ((from_frame == 0 && to_ns <= from_ns) || (from_frame > 0 && to_frame <= from_frame)) begin
      $display("POWER FAIL: empty activity window");
      $finish;
    end
    $dumpfile(activity_file);

    wait_mark(from_frame, from_ns);
    start_ns = $realtime;
    $dumpvars(0, u_tb.dut);

    wait_mark(to_frame, to_ns);
    if (u_tb.failed) begin
      $display("POWER FAIL: bench failed inside the window");
    end else begin
      $display("POWER WINDOW %0.3f %0.3f ns", start_ns, $realtime);
    end
    $finish;
  end

endmodule
