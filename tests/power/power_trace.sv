// ============================================================================
// power_trace.sv
// Activity dump of the design under test
// ============================================================================

module power_trace;

  string path;

  initial begin
    if (!$value$plusargs("power_trace=%s", path)) begin
      $fatal(1, "power_trace: no +power_trace=FILE given");
    end
    $dumpfile(path);
    $dumpvars(0, vpu_tb.dut);
  end

endmodule

bind vpu_tb power_trace u_power_trace ();
