// ============================================================================
// vpu_fma_lzc.sv
// Leading-zero counter, binary tree
// ============================================================================
module vpu_fma_lzc #(
  parameter  int WIDTH = 75,
  localparam int BITS  = (WIDTH <= 2)  ? 1 : (WIDTH <= 4)  ? 2 : (WIDTH <= 8)  ? 3 :
                         (WIDTH <= 16) ? 4 : (WIDTH <= 32) ? 5 : (WIDTH <= 64) ? 6 : 7
) (
  input  logic [WIDTH-1:0] value,
  output logic [BITS-1:0]  count,
  output logic             all_zero
);

  localparam int SIZE = 1 << BITS;

  // Node j of a level covers the j-th block of the padded value, counted
  // from the most significant end.
  logic [SIZE-1:0] found [BITS+1];
  logic [BITS-1:0] zeros [BITS+1][SIZE];

  logic [SIZE-1:0] padded;

  assign padded = SIZE'({value, (SIZE-WIDTH)'(0)});

  for (genvar node = 0; node < SIZE; node++) begin : g_leaf
    assign found[0][node] = padded[SIZE-1-node];
    assign zeros[0][node] = '0;
  end

  for (genvar level = 0; level < BITS; level++) begin : g_level
    localparam int NODES = SIZE >> (level + 1);

    for (genvar node = 0; node < NODES; node++) begin : g_node
      logic upper_found;

      assign upper_found = found[level][2*node];

      assign found[level+1][node] = upper_found | found[level][2*node+1];

      if (level == 0) begin : g_first
        assign zeros[level+1][node] = BITS'(~upper_found);
      end else begin : g_merge
        assign zeros[level+1][node] = upper_found ? BITS'(zeros[level][2*node][level-1:0])
                                                  : BITS'({1'b1, zeros[level][2*node+1][level-1:0]});
      end
    end

    for (genvar node = NODES; node < SIZE; node++) begin : g_unused
      assign found[level+1][node] = 1'b0;
      assign zeros[level+1][node] = '0;
    end
  end

  assign count    = zeros[BITS][0];
  assign all_zero = ~found[BITS][0];

endmodule
