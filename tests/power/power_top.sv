`timescale 1ns/1ps
module power_top;

  edisto_rfe_tb bench ();

  // ACTIVITY WINDOW
  // Records activity between two times of the workload run, then ends it. Verilator records the bench's
  // nets as well, and only the design's are used.
  real   from_ns = -1.0;
  real   to_ns = -1.0;
  string activity_file = "activity.saif";

  initial begin
    void'($value$plusargs("from_ns=%f", from_ns));
    void'($value$plusargs("to_ns=%f", to_ns));
    void'($value$plusargs("activity=%s", activity_file));
    if (from_ns >= 0.0 && to_ns > from_ns) begin
      #(from_ns);
      $dumpfile(activity_file);
      $dumpvars(0, bench.dut);
      #(to_ns - from_ns);
      $dumpflush;
      $display("ACTIVITY %s from %0.1f to %0.1f ns", activity_file, from_ns, to_ns);
      $finish;
    end
  end

endmodule
