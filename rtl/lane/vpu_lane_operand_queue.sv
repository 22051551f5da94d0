// ============================================================================
// vpu_lane_operand_queue.sv
// FMA operand queue, one source word per entry
// ============================================================================
module vpu_lane_operand_queue #(
  parameter int DEPTH = 2
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        stop,
  input  logic        scan_en,
  input  logic        push,
  input  logic [63:0] push_data,
  input  logic [3:0]  push_stamp,
  input  logic        pop,
  output logic [63:0] head_data,
  output logic [3:0]  head_stamp
);

  localparam int POINTER_WIDTH = DEPTH > 1 ? $clog2(DEPTH) : 1;

  logic                     clk_run;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH:0]   count;
  logic [63:0]              entry_data  [DEPTH];
  logic [3:0]               entry_stamp [DEPTH];

  vpu_clock_gate u_gate_run (
    .clk         (clk),
    .enable      (~stop | reset),
    .test_enable (scan_en),
    .gated_clk   (clk_run)
  );

  // ----------------------------------------------------------------------------
  // Entries
  // ----------------------------------------------------------------------------
  // The push comes straight from the bank read data, with only the bank
  // select in front of these flops.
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

    logic [63:0] stored_data;
    logic [3:0]  stored_stamp;

    always_ff @(posedge clk_entry) begin
      stored_data  <= push_data;
      stored_stamp <= push_stamp;
    end

    assign entry_data[entry]  = stored_data;
    assign entry_stamp[entry] = stored_stamp;
  end

  assign head_data  = entry_data[read_pointer];
  assign head_stamp = entry_stamp[read_pointer];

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
      assert (!(push && !pop && count == DEPTH));
      assert (!(pop && count == 0));
    end
  end

endmodule
