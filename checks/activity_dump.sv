`timescale 1ns/1ps

// Records the activity of the design under test between +activity_start_ns and +activity_end_ns
// into +activity_file, and ends the run there. Without them the run goes on as written.
module activity_dump;

  string file;
  real start_ns;
  real end_ns;

  initial begin
    if ($value$plusargs("activity_file=%s", file) && $value$plusargs("activity_start_ns=%f", start_ns)
        && $value$plusargs("activity_end_ns=%f", end_ns)) begin
      #(start_ns);
      $dumpfile(file);
      $dumpvars(2, lovat_rwl_tb.dut);
      #(end_ns - start_ns);
      $dumpflush;
      $display("ACTIVITY %s from %0.1f ns to %0.1f ns", file, start_ns, $realtime);
      $finish;
    end
  end

endmodule

bind lovat_rwl_tb activity_dump u_activity ();
