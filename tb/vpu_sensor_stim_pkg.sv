// ============================================================================
// vpu_sensor_stim_pkg.sv
// Stimulus variables read by the sensor model
// ============================================================================
package vpu_sensor_stim;

  // The model samples these at every rising clk edge. Change them away from
  // that edge, or with a nonblocking assignment, to avoid a race.
  logic [1:0] droop_level = 2'd0;
  logic [9:0] temperature = 10'd300;

endpackage
