// ============================================================================
// vpu_fma.sv
// Behavioural FMA stand-in for exact operands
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

  import lane_fp_pkg::*;

  localparam int FLAG_NX = 0;

  // One element: a*b + c with the kind's sign and constant rules
  function automatic logic [31:0] element(input logic [2:0] kind, input int format,
                                          input logic [31:0] a, input logic [31:0] b,
                                          input logic [31:0] c, output bit inexact);
    real a_value;
    real b_value;
    real c_value;
    real result;
    int  source_format;
    int  result_format;

    source_format = kind == 3'd4 ? FORMAT_BF16 : format;
    result_format = kind == 3'd4 ? FORMAT_FP32 : format;
    a_value       = decode(a, source_format);
    b_value       = decode(b, source_format);
    c_value       = decode(c, result_format);

    case (kind)
      3'd1:    result = a_value * b_value - c_value;
      3'd2:    result = a_value * b_value + (-0.0);
      3'd3:    result = a_value + c_value;
      default: result = a_value * b_value + c_value;
    endcase

    return encode(result, result_format, inexact);
  endfunction

  logic                 stage_valid  [4];
  logic [31:0]          stage_result0[4];
  logic [15:0]          stage_result1[4];
  logic [1:0]           stage_active [4];
  logic [3:0]           stage_flags  [4];
  logic [TAG_WIDTH-1:0] stage_tag    [4];

  logic        pair;
  logic [31:0] result0;
  logic [31:0] result1;
  bit          inexact0;
  bit          inexact1;

  always_comb begin
    pair    = in_kind != 3'd4 && in_fmt != 2'd0;
    result0 = element(in_kind, int'(in_fmt), in_a0, in_b0, in_c0, inexact0);
    result1 = element(in_kind, int'(in_fmt), {16'd0, in_a1}, {16'd0, in_b1}, {16'd0, in_c1}, inexact1);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int stage = 0; stage < 4; stage++) begin
        stage_valid[stage] <= 1'b0;
      end
    end else if (!stop) begin
      stage_valid[0]   <= in_valid;
      stage_result0[0] <= result0;
      stage_result1[0] <= result1[15:0];
      stage_active[0]  <= in_active & {pair, 1'b1};
      stage_flags[0]   <= {3'b000, (in_active[0] & inexact0) | (pair & in_active[1] & inexact1)};
      stage_tag[0]     <= in_tag;
      for (int stage = 1; stage < 4; stage++) begin
        stage_valid[stage]   <= stage_valid[stage-1];
        stage_result0[stage] <= stage_result0[stage-1];
        stage_result1[stage] <= stage_result1[stage-1];
        stage_active[stage]  <= stage_active[stage-1];
        stage_flags[stage]   <= stage_flags[stage-1];
        stage_tag[stage]     <= stage_tag[stage-1];
      end
    end
  end

  assign out_valid   = stage_valid[3];
  assign out_result0 = stage_result0[3];
  assign out_result1 = stage_result1[3];
  assign out_active  = stage_active[3];
  assign out_flags   = stage_flags[3];
  assign out_tag     = stage_tag[3];

endmodule
