module phys_activity_tb;
  `BENCH bench ();

  // The bench's own window flag opens and closes the dump, so the activity
  // is that of the measured workload alone.
  initial begin
    string path;
    real start;
    if (!$value$plusargs("saif=%s", path)) begin
      path = "activity.saif";
    end
    @(posedge `WINDOW);
    start = $realtime;
    $dumpfile(path);
    $dumpvars(0, bench.dut);
    @(negedge `WINDOW);
    $dumpflush;
    $display("ACTIVITY %s from %0.1f ns to %0.1f ns, window_ps %0d", path, start, $realtime,
             longint'(($realtime - start) * 1000.0));
    $finish;
  end
endmodule
