diff -ruN a/tb/run.sh b/tb/run.sh
--- a/tb/run.sh	2026-12-23 12:29:05.145896065 +0000
+++ b/tb/run.sh	2026-12-23 12:29:05.148112444 +0000
@@ -21,19 +21,22 @@
 +test=reset_core +seed=7
 +test=reset_reg +seed=8
 +test=regport +seed=9
-+test=backpressure +seed=10 +pressure=heavy'
++test=backpressure +seed=10 +pressure=heavy
++test=hold_a +seed=11
++test=hold_b +seed=12'
 
 # ============================================================================
 # Build
 # ============================================================================
 # The sensor stub in rtl/top has ports only, so its behavioural view is
-# compiled in its place.
+# compiled in its place. The stop probe reads the stop inside the design, so
+# it is built here and left out of the sign-off bench.
 sources=$(ls rtl/common/*.sv rtl/lane/*.sv rtl/top/*.sv | grep -v 'rtl/top/droop_thermal_sensor.sv')
 
 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
-  -j 2 --top-module vpu_tb --Mdir "$build/obj" -o bench \
+  -j 2 +define+VPU_STOP_PROBE --top-module vpu_tb --Mdir "$build/obj" -o bench \
   tests/models/icg_cell.v views/sram/*.v views/sensor/droop_thermal_sensor_model.sv \
-  tb/vpu_sensor_stim_pkg.sv $sources tb/vpu_tb.sv \
+  tb/vpu_sensor_stim_pkg.sv $sources tb/vpu_stop_probe.sv tb/vpu_tb.sv \
   > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; exit 1; }
 
 # ============================================================================
diff -ruN a/tb/vpu_stop_probe.sv b/tb/vpu_stop_probe.sv
--- a/tb/vpu_stop_probe.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/vpu_stop_probe.sv	2026-12-23 12:29:05.148131690 +0000
@@ -0,0 +1,15 @@
+// ============================================================================
+// vpu_stop_probe.sv
+// Stop and sensor signals inside the testbench's dut
+// ============================================================================
+module vpu_stop_probe (
+  output logic [3:0] lanes,
+  output logic       stop_top,
+  output logic [1:0] droop
+);
+
+  assign lanes    = {vpu_tb.dut.u_lane3.stop, vpu_tb.dut.u_lane2.stop, vpu_tb.dut.u_lane1.stop, vpu_tb.dut.u_lane0.stop};
+  assign stop_top = vpu_tb.dut.stop_top;
+  assign droop    = vpu_tb.dut.u_sensor.droop;
+
+endmodule
diff -ruN a/tb/vpu_tb.sv b/tb/vpu_tb.sv
--- a/tb/vpu_tb.sv	2026-12-23 12:29:05.145956969 +0000
+++ b/tb/vpu_tb.sv	2026-12-23 12:29:05.148019149 +0000
@@ -31,6 +31,7 @@
   localparam logic [5:0] CSR_ERROR_STATUS  = 6'h0C;
 
   localparam logic [31:0] SENSOR_CTRL_MASK = 32'h0000FF01;
+  localparam logic [31:0] ALARM_CTRL_MASK  = 32'h00000FF7;
 
   // ==========================================================================
   // Device under test
@@ -100,6 +101,33 @@
   );
 
   // ==========================================================================
+  // Stop probe
+  // ==========================================================================
+  // The probe reads the stop at every lane pin and at stop_top, and the
+  // sensor output. Without VPU_STOP_PROBE the testbench sees the ports only,
+  // so the stop model runs on its own copy of the sensor output and the stop
+  // comparisons are skipped.
+  wire  [3:0] probe_lanes;
+  wire        probe_stop;
+  wire  [1:0] probe_droop;
+
+`ifdef VPU_STOP_PROBE
+  localparam bit PROBE = 1'b1;
+
+  vpu_stop_probe stop_probe (
+    .lanes    (probe_lanes),
+    .stop_top (probe_stop),
+    .droop    (probe_droop)
+  );
+`else
+  localparam bit PROBE = 1'b0;
+
+  assign probe_lanes = '0;
+  assign probe_stop  = 1'b0;
+  assign probe_droop = '0;
+`endif
+
+  // ==========================================================================
   // Run settings
   // ==========================================================================
   string       test_name     = "";
@@ -537,6 +565,11 @@
   logic [31:0] rdata_seen     = '0;
   int          reg_accesses   = 0;
 
+  // Request timing, for writes placed at a chosen clk edge
+  longint      raise_not_before_ps = 0;
+  longint      reg_raise_ps        = 0;
+  longint      reg_idle_ps         = 0;
+
   always @(posedge reg_clk) begin
     req_at_edge <= reg_req;
   end
@@ -567,12 +600,16 @@
     int waited;
     bit held_back;
 
-    @(negedge reg_clk);
+    do begin
+      @(negedge reg_clk);
+    end while (now_ps() < raise_not_before_ps);
     reg_req   = 1'b1;
     reg_we    = write;
     reg_addr  = address;
     reg_wdata = data;
     held_back = core_reset_in_reg();
+    reg_raise_ps = now_ps();
+    stop_model_open(write, address, data);
 
     // A request raised in a core reset must not be acknowledged at an edge
     // that still saw the reset
@@ -593,6 +630,7 @@
     end
     read_data     = reg_rdata;
     rdata_held_ok = !write;
+    stop_model_close(write, address, read_data);
 
     reg_req = 1'b0;
     waited  = 0;
@@ -605,6 +643,7 @@
     end
     rdata_held_ok = 1'b0;
     reg_accesses  = reg_accesses + 1;
+    reg_idle_ps   = now_ps();
   endtask
 
   task automatic reg_write(input logic [5:0] address, input logic [31:0] data);
@@ -655,6 +694,528 @@
   endtask
 
   // ==========================================================================
+  // Droop stop model
+  // ==========================================================================
+  localparam int STATE_LIMIT    = 256;
+  localparam int WRITE_LATENCY  = 2;
+  localparam int EDGE_MARGIN_PS = 100;
+
+  // One possible state of the stop path. A register write in flight lands
+  // at an edge that the ports do not show, so the model keeps a state for
+  // every edge still possible and drops those that the stop contradicts.
+  typedef struct packed {
+    logic [31:0] control;
+    logic [31:0] events;
+    logic        alarm;
+    logic [7:0]  hold;
+    logic        broadcast;
+    logic        stop;
+    logic        landed;
+    logic [31:0] land_cycle;
+  } stop_state_t;
+
+  stop_state_t stop_states [$];
+  logic [1:0]  droop_last   = 2'd0;
+  logic [1:0]  droop_copy   = 2'd0;
+  bit          sensor_on_copy = 1'b0;
+  logic [1:0]  droop_before = 2'd0;
+  logic        stop_last    = 1'b0;
+  int          stop_checked = 0;
+  int          stop_count   = 0;
+  int          stop_longest = 0;
+  int          stop_length  = 0;
+
+  // Register accesses the model follows
+  bit          write_open     = 1'b0;
+  logic [5:0]  write_address  = '0;
+  logic [31:0] write_data     = '0;
+  longint      write_raise_ps = 0;
+  int          write_pin      = -1;
+  int          pin_next_write = -1;
+  bit          read_open      = 1'b0;
+  logic [5:0]  read_address   = '0;
+  logic [31:0] read_values [$];
+
+  // Stop intervals given by the stimulus, against those seen
+  bit          intervals_on = 1'b0;
+  int          seen_first     [$];
+  int          seen_last      [$];
+  int          expected_first [$];
+  int          expected_last  [$];
+
+  // Clock edges
+  longint      clk_period_ps    = 1111;
+  longint      reg_period_ps    = 5000;
+  longint      last_edge_ps     = 0;
+  longint      last_reg_fall_ps = 0;
+  int          reset_low_edge   = 0;
+  int          reset_high_edge  = 0;
+  logic        rst_sampled      = 1'b1;
+
+  // Write timing found by calibrate_write_timing
+  int          write_latency   = -1;
+  longint      write_reference = 0;
+
+  // The time goes through a variable because Verilator rounds $realtime to
+  // the time unit when it is used in an expression inside a function.
+  function automatic longint now_ps();
+    realtime now;
+    now = $realtime;
+    return longint'(now * 1000.0);
+  endfunction
+
+  // Periods are measured, since the clock generator rounds them to the picosecond
+  always @(posedge clk) begin
+    if (last_edge_ps != 0) begin
+      clk_period_ps <= now_ps() - last_edge_ps;
+    end
+    last_edge_ps <= now_ps();
+    rst_sampled  <= rst_n;
+    if (!rst_n && rst_sampled) begin
+      reset_low_edge <= cycle + 1;
+    end
+    if (rst_n && !rst_sampled) begin
+      reset_high_edge <= cycle + 1;
+    end
+  end
+
+  always @(negedge reg_clk) begin
+    if (last_reg_fall_ps != 0) begin
+      reg_period_ps <= now_ps() - last_reg_fall_ps;
+    end
+    last_reg_fall_ps <= now_ps();
+  end
+
+  // First clk edge strictly after a time, past or future
+  function automatic int first_edge_after(input longint when_ps);
+    longint offset;
+    longint steps;
+    offset = when_ps - last_edge_ps;
+    if (offset >= 0) begin
+      steps = offset / clk_period_ps;
+    end else begin
+      steps = -((-offset + clk_period_ps - 1) / clk_period_ps);
+    end
+    return cycle + int'(steps) + 1;
+  endfunction
+
+  function automatic longint edge_distance(input longint when_ps);
+    longint remainder;
+    remainder = (when_ps - last_edge_ps) % clk_period_ps;
+    if (remainder < 0) begin
+      remainder = remainder + clk_period_ps;
+    end
+    return (remainder < clk_period_ps - remainder) ? remainder : clk_period_ps - remainder;
+  endfunction
+
+  // Number of clk edges between a falling reg_clk edge and the next rising one
+  function automatic int edge_class(input longint fall_ps);
+    return first_edge_after(fall_ps + reg_period_ps / 2) - first_edge_after(fall_ps);
+  endfunction
+
+  // Next falling reg_clk edge at or after a time with both reg_clk edges of
+  // the request well clear of a clk edge, so that no two edges coincide
+  function automatic longint clean_raise(input longint not_before_ps, input int wanted_class);
+    longint raise_ps;
+    raise_ps = last_reg_fall_ps;
+    while (raise_ps < not_before_ps || edge_distance(raise_ps) < EDGE_MARGIN_PS ||
+           edge_distance(raise_ps + reg_period_ps / 2) < EDGE_MARGIN_PS ||
+           (wanted_class >= 0 && edge_class(raise_ps) != wanted_class)) begin
+      raise_ps = raise_ps + reg_period_ps;
+    end
+    return raise_ps;
+  endfunction
+
+  function automatic longint earliest_raise();
+    longint earliest;
+    earliest = reg_idle_ps + 4 * reg_period_ps;
+    return (earliest > now_ps() + 1) ? earliest : now_ps() + 1;
+  endfunction
+
+  function automatic int predict_landing(input longint raise_ps);
+    return first_edge_after(raise_ps + write_reference) + write_latency;
+  endfunction
+
+  // 0 running, 1 unchecked (F1 to F4), 2 at reset values (F5 to R4)
+  function automatic int reset_phase();
+    if (reset_low_edge == 0) begin
+      return 0;
+    end
+    if (cycle - reset_low_edge + 1 <= 4) begin
+      return 1;
+    end
+    if (!rst_sampled || cycle - reset_high_edge + 1 <= 4) begin
+      return 2;
+    end
+    return 0;
+  endfunction
+
+  function automatic stop_state_t stop_advance(input stop_state_t state, input logic [1:0] captured);
+    stop_state_t next;
+    next           = state;
+    next.alarm     = state.control[0] && captured >= state.control[2:1];
+    next.hold      = state.alarm ? state.control[11:4] : (state.hold != 0 ? state.hold - 8'd1 : 8'd0);
+    next.broadcast = state.alarm || state.hold != 0;
+    next.stop      = state.broadcast;
+    if (next.alarm && !state.alarm && state.events != 32'hFFFFFFFF) begin
+      next.events = state.events + 1;
+    end
+    return next;
+  endfunction
+
+  function automatic stop_state_t stop_write(input stop_state_t state);
+    stop_state_t next;
+    next = state;
+    if (write_address == CSR_ALARM_CTRL) begin
+      next.control = write_data;
+    end else begin
+      next.events = write_data;
+    end
+    next.landed     = 1'b1;
+    next.land_cycle = 32'(cycle);
+    return next;
+  endfunction
+
+  function automatic stop_state_t stop_reset(input stop_state_t state);
+    stop_state_t next;
+    next           = state;
+    next.control   = '0;
+    next.events    = '0;
+    next.alarm     = 1'b0;
+    next.hold      = '0;
+    next.broadcast = 1'b0;
+    next.stop      = 1'b0;
+    return next;
+  endfunction
+
+  task automatic add_state(inout stop_state_t states [$], input stop_state_t state);
+    foreach (states[index]) begin
+      if (states[index] == state) begin
+        return;
+      end
+    end
+    states.push_back(state);
+  endtask
+
+  task automatic add_read_value(input logic [31:0] value);
+    foreach (read_values[index]) begin
+      if (read_values[index] == value) begin
+        return;
+      end
+    end
+    read_values.push_back(value);
+  endtask
+
+  task automatic collect_read_values();
+    foreach (stop_states[index]) begin
+      add_read_value(read_address == CSR_ALARM_CTRL ? stop_states[index].control : stop_states[index].events);
+    end
+  endtask
+
+  // Sensor output copy
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      sensor_on_copy = 1'b0;
+    end
+    droop_copy <= sensor_on_copy ? vpu_sensor_stim::droop_level : 2'd0;
+  end
+
+  // Cycle n is the one after clk edge n, sampled at the falling edge
+  always @(negedge clk) begin
+    stop_model_step();
+  end
+
+  task automatic stop_model_step();
+    stop_state_t next_states [$];
+    stop_state_t matching    [$];
+    stop_state_t state;
+    logic [3:0]  lanes;
+    logic        observed;
+    logic        expected;
+    bit          branch;
+    int          phase;
+
+    lanes    = probe_lanes;
+    observed = probe_stop;
+    phase    = reset_phase();
+    if (stop_states.size() == 0) begin
+      stop_states.push_back('0);
+    end
+
+    // Advance every state, with the write landing at this edge or not
+    branch = write_open && (write_pin >= 0 ? cycle == write_pin : last_edge_ps > write_raise_ps);
+    foreach (stop_states[index]) begin
+      state = stop_advance(stop_states[index], droop_before);
+      if (branch && !state.landed) begin
+        if (write_pin < 0) begin
+          add_state(next_states, phase == 2 ? stop_reset(state) : state);
+        end
+        state = stop_write(state);
+      end
+      if (phase == 2) begin
+        state = stop_reset(state);
+      end
+      add_state(next_states, state);
+    end
+    if (next_states.size() > STATE_LIMIT) begin
+      bench_fail($sformatf("stop model holds %0d states", next_states.size()));
+    end
+
+    // Lane pins and stop_top against the model. At F5 the lanes are already
+    // in reset, which overrides their stop, and their pin flops still show
+    // the broadcast flops of F4, so only stop_top is compared there.
+    if (phase == 2 && cycle - reset_low_edge + 1 == 5) begin
+      lanes = {4{observed}};
+    end
+    if (PROBE && phase != 1 && cycle > 0) begin
+      stop_checked = stop_checked + 1;
+      if (lanes !== {4{observed}}) begin
+        error($sformatf("cycle %0d: lane stops %b differ from stop_top %b (reset phase %0d, F%0d)",
+                        cycle, lanes, observed, phase, cycle - reset_low_edge + 1));
+      end
+      foreach (next_states[index]) begin
+        if (next_states[index].stop === observed) begin
+          matching.push_back(next_states[index]);
+        end
+      end
+      if (matching.size() == 0) begin
+        expected = next_states[0].stop;
+        error($sformatf("cycle %0d: stop_top %b, the specification gives %b (alarm %b, hold %0d, STOP_HOLD %0d, sensor level %0d)",
+                        cycle, observed, expected, next_states[0].alarm, next_states[0].hold,
+                        next_states[0].control[11:4], droop_last));
+      end else begin
+        next_states = matching;
+      end
+    end
+
+    // Without the probe the stop is taken from the model, and only in
+    // cycles where all its states agree
+    if (!PROBE && cycle > 0) begin
+      if (phase != 1) begin
+        stop_checked = stop_checked + 1;
+      end
+      observed = next_states[0].stop;
+      foreach (next_states[index]) begin
+        if (next_states[index].stop !== observed) begin
+          observed = 1'b0;
+        end
+      end
+    end
+
+    // A completion never follows a stopped cycle
+    if (phase == 0 && stop_last && cmp_valid) begin
+      error($sformatf("cycle %0d: completion tag %h in the cycle after a stopped cycle", cycle, cmp_tag));
+    end
+
+    // Stop statistics and intervals
+    if (observed && !stop_last) begin
+      stop_count  = stop_count + 1;
+      stop_length = 0;
+      if (intervals_on) begin
+        seen_first.push_back(cycle);
+        seen_last.push_back(cycle);
+      end
+    end
+    if (observed) begin
+      stop_length = stop_length + 1;
+      if (stop_length > stop_longest) begin
+        stop_longest = stop_length;
+      end
+      if (intervals_on && seen_last.size() > 0) begin
+        seen_last[seen_last.size() - 1] = cycle;
+      end
+    end
+    stop_last    = observed;
+    droop_before = droop_last;
+    droop_last   = PROBE ? probe_droop : droop_copy;
+    if (PROBE && phase == 0) begin
+      check_droop_copy();
+    end
+    stop_states  = next_states;
+
+    if (read_open) begin
+      collect_read_values();
+      if (phase == 1) begin
+        add_read_value(32'h0);
+      end
+    end
+  endtask
+
+  // The copy is what the stop model uses without the probe, so a difference
+  // that changes the alarm is an error
+  task automatic check_droop_copy();
+    foreach (stop_states[index]) begin
+      if (stop_states[index].control[0] &&
+          (probe_droop >= stop_states[index].control[2:1]) != (droop_copy >= stop_states[index].control[2:1])) begin
+        error($sformatf("cycle %0d: sensor output %0d, the testbench copy gives %0d", cycle, probe_droop, droop_copy));
+        return;
+      end
+    end
+  endtask
+
+  task automatic stop_model_open(input bit write, input logic [5:0] address, input logic [31:0] data);
+    stop_state_t states [$];
+    stop_state_t state;
+    if (address != CSR_ALARM_CTRL && address != CSR_ALARM_COUNT) begin
+      return;
+    end
+    if (!write) begin
+      read_open    = 1'b1;
+      read_address = address;
+      read_values.delete();
+      collect_read_values();
+      return;
+    end
+    write_open     = 1'b1;
+    write_address  = address;
+    write_data     = (address == CSR_ALARM_CTRL) ? data & ALARM_CTRL_MASK : data;
+    write_raise_ps = now_ps();
+    write_pin      = pin_next_write;
+    pin_next_write = -1;
+    foreach (stop_states[index]) begin
+      state            = stop_states[index];
+      state.landed     = 1'b0;
+      state.land_cycle = '0;
+      add_state(states, state);
+    end
+    stop_states = states;
+  endtask
+
+  task automatic stop_model_close(input bit write, input logic [5:0] address, input logic [31:0] data);
+    stop_state_t states [$];
+    bit          allowed;
+    if (address == CSR_SENSOR_CTRL) begin
+      sensor_on_copy = (write ? reg_wdata[0] : data[0]);
+    end
+    if (address != CSR_ALARM_CTRL && address != CSR_ALARM_COUNT) begin
+      return;
+    end
+    if (!write) begin
+      read_open = 1'b0;
+      allowed   = 1'b0;
+      foreach (read_values[index]) begin
+        allowed = allowed || read_values[index] == data;
+      end
+      if (!allowed) begin
+        error($sformatf("register %h read %h, the stop model gives %h in the access window",
+                        address, data, read_values[0]));
+      end
+      return;
+    end
+    write_open = 1'b0;
+    if (write_pin >= 0 && cycle < write_pin) begin
+      bench_fail($sformatf("write to %h placed at cycle %0d was acknowledged in cycle %0d", address, write_pin, cycle));
+    end
+    foreach (stop_states[index]) begin
+      if (stop_states[index].landed) begin
+        states.push_back(stop_states[index]);
+      end
+    end
+    if (states.size() == 0) begin
+      error($sformatf("write of %h to %h acknowledged, but no cycle of its access window fits the stop", data, address));
+      foreach (stop_states[index]) begin
+        states.push_back(stop_write(stop_states[index]));
+      end
+    end
+    stop_states = states;
+    write_pin   = -1;
+  endtask
+
+  // A write cut by a port reset is performed in full or not at all, so the
+  // states of both outcomes are kept
+  task automatic stop_model_cut();
+    write_open = 1'b0;
+    write_pin  = -1;
+  endtask
+
+  // Edge at which the last write landed, or -1 while it is still open
+  function automatic int landed_cycle();
+    int found;
+    found = -1;
+    foreach (stop_states[index]) begin
+      if (!stop_states[index].landed) begin
+        return -1;
+      end
+      if (found < 0) begin
+        found = int'(stop_states[index].land_cycle);
+      end else if (found != int'(stop_states[index].land_cycle)) begin
+        return -1;
+      end
+    end
+    return found;
+  endfunction
+
+  function automatic bit stop_model_idle();
+    foreach (stop_states[index]) begin
+      if (stop_states[index].alarm || stop_states[index].hold != 0 ||
+          stop_states[index].broadcast || stop_states[index].stop) begin
+        return 1'b0;
+      end
+    end
+    return 1'b1;
+  endfunction
+
+  task automatic stop_model_report();
+    $display("stop model: %0d cycles checked, %0d stops, longest %0d cycles", stop_checked, stop_count, stop_longest);
+    if (stop_checked == 0) begin
+      error("the stop model checked no cycle");
+    end
+  endtask
+
+  // ==========================================================================
+  // Stop intervals
+  // ==========================================================================
+  // Sensor output at or above the alarm level in cycles first to last, with
+  // hold the STOP_HOLD of its last alarm cycle. An alarm inside the previous
+  // stop reloads the hold count, so its own end replaces the previous one.
+  task automatic expect_stop(input int first, input int last, input int hold);
+    int stop_first;
+    int stop_last_cycle;
+    stop_first      = first + 4;
+    stop_last_cycle = last + 4 + hold;
+    if (expected_last.size() > 0 && stop_first <= expected_last[expected_last.size() - 1] + 1) begin
+      expected_last[expected_last.size() - 1] = stop_last_cycle;
+    end else begin
+      expected_first.push_back(stop_first);
+      expected_last.push_back(stop_last_cycle);
+    end
+  endtask
+
+  task automatic start_intervals();
+    seen_first.delete();
+    seen_last.delete();
+    expected_first.delete();
+    expected_last.delete();
+    intervals_on = 1'b1;
+  endtask
+
+  task automatic check_intervals(input string what);
+    int count;
+    intervals_on = 1'b0;
+    if (!PROBE) begin
+      $display("%s: %0d stops expected, not compared without the probe", what, expected_first.size());
+      return;
+    end
+    count = (seen_first.size() > expected_first.size()) ? seen_first.size() : expected_first.size();
+    for (int index = 0; index < count; index++) begin
+      if (index >= seen_first.size()) begin
+        error($sformatf("%s: no stop seen for cycles %0d to %0d", what, expected_first[index], expected_last[index]));
+        break;
+      end
+      if (index >= expected_first.size()) begin
+        error($sformatf("%s: stop in cycles %0d to %0d not expected", what, seen_first[index], seen_last[index]));
+        break;
+      end
+      if (seen_first[index] != expected_first[index] || seen_last[index] != expected_last[index]) begin
+        error($sformatf("%s: stop in cycles %0d to %0d, expected %0d to %0d", what,
+                        seen_first[index], seen_last[index], expected_first[index], expected_last[index]));
+        break;
+      end
+    end
+    $display("%s: %0d stops, %0d expected", what, seen_first.size(), expected_first.size());
+  endtask
+
+  // ==========================================================================
   // Watchdog
   // ==========================================================================
   int idle_cycles   = 0;
@@ -951,7 +1512,7 @@
     reg_write(CSR_SENSOR_CTRL, value);
     reg_expect(CSR_SENSOR_CTRL, value & SENSOR_CTRL_MASK, "SENSOR_CTRL read-back");
     reg_write(CSR_ALARM_CTRL, 32'hFFFFFFFC);
-    reg_expect(CSR_ALARM_CTRL, 32'h4, "ALARM_CTRL read-back");
+    reg_expect(CSR_ALARM_CTRL, 32'hFF4, "ALARM_CTRL read-back");
     value = $urandom;
     reg_write(CSR_ALARM_COUNT, value);
     reg_expect(CSR_ALARM_COUNT, value, "ALARM_COUNT read-back");
@@ -1244,6 +1805,562 @@
   endtask
 
   // ==========================================================================
+  // Stop hold tests
+  // ==========================================================================
+  function automatic logic [31:0] alarm_control(input int hold, input bit enable);
+    return {20'd0, 8'(hold), 1'b0, 2'd2, enable};
+  endfunction
+
+  // Drive the sensor output to the alarm level for length cycles and then
+  // below it for gap cycles, and record the stop for the given hold
+  task automatic droop_pulse(input int length, input int gap, input int hold);
+    int first;
+    @(negedge clk);
+    vpu_sensor_stim::droop_level = chance(50) ? 2'd2 : 2'd3;
+    first = cycle + 1;
+    repeat (length) @(negedge clk);
+    vpu_sensor_stim::droop_level = chance(50) ? 2'd0 : 2'd1;
+    expect_stop(first, first + length - 1, hold);
+    repeat (gap - 1) @(negedge clk);
+  endtask
+
+  task automatic wait_cycle(input int target);
+    do begin
+      @(negedge clk);
+    end while (cycle < target);
+  endtask
+
+  // The model sees a level two cycles after the sensor output, so the wait
+  // starts after that
+  task automatic wait_stop_idle();
+    int waited;
+    waited = 0;
+    repeat (4) @(negedge clk);
+    do begin
+      @(negedge clk);
+      waited = waited + 1;
+      if (waited > 4000) begin
+        bench_fail("the stop did not end");
+      end
+    end while (!stop_model_idle() || probe_stop);
+    repeat (4) @(negedge clk);
+  endtask
+
+  // A function call inside an assignment pattern gives 0 in Verilator, so
+  // the middle hold is drawn into a variable first.
+  function automatic int mid_hold();
+    return $urandom_range(3, 250);
+  endfunction
+
+  task automatic sensor_on();
+    reg_write(CSR_SENSOR_CTRL, 32'h00008001);
+    repeat (4) @(negedge clk);
+  endtask
+
+  // Chattering alarm
+  task automatic test_hold_chatter();
+    int holds [4];
+    int middle;
+    int gaps  [$];
+    int pulses;
+    int length;
+    int gap;
+
+    load_case("droop");
+    middle = mid_hold();
+    holds  = '{0, 1, middle, 255};
+    $display("hold_chatter: holds %0d %0d %0d %0d", holds[0], holds[1], holds[2], holds[3]);
+    sensor_on();
+    reg_write(CSR_ALARM_COUNT, 32'h0);
+    pulses = 0;
+    start_traffic(0, 0, 0, 0);
+
+    foreach (holds[index]) begin
+      reg_write(CSR_ALARM_CTRL, alarm_control(holds[index], 1'b1));
+      gaps.delete();
+      gaps = '{1, 2, 3, holds[index] - 1, holds[index], holds[index] + 1, holds[index] + 2, holds[index] + 3};
+      start_intervals();
+      for (int pulse = 0; pulse < 12; pulse++) begin
+        length = chance(50) ? $urandom_range(1, 3) : $urandom_range(4, 8);
+        if (pulse % 4 == 3) begin
+          gap = holds[index] + $urandom_range(4, 40);
+        end else if (chance(70)) begin
+          gap = gaps[$urandom_range(0, gaps.size() - 1)];
+        end else begin
+          gap = $urandom_range(1, 2 * holds[index] + 6);
+        end
+        if (gap < 1) begin
+          gap = 1;
+        end
+        droop_pulse(length, gap, holds[index]);
+        pulses = pulses + 1;
+      end
+      repeat (holds[index] + 12) @(negedge clk);
+      check_intervals($sformatf("hold_chatter, STOP_HOLD %0d", holds[index]));
+      reg_expect(CSR_ALARM_COUNT, 32'(pulses), "ALARM_COUNT after a chattering alarm");
+    end
+
+    reg_write(CSR_ALARM_CTRL, 32'h0);
+    finish_traffic();
+    check_counts();
+    check_error_status();
+  endtask
+
+  // Alarm rising again during a hold, before, at and after its last cycle
+  task automatic test_hold_realarm();
+    int holds [4];
+    int middle;
+    int gaps  [$];
+    int pulses;
+    int hold;
+
+    middle = mid_hold();
+    holds  = '{1, 2, middle, 255};
+    sensor_on();
+    reg_write(CSR_ALARM_COUNT, 32'h0);
+    pulses = 0;
+
+    foreach (holds[index]) begin
+      hold = holds[index];
+      reg_write(CSR_ALARM_CTRL, alarm_control(hold, 1'b1));
+      gaps.delete();
+      for (int gap = 1; gap <= hold + 2; gap++) begin
+        if (gap == 1 || gap == hold / 2 || gap >= hold - 1) begin
+          gaps.push_back(gap);
+        end
+      end
+      foreach (gaps[choice]) begin
+        start_intervals();
+        droop_pulse($urandom_range(1, 8), gaps[choice], hold);
+        droop_pulse($urandom_range(1, 8), hold + 8, hold);
+        wait_stop_idle();
+        check_intervals($sformatf("hold_realarm, STOP_HOLD %0d, gap %0d", hold, gaps[choice]));
+        if (PROBE && (gaps[choice] <= hold) != (seen_first.size() == 1)) begin
+          error($sformatf("hold_realarm: STOP_HOLD %0d, gap %0d gave %0d stops", hold, gaps[choice], seen_first.size()));
+        end
+        pulses = pulses + 2;
+      end
+      reg_expect(CSR_ALARM_COUNT, 32'(pulses), "ALARM_COUNT with alarms during holds");
+    end
+    reg_write(CSR_ALARM_CTRL, 32'h0);
+  endtask
+
+  // Find the edge at which an ALARM_CTRL write lands. Each sampled write
+  // enables the alarm with the level held above it, so the rise of the stop
+  // shows the edge whatever the hold does. The alarm is disabled again
+  // between samples.
+  task automatic calibrate_write_timing();
+    longint raises [$];
+    int     lands  [$];
+    longint references [2];
+    int     latency [2];
+    bit     steady  [2];
+    int     land;
+    int     errors_before;
+    string  edge_name;
+
+    // Without the probe the latency seen on the probe build is taken as is
+    if (!PROBE) begin
+      write_reference = reg_period_ps / 2;
+      write_latency   = WRITE_LATENCY;
+      $display("write timing: %0d clk edges from reg_clk rising, not measured without the probe", write_latency);
+      return;
+    end
+
+    references = '{0, reg_period_ps / 2};
+    @(negedge clk);
+    vpu_sensor_stim::droop_level = 2'd3;
+    repeat (4) @(negedge clk);
+    for (int sample = 0; sample < 8; sample++) begin
+      errors_before = error_count;
+      raise_not_before_ps = clean_raise(earliest_raise(), 2 + sample % 2);
+      reg_write(CSR_ALARM_CTRL, alarm_control(0, 1'b1));
+      raise_not_before_ps = 0;
+      repeat (8) @(negedge clk);
+      land = landed_cycle();
+      if (land < 0 || error_count != errors_before) begin
+        bench_fail("write timing: the stop did not show where an ALARM_CTRL write landed");
+      end
+      raises.push_back(reg_raise_ps);
+      lands.push_back(land);
+      reg_write(CSR_ALARM_CTRL, 32'h0);
+      wait_stop_idle();
+    end
+    vpu_sensor_stim::droop_level = 2'd0;
+
+    foreach (references[choice]) begin
+      latency[choice] = lands[0] - first_edge_after(raises[0] + references[choice]);
+      steady[choice]  = 1'b1;
+      foreach (lands[sample]) begin
+        if (lands[sample] - first_edge_after(raises[sample] + references[choice]) != latency[choice]) begin
+          steady[choice] = 1'b0;
+        end
+      end
+    end
+    if (steady[1]) begin
+      write_reference = references[1];
+      write_latency   = latency[1];
+    end else if (steady[0]) begin
+      write_reference = references[0];
+      write_latency   = latency[0];
+    end else begin
+      bench_fail("write timing: no fixed latency from the request to the write");
+    end
+    if (write_latency < 1 || write_latency > 16) begin
+      bench_fail($sformatf("write timing: latency of %0d clk edges is outside 1 to 16", write_latency));
+    end
+    edge_name = "rising";
+    if (write_reference == 0) begin
+      edge_name = "falling";
+    end
+    $display("write timing: lands %0d clk edges after the first one following reg_clk %s",
+             write_latency - 1, edge_name);
+    if (write_reference != reg_period_ps / 2 || write_latency != WRITE_LATENCY) begin
+      error($sformatf("write timing differs from the %0d edges after reg_clk rising that the build without the probe assumes",
+                      WRITE_LATENCY));
+    end
+    wait_stop_idle();
+  endtask
+
+  // Plan a write that lands offset edges after the edge that clears the
+  // alarm flop, and the last alarm cycle at the sensor output to suit
+  task automatic plan_write(input int offset, output longint raise_ps, output int land, output int last_high);
+    raise_ps = clean_raise(earliest_raise(), -1);
+    forever begin
+      land      = predict_landing(raise_ps);
+      last_high = land - 3 - offset;
+      if (last_high >= cycle + 3) begin
+        break;
+      end
+      raise_ps = clean_raise(raise_ps + 1, -1);
+    end
+  endtask
+
+  task automatic placed_write(input longint raise_ps, input int land, input logic [31:0] value);
+    raise_not_before_ps = raise_ps;
+    pin_next_write      = land;
+    reg_write(CSR_ALARM_CTRL, value);
+    raise_not_before_ps = 0;
+    if (reg_raise_ps != raise_ps) begin
+      bench_fail($sformatf("write planned for %0d ps was raised at %0d ps", raise_ps, reg_raise_ps));
+    end
+  endtask
+
+  // STOP_HOLD written offset edges after the edge that clears the alarm
+  // flop, then a second alarm gap cycles after the first
+  task automatic hold_write_case(input int hold_old, input int hold_new, input int offset, input int gap);
+    longint raise_ps;
+    int     land;
+    int     first;
+    int     last_high;
+    int     second_first;
+    int     second_length;
+
+    start_intervals();
+    @(negedge clk);
+    vpu_sensor_stim::droop_level = 2'd3;
+    first = cycle + 1;
+    plan_write(offset, raise_ps, land, last_high);
+    second_length = $urandom_range(1, 4);
+    fork
+      begin
+        wait_cycle(last_high);
+        vpu_sensor_stim::droop_level = 2'd1;
+        repeat (gap) @(negedge clk);
+        vpu_sensor_stim::droop_level = 2'd2;
+        second_first = cycle + 1;
+        repeat (second_length) @(negedge clk);
+        vpu_sensor_stim::droop_level = 2'd0;
+      end
+      placed_write(raise_ps, land, alarm_control(hold_new, 1'b1));
+    join
+    expect_stop(first, last_high, (land <= last_high + 2) ? hold_new : hold_old);
+    expect_stop(second_first, second_first + second_length - 1,
+                (land <= second_first + second_length + 1) ? hold_new : hold_old);
+    wait_stop_idle();
+    check_intervals($sformatf("hold_write, STOP_HOLD %0d to %0d at clearing edge plus %0d, gap %0d",
+                              hold_old, hold_new, offset, gap));
+    reg_write(CSR_ALARM_CTRL, alarm_control(hold_old, 1'b1));
+  endtask
+
+  // Alarm disabled during an alarm, with STOP_HOLD written in the same access
+  task automatic hold_disable_case(input int hold_old, input int hold_new);
+    longint raise_ps;
+    int     land;
+    int     first;
+    int     last_high;
+    int     length;
+
+    reg_write(CSR_ALARM_CTRL, alarm_control(hold_old, 1'b1));
+    start_intervals();
+    @(negedge clk);
+    vpu_sensor_stim::droop_level = 2'd3;
+    first = cycle + 1;
+    plan_write(0, raise_ps, land, last_high);
+    placed_write(raise_ps, land, alarm_control(hold_new, 1'b0));
+    // The alarm flop is set last in cycle land, as if the level had ended in land - 2
+    expect_stop(first, land - 2, hold_new);
+    wait_stop_idle();
+    @(negedge clk);
+    vpu_sensor_stim::droop_level = 2'd0;
+    repeat (4) @(negedge clk);
+    reg_write(CSR_ALARM_CTRL, alarm_control(hold_new, 1'b1));
+    length = $urandom_range(1, 6);
+    droop_pulse(length, hold_new + 8, hold_new);
+    wait_stop_idle();
+    check_intervals($sformatf("hold_write, alarm disabled with STOP_HOLD %0d to %0d", hold_old, hold_new));
+  endtask
+
+  task automatic test_hold_write();
+    int pairs [3][2];
+    int offsets [$];
+    int hold_old;
+    int hold_new;
+
+    sensor_on();
+    calibrate_write_timing();
+    pairs = '{'{40, 12}, '{12, 40}, '{255, 0}};
+
+    foreach (pairs[pair]) begin
+      hold_old = pairs[pair][0];
+      hold_new = pairs[pair][1];
+      reg_write(CSR_ALARM_CTRL, alarm_control(hold_old, 1'b1));
+      offsets.delete();
+      offsets = '{-2, -1, 0, 1, hold_old / 2, hold_old - 1, hold_old, hold_old + 1};
+      foreach (offsets[choice]) begin
+        if (choice > 3 && offsets[choice] <= 1) begin
+          continue;
+        end
+        hold_write_case(hold_old, hold_new, offsets[choice], hold_old + 6);
+      end
+      // Second alarm inside the old hold, after the write
+      hold_write_case(hold_old, hold_new, 1, (hold_old > 20) ? hold_old - 4 : hold_old / 2 + 1);
+    end
+
+    hold_disable_case(40, 0);
+    hold_disable_case(40, 40);
+    hold_disable_case(12, 30);
+    hold_disable_case(255, 0);
+    reg_write(CSR_ALARM_CTRL, 32'h0);
+  endtask
+
+  // Core reset in a hold, then an access in the first cycle after it
+  task automatic test_hold_reset_core();
+    int holds [4];
+    int middle;
+    int hold;
+    int next_hold;
+    int length;
+    int last_high;
+    int into;
+
+    middle = mid_hold();
+    holds  = '{255, middle, 255, middle};
+    foreach (holds[index]) begin
+      hold      = holds[index];
+      next_hold = mid_hold();
+      sensor_on();
+      reg_write(CSR_ALARM_CTRL, alarm_control(hold, 1'b1));
+      reg_write(CSR_ALARM_COUNT, 32'h00000777);
+
+      // Into the hold, or still in the alarm for the last case
+      length = $urandom_range(2, 8);
+      droop_pulse(length, 1, hold);
+      last_high = cycle;
+      into = -2;
+      if (index != 3) begin
+        into = $urandom_range(2, hold - 2);
+      end
+      if (index == 3) begin
+        vpu_sensor_stim::droop_level = 2'd3;
+      end
+      wait_cycle(last_high + 3 + into);
+      $display("hold_reset_core: core reset %0d cycles into a hold of %0d", into, hold);
+      core_reset_assert();
+      repeat ($urandom_range(2, 12)) @(posedge clk);
+      core_reset_release();
+
+      if (index % 2 == 0) begin
+        reg_expect(CSR_ALARM_CTRL, 32'h0, "ALARM_CTRL in the first access after a core reset");
+        reg_write(CSR_ALARM_CTRL, alarm_control(next_hold, 1'b1));
+      end else begin
+        reg_write(CSR_ALARM_CTRL, alarm_control(next_hold, 1'b1));
+      end
+      reg_expect(CSR_ALARM_CTRL, alarm_control(next_hold, 1'b1), "ALARM_CTRL after a core reset");
+      reg_expect(CSR_ALARM_COUNT, 32'h0, "ALARM_COUNT after a core reset");
+      if (probe_stop) begin
+        error("stop_top still set after a core reset");
+      end
+      vpu_sensor_stim::droop_level = 2'd0;
+      sensor_on();
+
+      start_intervals();
+      droop_pulse($urandom_range(1, 6), next_hold + 8, next_hold);
+      wait_stop_idle();
+      check_intervals($sformatf("hold_reset_core, STOP_HOLD %0d after the reset", next_hold));
+      reg_expect(CSR_ALARM_COUNT, 32'h1, "ALARM_COUNT after a core reset and one alarm");
+    end
+    reg_write(CSR_ALARM_CTRL, 32'h0);
+  endtask
+
+  // Register-port reset in a hold, with a read or a write of ALARM_CTRL in
+  // progress
+  task automatic test_hold_reset_reg();
+    int          holds [4];
+    int          middle;
+    int          hold;
+    int          next_hold;
+    int          length;
+    int          first;
+    int          into;
+    bit          cut_write;
+    logic [31:0] value;
+
+    sensor_on();
+    middle = mid_hold();
+    holds  = '{255, middle, 255, 40};
+    foreach (holds[index]) begin
+      hold      = holds[index];
+      next_hold = (hold == 255) ? 20 : 255;
+      cut_write = index >= 2;
+      reg_write(CSR_ALARM_CTRL, alarm_control(hold, 1'b1));
+      start_intervals();
+      length = $urandom_range(2, 8);
+      @(negedge clk);
+      vpu_sensor_stim::droop_level = 2'd3;
+      first = cycle + 1;
+      repeat (length) @(negedge clk);
+      vpu_sensor_stim::droop_level = 2'd0;
+      expect_stop(first, first + length - 1, hold);
+
+      // Early in the hold, or across its release
+      into = (index % 2 == 0) ? $urandom_range(2, 20) : hold - $urandom_range(8, 12);
+      if (into < 2) begin
+        into = 2;
+      end
+      wait_cycle(first + length + 2 + into);
+      $display("hold_reset_reg: port reset %0d cycles into a hold of %0d, write in progress %0d",
+               into, hold, cut_write);
+      @(negedge reg_clk);
+      reg_req   = 1'b1;
+      reg_we    = cut_write;
+      reg_addr  = CSR_ALARM_CTRL;
+      reg_wdata = alarm_control(next_hold, 1'b1);
+      if (cut_write) begin
+        stop_model_open(1'b1, CSR_ALARM_CTRL, reg_wdata);
+      end
+      repeat ($urandom_range(0, 4)) @(negedge reg_clk);
+      @(posedge reg_clk);
+      pulse_delay(reg_period);
+      reg_rst_n = 1'b0;
+      reg_req   = 1'b0;
+      repeat ($urandom_range(5, 7)) @(posedge reg_clk);
+      pulse_delay(reg_period);
+      reg_rst_n = 1'b1;
+      wait (regport_high_edges >= 2);
+      if (cut_write) begin
+        stop_model_cut();
+      end
+
+      // First access after the reset, taken at H3
+      reg_read(CSR_ALARM_CTRL, value);
+      if (value !== alarm_control(hold, 1'b1) && !(cut_write && value === alarm_control(next_hold, 1'b1))) begin
+        error($sformatf("ALARM_CTRL in the first access after a port reset: %h", value));
+      end
+      $display("hold_reset_reg: ALARM_CTRL %h after the reset", value);
+
+      droop_pulse($urandom_range(1, 6), int'(value[11:4]) + 8, int'(value[11:4]));
+      wait_stop_idle();
+      check_intervals($sformatf("hold_reset_reg, STOP_HOLD %0d", hold));
+    end
+    reg_write(CSR_ALARM_CTRL, 32'h0);
+  endtask
+
+  // ALARM_CTRL fields and ALARM_COUNT across holds
+  task automatic test_hold_regs();
+    logic [31:0] value;
+    int          gaps [6];
+    int          first;
+
+    sensor_on();
+    for (int bit_index = 0; bit_index < 32; bit_index++) begin
+      value = 32'h1 << bit_index;
+      reg_write(CSR_ALARM_CTRL, value);
+      reg_expect(CSR_ALARM_CTRL, value & ALARM_CTRL_MASK, $sformatf("ALARM_CTRL bit %0d", bit_index));
+    end
+    reg_write(CSR_ALARM_CTRL, 32'hFFFFFFFF);
+    reg_expect(CSR_ALARM_CTRL, 32'h00000FF7, "ALARM_CTRL all ones");
+    // Random values keep the alarm off. An alarm at level 0 followed by a
+    // long hold would leave the model one state per possible write edge.
+    for (int sample = 0; sample < 8; sample++) begin
+      value = $urandom & 32'hFFFFFFFE;
+      reg_write(CSR_ALARM_CTRL, value);
+      reg_expect(CSR_ALARM_CTRL, value & ALARM_CTRL_MASK, "ALARM_CTRL random value");
+    end
+    reg_write(CSR_ALARM_CTRL, 32'h0);
+    reg_expect(CSR_ALARM_CTRL, 32'h0, "ALARM_CTRL cleared");
+    wait_stop_idle();
+
+    // The alarm bit of SENSOR_STATUS is the alarm flop, which is clear in a hold
+    reg_write(CSR_ALARM_CTRL, alarm_control(255, 1'b1));
+    reg_write(CSR_ALARM_COUNT, 32'h0);
+    start_intervals();
+    droop_pulse(3, 1, 255);
+    first = cycle;
+    wait_cycle(first + 10);
+    reg_expect(CSR_SENSOR_STATUS, {6'd0, vpu_sensor_stim::temperature, 14'd0, vpu_sensor_stim::droop_level},
+               "SENSOR_STATUS in a hold");
+    reg_expect(CSR_ALARM_CTRL, alarm_control(255, 1'b1), "ALARM_CTRL in a hold");
+    reg_write(CSR_ALARM_COUNT, 32'h00000100);
+    if ((PROBE ? !probe_stop : stop_model_idle()) || cycle > first + 200) begin
+      error("the hold ended before the reads in it were done");
+    end
+    reg_expect(CSR_ALARM_COUNT, 32'h00000100, "ALARM_COUNT written in a hold");
+
+    // Alarms again inside the hold, each one counted
+    gaps = '{1, 2, 5, 100, 254, 255};
+    wait_stop_idle();
+    check_intervals("hold_regs, hold of 255");
+    start_intervals();
+    foreach (gaps[index]) begin
+      droop_pulse($urandom_range(1, 5), gaps[index], 255);
+    end
+    droop_pulse(2, 1, 255);
+    wait_stop_idle();
+    check_intervals("hold_regs, alarms inside a hold of 255");
+    if (PROBE && seen_first.size() != 1) begin
+      error($sformatf("hold_regs: %0d stops for alarms inside one hold", seen_first.size()));
+    end
+    reg_expect(CSR_ALARM_COUNT, 32'h00000107, "ALARM_COUNT after alarms inside a hold");
+
+    // Saturation inside a hold
+    reg_write(CSR_ALARM_COUNT, 32'hFFFFFFFE);
+    droop_pulse(2, 3, 255);
+    droop_pulse(2, 3, 255);
+    droop_pulse(2, 3, 255);
+    wait_stop_idle();
+    reg_expect(CSR_ALARM_COUNT, 32'hFFFFFFFF, "ALARM_COUNT saturated inside a hold");
+    reg_write(CSR_ALARM_CTRL, 32'h0);
+  endtask
+
+  // Merged hold runs
+  task automatic test_hold_a();
+    test_hold_chatter();
+    wait_stop_idle();
+    test_hold_realarm();
+    wait_stop_idle();
+    test_hold_write();
+  endtask
+
+  task automatic test_hold_b();
+    test_hold_reset_core();
+    wait_stop_idle();
+    test_hold_reset_reg();
+    wait_stop_idle();
+    test_hold_regs();
+  endtask
+
+  // ==========================================================================
   // Main
   // ==========================================================================
   initial begin
@@ -1265,21 +2382,30 @@
     initial_reset();
 
     case (test_name)
-      "classes":      test_plain("classes");
-      "random":       test_plain(case_name);
-      "backpressure": test_plain("backpressure");
-      "hazards":      test_hazards();
-      "workload":     test_workload();
-      "droop":        test_droop();
-      "regport":      test_regport();
-      "reset_core":   test_reset_core();
-      "reset_reg":    test_reset_reg();
-      default:        bench_fail({"unknown test: ", test_name});
+      "classes":         test_plain("classes");
+      "random":          test_plain(case_name);
+      "backpressure":    test_plain("backpressure");
+      "hazards":         test_hazards();
+      "workload":        test_workload();
+      "droop":           test_droop();
+      "regport":         test_regport();
+      "reset_core":      test_reset_core();
+      "reset_reg":       test_reset_reg();
+      "hold_chatter":    test_hold_chatter();
+      "hold_realarm":    test_hold_realarm();
+      "hold_write":      test_hold_write();
+      "hold_reset_core": test_hold_reset_core();
+      "hold_reset_reg":  test_hold_reset_reg();
+      "hold_regs":       test_hold_regs();
+      "hold_a":          test_hold_a();
+      "hold_b":          test_hold_b();
+      default:           bench_fail({"unknown test: ", test_name});
     endcase
 
     repeat (20) @(negedge clk);
     $display("done: %0d ops, %0d load beats, %0d store beats, %0d completions, %0d register accesses",
              op_next, ld_next, st_next, cmp_next, reg_accesses);
+    stop_model_report();
     if (error_count != 0) begin
       $display("BENCH FAIL: %0d errors", error_count);
     end else begin
