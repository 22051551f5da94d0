// ============================================================================
// vpu_lane_collector.sv
// FMA result packing, write scheduling and reports
// ============================================================================
module vpu_lane_collector (
  input  logic        clk,
  input  logic        reset,
  input  logic        stop,
  input  logic        scan_en,

  // Issue register
  input  logic        issue_valid,
  input  logic        issue_word_end,
  input  logic [1:0]  issue_write_bank,
  input  logic [5:0]  issue_write_row,
  input  logic [3:0]  issue_write_quarters,
  input  logic        issue_op_last,
  input  logic [2:0]  issue_reads,
  input  logic [3:0]  head_stamp [3],

  // FMA output register
  input  logic        fma_valid,
  input  logic [31:0] fma_result0,
  input  logic [15:0] fma_result1,
  input  logic [3:0]  fma_flags,
  input  logic        fma_pair,
  input  logic        fma_word_end,

  // Write request, one cycle ahead of the write
  output logic        write_request,
  output logic [1:0]  write_bank,
  output logic [5:0]  write_row,
  output logic [3:0]  write_quarters,
  output logic [63:0] write_data,

  // Unstopped cycle count for the operand stamps
  output logic [3:0]  cycle_stamp,

  // Reports
  output logic        cmp_write,
  output logic        cmp_valid,
  output logic [3:0]  cmp_flags,
  output logic        cmp_result
);

  // Longest path from an operand read to its result write, in unstopped cycles
  localparam logic [3:0] OPERAND_BOUND = 4'd10;

  logic clk_run;
  logic clk_half;

  vpu_clock_gate u_gate_run (
    .clk         (clk),
    .enable      (~stop | reset),
    .test_enable (scan_en),
    .gated_clk   (clk_run)
  );

  // ----------------------------------------------------------------------------
  // Result packing
  // ----------------------------------------------------------------------------
  // A word's low half leaves the FMA one cycle before its high half, which
  // goes to the bank straight from the FMA output register.
  logic [31:0] packed_half;
  logic [31:0] low_half;

  assign packed_half = fma_pair ? {fma_result1, fma_result0[15:0]} : fma_result0;

  vpu_clock_gate u_gate_half (
    .clk         (clk),
    .enable      (fma_valid & ~stop),
    .test_enable (scan_en),
    .gated_clk   (clk_half)
  );

  always_ff @(posedge clk_half) begin
    low_half <= packed_half;
  end

  assign write_data = {packed_half, low_half};

  // ----------------------------------------------------------------------------
  // Write schedule
  // ----------------------------------------------------------------------------
  // The bank is requested three cycles after the issue of the word's last
  // element and written in the fourth.
  logic       stage_valid      [4];
  logic [1:0] stage_bank       [3];
  logic [5:0] stage_row        [3];
  logic [3:0] stage_quarters   [3];
  logic       stage_last       [4];
  logic       stage_high_valid [4];
  logic [2:0] stage_reads      [4];
  logic [3:0] stage_stamp      [4][3];

  always_ff @(posedge clk_run) begin
    if (reset) begin
      for (int stage = 0; stage < 4; stage++) begin
        stage_valid[stage] <= 1'b0;
      end
    end else begin
      stage_valid[0] <= issue_word_end;
      for (int stage = 1; stage < 4; stage++) begin
        stage_valid[stage] <= stage_valid[stage-1];
      end
    end
  end

  always_ff @(posedge clk_run) begin
    stage_bank[0]       <= issue_write_bank;
    stage_row[0]        <= issue_write_row;
    stage_quarters[0]   <= issue_write_quarters;
    stage_last[0]       <= issue_op_last;
    stage_high_valid[0] <= issue_valid;
    stage_reads[0]      <= issue_reads;

    // Stamps are copied element by element, because Icarus cannot assign a
    // whole row of a two-dimensional array.
    for (int operand = 0; operand < 3; operand++) begin
      stage_stamp[0][operand] <= head_stamp[operand];
    end
    for (int stage = 1; stage < 3; stage++) begin
      stage_bank[stage]     <= stage_bank[stage-1];
      stage_row[stage]      <= stage_row[stage-1];
      stage_quarters[stage] <= stage_quarters[stage-1];
    end
    for (int stage = 1; stage < 4; stage++) begin
      stage_last[stage]       <= stage_last[stage-1];
      stage_high_valid[stage] <= stage_high_valid[stage-1];
      stage_reads[stage]      <= stage_reads[stage-1];
      for (int operand = 0; operand < 3; operand++) begin
        stage_stamp[stage][operand] <= stage_stamp[stage-1][operand];
      end
    end
  end

  assign write_request  = stage_valid[2];
  assign write_bank     = stage_bank[2];
  assign write_row      = stage_row[2];
  assign write_quarters = stage_quarters[2];

  // ----------------------------------------------------------------------------
  // Reports
  // ----------------------------------------------------------------------------
  logic [3:0] flag_sum;
  logic [3:0] flag_total;

  assign flag_total = flag_sum | (fma_valid ? fma_flags : 4'd0);

  always_ff @(posedge clk_run) begin
    if (reset) begin
      flag_sum   <= 4'd0;
      cmp_write  <= 1'b0;
      cmp_valid  <= 1'b0;
      cmp_flags  <= 4'd0;
      cmp_result <= 1'b0;
    end else begin
      cmp_write  <= stage_valid[3];
      cmp_valid  <= stage_valid[3] && stage_last[3];
      cmp_result <= fma_valid;
      if (stage_valid[3] && stage_last[3]) begin
        cmp_flags <= flag_total;
        flag_sum  <= 4'd0;
      end else begin
        flag_sum  <= flag_total;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------------
  always_ff @(posedge clk_run) begin
    if (reset) begin
      cycle_stamp <= 4'd0;
    end else begin
      cycle_stamp <= cycle_stamp + 4'd1;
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

  // Every operand word reaches the bank write within the bound, and the
  // word's last result leaves the FMA in the cycle its write is presented.
  always_ff @(posedge clk) begin
    if (checks_on && !reset && !stop) begin
      if (stage_valid[3]) begin
        for (int operand = 0; operand < 3; operand++) begin
          assert (!stage_reads[3][operand] || 4'(cycle_stamp - stage_stamp[3][operand]) <= OPERAND_BOUND);
        end
      end
      assert ((fma_valid && fma_word_end) == (stage_valid[3] && stage_high_valid[3]));
    end
  end

endmodule
