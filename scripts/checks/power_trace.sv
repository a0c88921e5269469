// Activity trace of the bench
module power_trace;

  ushuaia_l1d_tb bench ();

  real trace_from_ns = 0.0;
  real trace_to_ns = 0.0;
  string trace_file = "activity.saif";

  // Trace the design over one window of the run, then end the run
  initial begin
    if ($value$plusargs("trace_from_ns=%f", trace_from_ns) && $value$plusargs("trace_to_ns=%f", trace_to_ns)) begin
      void'($value$plusargs("trace_file=%s", trace_file));
      #(trace_from_ns * 1ns);
      $display("power_trace: tracing from %0.1f ns into %s", trace_from_ns, trace_file);
      $dumpfile(trace_file);
      $dumpvars(0, bench.dut);
      #((trace_to_ns - trace_from_ns) * 1ns);
      $display("power_trace: trace ends at %0.1f ns", trace_to_ns);
      $dumpflush;
      $finish;
    end
  end

endmodule
