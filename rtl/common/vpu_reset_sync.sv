// ============================================================================
// vpu_reset_sync.sv
// Reset synchronizer, both edges, active-high output
// ============================================================================
module vpu_reset_sync (
  input  logic clk,
  input  logic reset_n_async,
  output logic reset
);

  // Both edges are synchronized because every flop downstream takes reset
  // through its data input; an asynchronous assertion could violate setup.
  logic reset_n_sync;

  vpu_sync #(.WIDTH(1)) u_sync (
    .clk      (clk),
    .async_in (reset_n_async),
    .sync_out (reset_n_sync)
  );

  assign reset = ~reset_n_sync;

endmodule
