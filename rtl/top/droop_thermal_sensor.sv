// ============================================================================
// droop_thermal_sensor.sv
// Droop and thermal sensor, black box
// ============================================================================
(* blackbox *)
module droop_thermal_sensor (
  input  logic       clk,
  input  logic       en,
  input  logic [7:0] thresh,
  output logic [1:0] droop,
  output logic [9:0] temp
);
endmodule
