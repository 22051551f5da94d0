// ============================================================================
// vpu_fma.sv
// Multi-format fused multiply-add, four stages
// ============================================================================
module vpu_fma #(
  parameter int TAG_WIDTH = 8
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 stop,
  input  logic                 scan_en,
  input  logic                 in_valid,
  input  logic [2:0]           in_kind,
  input  logic [1:0]           in_fmt,
  input  logic [2:0]           in_rm,
  input  logic [1:0]           in_active,
  input  logic [31:0]          in_a0,
  input  logic [31:0]          in_b0,
  input  logic [31:0]          in_c0,
  input  logic [15:0]          in_a1,
  input  logic [15:0]          in_b1,
  input  logic [15:0]          in_c1,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [31:0]          out_result0,
  output logic [15:0]          out_result1,
  output logic [1:0]           out_active,
  output logic [3:0]           out_flags,
  output logic [TAG_WIDTH-1:0] out_tag
);

  localparam logic [2:0] KIND_FWMACC = 3'd4;

  // Element datapaths
  // Element 1 exists only for the 16-bit formats, so it stays idle otherwise
  // whatever in_active[1] says.
  logic        pair_format;
  logic        element0_valid;
  logic        element1_valid;
  logic [31:0] result0;
  logic [15:0] result1;
  logic [3:0]  flags0;
  logic [3:0]  flags1;

  assign pair_format    = in_kind != KIND_FWMACC && in_fmt != 2'd0;
  assign element0_valid = in_valid & in_active[0];
  assign element1_valid = in_valid & in_active[1] & pair_format;

  vpu_fma_unit #(.N(24)) u_element0 (
    .clk        (clk),
    .reset      (reset),
    .stop       (stop),
    .scan_en    (scan_en),
    .in_valid   (element0_valid),
    .in_kind    (in_kind),
    .in_fmt     (in_fmt),
    .in_rm      (in_rm),
    .in_a       (in_a0),
    .in_b       (in_b0),
    .in_c       (in_c0),
    .out_result (result0),
    .out_flags  (flags0)
  );

  vpu_fma_unit #(.N(11)) u_element1 (
    .clk        (clk),
    .reset      (reset),
    .stop       (stop),
    .scan_en    (scan_en),
    .in_valid   (element1_valid),
    .in_kind    (in_kind),
    .in_fmt     (in_fmt),
    .in_rm      (in_rm),
    .in_a       (in_a1),
    .in_b       (in_b1),
    .in_c       (in_c1),
    .out_result (result1),
    .out_flags  (flags1)
  );

  // Operation pipeline
  logic                 stage1_valid;
  logic                 stage2_valid;
  logic                 stage3_valid;
  logic                 stage1_clk;
  logic                 stage2_clk;
  logic                 stage3_clk;
  logic                 output_clk;
  logic [TAG_WIDTH-1:0] stage1_tag;
  logic [TAG_WIDTH-1:0] stage2_tag;
  logic [TAG_WIDTH-1:0] stage3_tag;
  logic [1:0]           stage1_active;
  logic [1:0]           stage2_active;
  logic [1:0]           stage3_active;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      out_valid    <= 1'b0;
    end else if (!stop) begin
      stage1_valid <= in_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      out_valid    <= stage3_valid;
    end
  end

  vpu_clock_gate u_gate_stage1 (
    .clk         (clk),
    .enable      (in_valid & ~stop),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  vpu_clock_gate u_gate_stage2 (
    .clk         (clk),
    .enable      (stage1_valid & ~stop),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  vpu_clock_gate u_gate_stage3 (
    .clk         (clk),
    .enable      (stage2_valid & ~stop),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  vpu_clock_gate u_gate_output (
    .clk         (clk),
    .enable      (stage3_valid & ~stop),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_tag    <= in_tag;
    stage1_active <= in_active;
  end

  always_ff @(posedge stage2_clk) begin
    stage2_tag    <= stage1_tag;
    stage2_active <= stage1_active;
  end

  always_ff @(posedge stage3_clk) begin
    stage3_tag    <= stage2_tag;
    stage3_active <= stage2_active;
  end

  // Output register
  always_ff @(posedge output_clk) begin
    out_tag     <= stage3_tag;
    out_active  <= stage3_active;
    out_result0 <= result0;
    out_result1 <= result1;
    out_flags   <= flags0 | flags1;
  end

endmodule
