// ============================================================================
// tb_csr.sv
// Register map and collision testbench
// ============================================================================
`timescale 1ps / 1ps

module tb_csr;

  localparam int PERIOD = 1112;

  logic        clk = 1'b0;
  logic        reset;
  logic        csr_access;
  logic        csr_write;
  logic [5:0]  csr_addr;
  logic [31:0] csr_wdata;
  logic [31:0] csr_rdata;
  logic        sensor_enable;
  logic [7:0]  sensor_threshold;
  logic        alarm_enable;
  logic [1:0]  alarm_level;
  logic [7:0]  stop_hold;
  logic [1:0]  droop_sample;
  logic [9:0]  temp_sample;
  logic        alarm_event;
  logic        op_completed;
  logic [3:0]  lane_result;
  logic        error_mismatch;
  logic        error_illegal;

  vpu_csr dut (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (1'b0),
    .csr_access       (csr_access),
    .csr_write        (csr_write),
    .csr_addr         (csr_addr),
    .csr_wdata        (csr_wdata),
    .csr_rdata        (csr_rdata),
    .sensor_enable    (sensor_enable),
    .sensor_threshold (sensor_threshold),
    .alarm_enable     (alarm_enable),
    .alarm_level      (alarm_level),
    .stop_hold        (stop_hold),
    .droop_sample     (droop_sample),
    .temp_sample      (temp_sample),
    .alarm_event      (alarm_event),
    .op_completed     (op_completed),
    .lane_result      (lane_result),
    .error_mismatch   (error_mismatch),
    .error_illegal    (error_illegal)
  );

  always #(PERIOD / 2) clk = ~clk;

  // ==========================================================================
  // Reference model
  // ==========================================================================
  logic        model_sensor_enable;
  logic [7:0]  model_threshold;
  logic        model_alarm_enable;
  logic [1:0]  model_alarm_level;
  logic [7:0]  model_stop_hold;
  logic        model_alarm;
  logic [31:0] model_alarm_count;
  logic        model_run;
  logic [31:0] model_perf [6];
  logic [1:0]  model_error;

  function automatic logic [31:0] model_read(logic [5:0] address);
    case (address)
      6'h00:   return 32'h4256_5055;
      6'h01:   return {16'd0, model_threshold, 7'd0, model_sensor_enable};
      6'h02:   return {20'd0, model_stop_hold, 1'b0, model_alarm_level, model_alarm_enable};
      6'h03:   return {model_alarm, 5'd0, temp_sample, 14'd0, droop_sample};
      6'h04:   return model_alarm_count;
      6'h05:   return {31'd0, model_run};
      6'h06:   return model_perf[0];
      6'h07:   return model_perf[1];
      6'h08:   return model_perf[2];
      6'h09:   return model_perf[3];
      6'h0A:   return model_perf[4];
      6'h0B:   return model_perf[5];
      6'h0C:   return {30'd0, model_error};
      default: return 32'd0;
    endcase
  endfunction

  int alarm_write_collisions;
  int perf_clear_collisions;
  int error_set_clear_collisions;
  int saturated_events;

  task automatic model_step();
    logic       write_access;
    logic       clear;
    logic [5:0] events;
    logic       run;
    logic       enable;
    logic [1:0] level;

    write_access = csr_access & csr_write;
    clear        = write_access && csr_addr == 6'h05 && csr_wdata[1];
    events       = {lane_result, op_completed, 1'b1};
    run          = model_run;
    enable       = model_alarm_enable;
    level        = model_alarm_level;

    if (reset) begin
      model_sensor_enable = 1'b0;
      model_threshold     = 8'd0;
      model_alarm_enable  = 1'b0;
      model_alarm_level   = 2'd0;
      model_stop_hold     = 8'd0;
      model_alarm         = 1'b0;
      model_alarm_count   = 32'd0;
      model_run           = 1'b0;
      model_error         = 2'b00;
      for (int counter = 0; counter < 6; counter++) begin
        model_perf[counter] = 32'd0;
      end
      return;
    end

    if (write_access && csr_addr == 6'h01) begin
      model_sensor_enable = csr_wdata[0];
      model_threshold     = csr_wdata[15:8];
    end
    if (write_access && csr_addr == 6'h02) begin
      model_alarm_enable = csr_wdata[0];
      model_alarm_level  = csr_wdata[2:1];
      model_stop_hold    = csr_wdata[11:4];
    end
    model_alarm = enable && droop_sample >= level;

    if (write_access && csr_addr == 6'h04) begin
      if (alarm_event) begin
        alarm_write_collisions++;
      end
      model_alarm_count = csr_wdata;
    end else if (alarm_event) begin
      if (model_alarm_count == 32'hFFFF_FFFF) begin
        saturated_events++;
      end else begin
        model_alarm_count++;
      end
    end

    if (write_access && csr_addr == 6'h05) begin
      model_run = csr_wdata[0];
    end
    for (int counter = 0; counter < 6; counter++) begin
      if (clear) begin
        if (run && events[counter]) begin
          perf_clear_collisions++;
        end
        model_perf[counter] = 32'd0;
      end else if (run && events[counter] && model_perf[counter] != 32'hFFFF_FFFF) begin
        model_perf[counter]++;
      end
    end

    if (write_access && csr_addr == 6'h0C) begin
      if ((csr_wdata[1:0] & {error_illegal, error_mismatch}) != 2'b00) begin
        error_set_clear_collisions++;
      end
      model_error = model_error & ~csr_wdata[1:0];
    end
    model_error = model_error | {error_illegal, error_mismatch};
  endtask

  // ==========================================================================
  // Checker
  // ==========================================================================
  int errors;
  int checks;

  always @(posedge clk) begin
    if (csr_rdata !== model_read(csr_addr)) begin
      $display("ERROR %0t: address %h reads %h, expected %h", $time, csr_addr, csr_rdata, model_read(csr_addr));
      errors++;
    end
    if ({sensor_enable, sensor_threshold, alarm_enable, alarm_level, stop_hold} !==
        {model_sensor_enable, model_threshold, model_alarm_enable, model_alarm_level, model_stop_hold}) begin
      $display("ERROR %0t: control outputs differ from the model", $time);
      errors++;
    end
    checks++;
    model_step();
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  task automatic idle_inputs();
    csr_access     = 1'b0;
    csr_write      = 1'b0;
    csr_addr       = 6'($urandom_range(15));
    csr_wdata      = $urandom;
    alarm_event    = 1'b0;
    op_completed   = 1'b0;
    lane_result    = 4'd0;
    error_mismatch = 1'b0;
    error_illegal  = 1'b0;
  endtask

  task automatic next_cycle();
    @(posedge clk);
    #1;
    idle_inputs();
  endtask

  task automatic write_register(input logic [5:0] address, input logic [31:0] data);
    csr_access = 1'b1;
    csr_write  = 1'b1;
    csr_addr   = address;
    csr_wdata  = data;
  endtask

  task automatic expect_read(input logic [5:0] address, input logic [31:0] value);
    csr_addr = address;
    #1;
    if (csr_rdata !== value) begin
      $display("ERROR %0t: directed read of %h gives %h, expected %h", $time, address, csr_rdata, value);
      errors++;
    end
  endtask

  task automatic random_cycle(input int unsigned reset_per_mille);
    @(posedge clk);
    #1;
    reset          = $urandom_range(999) < reset_per_mille;
    csr_access     = $urandom_range(99) < 40;
    csr_write      = $urandom_range(99) < 60;
    csr_addr       = $urandom_range(99) < 90 ? 6'($urandom_range(12)) : 6'($urandom_range(63));
    csr_wdata      = $urandom;
    alarm_event    = $urandom_range(99) < 25;
    op_completed   = $urandom_range(99) < 40;
    lane_result    = 4'($urandom);
    error_mismatch = $urandom_range(99) < 5;
    error_illegal  = $urandom_range(99) < 5;
    if ($urandom_range(99) < 20) begin
      droop_sample = 2'($urandom);
      temp_sample  = 10'($urandom);
    end
  endtask

  initial begin
    errors                     = 0;
    checks                     = 0;
    alarm_write_collisions     = 0;
    perf_clear_collisions      = 0;
    error_set_clear_collisions = 0;
    saturated_events           = 0;
    droop_sample               = 2'd0;
    temp_sample                = 10'd300;
    reset                      = 1'b1;
    idle_inputs();
    repeat (3) next_cycle();
    reset = 1'b0;

    // Directed collisions
    write_register(6'h05, 32'h1);
    next_cycle();
    repeat (5) next_cycle();
    expect_read(6'h06, 32'd5);
    write_register(6'h04, 32'h0000_1234);
    alarm_event = 1'b1;
    next_cycle();
    expect_read(6'h04, 32'h0000_1234);
    write_register(6'h04, 32'hFFFF_FFFE);
    next_cycle();
    repeat (3) begin
      alarm_event = 1'b1;
      next_cycle();
    end
    expect_read(6'h04, 32'hFFFF_FFFF);
    write_register(6'h05, 32'h3);
    op_completed = 1'b1;
    lane_result  = 4'hF;
    next_cycle();
    expect_read(6'h05, 32'h1);
    expect_read(6'h06, 32'd0);
    expect_read(6'h07, 32'd0);
    expect_read(6'h0B, 32'd0);
    error_mismatch = 1'b1;
    error_illegal  = 1'b1;
    next_cycle();
    write_register(6'h0C, 32'h3);
    error_mismatch = 1'b1;
    next_cycle();
    expect_read(6'h0C, 32'h1);
    write_register(6'h0C, 32'h3);
    next_cycle();
    expect_read(6'h0C, 32'h0);
    write_register(6'h00, 32'hFFFF_FFFF);
    next_cycle();
    expect_read(6'h00, 32'h4256_5055);
    write_register(6'h03, 32'hFFFF_FFFF);
    next_cycle();
    write_register(6'h02, 32'h3);
    droop_sample = 2'd1;
    next_cycle();
    next_cycle();
    expect_read(6'h03, 32'h812C_0001);
    write_register(6'h01, 32'h0000_A501);
    next_cycle();
    expect_read(6'h01, 32'h0000_A501);
    if (!sensor_enable || sensor_threshold != 8'hA5) begin
      $display("ERROR sensor control outputs %b %h", sensor_enable, sensor_threshold);
      errors++;
    end
    write_register(6'h2A, 32'hFFFF_FFFF);
    next_cycle();
    expect_read(6'h2A, 32'h0);

    // ALARM_CTRL bits, one at a time
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      write_register(6'h02, 32'd1 << bit_index);
      next_cycle();
      expect_read(6'h02, (32'd1 << bit_index) & 32'h0000_0FF7);
    end
    write_register(6'h02, 32'hFFFF_FFFF);
    next_cycle();
    expect_read(6'h02, 32'h0000_0FF7);
    write_register(6'h02, 32'h0000_0A5D);
    next_cycle();
    expect_read(6'h02, 32'h0000_0A55);
    if (stop_hold != 8'hA5 || !alarm_enable || alarm_level != 2'd2) begin
      $display("ERROR alarm control outputs %b %0d %h", alarm_enable, alarm_level, stop_hold);
      errors++;
    end

    // STOP_HOLD cleared by reset
    reset = 1'b1;
    next_cycle();
    reset = 1'b0;
    expect_read(6'h02, 32'h0);
    if (stop_hold != 8'd0) begin
      $display("ERROR stop_hold %h after reset", stop_hold);
      errors++;
    end
    repeat (3) next_cycle();

    // Random traffic with occasional resets
    repeat (50000) random_cycle(0);
    repeat (50000) random_cycle(3);
    reset = 1'b0;
    repeat (3) next_cycle();

    $display("csr: %0d cycles checked, collisions: %0d alarm count writes, %0d counter clears, %0d error set and clear, %0d saturated events, %0d errors",
             checks, alarm_write_collisions, perf_clear_collisions, error_set_clear_collisions, saturated_events, errors);
    if (errors == 0 && alarm_write_collisions > 0 && perf_clear_collisions > 0 && error_set_clear_collisions > 0 && saturated_events > 0) begin
      $display("PASS tb_csr");
    end else begin
      $display("FAIL tb_csr");
    end
    $finish;
  end

endmodule
