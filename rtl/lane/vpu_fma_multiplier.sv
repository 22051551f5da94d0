// ============================================================================
// vpu_fma_multiplier.sv
// Significand multiplier reduced to three rows
// ============================================================================
module vpu_fma_multiplier #(
  parameter int N = 24
) (
  input  logic [N-1:0]   a,
  input  logic [N-1:0]   b,
  output logic [2*N-1:0] row0,
  output logic [2*N-1:0] row1,
  output logic [2*N-1:0] row2
);

  function automatic int next_rows(int rows);
    return (rows / 3) * 2 + rows % 3;
  endfunction

  function automatic int rows_at(int level);
    int rows;
    rows = N;
    for (int step = 0; step < level; step++) begin
      rows = next_rows(rows);
    end
    return rows;
  endfunction

  function automatic int tree_depth(int rows);
    int depth;
    depth = 0;
    for (int step = 0; step < 16; step++) begin
      if (rows > 3) begin
        rows  = next_rows(rows);
        depth = depth + 1;
      end
    end
    return depth;
  endfunction

  localparam int DEPTH = tree_depth(N);

  logic [2*N-1:0] tree [DEPTH+1][N];

  // Partial products
  for (genvar row = 0; row < N; row++) begin : g_partial
    assign tree[0][row] = (2*N)'(a & {N{b[row]}}) << row;
  end

  // Carry-save tree
  // Every partial sum stays below 2^(2N), so carries shifted out of the top
  // bit are always zero and the truncated rows stay exact.
  for (genvar level = 0; level < DEPTH; level++) begin : g_level
    localparam int ROWS   = rows_at(level);
    localparam int GROUPS = ROWS / 3;
    localparam int NEXT   = next_rows(ROWS);

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [2*N-1:0] x;
      logic [2*N-1:0] y;
      logic [2*N-1:0] z;

      assign x = tree[level][3*group];
      assign y = tree[level][3*group+1];
      assign z = tree[level][3*group+2];

      assign tree[level+1][2*group]   = x ^ y ^ z;
      assign tree[level+1][2*group+1] = ((x & y) | (x & z) | (y & z)) << 1;
    end

    for (genvar row = 3*GROUPS; row < ROWS; row++) begin : g_pass
      assign tree[level+1][2*GROUPS+row-3*GROUPS] = tree[level][row];
    end

    for (genvar row = NEXT; row < N; row++) begin : g_unused
      assign tree[level+1][row] = '0;
    end
  end

  // The last 3:2 level is left to the next stage, where it merges with the
  // aligned addend in one 4:2 level.
  assign row0 = tree[DEPTH][0];
  assign row1 = tree[DEPTH][1];
  assign row2 = tree[DEPTH][2];

endmodule
