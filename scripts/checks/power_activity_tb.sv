// Testbench around qsf_top_tb that writes SAIF activity over one window of a run
`timescale 1ns/1ps

module power_activity_tb;
  qsf_top_tb bench ();

  // The run ends with the window, so the bench's own verdict comes from a run without one.
  initial begin
    real from_ns;
    real to_ns;
    string path;
    if ($value$plusargs("activity_from_ns=%f", from_ns) && $value$plusargs("activity_to_ns=%f", to_ns)
        && $value$plusargs("activity_file=%s", path)) begin
      #(from_ns);
      $dumpfile(path);
      $dumpvars(0, bench.dut);
      #(to_ns - from_ns);
      $dumpflush;
      $display("ACTIVITY %0.1f %0.1f %s", from_ns, to_ns, path);
      $finish;
    end
  end
endmodule
