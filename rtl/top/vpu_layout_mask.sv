// ============================================================================
// vpu_layout_mask.sv
// Lane element mask for one word
// ============================================================================
module vpu_layout_mask (
  input  logic              width,
  input  logic signed [8:0] lower,
  input  logic signed [8:0] upper,
  output logic [15:0]       mask
);

  // Bounds count elements from the first element of the word. Lane l,
  // position p holds element 4p + l, and a 32-bit word has positions 0 and 1.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    for (genvar position = 0; position < 4; position++) begin : g_position
      localparam logic signed [8:0] ELEMENT = 9'(4*position + lane);

      if (position < 2) begin : g_both
        assign mask[4*lane + position] = (ELEMENT >= lower) && (ELEMENT < upper);
      end else begin : g_half
        assign mask[4*lane + position] = !width && (ELEMENT >= lower) && (ELEMENT < upper);
      end
    end
  end

endmodule
