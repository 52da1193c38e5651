// Activity dump of the slice netlist over one window of the testbench's workload run.
module power_harness;

  ceiba_spm_tb bench ();

  real   from_ns;
  real   to_ns;
  string file;

  // Without a window the bench runs alone to its end, which gives the windows for the next runs.
  // The dump runs 10 ps past the window so that the bench's figure lines for the window, printed
  // on its last clock edge, reach the log before the run ends.
  initial begin
    if ($value$plusargs("activity_from_ns=%f", from_ns)) begin
      if (!$value$plusargs("activity_to_ns=%f", to_ns) || !$value$plusargs("activity_file=%s", file)
          || to_ns <= from_ns) begin
        $display("HARNESS FAIL: give +activity_to_ns after +activity_from_ns, and +activity_file");
        $finish;
      end
      #(from_ns);
      $dumpfile(file);
      $dumpvars(0, bench.dut);
      #(to_ns - from_ns + 0.01);
      $display("HARNESS DONE %0.3f %0.3f", from_ns, to_ns);
      $finish;
    end
  end

endmodule
