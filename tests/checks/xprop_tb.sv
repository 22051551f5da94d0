// ============================================================================
// xprop_tb.sv
// Unknown values at the top's outputs after reset
// ============================================================================
`timescale 1ns/1ps

module xprop_tb;

  // ==========================================================================
  // Ports
  // ==========================================================================
  reg          clk         = 1'b0;
  reg          rst_n       = 1'b0;
  reg          reg_clk     = 1'b0;
  reg          reg_rst_n   = 1'b0;
  reg          disp_valid  = 1'b0;
  wire         disp_ready;
  reg  [95:0]  disp_op     = 96'd0;
  reg  [63:0]  disp_scalar = 64'd0;
  reg          ld_valid    = 1'b0;
  wire         ld_ready;
  reg  [255:0] ld_data     = 256'd0;
  wire         st_valid;
  reg          st_ready    = 1'b1;
  wire [255:0] st_data;
  wire         cmp_valid;
  wire [7:0]   cmp_tag;
  wire [4:0]   cmp_flags;
  wire [63:0]  cmp_data;
  reg          reg_req     = 1'b0;
  wire         reg_ack;
  reg          reg_we      = 1'b0;
  reg  [5:0]   reg_addr    = 6'd0;
  reg  [31:0]  reg_wdata   = 32'd0;
  wire [31:0]  reg_rdata;
  reg          scan_en     = 1'b0;
  reg  [19:0]  scan_in     = 20'd0;
  wire [19:0]  scan_out;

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
  // Clocks
  // ==========================================================================
  always #0.5555 clk = ~clk;
  always #2.5 reg_clk = ~reg_clk;

  integer cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // ==========================================================================
  // Output check
  // ==========================================================================
  // Outputs are sampled on the falling edge of each clock, and each output
  // is named once, at its first unknown.
  reg         checking = 1'b0;
  reg  [13:0] reported = 14'd0;
  integer     unknowns = 0;

  task automatic check(input integer index, input string name, input logic unknown);
    if (checking && unknown && !reported[index]) begin
      reported[index] = 1'b1;
      unknowns = unknowns + 1;
      $display("UNKNOWN %s at cycle %0d (%0t)", name, cycle, $time);
    end
  endtask

  task automatic check_outputs;
    check(0,  "disp_ready", (^disp_ready) === 1'bx);
    check(1,  "ld_ready",   (^ld_ready)   === 1'bx);
    check(2,  "st_valid",   (^st_valid)   === 1'bx);
    check(3,  "cmp_valid",  (^cmp_valid)  === 1'bx);
    check(4,  "reg_ack",    (^reg_ack)    === 1'bx);
    // Data outputs count only while their valid or acknowledge is high
    check(5,  "st_data",    st_valid  === 1'b1 && (^st_data)   === 1'bx);
    check(6,  "cmp_tag",    cmp_valid === 1'b1 && (^cmp_tag)   === 1'bx);
    check(7,  "cmp_flags",  cmp_valid === 1'b1 && (^cmp_flags) === 1'bx);
    check(8,  "cmp_data",   cmp_valid === 1'b1 && (^cmp_data)  === 1'bx);
    check(9,  "reg_rdata",  reg_ack   === 1'b1 && (^reg_rdata) === 1'bx);
    check(10, "scan_out",   (^scan_out)   === 1'bx);
  endtask

  always @(negedge clk) check_outputs();
  always @(negedge reg_clk) check_outputs();

  // ==========================================================================
  // Traffic
  // ==========================================================================
  localparam logic [3:0] FMADD   = 4'd0;
  localparam logic [3:0] LOAD    = 4'd8;
  localparam logic [3:0] STORE   = 4'd9;
  localparam logic [3:0] MVTOS   = 4'd12;
  localparam logic [3:0] ILLEGAL = 4'd15;

  function automatic [95:0] operation(input [3:0] opcode, input [4:0] vd, input [4:0] vs1, input [4:0] vs2,
                                      input [4:0] vs3, input [7:0] vl, input [7:0] tag);
    operation = {50'd0, tag, vl, vs3, vs2, vs1, vd, 1'b0, 3'd0, 2'd0, opcode};
  endfunction

  // Ready is sampled in the middle of the cycle, so the next rising edge
  // takes the transfer.
  task automatic dispatch(input [95:0] op);
    @(negedge clk);
    disp_valid = 1'b1;
    disp_op    = op;
    while (disp_ready !== 1'b1) @(negedge clk);
    @(negedge clk);
    disp_valid = 1'b0;
  endtask

  task automatic reg_access(input logic write, input [5:0] address, input [31:0] data);
    @(negedge reg_clk);
    reg_req   = 1'b1;
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = data;
    while (reg_ack !== 1'b1) @(negedge reg_clk);
    reg_req = 1'b0;
    while (reg_ack !== 1'b0) @(negedge reg_clk);
  endtask

  // Eight load beats of FP32 elements between 1 and 2
  integer beats_sent = 0;
  reg     feeding    = 1'b0;
  integer element;

  always @(negedge clk) begin
    if (feeding && beats_sent < 8) begin
      ld_valid = 1'b1;
      for (element = 0; element < 8; element = element + 1) begin
        ld_data[32*element +: 32] = 32'h3F800000 | ((beats_sent * 8 + element) << 12);
      end
    end else begin
      ld_valid = 1'b0;
    end
  end

  always @(posedge clk) begin
    if (ld_valid && ld_ready) beats_sent <= beats_sent + 1;
  end

  integer beats_stored = 0;
  integer completions  = 0;

  always @(posedge clk) begin
    if (checking && st_valid && st_ready) beats_stored <= beats_stored + 1;
    if (checking && cmp_valid) completions <= completions + 1;
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    // Both resets together for six periods of reg_clk. Outputs are checked
    // from the fifth on, once the synchronized resets have acted in both
    // domains.
    #25;
    checking = 1'b1;
    #5;
    @(negedge clk);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;

    fork
      begin
        reg_access(1'b0, 6'h00, 32'd0);
        reg_access(1'b1, 6'h01, 32'h00002001);
        reg_access(1'b0, 6'h03, 32'd0);
      end
      begin
        feeding = 1'b1;
        dispatch(operation(LOAD,    5'd1, 5'd0, 5'd0, 5'd0, 8'd64, 8'd1));
        dispatch(operation(FMADD,   5'd2, 5'd1, 5'd1, 5'd1, 8'd64, 8'd2));
        dispatch(operation(STORE,   5'd0, 5'd2, 5'd0, 5'd0, 8'd64, 8'd3));
        dispatch(operation(MVTOS,   5'd0, 5'd2, 5'd0, 5'd0, 8'd1,  8'd4));
        dispatch(operation(ILLEGAL, 5'd0, 5'd0, 5'd0, 5'd0, 8'd1,  8'd5));
      end
    join

    while ((completions < 5 || beats_stored < 8) && cycle < 20000) @(posedge clk);
    repeat (20) @(posedge clk);

    $display("completions %0d of 5, store beats %0d of 8, cycles %0d", completions, beats_stored, cycle);
    if (unknowns == 0 && completions == 5 && beats_stored == 8) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #100000;
    $display("watchdog: no end after 100 us");
    $display("XPROP FAIL");
    $finish;
  end

endmodule
