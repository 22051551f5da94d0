// ============================================================================
// droop_thermal_sensor_model.sv
// Behavioural model of the droop and thermal sensor
// ============================================================================
module droop_thermal_sensor (
  input  logic       clk,
  input  logic       en,
  input  logic [7:0] thresh,
  output logic [1:0] droop,
  output logic [9:0] temp
);

  always_ff @(posedge clk) begin
    droop <= en ? vpu_sensor_stim::droop_level : 2'd0;
    temp  <= en ? vpu_sensor_stim::temperature : 10'd0;
  end

endmodule
