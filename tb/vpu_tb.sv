// ============================================================================
// vpu_tb.sv
// Self-checking top-level testbench
// ============================================================================
`timescale 1ns/1ps

module vpu_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam int MAX_OPS      = 4096;
  localparam int MAX_BEATS    = 8192;
  localparam int SHOWN_ERRORS = 20;
  localparam int CYCLE_LIMIT  = 400000;
  localparam int IDLE_LIMIT   = 8000;
  localparam int REG_TIMEOUT  = 400;

  localparam logic [31:0] ID_VALUE = 32'h42565055;
  localparam logic [3:0]  OPCODE_FWMACC = 4'd4;

  localparam logic [5:0] CSR_ID            = 6'h00;
  localparam logic [5:0] CSR_SENSOR_CTRL   = 6'h01;
  localparam logic [5:0] CSR_ALARM_CTRL    = 6'h02;
  localparam logic [5:0] CSR_SENSOR_STATUS = 6'h03;
  localparam logic [5:0] CSR_ALARM_COUNT   = 6'h04;
  localparam logic [5:0] CSR_PERF_CTRL     = 6'h05;
  localparam logic [5:0] CSR_PERF_CYCLES   = 6'h06;
  localparam logic [5:0] CSR_PERF_OPS      = 6'h07;
  localparam logic [5:0] CSR_PERF_RESULT0  = 6'h08;
  localparam logic [5:0] CSR_ERROR_STATUS  = 6'h0C;

  localparam logic [31:0] SENSOR_CTRL_MASK = 32'h0000FF01;
  localparam logic [31:0] ALARM_CTRL_MASK  = 32'h00000FF7;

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

  logic         scan_en     = 1'b0;
  logic [19:0]  scan_in     = '0;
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
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Stop probe
  // ==========================================================================
  // The probe reads the stop at every lane pin and at stop_top, and the
  // sensor output. Without VPU_STOP_PROBE the testbench sees the ports only,
  // so the stop model runs on its own copy of the sensor output and the stop
  // comparisons are skipped.
  wire  [3:0] probe_lanes;
  wire        probe_stop;
  wire  [1:0] probe_droop;

`ifdef VPU_STOP_PROBE
  localparam bit PROBE = 1'b1;

  vpu_stop_probe stop_probe (
    .lanes    (probe_lanes),
    .stop_top (probe_stop),
    .droop    (probe_droop)
  );
`else
  localparam bit PROBE = 1'b0;

  assign probe_lanes = '0;
  assign probe_stop  = 1'b0;
  assign probe_droop = '0;
`endif

  // ==========================================================================
  // Run settings
  // ==========================================================================
  string       test_name     = "";
  string       case_name     = "";
  string       pressure      = "light";
  int unsigned seed          = 1;
  real         clk_period    = 1.111;
  real         reg_period    = 5.0;

  int          disp_idle_pct  = 0;
  int          ld_idle_pct    = 0;
  int          st_stall_pct   = 0;
  int          burst_permille = 0;
  int          burst_max      = 0;

  function automatic bit chance(input int percent);
    return $urandom_range(0, 99) < percent;
  endfunction

  function automatic bit chance_permille(input int permille);
    return $urandom_range(0, 999) < permille;
  endfunction

  task automatic set_pressure(input string level);
    case (level)
      "none": begin
        disp_idle_pct  = 0;
        ld_idle_pct    = 0;
        st_stall_pct   = 0;
        burst_permille = 0;
        burst_max      = 0;
      end
      "heavy": begin
        disp_idle_pct  = 50;
        ld_idle_pct    = 55;
        st_stall_pct   = 70;
        burst_permille = 20;
        burst_max      = 120;
      end
      default: begin
        disp_idle_pct  = 15;
        ld_idle_pct    = 15;
        st_stall_pct   = 15;
        burst_permille = 4;
        burst_max      = 30;
      end
    endcase
  endtask

  // ==========================================================================
  // Error reporting
  // ==========================================================================
  int error_count = 0;

  task automatic error(input string message);
    error_count = error_count + 1;
    if (error_count <= SHOWN_ERRORS) begin
      $display("ERROR %t: %s", $realtime, message);
    end
  endtask

  task automatic bench_fail(input string message);
    $display("ERROR %t: %s", $realtime, message);
    $display("BENCH FAIL: %s", message);
    $finish;
  endtask

  // ==========================================================================
  // Case storage
  // ==========================================================================
  logic [159:0] op_list  [MAX_OPS];
  logic [255:0] ld_list  [MAX_BEATS];
  logic [255:0] st_list  [MAX_BEATS];
  logic [79:0]  cmp_list [MAX_OPS];

  int op_total  = 0;
  int ld_total  = 0;
  int st_total  = 0;
  int cmp_total = 0;

  // Progress and limits of the traffic in flight
  int op_next  = 0;
  int ld_next  = 0;
  int st_next  = 0;
  int cmp_next = 0;
  int op_end   = 0;
  int ld_end   = 0;
  int st_end   = 0;
  int cmp_end  = 0;

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    logic [31:0] counts [4];
    string       prefix;

    prefix = {"tests/cases/", name};
    foreach (counts[i]) begin
      counts[i] = '0;
    end
    if (!file_exists({prefix, ".count.hex"})) begin
      bench_fail({"case file missing: ", prefix, ".count.hex"});
    end
    $readmemh({prefix, ".count.hex"}, counts);

    if (op_total + counts[0] > MAX_OPS || cmp_total + counts[3] > MAX_OPS ||
        ld_total + counts[1] > MAX_BEATS || st_total + counts[2] > MAX_BEATS) begin
      bench_fail({"case too large for the bench: ", name});
    end

    if (counts[0] != 0) begin
      $readmemh({prefix, ".ops.hex"}, op_list, op_total);
    end
    if (counts[1] != 0) begin
      $readmemh({prefix, ".ld.hex"}, ld_list, ld_total);
    end
    if (counts[2] != 0) begin
      $readmemh({prefix, ".st.hex"}, st_list, st_total);
    end
    if (counts[3] != 0) begin
      $readmemh({prefix, ".cmp.hex"}, cmp_list, cmp_total);
    end

    op_total  = op_total + int'(counts[0]);
    ld_total  = ld_total + int'(counts[1]);
    st_total  = st_total + int'(counts[2]);
    cmp_total = cmp_total + int'(counts[3]);
    $display("case %s: %0d ops, %0d load beats, %0d store beats, %0d completions",
             name, counts[0], counts[1], counts[2], counts[3]);
  endtask

  task automatic append_op(input logic [95:0] op, input logic [63:0] scalar);
    op_list[op_total] = {scalar, op};
    op_total = op_total + 1;
  endtask

  task automatic append_completion(input logic [7:0] tag, input logic [4:0] flags,
                                   input logic [63:0] data);
    cmp_list[cmp_total] = {data, 3'b000, flags, tag};
    cmp_total = cmp_total + 1;
  endtask

  // Operation fields
  function automatic logic [95:0] make_op(input logic [3:0] opcode, input logic [1:0] fmt,
                                          input logic [4:0] vd, input logic [4:0] vs1,
                                          input logic [7:0] vl, input logic [7:0] tag);
    logic [95:0] op;
    op        = '0;
    op[3:0]   = opcode;
    op[5:4]   = fmt;
    op[14:10] = vd;
    op[19:15] = vs1;
    op[37:30] = vl;
    op[45:38] = tag;
    return op;
  endfunction

  function automatic int load_beats(input logic [95:0] op);
    int width;
    int vl;
    if (op[3:0] != 4'd8 || op[5:4] == 2'd3) begin
      return 0;
    end
    width = (op[5:4] == 2'd0) ? 32 : 16;
    vl    = int'(op[37:30]);
    if (vl > 2048 / width) begin
      return 0;
    end
    return (vl * width + 255) / 256;
  endfunction

  function automatic bit is_plain_fma(input logic [95:0] op);
    int width;
    width = (op[5:4] == 2'd0) ? 32 : 16;
    return op[3:0] <= 4'd3 && op[5:4] != 2'd3 && op[8:6] <= 3'd4 &&
           op[37:30] != 8'd0 && int'(op[37:30]) <= 2048 / width;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================
  task automatic start_clocks();
    longint clk_ps;
    real    clk_high;
    real    clk_low;
    real    reg_phase;

    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 1.111;
    end
    clk_ps    = longint'(clk_period * 1000.0 + 0.5);
    clk_high  = real'(clk_ps / 2) / 1000.0;
    clk_low   = real'(clk_ps - clk_ps / 2) / 1000.0;
    reg_phase = real'($urandom_range(1, 4999)) / 1000.0;
    $display("clk %.3f ns, reg_clk %.3f ns with phase %.3f ns", clk_period, reg_period, reg_phase);

    fork
      forever begin
        #(clk_low) clk = 1'b1;
        #(clk_high) clk = 1'b0;
      end
      begin
        #(reg_phase);
        forever begin
          reg_clk = 1'b1;
          #(reg_period / 2.0) reg_clk = 1'b0;
          #(reg_period / 2.0);
        end
      end
    join_none
  endtask

  // ==========================================================================
  // Reset tracking
  // ==========================================================================
  // Rising edges seen with each reset low or high, counted in the domains
  // that synchronize it
  int core_low_edges     = 0;
  int core_high_edges    = 0;
  int regport_low_edges  = 0;
  int regport_high_edges = 0;
  int core_in_reg_low    = 0;
  int core_in_reg_high   = 0;
  int cycle              = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      core_low_edges  <= core_low_edges + 1;
      core_high_edges <= 0;
    end else begin
      core_low_edges  <= 0;
      core_high_edges <= core_high_edges + 1;
    end
  end

  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      regport_low_edges  <= regport_low_edges + 1;
      regport_high_edges <= 0;
    end else begin
      regport_low_edges  <= 0;
      regport_high_edges <= regport_high_edges + 1;
    end
    if (!rst_n) begin
      core_in_reg_low  <= core_in_reg_low + 1;
      core_in_reg_high <= 0;
    end else begin
      core_in_reg_low  <= 0;
      core_in_reg_high <= core_in_reg_high + 1;
    end
  end

  // Core ports are blocked from the 2nd edge after rst_n falls through the
  // 4th edge after it rises
  function automatic bit core_ports_blocked();
    return (!rst_n && core_low_edges >= 2) || (rst_n && core_high_edges <= 3);
  endfunction

  function automatic bit regport_in_reset();
    return (!reg_rst_n && regport_low_edges >= 2) || (reg_rst_n && regport_high_edges <= 1);
  endfunction

  function automatic bit core_reset_in_reg();
    return (!rst_n && core_in_reg_low >= 2) || (rst_n && core_in_reg_high <= 1);
  endfunction

  task automatic pulse_delay(input real period);
    #(period * real'($urandom_range(20, 80)) / 100.0);
  endtask

  // ==========================================================================
  // Traffic drivers
  // ==========================================================================
  bit traffic_on   = 1'b0;
  bit monitors_on  = 1'b0;
  bit disp_eager   = 1'b0;
  bit ld_eager     = 1'b0;
  bit st_hold      = 1'b0;
  bit illegal_seen = 1'b0;

  bit disp_fire    = 1'b0;
  bit ld_fire      = 1'b0;
  int disp_burst   = 0;
  int ld_burst     = 0;
  int st_burst     = 0;
  int last_dispatch_cycle = 0;

  // Load beats held back until an operation has dispatched
  int hold_beat   [8];
  int hold_op     [8];
  int hold_count  = 0;
  int hold_done   = 0;
  int hold_timer  = 0;

  function automatic bit next_burst(inout int burst);
    if (burst > 0) begin
      burst = burst - 1;
      return 1'b1;
    end
    if (chance_permille(burst_permille)) begin
      burst = $urandom_range(1, burst_max);
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // Dispatch link
  always @(negedge clk) begin
    if (!traffic_on) begin
      disp_valid = 1'b0;
      disp_fire  = 1'b0;
    end else begin
      if (disp_fire) begin
        op_next = op_next + 1;
        last_dispatch_cycle = cycle;
      end
      if (disp_fire || !disp_valid) begin
        disp_valid = 1'b0;
        if (op_next < op_end) begin
          if (disp_eager || (!next_burst(disp_burst) && !chance(disp_idle_pct))) begin
            disp_valid = 1'b1;
            disp_eager = 1'b0;
            {disp_scalar, disp_op} = op_list[op_next];
          end
        end
      end
      disp_fire = disp_valid && disp_ready;
    end
  end

  function automatic bit load_held();
    if (hold_done >= hold_count || ld_next != hold_beat[hold_done]) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // Load beats
  always @(negedge clk) begin
    if (!traffic_on) begin
      ld_valid = 1'b0;
      ld_fire  = 1'b0;
    end else begin
      if (ld_fire) begin
        ld_next = ld_next + 1;
      end
      if (load_held() && op_next > hold_op[hold_done]) begin
        hold_timer = hold_timer + 1;
        if (hold_timer >= 100) begin
          hold_done  = hold_done + 1;
          hold_timer = 0;
        end
      end
      if (ld_fire || !ld_valid) begin
        ld_valid = 1'b0;
        if (ld_next < ld_end && !load_held()) begin
          if (ld_eager || (!next_burst(ld_burst) && !chance(ld_idle_pct))) begin
            ld_valid = 1'b1;
            ld_eager = 1'b0;
            ld_data  = ld_list[ld_next];
          end
        end
      end
      ld_fire = ld_valid && ld_ready;
    end
  end

  // Store beats, checked when taken
  always @(negedge clk) begin
    st_ready = 1'b0;
    if (!st_hold && !next_burst(st_burst) && !chance(st_stall_pct)) begin
      st_ready = 1'b1;
    end
    if (monitors_on && st_valid && st_ready) begin
      if (st_next >= st_end) begin
        error($sformatf("store beat beyond the expected %0d: %h", st_end, st_data));
      end else if (st_data !== st_list[st_next]) begin
        error($sformatf("store beat %0d: expected %h, got %h", st_next, st_list[st_next], st_data));
      end
      st_next = st_next + 1;
    end
  end

  // Completions
  always @(negedge clk) begin
    logic [79:0] got;
    logic [79:0] expected;
    if (monitors_on && cmp_valid) begin
      got = {cmp_data, 3'b000, cmp_flags, cmp_tag};
      if (cmp_next >= cmp_end) begin
        error($sformatf("completion beyond the expected %0d: tag %h flags %b data %h",
                        cmp_end, cmp_tag, cmp_flags, cmp_data));
      end else begin
        expected = cmp_list[cmp_next];
        if (got !== expected) begin
          error($sformatf("completion %0d: expected tag %h flags %b data %h, got tag %h flags %b data %h",
                          cmp_next, expected[7:0], expected[12:8], expected[79:16],
                          cmp_tag, cmp_flags, cmp_data));
        end
        if (expected[12]) begin
          illegal_seen = 1'b1;
        end
      end
      cmp_next = cmp_next + 1;
    end
  end

  // ==========================================================================
  // Ports in reset
  // ==========================================================================
  always @(negedge clk) begin
    if (cycle > 2 && core_ports_blocked()) begin
      if (disp_ready || ld_ready || st_valid || cmp_valid) begin
        error($sformatf("core port active in reset: disp_ready %b ld_ready %b st_valid %b cmp_valid %b",
                        disp_ready, ld_ready, st_valid, cmp_valid));
      end
    end
  end

  // ==========================================================================
  // Register port
  // ==========================================================================
  logic        req_at_edge    = 1'b0;
  logic        ack_seen       = 1'b0;
  logic        rdata_held_ok  = 1'b0;
  logic [31:0] rdata_seen     = '0;
  int          reg_accesses   = 0;

  // Request timing, for writes placed at a chosen clk edge
  longint      raise_not_before_ps = 0;
  longint      reg_raise_ps        = 0;
  longint      reg_idle_ps         = 0;

  always @(posedge reg_clk) begin
    req_at_edge <= reg_req;
  end

  // Handshake rules and the reset window
  always @(negedge reg_clk) begin
    if (regport_in_reset() && reg_ack) begin
      error("reg_ack high while the register port is in reset");
    end
    // The master drops reg_req when reg_rst_n falls, two edges before the
    // block sees the reset, so the handshake is not judged in that window.
    if (reg_rst_n && !regport_in_reset() && reg_ack && !ack_seen && !req_at_edge) begin
      error("reg_ack rose without a request");
    end
    if (reg_rst_n && !regport_in_reset() && !reg_ack && ack_seen && req_at_edge) begin
      error("reg_ack fell while reg_req was still high");
    end
    if (reg_ack && ack_seen && rdata_held_ok && reg_rdata !== rdata_seen) begin
      error($sformatf("reg_rdata changed while reg_ack was high: %h then %h", rdata_seen, reg_rdata));
    end
    ack_seen   = reg_ack;
    rdata_seen = reg_rdata;
  end

  // Four-phase access: request, acknowledge, release, acknowledge released
  task automatic reg_access(input bit write, input logic [5:0] address,
                            input logic [31:0] data, output logic [31:0] read_data);
    int waited;
    bit held_back;

    do begin
      @(negedge reg_clk);
    end while (now_ps() < raise_not_before_ps);
    reg_req   = 1'b1;
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = data;
    held_back = core_reset_in_reg();
    reg_raise_ps = now_ps();
    stop_model_open(write, address, data);

    // A request raised in a core reset must not be acknowledged at an edge
    // that still saw the reset
    waited = 0;
    forever begin
      @(negedge reg_clk);
      if (reg_ack) begin
        if (held_back) begin
          error($sformatf("register access to %h acknowledged while the core was in reset", address));
        end
        break;
      end
      held_back = held_back && core_reset_in_reg();
      waited = waited + 1;
      if (waited > REG_TIMEOUT) begin
        bench_fail($sformatf("register access to %h got no acknowledge", address));
      end
    end
    read_data     = reg_rdata;
    rdata_held_ok = !write;
    stop_model_close(write, address, read_data);

    reg_req = 1'b0;
    waited  = 0;
    while (reg_ack) begin
      @(negedge reg_clk);
      waited = waited + 1;
      if (waited > REG_TIMEOUT) begin
        bench_fail($sformatf("reg_ack for %h stayed high after the request", address));
      end
    end
    rdata_held_ok = 1'b0;
    reg_accesses  = reg_accesses + 1;
    reg_idle_ps   = now_ps();
  endtask

  task automatic reg_write(input logic [5:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, address, data, ignored);
  endtask

  task automatic reg_read(input logic [5:0] address, output logic [31:0] data);
    reg_access(1'b0, address, '0, data);
  endtask

  task automatic reg_expect(input logic [5:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) begin
      error($sformatf("%s (register %h): expected %h, got %h", what, address, expected, data));
    end
  endtask

  // ==========================================================================
  // Droop stimulus
  // ==========================================================================
  bit droop_on     = 1'b0;
  int droop_pulses = 0;

  // The completion stage is given 16 cycles beyond the 4-cycle stop latency
  // to empty, after which a long stop must hold every completion back.
  task automatic droop_stimulus();
    int gap;
    int length;
    while (droop_on) begin
      gap = $urandom_range(10, 150);
      repeat (gap) @(negedge clk);
      if (!droop_on) begin
        break;
      end
      length = chance(30) ? $urandom_range(1, 4) : $urandom_range(5, 60);
      vpu_sensor_stim::droop_level = chance(50) ? 2'd2 : 2'd3;
      droop_pulses = droop_pulses + 1;
      for (int held = 1; held <= length; held++) begin
        @(negedge clk);
        if (held >= 22 && cmp_valid) begin
          error($sformatf("completion tag %h given %0d cycles into a droop stop", cmp_tag, held));
        end
      end
      vpu_sensor_stim::droop_level = chance(50) ? 2'd0 : 2'd1;
    end
  endtask

  // ==========================================================================
  // Droop stop model
  // ==========================================================================
  localparam int STATE_LIMIT    = 256;
  localparam int WRITE_LATENCY  = 2;
  localparam int EDGE_MARGIN_PS = 100;

  // One possible state of the stop path. A register write in flight lands
  // at an edge that the ports do not show, so the model keeps a state for
  // every edge still possible and drops those that the stop contradicts.
  typedef struct packed {
    logic [31:0] control;
    logic [31:0] events;
    logic        alarm;
    logic [7:0]  hold;
    logic        broadcast;
    logic        stop;
    logic        landed;
    logic [31:0] land_cycle;
  } stop_state_t;

  stop_state_t stop_states [$];
  logic [1:0]  droop_last   = 2'd0;
  logic [1:0]  droop_copy   = 2'd0;
  bit          sensor_on_copy = 1'b0;
  logic [1:0]  droop_before = 2'd0;
  logic        stop_last    = 1'b0;
  int          stop_checked = 0;
  int          stop_count   = 0;
  int          stop_longest = 0;
  int          stop_length  = 0;

  // Register accesses the model follows
  bit          write_open     = 1'b0;
  logic [5:0]  write_address  = '0;
  logic [31:0] write_data     = '0;
  longint      write_raise_ps = 0;
  int          write_pin      = -1;
  int          pin_next_write = -1;
  bit          read_open      = 1'b0;
  logic [5:0]  read_address   = '0;
  logic [31:0] read_values [$];

  // Stop intervals given by the stimulus, against those seen
  bit          intervals_on = 1'b0;
  int          seen_first     [$];
  int          seen_last      [$];
  int          expected_first [$];
  int          expected_last  [$];

  // Clock edges
  longint      clk_period_ps    = 1111;
  longint      reg_period_ps    = 5000;
  longint      last_edge_ps     = 0;
  longint      last_reg_fall_ps = 0;
  int          reset_low_edge   = 0;
  int          reset_high_edge  = 0;
  logic        rst_sampled      = 1'b1;

  // Write timing found by calibrate_write_timing
  int          write_latency   = -1;
  longint      write_reference = 0;

  // The time goes through a variable because Verilator rounds $realtime to
  // the time unit when it is used in an expression inside a function.
  function automatic longint now_ps();
    realtime now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  // Periods are measured, since the clock generator rounds them to the picosecond
  always @(posedge clk) begin
    if (last_edge_ps != 0) begin
      clk_period_ps <= now_ps() - last_edge_ps;
    end
    last_edge_ps <= now_ps();
    rst_sampled  <= rst_n;
    if (!rst_n && rst_sampled) begin
      reset_low_edge <= cycle + 1;
    end
    if (rst_n && !rst_sampled) begin
      reset_high_edge <= cycle + 1;
    end
  end

  always @(negedge reg_clk) begin
    if (last_reg_fall_ps != 0) begin
      reg_period_ps <= now_ps() - last_reg_fall_ps;
    end
    last_reg_fall_ps <= now_ps();
  end

  // First clk edge strictly after a time, past or future
  function automatic int first_edge_after(input longint when_ps);
    longint offset;
    longint steps;
    offset = when_ps - last_edge_ps;
    if (offset >= 0) begin
      steps = offset / clk_period_ps;
    end else begin
      steps = -((-offset + clk_period_ps - 1) / clk_period_ps);
    end
    return cycle + int'(steps) + 1;
  endfunction

  function automatic longint edge_distance(input longint when_ps);
    longint remainder;
    remainder = (when_ps - last_edge_ps) % clk_period_ps;
    if (remainder < 0) begin
      remainder = remainder + clk_period_ps;
    end
    return (remainder < clk_period_ps - remainder) ? remainder : clk_period_ps - remainder;
  endfunction

  // Number of clk edges between a falling reg_clk edge and the next rising one
  function automatic int edge_class(input longint fall_ps);
    return first_edge_after(fall_ps + reg_period_ps / 2) - first_edge_after(fall_ps);
  endfunction

  // Next falling reg_clk edge at or after a time with both reg_clk edges of
  // the request well clear of a clk edge, so that no two edges coincide
  function automatic longint clean_raise(input longint not_before_ps, input int wanted_class);
    longint raise_ps;
    raise_ps = last_reg_fall_ps;
    while (raise_ps < not_before_ps || edge_distance(raise_ps) < EDGE_MARGIN_PS ||
           edge_distance(raise_ps + reg_period_ps / 2) < EDGE_MARGIN_PS ||
           (wanted_class >= 0 && edge_class(raise_ps) != wanted_class)) begin
      raise_ps = raise_ps + reg_period_ps;
    end
    return raise_ps;
  endfunction

  function automatic longint earliest_raise();
    longint earliest;
    earliest = reg_idle_ps + 4 * reg_period_ps;
    return (earliest > now_ps() + 1) ? earliest : now_ps() + 1;
  endfunction

  function automatic int predict_landing(input longint raise_ps);
    return first_edge_after(raise_ps + write_reference) + write_latency;
  endfunction

  // 0 running, 1 unchecked (F1 to F4), 2 at reset values (F5 to R4)
  function automatic int reset_phase();
    if (reset_low_edge == 0) begin
      return 0;
    end
    if (cycle - reset_low_edge + 1 <= 4) begin
      return 1;
    end
    if (!rst_sampled || cycle - reset_high_edge + 1 <= 4) begin
      return 2;
    end
    return 0;
  endfunction

  function automatic stop_state_t stop_advance(input stop_state_t state, input logic [1:0] captured);
    stop_state_t next;
    next           = state;
    next.alarm     = state.control[0] && captured >= state.control[2:1];
    next.hold      = state.alarm ? state.control[11:4] : (state.hold != 0 ? state.hold - 8'd1 : 8'd0);
    next.broadcast = state.alarm || state.hold != 0;
    next.stop      = state.broadcast;
    if (next.alarm && !state.alarm && state.events != 32'hFFFFFFFF) begin
      next.events = state.events + 1;
    end
    return next;
  endfunction

  function automatic stop_state_t stop_write(input stop_state_t state);
    stop_state_t next;
    next = state;
    if (write_address == CSR_ALARM_CTRL) begin
      next.control = write_data;
    end else begin
      next.events = write_data;
    end
    next.landed     = 1'b1;
    next.land_cycle = 32'(cycle);
    return next;
  endfunction

  function automatic stop_state_t stop_reset(input stop_state_t state);
    stop_state_t next;
    next           = state;
    next.control   = '0;
    next.events    = '0;
    next.alarm     = 1'b0;
    next.hold      = '0;
    next.broadcast = 1'b0;
    next.stop      = 1'b0;
    return next;
  endfunction

  task automatic add_state(inout stop_state_t states [$], input stop_state_t state);
    foreach (states[index]) begin
      if (states[index] == state) begin
        return;
      end
    end
    states.push_back(state);
  endtask

  task automatic add_read_value(input logic [31:0] value);
    foreach (read_values[index]) begin
      if (read_values[index] == value) begin
        return;
      end
    end
    read_values.push_back(value);
  endtask

  task automatic collect_read_values();
    foreach (stop_states[index]) begin
      add_read_value(read_address == CSR_ALARM_CTRL ? stop_states[index].control : stop_states[index].events);
    end
  endtask

  // Sensor output copy
  always @(posedge clk) begin
    if (!rst_n) begin
      sensor_on_copy = 1'b0;
    end
    droop_copy <= sensor_on_copy ? vpu_sensor_stim::droop_level : 2'd0;
  end

  // Cycle n is the one after clk edge n, sampled at the falling edge
  always @(negedge clk) begin
    stop_model_step();
  end

  task automatic stop_model_step();
    stop_state_t next_states [$];
    stop_state_t matching    [$];
    stop_state_t state;
    logic [3:0]  lanes;
    logic        observed;
    logic        expected;
    bit          branch;
    int          phase;

    lanes    = probe_lanes;
    observed = probe_stop;
    phase    = reset_phase();
    if (stop_states.size() == 0) begin
      stop_states.push_back('0);
    end

    // Advance every state, with the write landing at this edge or not
    branch = write_open && (write_pin >= 0 ? cycle == write_pin : last_edge_ps > write_raise_ps);
    foreach (stop_states[index]) begin
      state = stop_advance(stop_states[index], droop_before);
      if (branch && !state.landed) begin
        if (write_pin < 0) begin
          add_state(next_states, phase == 2 ? stop_reset(state) : state);
        end
        state = stop_write(state);
      end
      if (phase == 2) begin
        state = stop_reset(state);
      end
      add_state(next_states, state);
    end
    if (next_states.size() > STATE_LIMIT) begin
      bench_fail($sformatf("stop model holds %0d states", next_states.size()));
    end

    // Lane pins and stop_top against the model. At F5 the lanes are already
    // in reset, which overrides their stop, and their pin flops still show
    // the broadcast flops of F4, so only stop_top is compared there.
    if (phase == 2 && cycle - reset_low_edge + 1 == 5) begin
      lanes = {4{observed}};
    end
    if (PROBE && phase != 1 && cycle > 0) begin
      stop_checked = stop_checked + 1;
      if (lanes !== {4{observed}}) begin
        error($sformatf("cycle %0d: lane stops %b differ from stop_top %b (reset phase %0d, F%0d)",
                        cycle, lanes, observed, phase, cycle - reset_low_edge + 1));
      end
      foreach (next_states[index]) begin
        if (next_states[index].stop === observed) begin
          matching.push_back(next_states[index]);
        end
      end
      if (matching.size() == 0) begin
        expected = next_states[0].stop;
        error($sformatf("cycle %0d: stop_top %b, the specification gives %b (alarm %b, hold %0d, STOP_HOLD %0d, sensor level %0d)",
                        cycle, observed, expected, next_states[0].alarm, next_states[0].hold,
                        next_states[0].control[11:4], droop_last));
      end else begin
        next_states = matching;
      end
    end

    // Without the probe the stop is taken from the model, and only in
    // cycles where all its states agree
    if (!PROBE && cycle > 0) begin
      if (phase != 1) begin
        stop_checked = stop_checked + 1;
      end
      observed = next_states[0].stop;
      foreach (next_states[index]) begin
        if (next_states[index].stop !== observed) begin
          observed = 1'b0;
        end
      end
    end

    // A completion never follows a stopped cycle
    if (phase == 0 && stop_last && cmp_valid) begin
      error($sformatf("cycle %0d: completion tag %h in the cycle after a stopped cycle", cycle, cmp_tag));
    end

    // Stop statistics and intervals
    if (observed && !stop_last) begin
      stop_count  = stop_count + 1;
      stop_length = 0;
      if (intervals_on) begin
        seen_first.push_back(cycle);
        seen_last.push_back(cycle);
      end
    end
    if (observed) begin
      stop_length = stop_length + 1;
      if (stop_length > stop_longest) begin
        stop_longest = stop_length;
      end
      if (intervals_on && seen_last.size() > 0) begin
        seen_last[seen_last.size() - 1] = cycle;
      end
    end
    stop_last    = observed;
    droop_before = droop_last;
    droop_last   = PROBE ? probe_droop : droop_copy;
    if (PROBE && phase == 0) begin
      check_droop_copy();
    end
    stop_states  = next_states;

    if (read_open) begin
      collect_read_values();
      if (phase == 1) begin
        add_read_value(32'h0);
      end
    end
  endtask

  // The copy is what the stop model uses without the probe, so a difference
  // that changes the alarm is an error
  task automatic check_droop_copy();
    foreach (stop_states[index]) begin
      if (stop_states[index].control[0] &&
          (probe_droop >= stop_states[index].control[2:1]) != (droop_copy >= stop_states[index].control[2:1])) begin
        error($sformatf("cycle %0d: sensor output %0d, the testbench copy gives %0d", cycle, probe_droop, droop_copy));
        return;
      end
    end
  endtask

  task automatic stop_model_open(input bit write, input logic [5:0] address, input logic [31:0] data);
    stop_state_t states [$];
    stop_state_t state;
    if (address != CSR_ALARM_CTRL && address != CSR_ALARM_COUNT) begin
      return;
    end
    if (!write) begin
      read_open    = 1'b1;
      read_address = address;
      read_values.delete();
      collect_read_values();
      return;
    end
    write_open     = 1'b1;
    write_address  = address;
    write_data     = (address == CSR_ALARM_CTRL) ? data & ALARM_CTRL_MASK : data;
    write_raise_ps = now_ps();
    write_pin      = pin_next_write;
    pin_next_write = -1;
    foreach (stop_states[index]) begin
      state            = stop_states[index];
      state.landed     = 1'b0;
      state.land_cycle = '0;
      add_state(states, state);
    end
    stop_states = states;
  endtask

  task automatic stop_model_close(input bit write, input logic [5:0] address, input logic [31:0] data);
    stop_state_t states [$];
    bit          allowed;
    if (address == CSR_SENSOR_CTRL) begin
      sensor_on_copy = (write ? reg_wdata[0] : data[0]);
    end
    if (address != CSR_ALARM_CTRL && address != CSR_ALARM_COUNT) begin
      return;
    end
    if (!write) begin
      read_open = 1'b0;
      allowed   = 1'b0;
      foreach (read_values[index]) begin
        allowed = allowed || read_values[index] == data;
      end
      if (!allowed) begin
        error($sformatf("register %h read %h, the stop model gives %h in the access window",
                        address, data, read_values[0]));
      end
      return;
    end
    write_open = 1'b0;
    if (write_pin >= 0 && cycle < write_pin) begin
      bench_fail($sformatf("write to %h placed at cycle %0d was acknowledged in cycle %0d", address, write_pin, cycle));
    end
    foreach (stop_states[index]) begin
      if (stop_states[index].landed) begin
        states.push_back(stop_states[index]);
      end
    end
    if (states.size() == 0) begin
      error($sformatf("write of %h to %h acknowledged, but no cycle of its access window fits the stop", data, address));
      foreach (stop_states[index]) begin
        states.push_back(stop_write(stop_states[index]));
      end
    end
    stop_states = states;
    write_pin   = -1;
  endtask

  // A write cut by a port reset is performed in full or not at all, so the
  // states of both outcomes are kept
  task automatic stop_model_cut();
    write_open = 1'b0;
    write_pin  = -1;
  endtask

  // Edge at which the last write landed, or -1 while it is still open
  function automatic int landed_cycle();
    int found;
    found = -1;
    foreach (stop_states[index]) begin
      if (!stop_states[index].landed) begin
        return -1;
      end
      if (found < 0) begin
        found = int'(stop_states[index].land_cycle);
      end else if (found != int'(stop_states[index].land_cycle)) begin
        return -1;
      end
    end
    return found;
  endfunction

  function automatic bit stop_model_idle();
    foreach (stop_states[index]) begin
      if (stop_states[index].alarm || stop_states[index].hold != 0 ||
          stop_states[index].broadcast || stop_states[index].stop) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic stop_model_report();
    $display("stop model: %0d cycles checked, %0d stops, longest %0d cycles", stop_checked, stop_count, stop_longest);
    if (stop_checked == 0) begin
      error("the stop model checked no cycle");
    end
  endtask

  // ==========================================================================
  // Stop intervals
  // ==========================================================================
  // Sensor output at or above the alarm level in cycles first to last, with
  // hold the STOP_HOLD of its last alarm cycle. An alarm inside the previous
  // stop reloads the hold count, so its own end replaces the previous one.
  task automatic expect_stop(input int first, input int last, input int hold);
    int stop_first;
    int stop_last_cycle;
    stop_first      = first + 4;
    stop_last_cycle = last + 4 + hold;
    if (expected_last.size() > 0 && stop_first <= expected_last[expected_last.size() - 1] + 1) begin
      expected_last[expected_last.size() - 1] = stop_last_cycle;
    end else begin
      expected_first.push_back(stop_first);
      expected_last.push_back(stop_last_cycle);
    end
  endtask

  task automatic start_intervals();
    seen_first.delete();
    seen_last.delete();
    expected_first.delete();
    expected_last.delete();
    intervals_on = 1'b1;
  endtask

  task automatic check_intervals(input string what);
    int count;
    intervals_on = 1'b0;
    if (!PROBE) begin
      $display("%s: %0d stops expected, not compared without the probe", what, expected_first.size());
      return;
    end
    count = (seen_first.size() > expected_first.size()) ? seen_first.size() : expected_first.size();
    for (int index = 0; index < count; index++) begin
      if (index >= seen_first.size()) begin
        error($sformatf("%s: no stop seen for cycles %0d to %0d", what, expected_first[index], expected_last[index]));
        break;
      end
      if (index >= expected_first.size()) begin
        error($sformatf("%s: stop in cycles %0d to %0d not expected", what, seen_first[index], seen_last[index]));
        break;
      end
      if (seen_first[index] != expected_first[index] || seen_last[index] != expected_last[index]) begin
        error($sformatf("%s: stop in cycles %0d to %0d, expected %0d to %0d", what,
                        seen_first[index], seen_last[index], expected_first[index], expected_last[index]));
        break;
      end
    end
    $display("%s: %0d stops, %0d expected", what, seen_first.size(), expected_first.size());
  endtask

  // ==========================================================================
  // Watchdog
  // ==========================================================================
  int idle_cycles   = 0;
  int progress_mark = 0;

  always @(posedge clk) begin
    if (cycle > CYCLE_LIMIT) begin
      bench_fail($sformatf("cycle limit %0d reached", CYCLE_LIMIT));
    end
    if (traffic_on && progress_mark == op_next + ld_next + st_next + cmp_next + reg_accesses) begin
      idle_cycles <= idle_cycles + 1;
      if (idle_cycles > IDLE_LIMIT) begin
        bench_fail($sformatf("no progress for %0d cycles: ops %0d/%0d, load beats %0d/%0d, store beats %0d/%0d, completions %0d/%0d",
                             IDLE_LIMIT, op_next, op_end, ld_next, ld_end, st_next, st_end, cmp_next, cmp_end));
      end
    end else begin
      idle_cycles   <= 0;
      progress_mark <= op_next + ld_next + st_next + cmp_next + reg_accesses;
    end
  end

  // ==========================================================================
  // Traffic control
  // ==========================================================================
  task automatic start_traffic(input int op_first, input int ld_first,
                               input int st_first, input int cmp_first);
    start_traffic_until(op_first, ld_first, st_first, cmp_first, op_total, ld_total, st_total, cmp_total);
  endtask

  task automatic start_traffic_until(input int op_first, input int ld_first,
                                     input int st_first, input int cmp_first,
                                     input int op_last, input int ld_last,
                                     input int st_last, input int cmp_last);
    @(posedge clk);
    op_next   = op_first;
    ld_next   = ld_first;
    st_next   = st_first;
    cmp_next  = cmp_first;
    op_end    = op_last;
    ld_end    = ld_last;
    st_end    = st_last;
    cmp_end   = cmp_last;
    hold_done  = 0;
    hold_timer = 0;
    traffic_on = 1'b1;
  endtask

  task automatic wait_completions();
    wait (cmp_next >= cmp_end);
  endtask

  task automatic finish_traffic();
    wait (cmp_next >= cmp_end && st_next >= st_end && op_next >= op_end && ld_next >= ld_end);
    repeat (200) @(negedge clk);
    @(posedge clk);
    traffic_on = 1'b0;
  endtask

  task automatic run_traffic();
    start_traffic(op_next, ld_next, st_next, cmp_next);
    finish_traffic();
  endtask

  task automatic check_counts();
    if (op_next != op_end || ld_next != ld_end || st_next != st_end || cmp_next != cmp_end) begin
      error($sformatf("counts: ops %0d/%0d, load beats %0d/%0d, store beats %0d/%0d, completions %0d/%0d",
                      op_next, op_end, ld_next, ld_end, st_next, st_end, cmp_next, cmp_end));
    end
  endtask

  task automatic check_error_status();
    reg_expect(CSR_ERROR_STATUS, {30'd0, illegal_seen, 1'b0}, "error status");
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  task automatic initial_reset();
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    #(40.0);
    monitors_on = 1'b1;
    @(posedge clk);
    pulse_delay(clk_period);
    rst_n = 1'b1;
    @(posedge reg_clk);
    pulse_delay(reg_period);
    reg_rst_n = 1'b1;
    wait (core_high_edges >= 5 && regport_high_edges >= 3);
  endtask

  task automatic core_reset_assert();
    @(posedge clk);
    pulse_delay(clk_period);
    rst_n      = 1'b0;
    traffic_on = 1'b0;
  endtask

  task automatic core_reset_release();
    @(posedge clk);
    pulse_delay(clk_period);
    rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================
  task automatic test_plain(input string name);
    load_case(name);
    run_traffic();
    check_counts();
    check_error_status();
  endtask

  task automatic find_load_holds(input int op_first, input int ld_first);
    int beat;
    beat = ld_first;
    hold_count = 0;
    for (int index = op_first; index < op_total; index++) begin
      if (load_beats(op_list[index][95:0]) > 0 && index + 1 < op_total && hold_count < 8) begin
        if (is_plain_fma(op_list[index + 1][95:0]) &&
            op_list[index + 1][14:10] == op_list[index][14:10]) begin
          hold_beat[hold_count] = beat;
          hold_op[hold_count]   = index + 1;
          hold_count = hold_count + 1;
        end
      end
      beat = beat + load_beats(op_list[index][95:0]);
    end
    $display("hazards: %0d load holds", hold_count);
  endtask

  // No FMA comes before the FMUL that overwrites the stalled store's register.
  // That FMUL waits for the store only at word level, so it delivers results
  // for the words already read.
  task automatic check_stalled_overwrite();
    logic [31:0] results;
    for (int lane = 0; lane < 4; lane++) begin
      reg_read(CSR_PERF_RESULT0 + 6'(lane), results);
      $display("hazards: lane %0d delivered %0d results behind the stalled store", lane, results);
      if (results == 0) begin
        error($sformatf("lane %0d delivered no result while the store of the overwritten register was stalled", lane));
      end
    end
  endtask

  task automatic test_hazards();
    load_case("hazards");
    find_load_holds(0, 0);

    // The case fills the store queue first, so a store stalls part way
    // through its register while st_ready is low
    reg_write(CSR_PERF_CTRL, 32'h3);
    st_hold = 1'b1;
    start_traffic(0, 0, 0, 0);
    last_dispatch_cycle = cycle;
    wait (cycle - last_dispatch_cycle > 300 || op_next >= op_end);
    $display("hazards: st_ready released after %0d operations", op_next);

    // Lane results behind the stalled store
    check_stalled_overwrite();
    st_hold = 1'b0;
    finish_traffic();
    check_counts();
    check_error_status();
  endtask

  task automatic test_workload();
    logic [31:0] cycles;
    logic [31:0] operations;
    logic [31:0] results [4];
    logic [31:0] lowest;
    real         share;
    int          first_fma;
    int          last_fma;
    int          run_cycle;
    int          first_cycle;
    int          last_cycle;

    load_case("workload");

    // Measurement window
    first_fma = -1;
    last_fma  = -1;
    for (int index = 0; index < op_total; index++) begin
      if (op_list[index][3:0] == OPCODE_FWMACC) begin
        if (first_fma < 0) begin
          first_fma = index;
        end
        last_fma = index;
      end
    end
    if (first_fma < 0 || last_fma - first_fma < 8) begin
      error("workload case holds too few widening operations to measure");
    end

    // The counters cover the sustained loop only: they start once the
    // prologue's loads have completed and stop once the second-to-last
    // widening operation has completed, so the register-port latency at
    // either end falls inside the loop and not in the fill or the drain.
    start_traffic(0, 0, 0, 0);
    wait (cmp_next >= first_fma);
    run_cycle = cycle;
    reg_write(CSR_PERF_CTRL, 32'h3);
    first_cycle = cycle;
    wait (cmp_next >= last_fma);
    last_cycle = cycle;
    reg_write(CSR_PERF_CTRL, 32'h0);
    $display("workload: counters started at cycle %0d (acknowledged %0d), stop requested at %0d, acknowledged %0d",
             run_cycle, first_cycle, last_cycle, cycle);
    wait_completions();
    finish_traffic();
    check_counts();

    reg_read(CSR_PERF_CYCLES, cycles);
    reg_read(CSR_PERF_OPS, operations);
    lowest = 32'hFFFFFFFF;
    for (int lane = 0; lane < 4; lane++) begin
      reg_read(CSR_PERF_RESULT0 + 6'(lane), results[lane]);
      if (results[lane] > cycles) begin
        error($sformatf("lane %0d result count %0d above the cycle count %0d", lane, results[lane], cycles));
      end
      if (results[lane] < lowest) begin
        lowest = results[lane];
      end
    end
    // The window opens and closes within a register access of the
    // completions that start and stop it
    if (int'(operations) < last_fma - first_fma - 3 || int'(operations) > last_fma - first_fma + 3) begin
      error($sformatf("PERF_OPS %0d, expected %0d +/- 3", operations, last_fma - first_fma));
    end
    share = (cycles == 0) ? 0.0 : 100.0 * real'(lowest) / real'(cycles);
    $display("workload: %0d cycles, lane results %0d %0d %0d %0d",
             cycles, results[0], results[1], results[2], results[3]);
    $display("FIGURE lane_result_pct %.2f", share);
    if (share < 90.0) begin
      error($sformatf("lowest lane result share %.2f%% is below 90%%", share));
    end
    check_error_status();
  endtask

  task automatic test_droop();
    logic [31:0] status;

    load_case("droop");
    vpu_sensor_stim::temperature = 10'($urandom_range(200, 900));
    reg_write(CSR_SENSOR_CTRL, 32'h00008001);
    reg_write(CSR_ALARM_CTRL, 32'h00000005);
    reg_write(CSR_ALARM_COUNT, 32'h0);

    droop_on = 1'b1;
    fork
      droop_stimulus();
    join_none
    run_traffic();
    droop_on = 1'b0;
    wait (vpu_sensor_stim::droop_level < 2'd2);
    repeat (20) @(negedge clk);

    check_counts();
    $display("droop: %0d pulses", droop_pulses);
    reg_expect(CSR_ALARM_COUNT, 32'(droop_pulses), "alarm count after the droop pulses");
    reg_expect(CSR_SENSOR_STATUS, {6'd0, vpu_sensor_stim::temperature, 14'd0, vpu_sensor_stim::droop_level},
               "sensor status after the droop pulses");
    check_error_status();
  endtask

  task automatic test_regport();
    logic [31:0] value;
    logic [31:0] cycles;
    logic [31:0] operations;
    logic [31:0] result;
    logic [9:0]  temperature;
    logic [5:0]  address;
    int          start_before;
    int          start_after;
    int          stop_before;
    int          stop_after;

    load_case("regport");
    append_op(make_op(4'd15, 2'd0, 5'd0, 5'd0, 8'd1, 8'hA5), 64'd0);
    append_completion(8'hA5, 5'b10000, 64'd0);

    // Identity and counters running
    reg_expect(CSR_ID, ID_VALUE, "ID");
    start_before = cycle;
    reg_write(CSR_PERF_CTRL, 32'h3);
    start_after = cycle;
    reg_expect(CSR_PERF_CTRL, 32'h1, "PERF_CTRL after clear and run");
    start_traffic(0, 0, 0, 0);

    // Read-write registers
    value = $urandom;
    reg_write(CSR_SENSOR_CTRL, value);
    reg_expect(CSR_SENSOR_CTRL, value & SENSOR_CTRL_MASK, "SENSOR_CTRL read-back");
    reg_write(CSR_ALARM_CTRL, 32'hFFFFFFFC);
    reg_expect(CSR_ALARM_CTRL, 32'hFF4, "ALARM_CTRL read-back");
    value = $urandom;
    reg_write(CSR_ALARM_COUNT, value);
    reg_expect(CSR_ALARM_COUNT, value, "ALARM_COUNT read-back");
    reg_write(CSR_ID, 32'h0);
    reg_expect(CSR_ID, ID_VALUE, "ID after a write");

    // Unmapped addresses
    for (int probe = 0; probe < 4; probe++) begin
      address = (probe == 0) ? 6'h0D : (probe == 1) ? 6'h3F : 6'($urandom_range(14, 62));
      reg_write(address, $urandom);
      reg_expect(address, 32'h0, "unmapped address");
    end

    // Sensor status follows the stimulus
    reg_write(CSR_SENSOR_CTRL, 32'h00000000);
    repeat (4) @(negedge clk);
    reg_expect(CSR_SENSOR_STATUS, 32'h0, "sensor status with the sensor disabled");
    temperature = 10'($urandom_range(1, 1023));
    vpu_sensor_stim::temperature = temperature;
    vpu_sensor_stim::droop_level = 2'd1;
    reg_write(CSR_SENSOR_CTRL, 32'h00004201);
    repeat (4) @(negedge clk);
    reg_expect(CSR_SENSOR_STATUS, {6'd0, temperature, 14'd0, 2'd1}, "sensor status, droop below the alarm level");
    reg_write(CSR_SENSOR_STATUS, 32'hFFFFFFFF);
    reg_expect(CSR_SENSOR_STATUS, {6'd0, temperature, 14'd0, 2'd1}, "sensor status after a write");

    // Alarm counting and saturation
    reg_write(CSR_ALARM_CTRL, 32'h00000005);
    reg_write(CSR_ALARM_COUNT, 32'hFFFFFFFD);
    for (int pulse = 0; pulse < 3; pulse++) begin
      @(negedge clk);
      vpu_sensor_stim::droop_level = 2'd3;
      repeat (5) @(negedge clk);
      vpu_sensor_stim::droop_level = 2'd1;
      repeat (10) @(negedge clk);
    end
    reg_expect(CSR_ALARM_COUNT, 32'hFFFFFFFF, "ALARM_COUNT saturated");
    reg_write(CSR_ALARM_COUNT, 32'h0);
    @(negedge clk);
    vpu_sensor_stim::droop_level = 2'd2;
    repeat (4) @(negedge clk);
    reg_expect(CSR_SENSOR_STATUS, {1'b1, 5'd0, temperature, 14'd0, 2'd2}, "sensor status in an alarm");
    vpu_sensor_stim::droop_level = 2'd0;
    repeat (10) @(negedge clk);
    reg_expect(CSR_ALARM_COUNT, 32'h1, "ALARM_COUNT after one alarm");
    reg_write(CSR_ALARM_CTRL, 32'h0);

    // Counters
    finish_traffic();
    check_counts();
    stop_before = cycle;
    reg_write(CSR_PERF_CTRL, 32'h0);
    stop_after = cycle;
    reg_read(CSR_PERF_CYCLES, cycles);
    if (int'(cycles) < stop_before - start_after || int'(cycles) > stop_after - start_before) begin
      error($sformatf("PERF_CYCLES %0d outside %0d to %0d", cycles, stop_before - start_after, stop_after - start_before));
    end
    reg_read(CSR_PERF_OPS, operations);
    if (operations != 32'(cmp_total)) begin
      error($sformatf("PERF_OPS %0d, expected %0d", operations, cmp_total));
    end
    for (int lane = 0; lane < 4; lane++) begin
      reg_read(CSR_PERF_RESULT0 + 6'(lane), result);
      if (result > cycles) begin
        error($sformatf("PERF_RESULT%0d %0d above PERF_CYCLES %0d", lane, result, cycles));
      end
    end
    reg_expect(CSR_PERF_CYCLES, cycles, "PERF_CYCLES while stopped");
    reg_write(CSR_PERF_CTRL, 32'h2);
    reg_expect(CSR_PERF_CTRL, 32'h0, "PERF_CTRL after a clear");
    reg_expect(CSR_PERF_CYCLES, 32'h0, "PERF_CYCLES after a clear");
    reg_expect(CSR_PERF_OPS, 32'h0, "PERF_OPS after a clear");
    reg_expect(CSR_PERF_RESULT0, 32'h0, "PERF_RESULT0 after a clear");

    // Write-one-to-clear error status
    reg_expect(CSR_ERROR_STATUS, 32'h2, "error status after an illegal operation");
    reg_write(CSR_ERROR_STATUS, 32'h1);
    reg_expect(CSR_ERROR_STATUS, 32'h2, "error status after clearing the other bit");
    reg_write(CSR_ERROR_STATUS, 32'h2);
    reg_expect(CSR_ERROR_STATUS, 32'h0, "error status after a clear");
  endtask

  task automatic check_reset_values();
    logic [31:0] value;
    reg_expect(CSR_SENSOR_CTRL, 32'h0, "SENSOR_CTRL after a core reset");
    reg_expect(CSR_ALARM_CTRL, 32'h0, "ALARM_CTRL after a core reset");
    reg_expect(CSR_ALARM_COUNT, 32'h0, "ALARM_COUNT after a core reset");
    reg_expect(CSR_PERF_CTRL, 32'h0, "PERF_CTRL after a core reset");
    reg_read(CSR_PERF_CYCLES, value);
    if (value != 32'h0) begin
      error($sformatf("PERF_CYCLES after a core reset: %0d", value));
    end
  endtask

  task automatic test_reset_core();
    int          op_post;
    int          ld_post;
    int          st_post;
    int          cmp_post;
    int          op_last;
    int          ld_last;
    int          st_last;
    int          cmp_last;
    int          target;
    realtime     reset_time;
    bit          during_done;

    load_case("reset_pre");
    op_post  = op_total;
    ld_post  = ld_total;
    st_post  = st_total;
    cmp_post = cmp_total;
    load_case("reset_post");
    op_last  = op_total;
    ld_last  = ld_total;
    st_last  = st_total;
    cmp_last = cmp_total;
    load_case("reset_post_reg");

    // Reset in the middle of the first case
    reg_write(CSR_SENSOR_CTRL, 32'h00005A01);
    reg_write(CSR_ALARM_COUNT, 32'h00001234);
    reg_write(CSR_PERF_CTRL, 32'h1);
    start_traffic_until(0, 0, 0, 0, op_post, ld_post, st_post, cmp_post);
    target = $urandom_range(cmp_post / 4, (3 * cmp_post) / 4);
    wait (cmp_next >= target);
    repeat ($urandom_range(0, 40)) @(negedge clk);

    // A beat waits at st_data when the reset arrives
    st_hold = 1'b1;
    for (int waited = 0; waited < 400 && !st_valid; waited++) begin
      @(negedge clk);
    end
    $display("reset_core: core reset after %0d of %0d completions, st_valid %b", cmp_next, cmp_post, st_valid);
    core_reset_assert();

    // Register access while the core is in reset, which must last three
    // reg_clk periods to be seen there
    reset_time = $realtime;
    wait (core_in_reg_low >= 2);
    during_done = 1'b0;
    fork
      begin
        reg_expect(CSR_ID, ID_VALUE, "ID read during a core reset");
        during_done = 1'b1;
      end
    join_none
    #(16.0 + real'($urandom_range(0, 10)) - ($realtime - reset_time));
    core_reset_release();

    // Second case from the first cycle after the reset
    st_hold      = 1'b0;
    illegal_seen = 1'b0;
    disp_eager   = 1'b1;
    ld_eager     = 1'b1;
    start_traffic_until(op_post, ld_post, st_post, cmp_post, op_last, ld_last, st_last, cmp_last);
    wait (during_done);
    check_reset_values();

    // Shortest reset, during a droop stop in the middle of the second case
    reg_write(CSR_SENSOR_CTRL, 32'h00005A01);
    reg_write(CSR_ALARM_CTRL, 32'h00000005);
    target = $urandom_range(cmp_post + (cmp_last - cmp_post) / 4, cmp_post + (3 * (cmp_last - cmp_post)) / 4);
    wait (cmp_next >= target);

    // The stop is raised some 20 cycles after an FMA dispatches, which is
    // when its results are in flight in the lanes
    do begin
      @(negedge clk);
    end while (!(disp_fire && is_plain_fma(disp_op)) && op_next < op_last);
    repeat ($urandom_range(20, 30)) @(negedge clk);
    vpu_sensor_stim::droop_level = 2'd3;
    repeat ($urandom_range(7, 14)) @(negedge clk);
    $display("reset_core: core reset in a stop after %0d of %0d completions", cmp_next - cmp_post, cmp_last - cmp_post);
    core_reset_assert();

    // Released before the fourth edge, so rst_n is low at exactly three edges
    repeat (3) @(posedge clk);
    #(clk_period * 0.9);
    rst_n = 1'b1;

    // Third case from the first cycle after the reset, with the droop level
    // still at 3 but the alarm enable cleared
    illegal_seen = 1'b0;
    disp_eager   = 1'b1;
    ld_eager     = 1'b1;
    start_traffic(op_last, ld_last, st_last, cmp_last);
    wait (core_high_edges >= 5 && core_in_reg_high >= 3);
    check_reset_values();
    reg_write(CSR_SENSOR_CTRL, 32'h00005A01);
    repeat (4) @(negedge clk);
    reg_expect(CSR_SENSOR_STATUS, {6'd0, vpu_sensor_stim::temperature, 14'd0, 2'd3},
               "sensor status with the alarm disabled by a core reset");
    finish_traffic();
    vpu_sensor_stim::droop_level = 2'd0;
    check_counts();
    check_error_status();

    // Core reset while an acknowledge is high
    @(negedge reg_clk);
    reg_req  = 1'b1;
    reg_we   = 1'b0;
    reg_addr = CSR_ID;
    wait (reg_ack);
    rst_n = 1'b0;
    rdata_held_ok = 1'b1;
    repeat (4) begin
      @(negedge reg_clk);
      if (!reg_ack || reg_rdata !== ID_VALUE) begin
        error($sformatf("acknowledge cut short by a core reset: reg_ack %b reg_rdata %h", reg_ack, reg_rdata));
      end
    end
    reg_req = 1'b0;
    for (int waited = 0; reg_ack; waited++) begin
      @(negedge reg_clk);
      if (waited > REG_TIMEOUT) begin
        bench_fail("reg_ack stayed high after the request fell in a core reset");
      end
    end
    rdata_held_ok = 1'b0;
    core_reset_release();
    wait (core_high_edges >= 5 && core_in_reg_high >= 3);
    reg_expect(CSR_ID, ID_VALUE, "ID after the second core reset");
  endtask

  task automatic regport_reset_pulse(input bit after_ack, input logic [31:0] write_value);
    @(negedge reg_clk);
    reg_req   = 1'b1;
    reg_we    = !after_ack;
    reg_addr  = after_ack ? CSR_ID : CSR_SENSOR_CTRL;
    reg_wdata = write_value;
    if (after_ack) begin
      wait (reg_ack);
    end else begin
      repeat ($urandom_range(0, 2)) @(negedge reg_clk);
    end
    @(posedge reg_clk);
    pulse_delay(reg_period);
    reg_rst_n = 1'b0;
    reg_req   = 1'b0;
    // At least the specified four reg_clk periods, wherever the pulse starts
    repeat ($urandom_range(5, 7)) @(posedge reg_clk);
    pulse_delay(reg_period);
    reg_rst_n = 1'b1;
    wait (regport_high_edges >= 2);
  endtask

  task automatic test_reset_reg();
    logic [31:0] first_value;
    logic [31:0] second_value;
    logic [31:0] count_value;
    logic [31:0] value;
    logic [31:0] operations;

    load_case("reset_post_reg");
    first_value  = $urandom & SENSOR_CTRL_MASK;
    second_value = $urandom & SENSOR_CTRL_MASK;
    count_value  = $urandom;
    reg_write(CSR_SENSOR_CTRL, first_value);
    reg_write(CSR_ALARM_CTRL, 32'h00000004);
    reg_write(CSR_ALARM_COUNT, count_value);
    reg_write(CSR_PERF_CTRL, 32'h3);
    start_traffic(0, 0, 0, 0);

    // Reset in the middle of a write, then an access at once
    repeat ($urandom_range(50, 300)) @(negedge clk);
    regport_reset_pulse(1'b0, second_value);
    reg_read(CSR_SENSOR_CTRL, value);
    if (value !== first_value && value !== second_value) begin
      error($sformatf("SENSOR_CTRL after a write cut by a port reset: %h, expected %h or %h",
                      value, first_value, second_value));
    end
    reg_expect(CSR_ALARM_CTRL, 32'h4, "ALARM_CTRL kept over a port reset");
    reg_expect(CSR_ALARM_COUNT, count_value, "ALARM_COUNT kept over a port reset");

    // Reset while an acknowledge is high
    repeat ($urandom_range(50, 300)) @(negedge clk);
    regport_reset_pulse(1'b1, 32'h0);
    reg_expect(CSR_ID, ID_VALUE, "ID read after a port reset");
    reg_expect(CSR_PERF_CTRL, 32'h1, "PERF_CTRL kept over a port reset");

    finish_traffic();
    check_counts();
    reg_write(CSR_PERF_CTRL, 32'h0);
    reg_read(CSR_PERF_OPS, operations);
    if (operations != 32'(cmp_total)) begin
      error($sformatf("PERF_OPS %0d, expected %0d", operations, cmp_total));
    end
    check_error_status();
  endtask

  // ==========================================================================
  // Stop hold tests
  // ==========================================================================
  function automatic logic [31:0] alarm_control(input int hold, input bit enable);
    return {20'd0, 8'(hold), 1'b0, 2'd2, enable};
  endfunction

  // Drive the sensor output to the alarm level for length cycles and then
  // below it for gap cycles, and record the stop for the given hold
  task automatic droop_pulse(input int length, input int gap, input int hold);
    int first;
    @(negedge clk);
    vpu_sensor_stim::droop_level = chance(50) ? 2'd2 : 2'd3;
    first = cycle + 1;
    repeat (length) @(negedge clk);
    vpu_sensor_stim::droop_level = chance(50) ? 2'd0 : 2'd1;
    expect_stop(first, first + length - 1, hold);
    repeat (gap - 1) @(negedge clk);
  endtask

  task automatic wait_cycle(input int target);
    do begin
      @(negedge clk);
    end while (cycle < target);
  endtask

  // The model sees a level two cycles after the sensor output, so the wait
  // starts after that
  task automatic wait_stop_idle();
    int waited;
    waited = 0;
    repeat (4) @(negedge clk);
    do begin
      @(negedge clk);
      waited = waited + 1;
      if (waited > 4000) begin
        bench_fail("the stop did not end");
      end
    end while (!stop_model_idle() || probe_stop);
    repeat (4) @(negedge clk);
  endtask

  // A function call inside an assignment pattern gives 0 in Verilator, so
  // the middle hold is drawn into a variable first.
  function automatic int mid_hold();
    return $urandom_range(3, 250);
  endfunction

  task automatic sensor_on();
    reg_write(CSR_SENSOR_CTRL, 32'h00008001);
    repeat (4) @(negedge clk);
  endtask

  // Chattering alarm
  task automatic test_hold_chatter();
    int holds [4];
    int middle;
    int gaps  [$];
    int pulses;
    int length;
    int gap;

    load_case("droop");
    middle = mid_hold();
    holds  = '{0, 1, middle, 255};
    $display("hold_chatter: holds %0d %0d %0d %0d", holds[0], holds[1], holds[2], holds[3]);
    sensor_on();
    reg_write(CSR_ALARM_COUNT, 32'h0);
    pulses = 0;
    start_traffic(0, 0, 0, 0);

    foreach (holds[index]) begin
      reg_write(CSR_ALARM_CTRL, alarm_control(holds[index], 1'b1));
      gaps.delete();
      gaps = '{1, 2, 3, holds[index] - 1, holds[index], holds[index] + 1, holds[index] + 2, holds[index] + 3};
      start_intervals();
      for (int pulse = 0; pulse < 12; pulse++) begin
        length = chance(50) ? $urandom_range(1, 3) : $urandom_range(4, 8);
        if (pulse % 4 == 3) begin
          gap = holds[index] + $urandom_range(4, 40);
        end else if (chance(70)) begin
          gap = gaps[$urandom_range(0, gaps.size() - 1)];
        end else begin
          gap = $urandom_range(1, 2 * holds[index] + 6);
        end
        if (gap < 1) begin
          gap = 1;
        end
        droop_pulse(length, gap, holds[index]);
        pulses = pulses + 1;
      end
      repeat (holds[index] + 12) @(negedge clk);
      check_intervals($sformatf("hold_chatter, STOP_HOLD %0d", holds[index]));
      reg_expect(CSR_ALARM_COUNT, 32'(pulses), "ALARM_COUNT after a chattering alarm");
    end

    reg_write(CSR_ALARM_CTRL, 32'h0);
    finish_traffic();
    check_counts();
    check_error_status();
  endtask

  // Alarm rising again during a hold, before, at and after its last cycle
  task automatic test_hold_realarm();
    int holds [4];
    int middle;
    int gaps  [$];
    int pulses;
    int hold;

    middle = mid_hold();
    holds  = '{1, 2, middle, 255};
    sensor_on();
    reg_write(CSR_ALARM_COUNT, 32'h0);
    pulses = 0;

    foreach (holds[index]) begin
      hold = holds[index];
      reg_write(CSR_ALARM_CTRL, alarm_control(hold, 1'b1));
      gaps.delete();
      for (int gap = 1; gap <= hold + 2; gap++) begin
        if (gap == 1 || gap == hold / 2 || gap >= hold - 1) begin
          gaps.push_back(gap);
        end
      end
      foreach (gaps[choice]) begin
        start_intervals();
        droop_pulse($urandom_range(1, 8), gaps[choice], hold);
        droop_pulse($urandom_range(1, 8), hold + 8, hold);
        wait_stop_idle();
        check_intervals($sformatf("hold_realarm, STOP_HOLD %0d, gap %0d", hold, gaps[choice]));
        if (PROBE && (gaps[choice] <= hold) != (seen_first.size() == 1)) begin
          error($sformatf("hold_realarm: STOP_HOLD %0d, gap %0d gave %0d stops", hold, gaps[choice], seen_first.size()));
        end
        pulses = pulses + 2;
      end
      reg_expect(CSR_ALARM_COUNT, 32'(pulses), "ALARM_COUNT with alarms during holds");
    end
    reg_write(CSR_ALARM_CTRL, 32'h0);
  endtask

  // Find the edge at which an ALARM_CTRL write lands. Each sampled write
  // enables the alarm with the level held above it, so the rise of the stop
  // shows the edge whatever the hold does. The alarm is disabled again
  // between samples.
  task automatic calibrate_write_timing();
    longint raises [$];
    int     lands  [$];
    longint references [2];
    int     latency [2];
    bit     steady  [2];
    int     land;
    int     errors_before;
    string  edge_name;

    // Without the probe the latency seen on the probe build is taken as is
    if (!PROBE) begin
      write_reference = reg_period_ps / 2;
      write_latency   = WRITE_LATENCY;
      $display("write timing: %0d clk edges from reg_clk rising, not measured without the probe", write_latency);
      return;
    end

    references = '{0, reg_period_ps / 2};
    @(negedge clk);
    vpu_sensor_stim::droop_level = 2'd3;
    repeat (4) @(negedge clk);
    for (int sample = 0; sample < 8; sample++) begin
      errors_before = error_count;
      raise_not_before_ps = clean_raise(earliest_raise(), 2 + sample % 2);
      reg_write(CSR_ALARM_CTRL, alarm_control(0, 1'b1));
      raise_not_before_ps = 0;
      repeat (8) @(negedge clk);
      land = landed_cycle();
      if (land < 0 || error_count != errors_before) begin
        bench_fail("write timing: the stop did not show where an ALARM_CTRL write landed");
      end
      raises.push_back(reg_raise_ps);
      lands.push_back(land);
      reg_write(CSR_ALARM_CTRL, 32'h0);
      wait_stop_idle();
    end
    vpu_sensor_stim::droop_level = 2'd0;

    foreach (references[choice]) begin
      latency[choice] = lands[0] - first_edge_after(raises[0] + references[choice]);
      steady[choice]  = 1'b1;
      foreach (lands[sample]) begin
        if (lands[sample] - first_edge_after(raises[sample] + references[choice]) != latency[choice]) begin
          steady[choice] = 1'b0;
        end
      end
    end
    if (steady[1]) begin
      write_reference = references[1];
      write_latency   = latency[1];
    end else if (steady[0]) begin
      write_reference = references[0];
      write_latency   = latency[0];
    end else begin
      bench_fail("write timing: no fixed latency from the request to the write");
    end
    if (write_latency < 1 || write_latency > 16) begin
      bench_fail($sformatf("write timing: latency of %0d clk edges is outside 1 to 16", write_latency));
    end
    edge_name = "rising";
    if (write_reference == 0) begin
      edge_name = "falling";
    end
    $display("write timing: lands %0d clk edges after the first one following reg_clk %s",
             write_latency - 1, edge_name);
    if (write_reference != reg_period_ps / 2 || write_latency != WRITE_LATENCY) begin
      error($sformatf("write timing differs from the %0d edges after reg_clk rising that the build without the probe assumes",
                      WRITE_LATENCY));
    end
    wait_stop_idle();
  endtask

  // Plan a write that lands offset edges after the edge that clears the
  // alarm flop, and the last alarm cycle at the sensor output to suit
  task automatic plan_write(input int offset, output longint raise_ps, output int land, output int last_high);
    raise_ps = clean_raise(earliest_raise(), -1);
    forever begin
      land      = predict_landing(raise_ps);
      last_high = land - 3 - offset;
      if (last_high >= cycle + 3) begin
        break;
      end
      raise_ps = clean_raise(raise_ps + 1, -1);
    end
  endtask

  task automatic placed_write(input longint raise_ps, input int land, input logic [31:0] value);
    raise_not_before_ps = raise_ps;
    pin_next_write      = land;
    reg_write(CSR_ALARM_CTRL, value);
    raise_not_before_ps = 0;
    if (reg_raise_ps != raise_ps) begin
      bench_fail($sformatf("write planned for %0d ps was raised at %0d ps", raise_ps, reg_raise_ps));
    end
  endtask

  // STOP_HOLD written offset edges after the edge that clears the alarm
  // flop, then a second alarm gap cycles after the first
  task automatic hold_write_case(input int hold_old, input int hold_new, input int offset, input int gap);
    longint raise_ps;
    int     land;
    int     first;
    int     last_high;
    int     second_first;
    int     second_length;

    start_intervals();
    @(negedge clk);
    vpu_sensor_stim::droop_level = 2'd3;
    first = cycle + 1;
    plan_write(offset, raise_ps, land, last_high);
    second_length = $urandom_range(1, 4);
    fork
      begin
        wait_cycle(last_high);
        vpu_sensor_stim::droop_level = 2'd1;
        repeat (gap) @(negedge clk);
        vpu_sensor_stim::droop_level = 2'd2;
        second_first = cycle + 1;
        repeat (second_length) @(negedge clk);
        vpu_sensor_stim::droop_level = 2'd0;
      end
      placed_write(raise_ps, land, alarm_control(hold_new, 1'b1));
    join
    expect_stop(first, last_high, (land <= last_high + 2) ? hold_new : hold_old);
    expect_stop(second_first, second_first + second_length - 1,
                (land <= second_first + second_length + 1) ? hold_new : hold_old);
    wait_stop_idle();
    check_intervals($sformatf("hold_write, STOP_HOLD %0d to %0d at clearing edge plus %0d, gap %0d",
                              hold_old, hold_new, offset, gap));
    reg_write(CSR_ALARM_CTRL, alarm_control(hold_old, 1'b1));
  endtask

  // Alarm disabled during an alarm, with STOP_HOLD written in the same access
  task automatic hold_disable_case(input int hold_old, input int hold_new);
    longint raise_ps;
    int     land;
    int     first;
    int     last_high;
    int     length;

    reg_write(CSR_ALARM_CTRL, alarm_control(hold_old, 1'b1));
    start_intervals();
    @(negedge clk);
    vpu_sensor_stim::droop_level = 2'd3;
    first = cycle + 1;
    plan_write(0, raise_ps, land, last_high);
    placed_write(raise_ps, land, alarm_control(hold_new, 1'b0));
    // The alarm flop is set last in cycle land, as if the level had ended in land - 2
    expect_stop(first, land - 2, hold_new);
    wait_stop_idle();
    @(negedge clk);
    vpu_sensor_stim::droop_level = 2'd0;
    repeat (4) @(negedge clk);
    reg_write(CSR_ALARM_CTRL, alarm_control(hold_new, 1'b1));
    length = $urandom_range(1, 6);
    droop_pulse(length, hold_new + 8, hold_new);
    wait_stop_idle();
    check_intervals($sformatf("hold_write, alarm disabled with STOP_HOLD %0d to %0d", hold_old, hold_new));
  endtask

  task automatic test_hold_write();
    int pairs [3][2];
    int offsets [$];
    int hold_old;
    int hold_new;

    sensor_on();
    calibrate_write_timing();
    pairs = '{'{40, 12}, '{12, 40}, '{255, 0}};

    foreach (pairs[pair]) begin
      hold_old = pairs[pair][0];
      hold_new = pairs[pair][1];
      reg_write(CSR_ALARM_CTRL, alarm_control(hold_old, 1'b1));
      offsets.delete();
      offsets = '{-2, -1, 0, 1, hold_old / 2, hold_old - 1, hold_old, hold_old + 1};
      foreach (offsets[choice]) begin
        if (choice > 3 && offsets[choice] <= 1) begin
          continue;
        end
        hold_write_case(hold_old, hold_new, offsets[choice], hold_old + 6);
      end
      // Second alarm inside the old hold, after the write
      hold_write_case(hold_old, hold_new, 1, (hold_old > 20) ? hold_old - 4 : hold_old / 2 + 1);
    end

    hold_disable_case(40, 0);
    hold_disable_case(40, 40);
    hold_disable_case(12, 30);
    hold_disable_case(255, 0);
    reg_write(CSR_ALARM_CTRL, 32'h0);
  endtask

  // Core reset in a hold, then an access in the first cycle after it
  task automatic test_hold_reset_core();
    int holds [4];
    int middle;
    int hold;
    int next_hold;
    int length;
    int last_high;
    int into;

    middle = mid_hold();
    holds  = '{255, middle, 255, middle};
    foreach (holds[index]) begin
      hold      = holds[index];
      next_hold = mid_hold();
      sensor_on();
      reg_write(CSR_ALARM_CTRL, alarm_control(hold, 1'b1));
      reg_write(CSR_ALARM_COUNT, 32'h00000777);

      // Into the hold, or still in the alarm for the last case
      length = $urandom_range(2, 8);
      droop_pulse(length, 1, hold);
      last_high = cycle;
      into = -2;
      if (index != 3) begin
        into = $urandom_range(2, hold - 2);
      end
      if (index == 3) begin
        vpu_sensor_stim::droop_level = 2'd3;
      end
      wait_cycle(last_high + 3 + into);
      $display("hold_reset_core: core reset %0d cycles into a hold of %0d", into, hold);
      core_reset_assert();
      repeat ($urandom_range(2, 12)) @(posedge clk);
      core_reset_release();

      if (index % 2 == 0) begin
        reg_expect(CSR_ALARM_CTRL, 32'h0, "ALARM_CTRL in the first access after a core reset");
        reg_write(CSR_ALARM_CTRL, alarm_control(next_hold, 1'b1));
      end else begin
        reg_write(CSR_ALARM_CTRL, alarm_control(next_hold, 1'b1));
      end
      reg_expect(CSR_ALARM_CTRL, alarm_control(next_hold, 1'b1), "ALARM_CTRL after a core reset");
      reg_expect(CSR_ALARM_COUNT, 32'h0, "ALARM_COUNT after a core reset");
      if (probe_stop) begin
        error("stop_top still set after a core reset");
      end
      vpu_sensor_stim::droop_level = 2'd0;
      sensor_on();

      start_intervals();
      droop_pulse($urandom_range(1, 6), next_hold + 8, next_hold);
      wait_stop_idle();
      check_intervals($sformatf("hold_reset_core, STOP_HOLD %0d after the reset", next_hold));
      reg_expect(CSR_ALARM_COUNT, 32'h1, "ALARM_COUNT after a core reset and one alarm");
    end
    reg_write(CSR_ALARM_CTRL, 32'h0);
  endtask

  // Register-port reset in a hold, with a read or a write of ALARM_CTRL in
  // progress
  task automatic test_hold_reset_reg();
    int          holds [4];
    int          middle;
    int          hold;
    int          next_hold;
    int          length;
    int          first;
    int          into;
    bit          cut_write;
    logic [31:0] value;

    sensor_on();
    middle = mid_hold();
    holds  = '{255, middle, 255, 40};
    foreach (holds[index]) begin
      hold      = holds[index];
      next_hold = (hold == 255) ? 20 : 255;
      cut_write = index >= 2;
      reg_write(CSR_ALARM_CTRL, alarm_control(hold, 1'b1));
      start_intervals();
      length = $urandom_range(2, 8);
      @(negedge clk);
      vpu_sensor_stim::droop_level = 2'd3;
      first = cycle + 1;
      repeat (length) @(negedge clk);
      vpu_sensor_stim::droop_level = 2'd0;
      expect_stop(first, first + length - 1, hold);

      // Early in the hold, or across its release
      into = (index % 2 == 0) ? $urandom_range(2, 20) : hold - $urandom_range(8, 12);
      if (into < 2) begin
        into = 2;
      end
      wait_cycle(first + length + 2 + into);
      $display("hold_reset_reg: port reset %0d cycles into a hold of %0d, write in progress %0d",
               into, hold, cut_write);
      @(negedge reg_clk);
      reg_req   = 1'b1;
      reg_we    = cut_write;
      reg_addr  = CSR_ALARM_CTRL;
      reg_wdata = alarm_control(next_hold, 1'b1);
      if (cut_write) begin
        stop_model_open(1'b1, CSR_ALARM_CTRL, reg_wdata);
      end
      repeat ($urandom_range(0, 4)) @(negedge reg_clk);
      @(posedge reg_clk);
      pulse_delay(reg_period);
      reg_rst_n = 1'b0;
      reg_req   = 1'b0;
      repeat ($urandom_range(5, 7)) @(posedge reg_clk);
      pulse_delay(reg_period);
      reg_rst_n = 1'b1;
      wait (regport_high_edges >= 2);
      if (cut_write) begin
        stop_model_cut();
      end

      // First access after the reset, taken at H3
      reg_read(CSR_ALARM_CTRL, value);
      if (value !== alarm_control(hold, 1'b1) && !(cut_write && value === alarm_control(next_hold, 1'b1))) begin
        error($sformatf("ALARM_CTRL in the first access after a port reset: %h", value));
      end
      $display("hold_reset_reg: ALARM_CTRL %h after the reset", value);

      droop_pulse($urandom_range(1, 6), int'(value[11:4]) + 8, int'(value[11:4]));
      wait_stop_idle();
      check_intervals($sformatf("hold_reset_reg, STOP_HOLD %0d", hold));
    end
    reg_write(CSR_ALARM_CTRL, 32'h0);
  endtask

  // ALARM_CTRL fields and ALARM_COUNT across holds
  task automatic test_hold_regs();
    logic [31:0] value;
    int          gaps [6];
    int          first;

    sensor_on();
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      value = 32'h1 << bit_index;
      reg_write(CSR_ALARM_CTRL, value);
      reg_expect(CSR_ALARM_CTRL, value & ALARM_CTRL_MASK, $sformatf("ALARM_CTRL bit %0d", bit_index));
    end
    reg_write(CSR_ALARM_CTRL, 32'hFFFFFFFF);
    reg_expect(CSR_ALARM_CTRL, 32'h00000FF7, "ALARM_CTRL all ones");
    // Random values keep the alarm off. An alarm at level 0 followed by a
    // long hold would leave the model one state per possible write edge.
    for (int sample = 0; sample < 8; sample++) begin
      value = $urandom & 32'hFFFFFFFE;
      reg_write(CSR_ALARM_CTRL, value);
      reg_expect(CSR_ALARM_CTRL, value & ALARM_CTRL_MASK, "ALARM_CTRL random value");
    end
    reg_write(CSR_ALARM_CTRL, 32'h0);
    reg_expect(CSR_ALARM_CTRL, 32'h0, "ALARM_CTRL cleared");
    wait_stop_idle();

    // The alarm bit of SENSOR_STATUS is the alarm flop, which is clear in a hold
    reg_write(CSR_ALARM_CTRL, alarm_control(255, 1'b1));
    reg_write(CSR_ALARM_COUNT, 32'h0);
    start_intervals();
    droop_pulse(3, 1, 255);
    first = cycle;
    wait_cycle(first + 10);
    reg_expect(CSR_SENSOR_STATUS, {6'd0, vpu_sensor_stim::temperature, 14'd0, vpu_sensor_stim::droop_level},
               "SENSOR_STATUS in a hold");
    reg_expect(CSR_ALARM_CTRL, alarm_control(255, 1'b1), "ALARM_CTRL in a hold");
    reg_write(CSR_ALARM_COUNT, 32'h00000100);
    if ((PROBE ? !probe_stop : stop_model_idle()) || cycle > first + 200) begin
      error("the hold ended before the reads in it were done");
    end
    reg_expect(CSR_ALARM_COUNT, 32'h00000100, "ALARM_COUNT written in a hold");

    // Alarms again inside the hold, each one counted
    gaps = '{1, 2, 5, 100, 254, 255};
    wait_stop_idle();
    check_intervals("hold_regs, hold of 255");
    start_intervals();
    foreach (gaps[index]) begin
      droop_pulse($urandom_range(1, 5), gaps[index], 255);
    end
    droop_pulse(2, 1, 255);
    wait_stop_idle();
    check_intervals("hold_regs, alarms inside a hold of 255");
    if (PROBE && seen_first.size() != 1) begin
      error($sformatf("hold_regs: %0d stops for alarms inside one hold", seen_first.size()));
    end
    reg_expect(CSR_ALARM_COUNT, 32'h00000107, "ALARM_COUNT after alarms inside a hold");

    // Saturation inside a hold
    reg_write(CSR_ALARM_COUNT, 32'hFFFFFFFE);
    droop_pulse(2, 3, 255);
    droop_pulse(2, 3, 255);
    droop_pulse(2, 3, 255);
    wait_stop_idle();
    reg_expect(CSR_ALARM_COUNT, 32'hFFFFFFFF, "ALARM_COUNT saturated inside a hold");
    reg_write(CSR_ALARM_CTRL, 32'h0);
  endtask

  // Merged hold runs
  task automatic test_hold_a();
    test_hold_chatter();
    wait_stop_idle();
    test_hold_realarm();
    wait_stop_idle();
    test_hold_write();
  endtask

  task automatic test_hold_b();
    test_hold_reset_core();
    wait_stop_idle();
    test_hold_reset_reg();
    wait_stop_idle();
    test_hold_regs();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("pressure=%s", pressure));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    vpu_sensor_stim::droop_level = 2'd0;
    vpu_sensor_stim::temperature = 10'd300;

    if (test_name == "workload") begin
      pressure = "none";
    end
    set_pressure(pressure);
    $display("test %s, case %s, pressure %s, seed %0d", test_name, case_name, pressure, seed);

    start_clocks();
    initial_reset();

    case (test_name)
      "classes":         test_plain("classes");
      "random":          test_plain(case_name);
      "backpressure":    test_plain("backpressure");
      "hazards":         test_hazards();
      "workload":        test_workload();
      "droop":           test_droop();
      "regport":         test_regport();
      "reset_core":      test_reset_core();
      "reset_reg":       test_reset_reg();
      "hold_chatter":    test_hold_chatter();
      "hold_realarm":    test_hold_realarm();
      "hold_write":      test_hold_write();
      "hold_reset_core": test_hold_reset_core();
      "hold_reset_reg":  test_hold_reset_reg();
      "hold_regs":       test_hold_regs();
      "hold_a":          test_hold_a();
      "hold_b":          test_hold_b();
      default:           bench_fail({"unknown test: ", test_name});
    endcase

    repeat (20) @(negedge clk);
    $display("done: %0d ops, %0d load beats, %0d store beats, %0d completions, %0d register accesses",
             op_next, ld_next, st_next, cmp_next, reg_accesses);
    stop_model_report();
    if (error_count != 0) begin
      $display("BENCH FAIL: %0d errors", error_count);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
