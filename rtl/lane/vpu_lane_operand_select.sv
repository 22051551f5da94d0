// ============================================================================
// vpu_lane_operand_select.sv
// FMA operand elements from the queue heads
// ============================================================================
module vpu_lane_operand_select (
  input  logic [63:0] head_a,
  input  logic [63:0] head_b,
  input  logic [63:0] head_c,
  input  logic [31:0] scalar,
  input  logic        high_ab,
  input  logic        odd_element,
  input  logic        high_c,
  input  logic        b_scalar,
  input  logic        c_scalar,
  output logic [31:0] element_a0,
  output logic [31:0] element_b0,
  output logic [31:0] element_c0,
  output logic [15:0] element_a1,
  output logic [15:0] element_b1,
  output logic [15:0] element_c1
);

  logic [31:0] half_a;
  logic [31:0] half_b;
  logic [31:0] half_c;

  // Word halves
  // An FP32 or 16-bit pair issue takes one 32-bit half. A widening issue
  // takes one BF16 source element per cycle, so it also picks within the half.
  assign half_a = high_ab ? head_a[63:32] : head_a[31:0];
  assign half_b = high_ab ? head_b[63:32] : head_b[31:0];
  assign half_c = high_c  ? head_c[63:32] : head_c[31:0];

  // Element 0
  assign element_a0 = {half_a[31:16], odd_element ? half_a[31:16] : half_a[15:0]};
  assign element_b0 = b_scalar ? scalar : {half_b[31:16], odd_element ? half_b[31:16] : half_b[15:0]};
  assign element_c0 = c_scalar ? scalar : half_c;

  // Element 1
  assign element_a1 = half_a[31:16];
  assign element_b1 = b_scalar ? scalar[15:0] : half_b[31:16];
  assign element_c1 = c_scalar ? scalar[15:0] : half_c[31:16];

endmodule
