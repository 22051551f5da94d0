// ============================================================================
// tb_sensor_if.sv
// Droop alarm latency and stop hold testbench
// ============================================================================
`timescale 1ps / 1ps

module tb_sensor_if;

  import vpu_sensor_stim::*;

  localparam int PERIOD       = 1112;
  localparam int HISTORY_BITS = 12;
  localparam int HISTORY      = 1 << HISTORY_BITS;

  logic       clk = 1'b0;
  logic       reset;
  logic       sensor_enable;
  logic [7:0] sensor_threshold;
  logic [1:0] droop;
  logic [9:0] temp;
  logic       alarm_enable;
  logic [1:0] alarm_level;
  logic [7:0] stop_hold;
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
    .stop_hold       (stop_hold),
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
  // Release 1.0 checker
  // ==========================================================================
  // Cycle counts refer to the sensor output: condition[n] is the alarm
  // condition on the droop output n cycles before the current one. It runs
  // only while STOP_HOLD is held at 0.
  logic [4:0] condition;
  logic [1:0] last_droop;
  logic [9:0] last_temp;
  logic       last_lane_stop;
  logic [2:0] last_settings;
  logic       hold_zero_phase;
  int         steady;
  int         errors;
  int         alarms;
  int         events;
  int         latency_checks;
  int         worst_latency;
  int         cycle;
  int         alarm_start;

  always @(posedge clk) begin
    cycle++;
    condition = {condition[3:0], alarm_enable & (droop >= alarm_level)};
    if (reset || {alarm_enable, alarm_level} != last_settings || !hold_zero_phase) begin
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
    if (lane_stop[0] && !last_lane_stop && alarm_start >= 0) begin
      if (cycle - alarm_start > worst_latency) begin
        worst_latency = cycle - alarm_start;
      end
      alarm_start = -1;
    end
    if (alarm_event) begin
      events++;
    end
    last_lane_stop = lane_stop[0];
    last_droop = droop;
    last_temp  = temp;
  end

  // ==========================================================================
  // Stop rule model
  // ==========================================================================
  // Steps the stop rule once per clk edge, with any STOP_HOLD. Its pin flop
  // has no reset, like the lanes' own.
  logic       model_ready;
  int         reset_edges;
  logic [1:0] model_sample;
  logic       model_alarm;
  logic       model_event;
  logic [7:0] model_count;
  logic       model_broadcast;
  logic       model_top_copy;
  logic       model_stop_top;
  logic       model_pin;
  logic [7:0] last_stop_hold;
  int         model_checks;
  int         held_cycles;
  int         writes_in_hold;
  int         releases;

  always @(posedge clk) begin
    logic request;
    logic alarm_next;
    logic pin_next;

    if (model_ready) begin
      if (lane_droop_stop !== {4{model_broadcast}} || stop_top !== model_stop_top ||
          lane_stop !== {4{model_pin}} || alarm_event !== model_event) begin
        $display("ERROR %0t: cycle %0d: broadcast %b, stop_top %b, lane pins %b, alarm_event %b, the stop rule gives %b %b %b %b (alarm %b, hold count %0d)",
                 $time, cycle, lane_droop_stop, stop_top, lane_stop, alarm_event,
                 model_broadcast, model_stop_top, model_pin, model_event, model_alarm, model_count);
        errors++;
      end
      model_checks++;
      if (!reset && !model_alarm && model_count != 8'd0) begin
        held_cycles++;
        if (stop_hold != last_stop_hold) begin
          writes_in_hold++;
        end
      end
    end
    last_stop_hold = stop_hold;

    request    = model_alarm || model_count != 8'd0;
    alarm_next = alarm_enable && model_sample >= alarm_level;
    pin_next   = model_broadcast;
    if (reset) begin
      model_alarm     = 1'b0;
      model_event     = 1'b0;
      model_count     = 8'd0;
      model_broadcast = 1'b0;
      model_top_copy  = 1'b0;
      model_stop_top  = 1'b0;
    end else begin
      if (model_stop_top && !model_top_copy) begin
        releases++;
      end
      model_event     = alarm_next && !model_alarm;
      model_stop_top  = model_top_copy;
      model_top_copy  = request;
      model_broadcast = request;
      model_count     = model_alarm ? stop_hold : model_count - {7'd0, model_count != 8'd0};
      model_alarm     = alarm_next;
    end
    model_pin    = pin_next;
    model_sample = droop;

    // Ready once the pin flop has seen a reset cycle
    if (reset && reset_edges < 2) begin
      reset_edges++;
    end
    model_ready = reset_edges >= 2;
  end

  // ==========================================================================
  // Stop history
  // ==========================================================================
  // Outputs of each cycle, recorded in its middle and indexed by cycle
  logic [3:0] broadcast_history [HISTORY];
  logic       top_history       [HISTORY];
  logic [3:0] pin_history       [HISTORY];
  logic       event_history     [HISTORY];

  function automatic logic [HISTORY_BITS-1:0] slot(input int current);
    return current[HISTORY_BITS-1:0];
  endfunction

  always @(negedge clk) begin
    broadcast_history[slot(cycle)] = lane_droop_stop;
    top_history[slot(cycle)]       = stop_top;
    pin_history[slot(cycle)]       = lane_stop;
    event_history[slot(cycle)]     = alarm_event;
  end

  // ==========================================================================
  // Planned stimulus
  // ==========================================================================
  // A setting planned for cycle e changes in the middle of cycle e, so the
  // flops first see it at edge e+1, as if a register write landed at edge e.
  logic        level_planned   [HISTORY];
  logic [1:0]  level_plan      [HISTORY];
  logic        control_planned [HISTORY];
  logic [10:0] control_plan    [HISTORY];
  logic        reset_planned   [HISTORY];
  logic        reset_plan      [HISTORY];

  task automatic advance();
    logic [HISTORY_BITS-1:0] index;

    @(negedge clk);
    index = slot(cycle);
    if (level_planned[index]) begin
      droop_level          = level_plan[index];
      level_planned[index] = 1'b0;
    end
    if (control_planned[index]) begin
      {alarm_enable, alarm_level, stop_hold} = control_plan[index];
      control_planned[index] = 1'b0;
    end
    if (reset_planned[index]) begin
      reset                = reset_plan[index];
      reset_planned[index] = 1'b0;
    end
  endtask

  task automatic wait_cycle(input int target);
    while (cycle < target) begin
      advance();
    end
  endtask

  task automatic check_future(input int target);
    if (target <= cycle) begin
      $display("ERROR: stimulus planned for past cycle %0d at cycle %0d", target, cycle);
      errors++;
    end
  endtask

  // Droop level at the sensor output from cycle `first` on
  task automatic plan_level(input int first, input logic [1:0] level);
    check_future(first - 1);
    level_planned[slot(first - 1)] = 1'b1;
    level_plan[slot(first - 1)]    = level;
  endtask

  // ALARM_CTRL write landing at edge `landing`
  task automatic plan_control(input int landing, input logic enable, input logic [1:0] level, input int hold);
    check_future(landing);
    control_planned[slot(landing)] = 1'b1;
    control_plan[slot(landing)]    = {enable, level, 8'(hold)};
  endtask

  task automatic plan_reset(input int first, input int last);
    check_future(first);
    reset_planned[slot(first)]    = 1'b1;
    reset_plan[slot(first)]       = 1'b1;
    reset_planned[slot(last + 1)] = 1'b1;
    reset_plan[slot(last + 1)]    = 1'b0;
  endtask

  // ==========================================================================
  // Expected stops
  // ==========================================================================
  localparam int BROADCAST = 0;
  localparam int TOP       = 1;
  localparam int PINS      = 2;

  logic [2:0] expected [HISTORY];
  int         directed_checks;

  task automatic clear_expectation(input int first, input int last);
    for (int current = first; current <= last; current++) begin
      expected[slot(current)] = 3'b000;
    end
  endtask

  task automatic expect_high(input int signal, input int first, input int last);
    for (int current = first; current <= last; current++) begin
      expected[slot(current)][signal] = 1'b1;
    end
  endtask

  // Lanes' pins and stop_top set in cycles first to last
  task automatic expect_stop(input int first, input int last);
    expect_high(BROADCAST, first - 1, last - 1);
    expect_high(TOP, first, last);
    expect_high(PINS, first, last);
  endtask

  task automatic compare_stop(input string name, input int first, input int last, input int alarms_expected);
    logic [HISTORY_BITS-1:0] index;
    int                      events_seen;
    int                      mismatches;
    int                      stop_first;
    int                      stop_last;

    wait_cycle(last + 1);
    events_seen = 0;
    mismatches  = 0;
    stop_first  = -1;
    stop_last   = -1;
    for (int current = first; current <= last; current++) begin
      index = slot(current);
      if (broadcast_history[index] !== {4{expected[index][BROADCAST]}} ||
          top_history[index] !== expected[index][TOP] ||
          pin_history[index] !== {4{expected[index][PINS]}}) begin
        $display("ERROR %s: cycle %0d: broadcast %b, stop_top %b, lane pins %b, expected %b %b %b",
                 name, current, broadcast_history[index], top_history[index], pin_history[index],
                 expected[index][BROADCAST], expected[index][TOP], expected[index][PINS]);
        mismatches++;
      end
      if (top_history[index] === 1'b1) begin
        if (stop_first < 0) begin
          stop_first = current;
        end
        stop_last = current;
      end
      events_seen += int'(event_history[index]);
    end
    if (events_seen != alarms_expected) begin
      $display("ERROR %s: %0d alarm events, expected %0d", name, events_seen, alarms_expected);
      mismatches++;
    end
    errors += mismatches;
    directed_checks++;
    $display("%s %s: stop_top set in cycles %0d to %0d, alarm events %0d",
             mismatches == 0 ? "checked" : "FAILED", name, stop_first, stop_last, events_seen);
  endtask

  // ==========================================================================
  // Directed cases
  // ==========================================================================
  // The sensor output is at or above the alarm level in cycles t to u, the
  // alarm flop is last set in cycle L = u + 2, and H is STOP_HOLD in cycle L.
  // Every case starts with the alarm enabled at level 2 and the sensor low.

  task automatic single_alarm(input string name, input int length, input int hold);
    int t;
    int u;
    int last_alarm;
    int last;

    plan_control(cycle + 1, 1'b1, 2'd2, hold);
    t          = cycle + 6;
    u          = t + length - 1;
    last_alarm = u + 2;
    last       = last_alarm + hold + 8;
    plan_level(t, 2'd3);
    plan_level(u + 1, 2'd0);
    clear_expectation(t, last);
    expect_stop(t + 4, last_alarm + hold + 2);
    compare_stop(name, t, last, 1);
  endtask

  // Second alarm flop set in cycle L + H + gap
  task automatic second_alarm(input int gap, input int hold);
    int t;
    int u;
    int last_alarm;
    int second_t;
    int second_u;
    int second_last_alarm;
    int last;

    plan_control(cycle + 1, 1'b1, 2'd2, hold);
    t                 = cycle + 6;
    u                 = t + 3;
    last_alarm        = u + 2;
    second_t          = last_alarm + hold + gap - 2;
    second_u          = second_t + 2;
    second_last_alarm = second_u + 2;
    last              = second_last_alarm + hold + 8;
    plan_level(t, 2'd3);
    plan_level(u + 1, 2'd0);
    plan_level(second_t, 2'd3);
    plan_level(second_u + 1, 2'd0);
    clear_expectation(t, last);
    if (gap <= 1) begin
      expect_stop(t + 4, second_last_alarm + hold + 2);
    end else begin
      expect_stop(t + 4, last_alarm + hold + 2);
      expect_stop(second_t + 4, second_last_alarm + hold + 2);
    end
    compare_stop($sformatf("hold %0d, alarm again in L+H%s%0d", hold, gap < 0 ? "-" : "+", gap < 0 ? -gap : gap),
                 t, last, 2);
  endtask

  // STOP_HOLD write landing at edge L + offset, then one more alarm
  task automatic write_near_end(input int old_hold, input int new_hold, input int offset);
    int    t;
    int    u;
    int    last_alarm;
    int    landing;
    int    hold;
    int    last;
    string name;

    plan_control(cycle + 1, 1'b1, 2'd2, old_hold);
    t          = cycle + 10;
    u          = t + 3;
    last_alarm = u + 2;
    landing    = last_alarm + offset;
    hold       = offset <= 0 ? new_hold : old_hold;
    last       = (offset > hold ? landing : last_alarm + hold) + 8;
    plan_level(t, 2'd3);
    plan_level(u + 1, 2'd0);
    plan_control(landing, 1'b1, 2'd2, new_hold);
    clear_expectation(t, last);
    expect_stop(t + 4, last_alarm + hold + 2);
    name = $sformatf("STOP_HOLD %0d to %0d landing at L%s%0d", old_hold, new_hold, offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
    compare_stop(name, t, last, 1);

    t          = cycle + 6;
    u          = t + 3;
    last_alarm = u + 2;
    last       = last_alarm + new_hold + 8;
    plan_level(t, 2'd3);
    plan_level(u + 1, 2'd0);
    clear_expectation(t, last);
    expect_stop(t + 4, last_alarm + new_hold + 2);
    compare_stop({name, ", next alarm"}, t, last, 1);
  endtask

  // Alarm disabled by a write landing at edge e during an alarm
  task automatic disable_in_alarm(input int hold, input int new_hold);
    int t;
    int landing;
    int last;

    plan_control(cycle + 1, 1'b1, 2'd2, hold);
    t       = cycle + 6;
    landing = t + 8;
    last    = landing + new_hold + 10;
    plan_level(t, 2'd3);
    plan_control(landing, 1'b0, 2'd2, new_hold);
    plan_level(landing + 4, 2'd0);
    plan_control(landing + 6, 1'b1, 2'd2, new_hold);
    clear_expectation(t, last);
    expect_stop(t + 4, landing + new_hold + 2);
    compare_stop($sformatf("alarm disabled in an alarm, STOP_HOLD %0d to %0d", hold, new_hold), t, last, 1);
  endtask

  // Level 0 enabled at edge e, so the alarm flop is set from e + 1
  task automatic level_zero(input int hold);
    int enabled;
    int disabled;
    int last;

    enabled  = cycle + 4;
    disabled = enabled + 20;
    last     = disabled + hold + 10;
    plan_control(enabled, 1'b1, 2'd0, hold);
    plan_control(disabled, 1'b0, 2'd0, hold);
    plan_control(last - 2, 1'b1, 2'd2, hold);
    clear_expectation(enabled, last);
    expect_stop(enabled + 3, disabled + hold + 2);
    compare_stop($sformatf("level 0 enabled and disabled, STOP_HOLD %0d", hold), enabled, last, 1);
  endtask

  // Reset sampled at edges r + 1 to r + 3, inside the hold
  task automatic reset_in_hold(input int hold);
    int t;
    int u;
    int last_alarm;
    int reset_first;
    int last;

    plan_control(cycle + 1, 1'b1, 2'd2, hold);
    t           = cycle + 6;
    u           = t + 2;
    last_alarm  = u + 2;
    reset_first = last_alarm + 4;
    last        = last_alarm + hold + 10;
    plan_level(t, 2'd3);
    plan_level(u + 1, 2'd0);
    plan_reset(reset_first, reset_first + 2);
    clear_expectation(t, last);
    expect_high(BROADCAST, t + 3, reset_first);
    expect_high(TOP, t + 4, reset_first);
    expect_high(PINS, t + 4, reset_first + 1);
    compare_stop($sformatf("reset in a hold of %0d", hold), t, last, 1);
  endtask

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
    last_lane_stop   = 1'b0;
    last_settings    = 3'b000;
    hold_zero_phase  = 1'b1;
    model_ready      = 1'b0;
    reset_edges      = 0;
    model_checks     = 0;
    held_cycles      = 0;
    writes_in_hold   = 0;
    releases         = 0;
    directed_checks  = 0;
    for (int index = 0; index < HISTORY; index++) begin
      level_planned[index]   = 1'b0;
      control_planned[index] = 1'b0;
      reset_planned[index]   = 1'b0;
    end
    reset            = 1'b1;
    sensor_enable    = 1'b0;
    sensor_threshold = 8'd40;
    alarm_enable     = 1'b0;
    alarm_level      = 2'd2;
    stop_hold        = 8'd0;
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

    // Directed STOP_HOLD cases
    hold_zero_phase = 1'b0;
    sensor_enable   = 1'b1;
    alarm_enable    = 1'b1;
    alarm_level     = 2'd2;
    droop_level     = 2'd0;
    repeat (10) advance();
    single_alarm("STOP_HOLD 0, one-cycle alarm", 1, 0);
    single_alarm("STOP_HOLD 0", 5, 0);
    single_alarm("STOP_HOLD 1", 5, 1);
    single_alarm("STOP_HOLD 1, one-cycle alarm", 1, 1);
    single_alarm("STOP_HOLD 7", 3, 7);
    single_alarm("STOP_HOLD 255", 4, 255);
    for (int gap = -3; gap <= 3; gap++) begin
      second_alarm(gap, 5);
    end
    second_alarm(1, 255);
    second_alarm(2, 1);
    for (int offset = -5; offset <= 8; offset++) begin
      write_near_end(6, 2, offset);
    end
    for (int offset = -2; offset <= 4; offset++) begin
      write_near_end(2, 9, offset);
    end
    disable_in_alarm(5, 0);
    disable_in_alarm(5, 5);
    disable_in_alarm(3, 9);
    level_zero(0);
    level_zero(4);
    reset_in_hold(20);
    single_alarm("STOP_HOLD 3 after a reset", 2, 3);

    // Random STOP_HOLD writes, checked by the stop rule model
    repeat (30000) begin
      advance();
      if ($urandom_range(99) < 30) begin
        droop_level = 2'($urandom);
      end
      if ($urandom_range(99) < 4) begin
        case ($urandom_range(9))
          0:       stop_hold = 8'd0;
          1:       stop_hold = 8'd255;
          2, 3, 4: stop_hold = 8'($urandom_range(3));
          default: stop_hold = 8'($urandom_range(24));
        endcase
      end
      if ($urandom_range(99) < 1) begin
        alarm_level  = 2'($urandom);
        alarm_enable = $urandom_range(99) < 90;
      end
      if ($urandom_range(999) < 5) begin
        sensor_enable = ~sensor_enable;
      end
      reset = $urandom_range(999) < 3;
    end

    @(negedge clk);
    $display("sensor_if: %0d alarms, %0d alarm events, %0d cycles checked, %0d errors", alarms, events, latency_checks, errors);
    $display("sensor_if: %0d directed cases, %0d cycles against the stop rule, %0d held cycles, %0d STOP_HOLD writes in a hold, %0d releases",
             directed_checks, model_checks, held_cycles, writes_in_hold, releases);
    $display("FIGURE droop_to_lane_stop_cycles %0d", worst_latency);
    if (errors == 0 && alarms > 100 && worst_latency == 4 && directed_checks == 64 &&
        held_cycles > 1000 && writes_in_hold > 20 && releases > 200) begin
      $display("PASS tb_sensor_if");
    end else begin
      $display("FAIL tb_sensor_if");
    end
    $finish;
  end

endmodule
