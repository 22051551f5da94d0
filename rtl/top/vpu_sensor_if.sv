// ============================================================================
// vpu_sensor_if.sv
// Sensor capture, droop alarm and stop broadcast
// ============================================================================
module vpu_sensor_if (
  input  logic       clk,
  input  logic       reset,
  input  logic       scan_en,

  input  logic [1:0] droop,
  input  logic [9:0] temp,

  input  logic       alarm_enable,
  input  logic [1:0] alarm_level,
  input  logic [7:0] stop_hold,

  output logic [1:0] droop_sample,
  output logic [9:0] temp_sample,
  output logic       alarm_event,
  output logic [3:0] lane_droop_stop,
  output logic       stop_top
);

  // Assertions start once a reset has been seen, because the state before
  // the first reset is arbitrary.
  logic checks_on;
  initial checks_on = 1'b0;
  always @(posedge clk) begin
    if (reset) begin
      checks_on <= 1'b1;
    end
  end

  // ==========================================================================
  // Capture and alarm
  // ==========================================================================
  logic alarm_next;
  logic alarm_q;

  assign alarm_next = alarm_enable & (droop_sample >= alarm_level);

  always_ff @(posedge clk) begin
    droop_sample <= droop;
    temp_sample  <= temp;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      alarm_q     <= 1'b0;
      alarm_event <= 1'b0;
    end else begin
      alarm_q     <= alarm_next;
      alarm_event <= alarm_next & ~alarm_q;
    end
  end

  // ==========================================================================
  // Stop hold
  // ==========================================================================
  // The count takes STOP_HOLD at each edge after a cycle with the alarm set,
  // then counts down to zero, and the stop is held while it is not zero.
  logic [7:0] hold_count_q;
  logic       hold_active;
  logic       hold_count_clk;
  logic       stop_request;

  assign hold_active  = |hold_count_q;
  assign stop_request = alarm_q | hold_active;

  vpu_clock_gate u_hold_count_gate (
    .clk         (clk),
    .enable      (alarm_q | hold_active | reset),
    .test_enable (scan_en),
    .gated_clk   (hold_count_clk)
  );

  always_ff @(posedge hold_count_clk) begin
    if (reset) begin
      hold_count_q <= 8'd0;
    end else if (alarm_q) begin
      hold_count_q <= stop_hold;
    end else begin
      hold_count_q <= hold_count_q - 8'd1;
    end
  end

  // ==========================================================================
  // Stop broadcast
  // ==========================================================================
  // The four lane flops and the top copy hold the same value. The keep
  // attribute stops synthesis from merging them, so that each can be placed
  // next to the logic it stops.
  logic top_copy_q;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    (* keep *) always_ff @(posedge clk) begin
      if (reset) begin
        lane_droop_stop[lane] <= 1'b0;
      end else begin
        lane_droop_stop[lane] <= stop_request;
      end
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (reset) begin
      top_copy_q <= 1'b0;
      stop_top   <= 1'b0;
    end else begin
      top_copy_q <= stop_request;
      stop_top   <= top_copy_q;
    end
  end

  // ==========================================================================
  // Alarm latency check
  // ==========================================================================
  // expected_stop[n] holds the alarm condition on the sensor output n+1 cycles
  // ago. It is compared with the alarm flop only after the alarm settings and
  // reset have been steady for four cycles. The lane flops must follow the
  // alarm flop or its hold one cycle later, and stop_top, with the lanes' pin
  // flops, two cycles later, on both edges of every stop.
  logic [3:0] expected_stop;
  logic [2:0] settings_q;
  logic [2:0] steady_cycles;

  always_ff @(posedge clk) begin
    expected_stop <= {expected_stop[2:0], alarm_enable & (droop >= alarm_level)};
    settings_q    <= {alarm_enable, alarm_level};
    if (reset || settings_q != {alarm_enable, alarm_level}) begin
      steady_cycles <= 3'd0;
    end else if (steady_cycles != 3'd4) begin
      steady_cycles <= steady_cycles + 3'd1;
    end
  end

  logic [7:0] hold_left;
  logic       broadcast_expected;
  logic       top_expected;

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_left          <= 8'd0;
      broadcast_expected <= 1'b0;
      top_expected       <= 1'b0;
    end else begin
      hold_left          <= alarm_q ? stop_hold : hold_left - {7'd0, hold_left != 8'd0};
      broadcast_expected <= alarm_q || hold_left != 8'd0;
      top_expected       <= broadcast_expected;
    end
  end

  always @(posedge clk) begin
    if (!reset && steady_cycles == 3'd4) begin
      assert (!checks_on || (alarm_q == expected_stop[1]));
    end
    if (!reset) begin
      assert (!checks_on || (lane_droop_stop == {4{broadcast_expected}}));
      assert (!checks_on || (stop_top == top_expected));
    end
  end

endmodule
