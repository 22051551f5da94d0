// ============================================================================
// tb_regport.sv
// Register port crossing and reset testbench
// ============================================================================
`timescale 1ps / 1ps

module tb_regport;

  // Every clock edge falls on an even picosecond and every asynchronous
  // change on an odd one, so the bench's reset models never race the DUT.
  // clk therefore runs at 1112 ps.
  localparam int CLK_HALF = 556;

  logic        clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        rst_n;
  logic        reg_rst_n;
  logic        reg_req;
  logic        reg_we;
  logic [5:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        core_reset;
  logic        csr_access;
  logic        csr_write;
  logic [5:0]  csr_addr;
  logic [31:0] csr_wdata;
  logic [31:0] csr_rdata;

  vpu_regport dut (
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .clk        (clk),
    .core_reset (core_reset),
    .csr_access (csr_access),
    .csr_write  (csr_write),
    .csr_addr   (csr_addr),
    .csr_wdata  (csr_wdata),
    .csr_rdata  (csr_rdata)
  );

  // ==========================================================================
  // Clocks with a random phase
  // ==========================================================================
  int reg_half;
  int clk_phase;
  int reg_phase;

  initial begin
    clk_phase = 2 * $urandom_range(555);
    #(clk_phase);
    forever begin
      #(CLK_HALF) clk = ~clk;
    end
  end

  initial begin
    reg_half  = 2500 + 2 * ($urandom_range(40) - 20);
    reg_phase = 2 * $urandom_range(2499);
    #(reg_phase);
    forever begin
      #(reg_half) reg_clk = ~reg_clk;
    end
  end

  // ==========================================================================
  // Core reset sequence as the top builds it
  // ==========================================================================
  logic core_reset_sync;
  logic core_reset_d1;
  logic core_reset_d2;

  vpu_reset_sync u_core_sync (
    .clk           (clk),
    .reset_n_async (rst_n),
    .reset         (core_reset_sync)
  );

  always_ff @(posedge clk) begin
    core_reset_d1 <= core_reset_sync;
    core_reset_d2 <= core_reset_d1;
  end

  assign core_reset = core_reset_sync | core_reset_d1 | core_reset_d2;

  // ==========================================================================
  // Register file model
  // ==========================================================================
  logic [31:0] registers [64];
  int          access_count;
  logic        record_write [$];
  logic [5:0]  record_addr [$];
  logic [31:0] record_wdata [$];
  logic [31:0] record_rdata [$];
  int          errors;

  // Address 63 reads a free-running count, so a read taken in any cycle
  // other than the access cycle shows up as a data error.
  logic [31:0] live_count;

  assign csr_rdata = csr_addr == 6'd63 ? live_count : registers[csr_addr];

  // Handshake reset as seen in clk, modelled from reg_rst_n
  logic [1:0] handshake_model;

  always @(posedge clk) begin
    live_count      <= live_count + 32'd1;
    handshake_model <= {handshake_model[0], reg_rst_n};
    if (csr_access) begin
      if (core_reset) begin
        $display("ERROR %0t: access during core reset", $time);
        errors++;
      end
      if (!handshake_model[1]) begin
        $display("ERROR %0t: access during register-port reset", $time);
        errors++;
      end
      access_count++;
      record_write.push_back(csr_write);
      record_addr.push_back(csr_addr);
      record_wdata.push_back(csr_wdata);
      record_rdata.push_back(csr_rdata);
      if (csr_write) begin
        registers[csr_addr] <= csr_wdata;
      end
    end
  end

  // ==========================================================================
  // reg_clk monitor
  // ==========================================================================
  // The bench repeats both synchronizers in reg_clk to check the reset rules.
  logic [1:0]  port_model;
  logic [1:0]  core_model;
  logic        last_ack;
  logic        last_req;
  logic        last_core_model;
  logic [31:0] last_rdata;

  initial begin
    port_model      = 2'b00;
    core_model      = 2'b00;
    last_ack        = 1'b0;
    last_req        = 1'b0;
    last_core_model = 1'b1;
    last_rdata      = '0;
  end

  always @(posedge reg_clk) begin
    if (!port_model[1] && reg_ack) begin
      $display("ERROR %0t: reg_ack high during register-port reset", $time);
      errors++;
    end
    if (reg_ack && !last_ack && last_core_model) begin
      $display("ERROR %0t: reg_ack rose during core reset", $time);
      errors++;
    end
    if (reg_ack && last_ack && reg_rdata !== last_rdata) begin
      $display("ERROR %0t: reg_rdata changed while reg_ack high", $time);
      errors++;
    end
    if (reg_ack && !last_ack && !last_req) begin
      $display("ERROR %0t: reg_ack rose without a request", $time);
      errors++;
    end
    last_ack        = reg_ack;
    last_req        = reg_req;
    last_rdata      = reg_rdata;
    last_core_model = !core_model[1];
    port_model      <= {port_model[0], reg_rst_n};
    core_model      <= {core_model[0], rst_n};
  end

  // ==========================================================================
  // Resets
  // ==========================================================================
  // A request start may trigger a reset of either domain a random time later,
  // so that resets land at every point of the handshake.
  int unsigned reset_pct;
  int          core_resets;
  int          port_resets;
  logic        reset_pending;

  task automatic pulse_reset(input bit core, input int delay, input int width);
    #(2 * delay);
    if (core) begin
      rst_n = 1'b0;
      core_resets++;
    end else begin
      reg_rst_n = 1'b0;
      port_resets++;
    end
    #(2 * width);
    rst_n         = 1'b1;
    reg_rst_n     = 1'b1;
    reset_pending = 1'b0;
  endtask

  always @(posedge reg_req) begin
    if ($urandom_range(99) < reset_pct && !reset_pending) begin
      reset_pending = 1'b1;
      fork
        pulse_reset(1'($urandom_range(1)), $urandom_range(15000), 7500 + $urandom_range(15000));
      join_none
    end
  end

  // ==========================================================================
  // Requester
  // ==========================================================================
  int completed;
  int abandoned;
  int reads;
  int first_after_reset;

  task automatic transaction();
    logic        write;
    logic [5:0]  address;
    logic [31:0] data;
    bit          aborted;
    int          waited;
    int          count_before;

    write   = 1'($urandom_range(1));
    address = $urandom_range(3) == 0 ? 6'd63 : 6'($urandom_range(63));
    data    = $urandom;
    aborted = 0;
    waited  = 0;

    // Four-phase: raise the request, wait for reg_ack, drop it, wait for reg_ack to fall
    reg_req   = 1'b1;
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = data;
    forever begin
      @(posedge reg_clk);
      #1;
      waited++;
      if (!reg_rst_n || !port_model[1]) begin
        aborted = 1;
        break;
      end
      if (reg_ack) begin
        break;
      end
      if (waited > 400) begin
        $display("ERROR %0t: no acknowledge after 400 reg_clk cycles", $time);
        errors++;
        aborted = 1;
        break;
      end
    end

    if (!aborted) begin
      if (record_write.size() != 1) begin
        $display("ERROR %0t: %0d accesses for one request", $time, record_write.size());
        errors++;
      end else if (record_write[0] !== write || record_addr[0] !== address || (write && record_wdata[0] !== data)) begin
        $display("ERROR %0t: access does not match the request", $time);
        errors++;
      end else if (!write && reg_rdata !== record_rdata[0]) begin
        $display("ERROR %0t: reg_rdata %h, register held %h", $time, reg_rdata, record_rdata[0]);
        errors++;
      end
      completed++;
      reads += write ? 0 : 1;
    end else begin
      if (record_write.size() > 1) begin
        $display("ERROR %0t: %0d accesses for one abandoned request", $time, record_write.size());
        errors++;
      end
      abandoned++;
    end
    reg_req = 1'b0;

    while (reg_ack || !reg_rst_n || !port_model[1]) begin
      @(posedge reg_clk);
      #1;
    end
    record_write.delete();
    record_addr.delete();
    record_wdata.delete();
    record_rdata.delete();
  endtask

  initial begin
    errors            = 0;
    access_count      = 0;
    completed         = 0;
    abandoned         = 0;
    reads             = 0;
    core_resets       = 0;
    port_resets       = 0;
    first_after_reset = 0;
    reset_pct         = 0;
    reset_pending     = 1'b0;
    for (int index = 0; index < 64; index++) begin
      registers[index] = 32'(index) * 32'h0101_0101;
    end
    handshake_model = 2'b00;
    live_count      = '0;
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    reg_req   = 1'b0;
    reg_we    = 1'b0;
    reg_addr  = '0;
    reg_wdata = '0;
    #40001;
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;

    // The first request is raised in the first reg_clk cycle after reset
    @(posedge reg_clk);
    #1;
    first_after_reset++;
    transaction();

    // Back-to-back and spaced requests without resets
    repeat (300) begin
      repeat ($urandom_range(3)) @(posedge reg_clk);
      #1;
      transaction();
    end

    // Requests with resets of either domain at random points
    reset_pct = 35;
    repeat (1500) begin
      repeat ($urandom_range(2)) @(posedge reg_clk);
      #1;
      if (!rst_n || !reg_rst_n) begin
        wait (rst_n && reg_rst_n);
        @(posedge reg_clk);
        #1;
        first_after_reset++;
      end
      transaction();
    end
    reset_pct = 0;
    #100001;

    $display("regport: %0d completed (%0d reads), %0d abandoned, %0d core resets, %0d port resets, %0d requests right after a reset, %0d errors",
             completed, reads, abandoned, core_resets, port_resets, first_after_reset, errors);
    if (errors == 0 && core_resets > 100 && port_resets > 100) begin
      $display("PASS tb_regport");
    end else begin
      $display("FAIL tb_regport");
    end
    $finish;
  end

endmodule
