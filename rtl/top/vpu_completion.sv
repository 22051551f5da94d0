// ============================================================================
// vpu_completion.sv
// In-order completion and lane report check
// ============================================================================
module vpu_completion (
  input  logic            clk,
  input  logic            reset,
  input  logic            stop,
  input  logic            port_block,
  input  logic            scan_en,

  // Allocation at issue
  input  logic            alloc,
  input  logic [7:0]      alloc_tag,
  input  logic            alloc_done,
  input  logic            alloc_error,
  input  logic            alloc_move,
  output logic [2:0]      alloc_index,
  output logic            space,
  output logic            move_pending,

  // Marks from the units
  input  logic            done_load,
  input  logic [2:0]      done_load_index,
  input  logic            done_store,
  input  logic [2:0]      done_store_index,
  input  logic            done_slide,
  input  logic [2:0]      done_slide_index,
  input  logic            done_slide_move,
  input  logic [63:0]     move_data,
  input  logic            done_fma,
  input  logic [2:0]      done_fma_index,
  input  logic [3:0]      fma_flags,

  // Captured lane reports: cmp_group, cmp_write, cmp_valid, cmp_result,
  // ld_done, st_valid, sl_rd_valid, sl_wr_done from bit 0 up
  input  logic [3:0][7:0] lane_reports,

  output logic            cmp_valid,
  output logic [7:0]      cmp_tag,
  output logic [4:0]      cmp_flags,
  output logic [63:0]     cmp_data,

  output logic            op_completed,
  output logic            error_illegal,
  output logic            error_mismatch,
  output logic [3:0]      lane_result
);

  localparam int DEPTH = 8;

  // --------------------------------------------------------------------------
  // Completion queue
  // --------------------------------------------------------------------------
  logic [7:0]       entry_tag   [DEPTH];
  logic [4:0]       entry_flags [DEPTH];
  logic [DEPTH-1:0] entry_done;
  logic [DEPTH-1:0] entry_move;
  logic [3:0]       head_ptr;
  logic [3:0]       tail_ptr;
  logic [3:0]       count;
  logic             pop;
  logic [2:0]       head;

  assign count       = tail_ptr - head_ptr;
  assign space       = (count != 4'(DEPTH));
  assign alloc_index = tail_ptr[2:0];
  assign head        = head_ptr[2:0];
  assign pop         = (count != 4'd0) & entry_done[head] & ~stop;

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic       entry_alloc;
    logic       tag_clk;
    logic [7:0] tag;

    assign entry_alloc = alloc & (tail_ptr[2:0] == 3'(index));

    vpu_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_alloc),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      tag <= alloc_tag;
    end

    assign entry_tag[index] = tag;

    always_ff @(posedge clk) begin
      if (reset) begin
        entry_done[index]  <= 1'b0;
        entry_move[index]  <= 1'b0;
        entry_flags[index] <= 5'd0;
      end else if (entry_alloc) begin
        entry_done[index]  <= alloc_done;
        entry_move[index]  <= alloc_move;
        entry_flags[index] <= {alloc_error, 4'd0};
      end else begin
        if ((done_load & (done_load_index == 3'(index))) |
            (done_store & (done_store_index == 3'(index))) |
            (done_slide & (done_slide_index == 3'(index)))) begin
          entry_done[index] <= 1'b1;
        end
        if (done_fma & (done_fma_index == 3'(index))) begin
          entry_done[index]  <= 1'b1;
          entry_flags[index] <= {1'b0, fma_flags};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_ptr     <= 4'd0;
      tail_ptr     <= 4'd0;
      move_pending <= 1'b0;
    end else begin
      if (alloc) begin
        tail_ptr <= tail_ptr + 4'd1;
      end
      if (pop) begin
        head_ptr <= head_ptr + 4'd1;
      end
      if (alloc & alloc_move) begin
        move_pending <= 1'b1;
      end else if (pop & entry_move[head]) begin
        move_pending <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Move data
  // --------------------------------------------------------------------------
  // One register serves every move, because issue holds a second move until
  // the first has completed.
  logic [63:0] move_result;
  logic        move_clk;

  vpu_clock_gate u_move_gate (
    .clk         (clk),
    .enable      (done_slide & done_slide_move),
    .test_enable (scan_en),
    .gated_clk   (move_clk)
  );

  always_ff @(posedge move_clk) begin
    move_result <= move_data;
  end

  // --------------------------------------------------------------------------
  // Completion port
  // --------------------------------------------------------------------------
  logic cmp_valid_q;
  logic port_clk;

  vpu_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (pop | reset),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (reset) begin
      cmp_tag   <= 8'd0;
      cmp_flags <= 5'd0;
      cmp_data  <= 64'd0;
    end else begin
      cmp_tag   <= entry_tag[head];
      cmp_flags <= entry_flags[head];
      cmp_data  <= entry_move[head] ? move_result : 64'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cmp_valid_q   <= 1'b0;
      error_illegal <= 1'b0;
    end else begin
      cmp_valid_q   <= pop;
      error_illegal <= pop & entry_flags[head][4];
    end
  end

  assign cmp_valid    = cmp_valid_q & ~port_block;
  assign op_completed = cmp_valid_q;

  // --------------------------------------------------------------------------
  // Lane report check
  // --------------------------------------------------------------------------
  logic mismatch;

  assign mismatch = |((lane_reports[1] ^ lane_reports[0]) |
                      (lane_reports[2] ^ lane_reports[0]) |
                      (lane_reports[3] ^ lane_reports[0]));

  always_ff @(posedge clk) begin
    if (reset) begin
      error_mismatch <= 1'b0;
    end else begin
      error_mismatch <= mismatch & ~stop;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_result
    assign lane_result[lane] = lane_reports[lane][3] & ~stop;
  end

endmodule
