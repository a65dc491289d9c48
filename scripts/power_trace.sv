// Activity trace of the design under the testbench

module power_trace;

  // Trace the design from the first input beat to the end of the run, into the file that +activity names
  initial begin
    string file;
    if (!$value$plusargs("activity=%s", file)) file = "activity.saif";
    @(posedge xtc_tb.pix_in_valid);
    $display("power: tracing %m from %0t", $realtime);
    $dumpfile(file);
    $dumpvars(0, xtc_tb.dut);
  end

endmodule

// Ride inside the testbench, which stays as it is
bind xtc_tb power_trace u_power_trace ();
