// Activity capture around the Kupa-LEC-64 testbench
`timescale 1ns/1ps

module kupa_lec64_activity_tb;

  kupa_lec64_tb bench ();

  string activity_file;
  real stop_ns;

  // Trace from time zero, and end the run early when asked, so that two runs give a window by difference
  initial begin
    if ($value$plusargs("activity=%s", activity_file)) begin
      $dumpfile(activity_file);
      $dumpvars(0, bench.dut.u_core);
    end
    if ($value$plusargs("stop_ns=%f", stop_ns)) begin
      #(stop_ns);
      $display("activity: stopped at %0.1f ns", $realtime);
      $finish;
    end
  end

endmodule
