// ============================================================================
// lane_fp_pkg.sv
// Floating-point helpers for the lane testbench
// ============================================================================
`timescale 1ps / 1ps

package lane_fp_pkg;

  // Formats
  localparam int FORMAT_FP32 = 0;
  localparam int FORMAT_FP16 = 1;
  localparam int FORMAT_BF16 = 2;

  function automatic int exponent_bits(int format);
    return format == FORMAT_FP16 ? 5 : 8;
  endfunction

  function automatic int mantissa_bits(int format);
    return format == FORMAT_FP32 ? 23 : format == FORMAT_FP16 ? 10 : 7;
  endfunction

  // Subnormals read as zero, as in the FMA
  function automatic real decode(logic [31:0] bits, int format);
    int  exponent_width;
    int  mantissa_width;
    int  width;
    int  bias;
    int  exponent;
    real magnitude;
    bit  sign;

    exponent_width = exponent_bits(format);
    mantissa_width = mantissa_bits(format);
    width          = 1 + exponent_width + mantissa_width;
    bias           = (1 << (exponent_width - 1)) - 1;
    sign           = bits[width-1];
    exponent       = (bits >> mantissa_width) & ((1 << exponent_width) - 1);

    if (exponent == 0) begin
      magnitude = 0.0;
    end else begin
      magnitude = (1.0 + real'(bits & ((1 << mantissa_width) - 1)) / (2.0 ** mantissa_width))
                * (2.0 ** (exponent - bias));
    end

    if (sign) begin
      return magnitude == 0.0 ? -0.0 : -magnitude;
    end
    return magnitude;
  endfunction

  // Truncates toward zero and reports whether bits were lost
  function automatic logic [31:0] encode(real value, int format, output bit inexact);
    int          exponent_width;
    int          mantissa_width;
    int          bias;
    int          exponent;
    real         magnitude;
    real         fraction;
    longint      mantissa;
    bit          sign;
    logic [63:0] raw;

    exponent_width = exponent_bits(format);
    mantissa_width = mantissa_bits(format);
    bias           = (1 << (exponent_width - 1)) - 1;
    raw            = $realtobits(value);
    sign           = raw[63];
    magnitude      = sign ? -value : value;
    inexact        = 1'b0;

    if (magnitude == 0.0) begin
      return 32'(sign) << (exponent_width + mantissa_width);
    end

    exponent = 0;
    while (magnitude >= 2.0) begin
      magnitude = magnitude / 2.0;
      exponent++;
    end
    while (magnitude < 1.0) begin
      magnitude = magnitude * 2.0;
      exponent--;
    end

    fraction = (magnitude - 1.0) * (2.0 ** mantissa_width);
    mantissa = longint'($floor(fraction));
    inexact  = real'(mantissa) != fraction;

    return (32'(sign) << (exponent_width + mantissa_width))
         | (32'(exponent + bias) << mantissa_width)
         | 32'(mantissa);
  endfunction

endpackage
