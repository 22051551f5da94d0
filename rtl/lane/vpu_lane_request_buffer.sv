// ============================================================================
// vpu_lane_request_buffer.sv
// Two-entry buffer for bank requests
// ============================================================================
module vpu_lane_request_buffer #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             stop,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic [DEPTH-1:0] head_select,
  output logic [WIDTH-1:0] entry_data [DEPTH]
);

  localparam int POINTER_WIDTH = DEPTH > 1 ? $clog2(DEPTH) : 1;

  logic                     clk_run;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH:0]   count;
  logic                     full;

  vpu_clock_gate u_gate_run (
    .clk         (clk),
    .enable      (~stop | reset),
    .test_enable (scan_en),
    .gated_clk   (clk_run)
  );

  assign full       = count == DEPTH;
  assign head_valid = count != 0;

  // ----------------------------------------------------------------------------
  // Entries
  // ----------------------------------------------------------------------------
  // A popped entry keeps its data until the next push into it, because the
  // bank write port reads it in the cycle after the grant.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_push;
    logic clk_entry;

    // Icarus rejects a genvar in an instance port expression, so the
    // enable is named here.
    assign entry_push = push & ~stop & (write_pointer == entry);

    vpu_clock_gate u_gate_entry (
      .clk         (clk),
      .enable      (entry_push),
      .test_enable (scan_en),
      .gated_clk   (clk_entry)
    );

    logic [WIDTH-1:0] stored;

    always_ff @(posedge clk_entry) begin
      stored <= push_data;
    end

    assign entry_data[entry]  = stored;

    assign head_select[entry] = head_valid & (read_pointer == entry);
  end

  assign head_data = entry_data[read_pointer];

  // ----------------------------------------------------------------------------
  // Pointers
  // ----------------------------------------------------------------------------
  always_ff @(posedge clk_run) begin
    if (reset) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer == DEPTH - 1 ? '0 : write_pointer + 1'b1;
      end

      if (pop) begin
        read_pointer <= read_pointer == DEPTH - 1 ? '0 : read_pointer + 1'b1;
      end

      count <= count + push - pop;
    end
  end

  // Assertions start once a reset has been seen, because the state before
  // the first reset is arbitrary.
  logic checks_on;
  initial checks_on = 1'b0;
  always @(posedge clk) begin
    if (reset) begin
      checks_on <= 1'b1;
    end
  end

  // Overflow and underflow
  always_ff @(posedge clk) begin
    if (checks_on && !reset && !stop) begin
      assert (!(push && full));
      assert (!(pop && !head_valid));
    end
  end

endmodule
