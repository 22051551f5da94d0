// ============================================================================
// vpu_regport.sv
// Register port handshake from reg_clk to clk
// ============================================================================
module vpu_regport (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [5:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        clk,
  input  logic        core_reset,
  output logic        csr_access,
  output logic        csr_write,
  output logic [5:0]  csr_addr,
  output logic [31:0] csr_wdata,
  input  logic [31:0] csr_rdata
);

  // ==========================================================================
  // Resets
  // ==========================================================================
  logic port_reset;
  logic core_in_reset;
  logic handshake_reset;

  vpu_reset_sync u_port_reset_sync (
    .clk           (reg_clk),
    .reset_n_async (reg_rst_n),
    .reset         (port_reset)
  );

  vpu_reset_sync u_core_reset_sync (
    .clk           (reg_clk),
    .reset_n_async (rst_n),
    .reset         (core_in_reset)
  );

  vpu_reset_sync u_handshake_reset_sync (
    .clk           (clk),
    .reset_n_async (reg_rst_n),
    .reset         (handshake_reset)
  );

  // ==========================================================================
  // Request side (reg_clk)
  // ==========================================================================
  logic        request_q;
  logic        reg_ack_q;
  logic        ack_seen;
  logic        start;
  logic        deliver;
  logic        hold_clk;
  logic        write_hold_q;
  logic [5:0]  address_hold_q;
  logic [31:0] wdata_hold_q;

  // A new request waits for the previous acknowledge to return to zero on
  // both sides, whatever the ratio of the two clocks.
  assign start = reg_req & ~request_q & ~ack_seen & ~reg_ack_q & ~core_in_reset;

  // request_q stays high until the acknowledge is delivered, so a completed
  // access waits out a core reset instead of being dropped or repeated.
  assign deliver = request_q & ack_seen & ~core_in_reset;

  vpu_clock_gate u_hold_gate (
    .clk         (reg_clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    write_hold_q   <= reg_we;
    address_hold_q <= reg_addr;
    wdata_hold_q   <= reg_wdata;
  end

  always_ff @(posedge reg_clk) begin
    if (port_reset) begin
      request_q <= 1'b0;
      reg_ack_q <= 1'b0;
    end else begin
      request_q <= start | (request_q & ~deliver);
      reg_ack_q <= deliver | (reg_ack_q & reg_req);
    end
  end

  assign reg_ack = reg_ack_q & ~port_reset;

  // ==========================================================================
  // Access side (clk)
  // ==========================================================================
  logic request_seen;
  logic ack_q;
  logic access;
  logic rdata_clk;

  vpu_sync #(.WIDTH(1)) u_request_sync (
    .clk      (clk),
    .async_in (request_q),
    .sync_out (request_seen)
  );

  vpu_sync #(.WIDTH(1)) u_ack_sync (
    .clk      (reg_clk),
    .async_in (ack_q),
    .sync_out (ack_seen)
  );

  assign access = request_seen & ~ack_q & ~core_reset & ~handshake_reset;

  always_ff @(posedge clk) begin
    if (handshake_reset) begin
      ack_q <= 1'b0;
    end else begin
      ack_q <= access | (ack_q & request_seen);
    end
  end

  // Address, write flag and data come straight from the hold registers. They
  // are launched with request_q, at least two clk edges before the access
  // edge, and the crossing is bounded by a maximum delay.
  assign csr_access = access;
  assign csr_write  = write_hold_q;
  assign csr_addr   = address_hold_q;
  assign csr_wdata  = wdata_hold_q;

  vpu_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (access & ~write_hold_q),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    reg_rdata <= csr_rdata;
  end

endmodule
