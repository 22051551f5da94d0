// ============================================================================
// vpu_sram_64x64.sv
// Register-file bank wrapper, 64 x 64 with bit mask
// ============================================================================
module vpu_sram_64x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [5:0]  read_addr,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  // The macro draws the same energy at every clock edge, enabled or not,
  // so it is clocked only in cycles with an access. Read data holds while
  // the clock is gated, as it does with the read enable low. One gate
  // drives both clock pins, so that a read and a write of one row in one
  // cycle keep a single edge and the read returns the old word.
  logic access;
  logic access_clk;

  assign access = read_enable | write_enable;

  vpu_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  fakeregfile_64x64 u_macro (
    .rclk      (access_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_addr),
    .rdata_out (read_data),
    .wclk      (access_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

endmodule
