// ============================================================================
// vpu_layout_to_lane.sv
// Memory-order beat to lane layout
// ============================================================================
module vpu_layout_to_lane (
  input  logic         width,
  input  logic [255:0] memory_beat,
  output logic [255:0] lane_beat
);

  logic [255:0] half_layout;
  logic [255:0] word_layout;

  // Lane l, position p holds beat element 4p + l
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    for (genvar position = 0; position < 4; position++) begin : g_half
      assign half_layout[64*lane + 16*position +: 16] = memory_beat[16*(4*position + lane) +: 16];
    end

    for (genvar position = 0; position < 2; position++) begin : g_word
      assign word_layout[64*lane + 32*position +: 32] = memory_beat[32*(4*position + lane) +: 32];
    end
  end

  assign lane_beat = width ? word_layout : half_layout;

endmodule
