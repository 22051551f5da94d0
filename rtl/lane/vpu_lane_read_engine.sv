// ============================================================================
// vpu_lane_read_engine.sv
// Bank read data return for store and repack
// ============================================================================
module vpu_lane_read_engine (
  input  logic        clk,
  input  logic        reset,
  input  logic        stop,
  input  logic        scan_en,
  input  logic [3:0]  capture,
  input  logic [63:0] bank_read_data [4],
  output logic        read_valid,
  output logic [63:0] read_data
);

  logic        clk_run;
  logic        clk_data;
  logic [63:0] selected;

  vpu_clock_gate u_gate_run (
    .clk         (clk),
    .enable      (~stop | reset),
    .test_enable (scan_en),
    .gated_clk   (clk_run)
  );

  vpu_clock_gate u_gate_data (
    .clk         (clk),
    .enable      ((|capture) & ~stop),
    .test_enable (scan_en),
    .gated_clk   (clk_data)
  );

  // Bank select
  always_comb begin
    selected = '0;
    for (int bank = 0; bank < 4; bank++) begin
      selected |= capture[bank] ? bank_read_data[bank] : 64'd0;
    end
  end

  // Output flops
  always_ff @(posedge clk_run) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= |capture;
    end
  end

  always_ff @(posedge clk_data) begin
    read_data <= selected;
  end

endmodule
