// ============================================================================
// vpu_csr.sv
// Control, status and counter registers
// ============================================================================
module vpu_csr (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        csr_access,
  input  logic        csr_write,
  input  logic [5:0]  csr_addr,
  input  logic [31:0] csr_wdata,
  output logic [31:0] csr_rdata,

  output logic        sensor_enable,
  output logic [7:0]  sensor_threshold,
  output logic        alarm_enable,
  output logic [1:0]  alarm_level,
  output logic [7:0]  stop_hold,
  input  logic [1:0]  droop_sample,
  input  logic [9:0]  temp_sample,

  input  logic        alarm_event,
  input  logic        op_completed,
  input  logic [3:0]  lane_result,
  input  logic        error_mismatch,
  input  logic        error_illegal
);

  // ==========================================================================
  // Address map
  // ==========================================================================
  localparam logic [5:0]  ADDR_ID            = 6'h00;
  localparam logic [5:0]  ADDR_SENSOR_CTRL   = 6'h01;
  localparam logic [5:0]  ADDR_ALARM_CTRL    = 6'h02;
  localparam logic [5:0]  ADDR_SENSOR_STATUS = 6'h03;
  localparam logic [5:0]  ADDR_ALARM_COUNT   = 6'h04;
  localparam logic [5:0]  ADDR_PERF_CTRL     = 6'h05;
  localparam logic [5:0]  ADDR_PERF_CYCLES   = 6'h06;
  localparam logic [5:0]  ADDR_PERF_OPS      = 6'h07;
  localparam logic [5:0]  ADDR_PERF_RESULT0  = 6'h08;
  localparam logic [5:0]  ADDR_PERF_RESULT1  = 6'h09;
  localparam logic [5:0]  ADDR_PERF_RESULT2  = 6'h0A;
  localparam logic [5:0]  ADDR_PERF_RESULT3  = 6'h0B;
  localparam logic [5:0]  ADDR_ERROR_STATUS  = 6'h0C;
  localparam logic [31:0] ID_VALUE           = 32'h4256_5055;

  logic write_access;
  logic write_sensor_ctrl;
  logic write_alarm_ctrl;
  logic write_alarm_count;
  logic write_perf_ctrl;
  logic write_error_status;

  assign write_access       = csr_access & csr_write;
  assign write_sensor_ctrl  = write_access & (csr_addr == ADDR_SENSOR_CTRL);
  assign write_alarm_ctrl   = write_access & (csr_addr == ADDR_ALARM_CTRL);
  assign write_alarm_count  = write_access & (csr_addr == ADDR_ALARM_COUNT);
  assign write_perf_ctrl    = write_access & (csr_addr == ADDR_PERF_CTRL);
  assign write_error_status = write_access & (csr_addr == ADDR_ERROR_STATUS);

  // ==========================================================================
  // Sensor and alarm control
  // ==========================================================================
  logic sensor_ctrl_clk;

  vpu_clock_gate u_sensor_ctrl_gate (
    .clk         (clk),
    .enable      (write_sensor_ctrl | reset),
    .test_enable (scan_en),
    .gated_clk   (sensor_ctrl_clk)
  );

  always_ff @(posedge sensor_ctrl_clk) begin
    if (reset) begin
      sensor_enable    <= 1'b0;
      sensor_threshold <= 8'd0;
    end else begin
      sensor_enable    <= csr_wdata[0];
      sensor_threshold <= csr_wdata[15:8];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      alarm_enable <= 1'b0;
      alarm_level  <= 2'd0;
    end else if (write_alarm_ctrl) begin
      alarm_enable <= csr_wdata[0];
      alarm_level  <= csr_wdata[2:1];
    end
  end

  logic stop_hold_clk;

  vpu_clock_gate u_stop_hold_gate (
    .clk         (clk),
    .enable      (write_alarm_ctrl | reset),
    .test_enable (scan_en),
    .gated_clk   (stop_hold_clk)
  );

  always_ff @(posedge stop_hold_clk) begin
    if (reset) begin
      stop_hold <= 8'd0;
    end else begin
      stop_hold <= csr_wdata[11:4];
    end
  end

  // ==========================================================================
  // Sensor status
  // ==========================================================================
  // The sensor interface exports no alarm level, so this flop repeats its
  // alarm flop from the same inputs and matches it in every cycle after reset.
  logic alarm_active_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      alarm_active_q <= 1'b0;
    end else begin
      alarm_active_q <= alarm_enable & (droop_sample >= alarm_level);
    end
  end

  // ==========================================================================
  // Alarm counter
  // ==========================================================================
  // A register write in the same cycle as an alarm event wins, and the event
  // is not counted.
  logic [31:0] alarm_count_q;
  logic        alarm_count_load;
  logic        alarm_count_clk;

  assign alarm_count_load = reset | write_alarm_count | (alarm_event & ~(&alarm_count_q));

  vpu_clock_gate u_alarm_count_gate (
    .clk         (clk),
    .enable      (alarm_count_load),
    .test_enable (scan_en),
    .gated_clk   (alarm_count_clk)
  );

  always_ff @(posedge alarm_count_clk) begin
    if (reset) begin
      alarm_count_q <= 32'd0;
    end else if (write_alarm_count) begin
      alarm_count_q <= csr_wdata;
    end else begin
      alarm_count_q <= alarm_count_q + 32'd1;
    end
  end

  // ==========================================================================
  // Performance counters
  // ==========================================================================
  // Counter 0 counts cycles, 1 completions and 2 to 5 lane results. A clear
  // written in the same cycle as an increment wins.
  logic        perf_run_q;
  logic        perf_clear;
  logic [5:0]  perf_event;

  assign perf_clear = write_perf_ctrl & csr_wdata[1];
  assign perf_event = {lane_result, op_completed, 1'b1};

  always_ff @(posedge clk) begin
    if (reset) begin
      perf_run_q <= 1'b0;
    end else if (write_perf_ctrl) begin
      perf_run_q <= csr_wdata[0];
    end
  end

  for (genvar counter = 0; counter < 6; counter++) begin : g_perf
    logic [31:0] count_q;
    logic        load;
    logic        count_clk;

    assign load = reset | perf_clear | (perf_run_q & perf_event[counter] & ~(&count_q));

    vpu_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (reset | perf_clear) begin
        count_q <= 32'd0;
      end else begin
        count_q <= count_q + 32'd1;
      end
    end
  end

  // ==========================================================================
  // Error status
  // ==========================================================================
  // A hardware set wins over a write-one-to-clear of the same bit.
  logic [1:0] error_status_q;
  logic [1:0] error_clear;
  logic [1:0] error_set;

  assign error_clear = write_error_status ? csr_wdata[1:0] : 2'b00;
  assign error_set   = {error_illegal, error_mismatch};

  always_ff @(posedge clk) begin
    if (reset) begin
      error_status_q <= 2'b00;
    end else begin
      error_status_q <= (error_status_q & ~error_clear) | error_set;
    end
  end

  // ==========================================================================
  // Read mux
  // ==========================================================================
  always_comb begin
    case (csr_addr)
      ADDR_ID:            csr_rdata = ID_VALUE;
      ADDR_SENSOR_CTRL:   csr_rdata = {16'd0, sensor_threshold, 7'd0, sensor_enable};
      ADDR_ALARM_CTRL:    csr_rdata = {20'd0, stop_hold, 1'b0, alarm_level, alarm_enable};
      ADDR_SENSOR_STATUS: csr_rdata = {alarm_active_q, 5'd0, temp_sample, 14'd0, droop_sample};
      ADDR_ALARM_COUNT:   csr_rdata = alarm_count_q;
      ADDR_PERF_CTRL:     csr_rdata = {31'd0, perf_run_q};
      ADDR_PERF_CYCLES:   csr_rdata = g_perf[0].count_q;
      ADDR_PERF_OPS:      csr_rdata = g_perf[1].count_q;
      ADDR_PERF_RESULT0:  csr_rdata = g_perf[2].count_q;
      ADDR_PERF_RESULT1:  csr_rdata = g_perf[3].count_q;
      ADDR_PERF_RESULT2:  csr_rdata = g_perf[4].count_q;
      ADDR_PERF_RESULT3:  csr_rdata = g_perf[5].count_q;
      ADDR_ERROR_STATUS:  csr_rdata = {30'd0, error_status_q};
      default:            csr_rdata = 32'd0;
    endcase
  end

endmodule
