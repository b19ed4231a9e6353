// Activity trace of the slice over one window of a bench run

`timescale 1ns/1ps

module power_trace;
  llc_slice_tb bench ();

  real start_ns;
  real end_ns;
  string activity_file;

  // Trace the design from the window's start and stop the run at its end.
  // The window comes from an untraced run of the same test and seed, which
  // also gives the verdict, since this run stops before the bench's checks.
  // The plusargs avoid the prefix trace, which turns on the bench's own log.
  initial begin
    if ($value$plusargs("activity_start_ns=%f", start_ns) && $value$plusargs("activity_end_ns=%f", end_ns)
        && $value$plusargs("activity_file=%s", activity_file)) begin
      #(start_ns);
      $dumpfile(activity_file);
      $dumpvars(0, bench.dut);
      $display("trace from %0.0f ns into %s", $realtime, activity_file);
      #(end_ns - start_ns);
      $display("trace ends at %0.0f ns", $realtime);
      $finish;
    end
  end
endmodule
