// ============================================================================
// top_smoke_tb.sv
// Smoke test of vpu_top on the model's case files
// ============================================================================
`timescale 1ns/1ps

module top_smoke_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================
  localparam int MAX_OPS     = 4096;
  localparam int MAX_BEATS   = 8192;
  localparam int CYCLE_LIMIT = 400000;

  int    hold_store;
  int    hold_load_vd;
  int    hold_load;
  int    hold_load_beat;
  int    reset_at;
  string next_name;
  string case_name;
  string case_path;
  bit    stall_mode;
  bit    droop_mode;
  int    seed;

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic         clk         = 1'b0;
  logic         rst_n       = 1'b0;
  logic         reg_clk     = 1'b0;
  logic         reg_rst_n   = 1'b0;
  logic         disp_valid  = 1'b0;
  logic         disp_ready;
  logic [95:0]  disp_op     = '0;
  logic [63:0]  disp_scalar = '0;
  logic         ld_valid    = 1'b0;
  logic         ld_ready;
  logic [255:0] ld_data     = '0;
  logic         st_valid;
  logic         st_ready    = 1'b0;
  logic [255:0] st_data;
  logic         cmp_valid;
  logic [7:0]   cmp_tag;
  logic [4:0]   cmp_flags;
  logic [63:0]  cmp_data;
  logic         reg_req     = 1'b0;
  logic         reg_ack;
  logic         reg_we      = 1'b0;
  logic [5:0]   reg_addr    = '0;
  logic [31:0]  reg_wdata   = '0;
  logic [31:0]  reg_rdata;
  logic [19:0]  scan_out;

  vpu_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .disp_valid  (disp_valid),
    .disp_ready  (disp_ready),
    .disp_op     (disp_op),
    .disp_scalar (disp_scalar),
    .ld_valid    (ld_valid),
    .ld_ready    (ld_ready),
    .ld_data     (ld_data),
    .st_valid    (st_valid),
    .st_ready    (st_ready),
    .st_data     (st_data),
    .cmp_valid   (cmp_valid),
    .cmp_tag     (cmp_tag),
    .cmp_flags   (cmp_flags),
    .cmp_data    (cmp_data),
    .reg_req     (reg_req),
    .reg_ack     (reg_ack),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .scan_en     (1'b0),
    .scan_in     (20'd0),
    .scan_out    (scan_out)
  );

  always #0.5 clk = ~clk;
  always #2.5 reg_clk = ~reg_clk;

  // ==========================================================================
  // Case files
  // ==========================================================================
  logic [159:0] ops_mem [MAX_OPS];
  logic [255:0] ld_mem  [MAX_BEATS];
  logic [255:0] st_mem  [MAX_BEATS];
  logic [79:0]  cmp_mem [MAX_OPS];
  logic [31:0]  count_mem [4];
  int           op_total;
  int           ld_total;
  int           st_total;
  int           cmp_total;

  int op_sent     = 0;
  int ld_sent     = 0;
  int st_seen     = 0;
  int cmp_seen    = 0;
  int errors      = 0;
  int cycles      = 0;
  int mismatches  = 0;
  int stop_cycles = 0;
  int result_cycles [4] = '{0, 0, 0, 0};
  int busy_cycles = 0;

  // ==========================================================================
  // Register port access
  // ==========================================================================
  // Inputs change on the falling edge, away from the port's sampling edge
  task automatic reg_access(input logic write, input logic [5:0] address,
                            input logic [31:0] data, output logic [31:0] read_data);
    @(negedge reg_clk);
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = data;
    reg_req   = 1'b1;
    do @(negedge reg_clk); while (!reg_ack);
    read_data = reg_rdata;
    reg_req   = 1'b0;
    do @(negedge reg_clk); while (reg_ack);
  endtask

  // ==========================================================================
  // Drivers
  // ==========================================================================
  logic run = 1'b0;
  int   ld_gap = 0;
  int   st_gap = 0;

  always @(posedge clk) begin
    if (run) begin
      if (disp_valid && disp_ready) begin
        op_sent <= op_sent + 1;
      end
      if (!(disp_valid && !disp_ready)) begin
        if (op_sent + ((disp_valid && disp_ready) ? 1 : 0) < op_total && ($urandom % 4) != 0) begin
          disp_valid  <= 1'b1;
          {disp_scalar, disp_op} <= ops_mem[op_sent + ((disp_valid && disp_ready) ? 1 : 0)];
        end else begin
          disp_valid <= 1'b0;
        end
      end

      if (ld_valid && ld_ready) begin
        ld_sent <= ld_sent + 1;
      end
      if (ld_gap > 0) begin
        ld_gap <= ld_gap - 1;
      end
      if (!(ld_valid && !ld_ready)) begin
        if (hold_load > 0 && ld_gap == 0 && ld_sent + ((ld_valid && ld_ready) ? 1 : 0) == hold_load_beat) begin
          ld_gap    <= hold_load;
          hold_load <= 0;
          ld_valid  <= 1'b0;
          $display("holding ld_valid low for %0d cycles at beat %0d", hold_load, hold_load_beat);
        end else if (stall_mode && ld_gap == 0 && ($urandom % 64) == 0) begin
          ld_gap   <= 100 + ($urandom % 100);
          ld_valid <= 1'b0;
        end else if (ld_gap == 0 && ld_sent + ((ld_valid && ld_ready) ? 1 : 0) < ld_total &&
                     ($urandom % 4) != 0) begin
          ld_valid <= 1'b1;
          ld_data  <= ld_mem[ld_sent + ((ld_valid && ld_ready) ? 1 : 0)];
        end else begin
          ld_valid <= 1'b0;
        end
      end

      if (cycles < hold_store) begin
        st_ready <= 1'b0;
      end else if (st_gap > 0) begin
        st_gap   <= st_gap - 1;
        st_ready <= 1'b0;
      end else if (stall_mode && ($urandom % 64) == 0) begin
        st_gap   <= 100 + ($urandom % 100);
        st_ready <= 1'b0;
      end else begin
        st_ready <= ($urandom % 4) != 0;
      end
    end
  end

  // ==========================================================================
  // Checkers
  // ==========================================================================
  always @(posedge clk) begin
    if (run) begin
      cycles <= cycles + 1;
      if (st_valid && st_ready) begin
        if (st_seen >= st_total) begin
          $display("ERROR: extra store beat %0d", st_seen);
          errors <= errors + 1;
        end else if (st_data !== st_mem[st_seen]) begin
          $display("ERROR: store beat %0d\n  got  %h\n  want %h", st_seen, st_data, st_mem[st_seen]);
          errors <= errors + 1;
        end
        st_seen <= st_seen + 1;
      end
      if (cmp_valid) begin
        if (cmp_seen >= cmp_total) begin
          $display("ERROR: extra completion %0d", cmp_seen);
          errors <= errors + 1;
        end else if ({cmp_data, 3'b000, cmp_flags, cmp_tag} !== cmp_mem[cmp_seen]) begin
          $display("ERROR: completion %0d got data %h flags %b tag %h, want %h", cmp_seen,
                   cmp_data, cmp_flags, cmp_tag, cmp_mem[cmp_seen]);
          errors <= errors + 1;
        end
        cmp_seen <= cmp_seen + 1;
      end
      if (dut.error_mismatch) begin
        mismatches <= mismatches + 1;
      end
      if (dut.stop_top) begin
        stop_cycles <= stop_cycles + 1;
      end
      if (dut.op_valid || dut.u_scoreboard.fma_alloc_ptr != dut.u_scoreboard.fma_write_ptr) begin
        busy_cycles <= busy_cycles + 1;
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (dut.lane_result[lane]) begin
          result_cycles[lane] <= result_cycles[lane] + 1;
        end
      end
    end
  end

  // ==========================================================================
  // Stop and reset alignment, blocked ports
  // ==========================================================================
  // The top's stop and its lane-facing reset must change in the same cycles as
  // the lanes' own registered copies, and no port may move while the core
  // reset sequence blocks it.
  int alignment_errors = 0;
  int blocked_errors   = 0;

  always @(posedge clk) begin
    if (rst_n && (dut.stop_top !== dut.u_lane0.stop || dut.stop_top !== dut.u_lane1.stop ||
                  dut.stop_top !== dut.u_lane2.stop || dut.stop_top !== dut.u_lane3.stop ||
                  dut.core_reset_d2 !== dut.u_lane0.reset || dut.core_reset_d2 !== dut.u_lane3.reset)) begin
      alignment_errors <= alignment_errors + 1;
    end
    if (dut.port_block && (disp_ready || ld_ready || st_valid || cmp_valid)) begin
      blocked_errors <= blocked_errors + 1;
    end
  end

  // ==========================================================================
  // Hazard windows
  // ==========================================================================
  // Counts FMAs that issue into a register that the store engine is still
  // reading or the load engine is still writing, which shows that the run
  // reached the windows in which the scoreboard must hold the FMA back
  int store_windows = 0;
  int load_windows  = 0;

  always @(posedge clk) begin
    if (run && dut.issue_fma) begin
      if (dut.u_scoreboard.store_busy && dut.u_scoreboard.store_vs == dut.head_vd &&
          dut.u_scoreboard.store_count < dut.u_scoreboard.store_words) begin
        store_windows <= store_windows + 1;
      end
      if (dut.u_scoreboard.load_busy && dut.u_scoreboard.load_vd == dut.head_vd &&
          dut.u_scoreboard.load_count < dut.u_scoreboard.load_words) begin
        load_windows <= load_windows + 1;
      end
    end
  end

  // ==========================================================================
  // Droop alarms
  // ==========================================================================
  initial begin
    forever begin
      @(posedge clk);
      if (run && droop_mode && ($urandom % 200) == 0) begin
        vpu_sensor_stim::droop_level <= 2'd2;
        repeat (1 + ($urandom % 40)) @(posedge clk);
        vpu_sensor_stim::droop_level <= 2'd0;
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  task automatic read_case(input string name);
    case_path = {"tests/cases/", name};
    $readmemh({case_path, ".count.hex"}, count_mem);
    op_total  = count_mem[0];
    ld_total  = count_mem[1];
    st_total  = count_mem[2];
    cmp_total = count_mem[3];
    $readmemh({case_path, ".ops.hex"}, ops_mem);
    if (ld_total > 0) begin
      $readmemh({case_path, ".ld.hex"}, ld_mem);
    end
    if (st_total > 0) begin
      $readmemh({case_path, ".st.hex"}, st_mem);
    end
    $readmemh({case_path, ".cmp.hex"}, cmp_mem);
  endtask

  initial begin
    logic [31:0] read_data;

    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "classes";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    // Long gaps, droop alarms, and fixed holds that reach the hazard windows
    if (!$value$plusargs("hold_store=%d", hold_store)) begin
      hold_store = 0;
    end
    if (!$value$plusargs("hold_load_vd=%d", hold_load_vd)) begin
      hold_load_vd = -1;
    end
    if (!$value$plusargs("hold_load=%d", hold_load)) begin
      hold_load = 0;
    end
    stall_mode = $test$plusargs("stall");
    droop_mode = $test$plusargs("droop");
    void'($urandom(seed));

    // Core reset after reset_at cycles, then the case named by next
    if (!$value$plusargs("reset_at=%d", reset_at)) begin
      reset_at = 0;
    end
    if (!$value$plusargs("next=%s", next_name)) begin
      next_name = "reset_post";
    end
    read_case(case_name);

    // Beat index of the first load into the held register
    hold_load_beat = -1;
    begin
      int beats;
      beats = 0;
      for (int index = 0; index < op_total && hold_load_beat < 0; index++) begin
        logic [95:0] op;
        int          width;
        int          vl;
        op    = ops_mem[index][95:0];
        width = (op[5:4] == 2'd0) ? 32 : 16;
        vl    = op[37:30];
        if (op[3:0] == 4'd8 && op[5:4] != 2'd3 && vl <= 2048 / width) begin
          if (op[14:10] == hold_load_vd) begin
            hold_load_beat = beats;
          end
          beats += (vl * width + 255) / 256;
        end
      end
    end
    if (hold_load_vd >= 0 && hold_load_beat < 0) begin
      $display("ERROR: no load into v%0d", hold_load_vd);
      errors++;
    end

    repeat (8) @(posedge clk);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    repeat (8) @(posedge clk);

    // Sensor on, alarm at level 2
    reg_access(1'b1, 6'h01, 32'h0000_8001, read_data);
    reg_access(1'b1, 6'h02, 32'h0000_0005, read_data);
    reg_access(1'b0, 6'h00, 32'h0, read_data);
    if (read_data !== 32'h42565055) begin
      $display("ERROR: ID reads %h", read_data);
      errors++;
    end

    @(posedge clk);
    run = 1'b1;
    while ((st_seen < st_total || cmp_seen < cmp_total) && cycles < CYCLE_LIMIT &&
           !(reset_at > 0 && cycles >= reset_at)) begin
      @(posedge clk);
    end

    // Core reset alone in mid-traffic; only the prefix of the first case is
    // checked, and the next case starts as soon as the ports open.
    if (reset_at > 0) begin
      $display("core reset at cycle %0d after %0d completions", cycles, cmp_seen);
      @(negedge clk);
      run        = 1'b0;
      disp_valid = 1'b0;
      ld_valid   = 1'b0;
      st_ready   = 1'b0;
      rst_n      = 1'b0;
      repeat (4) @(negedge clk);
      rst_n = 1'b1;
      read_case(next_name);
      case_name = next_name;
      op_sent   = 0;
      ld_sent   = 0;
      st_seen   = 0;
      cmp_seen  = 0;
      cycles    = 0;
      hold_load = 0;
      run       = 1'b1;
      while ((st_seen < st_total || cmp_seen < cmp_total) && cycles < CYCLE_LIMIT) begin
        @(posedge clk);
      end
    end
    repeat (50) @(posedge clk);
    vpu_sensor_stim::droop_level = 2'd0;
    repeat (20) @(posedge clk);

    reg_access(1'b0, 6'h0C, 32'h0, read_data);
    if (read_data[0]) begin
      $display("ERROR: lane report mismatch flagged");
      errors++;
    end

    if (cycles >= CYCLE_LIMIT) begin
      $display("ERROR: timeout, ops %0d/%0d, ld %0d/%0d, st %0d/%0d, cmp %0d/%0d", op_sent, op_total,
               ld_sent, ld_total, st_seen, st_total, cmp_seen, cmp_total);
      errors++;
    end
    if (alignment_errors != 0) begin
      $display("ERROR: stop or reset differs from the lanes' copies in %0d cycles", alignment_errors);
      errors++;
    end
    if (blocked_errors != 0) begin
      $display("ERROR: a port moved in %0d blocked cycles", blocked_errors);
      errors++;
    end
    if (mismatches != 0) begin
      $display("ERROR: %0d lane report mismatches", mismatches);
      errors++;
    end
    $display("case %s: %0d ops, %0d store beats, %0d completions, %0d cycles, %0d stopped",
             case_name, op_sent, st_seen, cmp_seen, cycles, stop_cycles);
    $display("  FMA behind store %0d, behind load %0d, lane 0 results in %0d of %0d FMA cycles",
             store_windows, load_windows, result_cycles[0], busy_cycles);
    if (errors == 0) begin
      $display("PASS %s", case_name);
      $finish;
    end else begin
      $fatal(1, "FAIL %s: %0d errors", case_name, errors);
    end
  end

endmodule
