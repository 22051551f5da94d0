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

    @(negedge reg_clk);
    reg_req   = 1'b1;
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = data;
    held_back = core_reset_in_reg();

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
    reg_expect(CSR_ALARM_CTRL, 32'h4, "ALARM_CTRL read-back");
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
      "classes":      test_plain("classes");
      "random":       test_plain(case_name);
      "backpressure": test_plain("backpressure");
      "hazards":      test_hazards();
      "workload":     test_workload();
      "droop":        test_droop();
      "regport":      test_regport();
      "reset_core":   test_reset_core();
      "reset_reg":    test_reset_reg();
      default:        bench_fail({"unknown test: ", test_name});
    endcase

    repeat (20) @(negedge clk);
    $display("done: %0d ops, %0d load beats, %0d store beats, %0d completions, %0d register accesses",
             op_next, ld_next, st_next, cmp_next, reg_accesses);
    if (error_count != 0) begin
      $display("BENCH FAIL: %0d errors", error_count);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
