// ============================================================================
// vpu_fma_unpack.sv
// Floating-point operand field decode
// ============================================================================
module vpu_fma_unpack #(
  parameter int N = 24
) (
  input  logic [31:0]  raw,
  input  logic         fp32,
  input  logic         fp16,
  input  logic         high,
  output logic         sign,
  output logic [7:0]   exponent,
  output logic [N-1:0] significand,
  output logic         zero,
  output logic         inf,
  output logic         nan,
  output logic         snan
);

  logic [22:0] fraction;
  logic        exponent_ones;
  logic [23:0] significand_full;

  // Field select
  // The significand is right-aligned in its own precision, except for a
  // BF16 operand marked high, which takes the FP32 position. The hidden bit
  // is set even for a zero, whose product is masked later.
  assign sign = fp32 ? raw[31] : raw[15];

  assign exponent = fp32 ? raw[30:23]
                  : fp16 ? {3'b000, raw[14:10]}
                  :        raw[14:7];

  assign fraction = fp32 ? raw[22:0]
                  : fp16 ? {raw[9:0], 13'b0}
                  :        {raw[6:0], 16'b0};

  assign exponent_ones = fp32 ? &raw[30:23]
                       : fp16 ? &raw[14:10]
                       :        &raw[14:7];

  assign significand_full = fp32 ? {1'b1, raw[22:0]}
                          : fp16 ? {13'b0, 1'b1, raw[9:0]}
                          : high ? {1'b1, raw[6:0], 16'b0}
                          :        {16'b0, 1'b1, raw[6:0]};

  assign significand = significand_full[N-1:0];

  // Classes
  // A zero exponent field covers subnormals too, which are read as zero.
  assign zero = exponent == 8'd0;
  assign inf  = exponent_ones & (fraction == 23'd0);
  assign nan  = exponent_ones & (fraction != 23'd0);
  assign snan = nan & ~fraction[22];

endmodule
