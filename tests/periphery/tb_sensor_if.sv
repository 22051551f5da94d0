// ============================================================================
// tb_sensor_if.sv
// Droop alarm latency testbench
// ============================================================================
`timescale 1ps / 1ps

module tb_sensor_if;

  import vpu_sensor_stim::*;

  localparam int PERIOD = 1112;

  logic       clk = 1'b0;
  logic       reset;
  logic       sensor_enable;
  logic [7:0] sensor_threshold;
  logic [1:0] droop;
  logic [9:0] temp;
  logic       alarm_enable;
  logic [1:0] alarm_level;
  logic [1:0] droop_sample;
  logic [9:0] temp_sample;
  logic       alarm_event;
  logic [3:0] lane_droop_stop;
  logic       stop_top;

  droop_thermal_sensor u_sensor (
    .clk    (clk),
    .en     (sensor_enable),
    .thresh (sensor_threshold),
    .droop  (droop),
    .temp   (temp)
  );

  vpu_sensor_if dut (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (1'b0),
    .droop           (droop),
    .temp            (temp),
    .alarm_enable    (alarm_enable),
    .alarm_level     (alarm_level),
    .droop_sample    (droop_sample),
    .temp_sample     (temp_sample),
    .alarm_event     (alarm_event),
    .lane_droop_stop (lane_droop_stop),
    .stop_top        (stop_top)
  );

  always #(PERIOD / 2) clk = ~clk;

  // The lanes' pin flops, as each lane registers droop_stop
  logic [3:0] lane_stop;

  always_ff @(posedge clk) begin
    lane_stop <= lane_droop_stop;
  end

  // ==========================================================================
  // Checker
  // ==========================================================================
  // Cycle counts refer to the sensor output: condition[n] is the alarm
  // condition on the droop output n cycles before the current one.
  logic [4:0] condition;
  logic [1:0] last_droop;
  logic [9:0] last_temp;
  logic       last_alarm;
  logic [2:0] last_settings;
  int         steady;
  int         errors;
  int         alarms;
  int         events;
  int         latency_checks;
  int         worst_latency;
  longint     cycle;
  longint     alarm_start;

  always @(posedge clk) begin
    cycle++;
    condition = {condition[3:0], alarm_enable & (droop >= alarm_level)};
    if (reset || {alarm_enable, alarm_level} != last_settings) begin
      steady      = 0;
      alarm_start = -1;
    end else if (steady < 8) begin
      steady++;
    end
    last_settings = {alarm_enable, alarm_level};

    if (!reset && (droop_sample !== last_droop || temp_sample !== last_temp)) begin
      $display("ERROR %0t: samples do not follow the sensor output", $time);
      errors++;
    end
    if (steady >= 6) begin
      if (lane_droop_stop !== {4{condition[3]}} || stop_top !== condition[4] || lane_stop !== {4{condition[4]}}) begin
        $display("ERROR %0t: stop %b %b %b, condition history %b", $time, lane_droop_stop, stop_top, lane_stop, condition);
        errors++;
      end
      if (alarm_event !== (condition[2] & ~condition[3])) begin
        $display("ERROR %0t: alarm_event %b, condition history %b", $time, alarm_event, condition);
        errors++;
      end
      latency_checks++;
    end

    // First cycle of each alarm, measured to the first cycle of the stop
    if (condition[0] && !condition[1] && steady >= 6) begin
      alarm_start = cycle;
      alarms++;
    end
    if (lane_stop[0] && !last_alarm && alarm_start >= 0) begin
      if (cycle - alarm_start > longint'(worst_latency)) begin
        worst_latency = int'(cycle - alarm_start);
      end
      alarm_start = -1;
    end
    if (alarm_event) begin
      events++;
    end
    last_alarm = lane_stop[0];
    last_droop = droop;
    last_temp  = temp;
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  initial begin
    errors           = 0;
    alarms           = 0;
    events           = 0;
    latency_checks   = 0;
    worst_latency    = 0;
    cycle            = 0;
    alarm_start      = -1;
    steady           = 0;
    condition        = '0;
    last_alarm       = 1'b0;
    last_settings    = 3'b000;
    reset            = 1'b1;
    sensor_enable    = 1'b0;
    sensor_threshold = 8'd40;
    alarm_enable     = 1'b0;
    alarm_level      = 2'd2;
    repeat (4) @(negedge clk);
    reset         = 1'b0;
    sensor_enable = 1'b1;
    alarm_enable  = 1'b1;

    // Droop level changes with the alarm settings held
    repeat (20000) begin
      @(negedge clk);
      if ($urandom_range(99) < 30) begin
        droop_level = 2'($urandom);
      end
      if ($urandom_range(99) < 10) begin
        temperature = 10'($urandom);
      end
      if ($urandom_range(999) < 5) begin
        reset = 1'b1;
      end else begin
        reset = 1'b0;
      end
    end

    // Settings changes and sensor enable
    repeat (5000) begin
      @(negedge clk);
      droop_level = 2'($urandom);
      if ($urandom_range(99) < 5) begin
        alarm_level  = 2'($urandom);
        alarm_enable = $urandom_range(99) < 80;
      end
      if ($urandom_range(99) < 2) begin
        sensor_enable = ~sensor_enable;
      end
    end

    @(negedge clk);
    $display("sensor_if: %0d alarms, %0d alarm events, %0d cycles checked, %0d errors", alarms, events, latency_checks, errors);
    $display("FIGURE droop_to_lane_stop_cycles %0d", worst_latency);
    if (errors == 0 && alarms > 100 && worst_latency == 4) begin
      $display("PASS tb_sensor_if");
    end else begin
      $display("FAIL tb_sensor_if");
    end
    $finish;
  end

endmodule
