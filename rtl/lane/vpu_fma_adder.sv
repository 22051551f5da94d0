// ============================================================================
// vpu_fma_adder.sv
// Parallel-prefix adder giving sum and sum plus one
// ============================================================================
module vpu_fma_adder #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] sum_plus_one
);

  function automatic int prefix_levels(int width);
    int levels;
    levels = 0;
    for (int step = 0; step < 16; step++) begin
      if ((1 << levels) < width) begin
        levels = levels + 1;
      end
    end
    return levels;
  endfunction

  localparam int LEVELS = prefix_levels(WIDTH);

  logic [WIDTH-1:0] generate_tree  [LEVELS+1];
  logic [WIDTH-1:0] propagate_tree [LEVELS+1];

  assign generate_tree[0]  = a & b;
  assign propagate_tree[0] = a ^ b;

  // Sklansky prefix tree
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar position = 0; position < WIDTH; position++) begin : g_position
      if (((position >> level) & 1) == 1) begin : g_merge
        localparam int LOWER = ((position >> level) << level) - 1;

        assign generate_tree[level+1][position]  = generate_tree[level][position]
                                                 | (propagate_tree[level][position] & generate_tree[level][LOWER]);
        assign propagate_tree[level+1][position] = propagate_tree[level][position] & propagate_tree[level][LOWER];
      end else begin : g_pass
        assign generate_tree[level+1][position]  = generate_tree[level][position];
        assign propagate_tree[level+1][position] = propagate_tree[level][position];
      end
    end
  end

  // Carries with carry-in zero and one
  logic [WIDTH-1:0] carry_zero;
  logic [WIDTH-1:0] carry_one;

  assign carry_zero = {generate_tree[LEVELS][WIDTH-2:0], 1'b0};
  assign carry_one  = {generate_tree[LEVELS][WIDTH-2:0] | propagate_tree[LEVELS][WIDTH-2:0], 1'b1};

  assign sum          = propagate_tree[0] ^ carry_zero;
  assign sum_plus_one = propagate_tree[0] ^ carry_one;

endmodule
