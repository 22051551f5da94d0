diff -ruN a/rtl/top/vpu_csr.sv b/rtl/top/vpu_csr.sv
--- a/rtl/top/vpu_csr.sv
+++ b/rtl/top/vpu_csr.sv
@@ -17,6 +17,7 @@
   output logic [7:0]  sensor_threshold,
   output logic        alarm_enable,
   output logic [1:0]  alarm_level,
+  output logic [7:0]  stop_hold,
   input  logic [1:0]  droop_sample,
   input  logic [9:0]  temp_sample,
 
@@ -91,6 +92,23 @@
     end
   end
 
+  logic stop_hold_clk;
+
+  vpu_clock_gate u_stop_hold_gate (
+    .clk         (clk),
+    .enable      (write_alarm_ctrl | reset),
+    .test_enable (scan_en),
+    .gated_clk   (stop_hold_clk)
+  );
+
+  always_ff @(posedge stop_hold_clk) begin
+    if (reset) begin
+      stop_hold <= 8'd0;
+    end else begin
+      stop_hold <= csr_wdata[11:4];
+    end
+  end
+
   // ==========================================================================
   // Sensor status
   // ==========================================================================
@@ -203,7 +221,7 @@
     case (csr_addr)
       ADDR_ID:            csr_rdata = ID_VALUE;
       ADDR_SENSOR_CTRL:   csr_rdata = {16'd0, sensor_threshold, 7'd0, sensor_enable};
-      ADDR_ALARM_CTRL:    csr_rdata = {29'd0, alarm_level, alarm_enable};
+      ADDR_ALARM_CTRL:    csr_rdata = {20'd0, stop_hold, 1'b0, alarm_level, alarm_enable};
       ADDR_SENSOR_STATUS: csr_rdata = {alarm_active_q, 5'd0, temp_sample, 14'd0, droop_sample};
       ADDR_ALARM_COUNT:   csr_rdata = alarm_count_q;
       ADDR_PERF_CTRL:     csr_rdata = {31'd0, perf_run_q};
diff -ruN a/rtl/top/vpu_sensor_if.sv b/rtl/top/vpu_sensor_if.sv
--- a/rtl/top/vpu_sensor_if.sv
+++ b/rtl/top/vpu_sensor_if.sv
@@ -12,6 +12,7 @@
 
   input  logic       alarm_enable,
   input  logic [1:0] alarm_level,
+  input  logic [7:0] stop_hold,
 
   output logic [1:0] droop_sample,
   output logic [9:0] temp_sample,
@@ -54,6 +55,36 @@
   end
 
   // ==========================================================================
+  // Stop hold
+  // ==========================================================================
+  // The count takes STOP_HOLD at each edge after a cycle with the alarm set,
+  // then counts down to zero, and the stop is held while it is not zero.
+  logic [7:0] hold_count_q;
+  logic       hold_active;
+  logic       hold_count_clk;
+  logic       stop_request;
+
+  assign hold_active  = |hold_count_q;
+  assign stop_request = alarm_q | hold_active;
+
+  vpu_clock_gate u_hold_count_gate (
+    .clk         (clk),
+    .enable      (alarm_q | hold_active | reset),
+    .test_enable (scan_en),
+    .gated_clk   (hold_count_clk)
+  );
+
+  always_ff @(posedge hold_count_clk) begin
+    if (reset) begin
+      hold_count_q <= 8'd0;
+    end else if (alarm_q) begin
+      hold_count_q <= stop_hold;
+    end else begin
+      hold_count_q <= hold_count_q - 8'd1;
+    end
+  end
+
+  // ==========================================================================
   // Stop broadcast
   // ==========================================================================
   // The four lane flops and the top copy hold the same value. The keep
@@ -66,7 +97,7 @@
       if (reset) begin
         lane_droop_stop[lane] <= 1'b0;
       end else begin
-        lane_droop_stop[lane] <= alarm_q;
+        lane_droop_stop[lane] <= stop_request;
       end
     end
   end
@@ -76,7 +107,7 @@
       top_copy_q <= 1'b0;
       stop_top   <= 1'b0;
     end else begin
-      top_copy_q <= alarm_q;
+      top_copy_q <= stop_request;
       stop_top   <= top_copy_q;
     end
   end
@@ -85,9 +116,10 @@
   // Alarm latency check
   // ==========================================================================
   // expected_stop[n] holds the alarm condition on the sensor output n+1 cycles
-  // ago. It is compared only after the alarm settings and reset have been
-  // steady for four cycles. The lane flops must follow in cycle t+3 and
-  // stop_top, with the lanes' pin flops, in cycle t+4.
+  // ago. It is compared with the alarm flop only after the alarm settings and
+  // reset have been steady for four cycles. The lane flops must follow the
+  // alarm flop or its hold one cycle later, and stop_top, with the lanes' pin
+  // flops, two cycles later, on both edges of every stop.
   logic [3:0] expected_stop;
   logic [2:0] settings_q;
   logic [2:0] steady_cycles;
@@ -102,10 +134,29 @@
     end
   end
 
+  logic [7:0] hold_left;
+  logic       broadcast_expected;
+  logic       top_expected;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      hold_left          <= 8'd0;
+      broadcast_expected <= 1'b0;
+      top_expected       <= 1'b0;
+    end else begin
+      hold_left          <= alarm_q ? stop_hold : hold_left - {7'd0, hold_left != 8'd0};
+      broadcast_expected <= alarm_q || hold_left != 8'd0;
+      top_expected       <= broadcast_expected;
+    end
+  end
+
   always @(posedge clk) begin
     if (!reset && steady_cycles == 3'd4) begin
-      assert (!checks_on || (lane_droop_stop == {4{expected_stop[2]}}));
-      assert (!checks_on || (stop_top == expected_stop[3]));
+      assert (!checks_on || (alarm_q == expected_stop[1]));
+    end
+    if (!reset) begin
+      assert (!checks_on || (lane_droop_stop == {4{broadcast_expected}}));
+      assert (!checks_on || (stop_top == top_expected));
     end
   end
 
diff -ruN a/rtl/top/vpu_top.sv b/rtl/top/vpu_top.sv
--- a/rtl/top/vpu_top.sv
+++ b/rtl/top/vpu_top.sv
@@ -70,6 +70,7 @@
   logic [9:0]  sensor_temp;
   logic        alarm_enable;
   logic [1:0]  alarm_level;
+  logic [7:0]  stop_hold;
   logic [1:0]  droop_sample;
   logic [9:0]  temp_sample;
   logic        alarm_event;
@@ -101,6 +102,7 @@
     .temp            (sensor_temp),
     .alarm_enable    (alarm_enable),
     .alarm_level     (alarm_level),
+    .stop_hold       (stop_hold),
     .droop_sample    (droop_sample),
     .temp_sample     (temp_sample),
     .alarm_event     (alarm_event),
@@ -141,6 +143,7 @@
     .sensor_threshold (sensor_threshold),
     .alarm_enable     (alarm_enable),
     .alarm_level      (alarm_level),
+    .stop_hold        (stop_hold),
     .droop_sample     (droop_sample),
     .temp_sample      (temp_sample),
     .alarm_event      (alarm_event),
