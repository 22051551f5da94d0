// ============================================================================
// vpu_layout_to_memory.sv
// Lane-layout beat to memory order
// ============================================================================
module vpu_layout_to_memory (
  input  logic         width,
  input  logic [255:0] lane_beat,
  output logic [255:0] memory_beat
);

  logic [255:0] half_order;
  logic [255:0] word_order;

  // Beat element 4p + l comes from lane l, position p
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    for (genvar position = 0; position < 4; position++) begin : g_half
      assign half_order[16*(4*position + lane) +: 16] = lane_beat[64*lane + 16*position +: 16];
    end

    for (genvar position = 0; position < 2; position++) begin : g_word
      assign word_order[32*(4*position + lane) +: 32] = lane_beat[64*lane + 32*position +: 32];
    end
  end

  assign memory_beat = width ? word_order : half_order;

endmodule
