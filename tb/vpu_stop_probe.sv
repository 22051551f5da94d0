// ============================================================================
// vpu_stop_probe.sv
// Stop and sensor signals inside the testbench's dut
// ============================================================================
module vpu_stop_probe (
  output logic [3:0] lanes,
  output logic       stop_top,
  output logic [1:0] droop
);

  assign lanes    = {vpu_tb.dut.u_lane3.stop, vpu_tb.dut.u_lane2.stop, vpu_tb.dut.u_lane1.stop, vpu_tb.dut.u_lane0.stop};
  assign stop_top = vpu_tb.dut.stop_top;
  assign droop    = vpu_tb.dut.u_sensor.droop;

endmodule
