// ============================================================================
// vpu_lane_sequencer.sv
// FMA group launch, operand reads and issue control
// ============================================================================
module vpu_lane_sequencer (
  input  logic        clk,
  input  logic        reset,
  input  logic        stop,
  input  logic        scan_en,

  // Operation from the pin registers
  input  logic        op_valid,
  input  logic        op_seq,
  input  logic [2:0]  op_kind,
  input  logic [1:0]  op_fmt,
  input  logic [2:0]  op_rm,
  input  logic [4:0]  op_vd,
  input  logic [4:0]  op_vs1,
  input  logic [4:0]  op_vs2,
  input  logic [4:0]  op_vs3,
  input  logic        op_scalar_sel,
  input  logic [31:0] op_scalar,
  input  logic [7:0]  op_vl,
  input  logic [1:0]  op_lane,
  input  logic [3:0]  op_limit0,
  input  logic [3:0]  op_limit1,

  // Operand reads for the next cycle (A, B, C)
  output logic [2:0]  operand_request,
  output logic [1:0]  operand_bank [3],
  output logic [5:0]  operand_row  [3],
  output logic        group_read_end,

  // Issue register
  output logic        issue_valid,
  output logic [1:0]  issue_active,
  output logic [2:0]  issue_kind,
  output logic [1:0]  issue_fmt,
  output logic [2:0]  issue_rm,
  output logic [31:0] issue_scalar,
  output logic        issue_pair,
  output logic        issue_high_ab,
  output logic        issue_odd_element,
  output logic        issue_high_c,
  output logic        issue_b_scalar,
  output logic        issue_c_scalar,
  output logic [2:0]  issue_pop,
  output logic [2:0]  issue_reads,

  // Result word completed by this issue
  output logic        issue_word_end,
  output logic [1:0]  issue_write_bank,
  output logic [5:0]  issue_write_row,
  output logic [3:0]  issue_write_quarters,
  output logic        issue_op_last
);

  localparam logic [2:0] KIND_FMADD  = 3'd0;
  localparam logic [2:0] KIND_FMSUB  = 3'd1;
  localparam logic [2:0] KIND_FADD   = 3'd3;
  localparam logic [2:0] KIND_FWMACC = 3'd4;

  localparam int OPERAND_A = 0;
  localparam int OPERAND_B = 1;
  localparam int OPERAND_C = 2;

  logic clk_run;

  vpu_clock_gate u_gate_run (
    .clk         (clk),
    .enable      (~stop | reset),
    .test_enable (scan_en),
    .gated_clk   (clk_run)
  );

  // ----------------------------------------------------------------------------
  // Operation decode
  // ----------------------------------------------------------------------------
  // Everything the launch and issue decisions need per group is derived
  // here, one cycle before the operation can launch.
  typedef struct packed {
    logic [2:0]      kind;
    logic [1:0]      fmt;
    logic [2:0]      rm;
    logic [31:0]     scalar;
    logic [4:0]      vd;
    logic            wide;
    logic            pair;
    logic            triple;
    logic            b_scalar;
    logic            c_scalar;
    logic [2:0]      read;
    logic [2:0][4:0] source;
    logic [2:0][1:0] step;
    logic [5:0]      slots;
    logic [5:0]      lane_slots;
    logic [2:0]      last_group;
  } context_t;

  context_t   decoded;
  logic [8:0] vl_round;
  logic [8:0] lane_round;
  logic [5:0] slots_less;
  logic       bank_ab;
  logic       bank_ac;

  always_comb begin
    decoded.kind     = op_kind;
    decoded.fmt      = op_fmt;
    decoded.rm       = op_rm;
    decoded.scalar   = op_scalar;
    decoded.vd       = op_vd;
    decoded.wide     = op_kind == KIND_FWMACC;
    decoded.pair     = !decoded.wide && op_fmt != 2'd0;
    decoded.b_scalar = op_scalar_sel && op_kind != KIND_FADD;
    decoded.c_scalar = op_scalar_sel && op_kind == KIND_FADD;

    // Operands read from the banks
    decoded.read[OPERAND_A] = 1'b1;
    decoded.read[OPERAND_B] = op_kind != KIND_FADD && !op_scalar_sel;
    decoded.read[OPERAND_C] = op_kind == KIND_FMADD || op_kind == KIND_FMSUB || op_kind == KIND_FWMACC
                           || (op_kind == KIND_FADD && !op_scalar_sel);

    decoded.source[OPERAND_A] = op_vs1;
    decoded.source[OPERAND_B] = op_vs2;
    decoded.source[OPERAND_C] = op_kind == KIND_FADD ? op_vs2 : op_vs3;

    bank_ab = decoded.source[OPERAND_A][1:0] == decoded.source[OPERAND_B][1:0];
    bank_ac = decoded.source[OPERAND_A][1:0] == decoded.source[OPERAND_C][1:0];

    decoded.triple = !decoded.wide && decoded.read[OPERAND_B] && decoded.read[OPERAND_C] && bank_ab && bank_ac;

    // Read step of each operand within the group
    // Two reads share a step only when they fall in different banks.
    if (decoded.wide) begin
      decoded.step[OPERAND_A] = 2'd1;
      decoded.step[OPERAND_B] = 2'd2;
      decoded.step[OPERAND_C] = 2'd0;
    end else if (decoded.triple) begin
      decoded.step[OPERAND_A] = 2'd0;
      decoded.step[OPERAND_B] = 2'd1;
      decoded.step[OPERAND_C] = 2'd2;
    end else begin
      decoded.step[OPERAND_A] = 2'd0;
      decoded.step[OPERAND_B] = {1'b0, bank_ab};
      decoded.step[OPERAND_C] = {1'b0, decoded.read[OPERAND_B] ? !bank_ab : bank_ac};
    end

    // Every lane runs ceil(vl/4) element slots and owns slot j when
    // 4j + lane < vl.
    vl_round           = {1'b0, op_vl} + 9'd3;
    lane_round         = vl_round - {7'd0, op_lane};
    decoded.slots      = vl_round[7:2];
    decoded.lane_slots = lane_round[7:2];
    slots_less         = decoded.slots - 6'd1;
    decoded.last_group = (decoded.wide || decoded.pair) ? slots_less[4:2] : slots_less[3:1];
  end

  // ----------------------------------------------------------------------------
  // Operation contexts, one per sequence parity
  // ----------------------------------------------------------------------------
  context_t   contexts [2];
  logic [1:0] context_valid;

  for (genvar parity = 0; parity < 2; parity++) begin : g_context
    logic context_load;
    logic clk_context;

    // Icarus rejects a genvar in an instance port expression, so the
    // enable is named here.
    assign context_load = op_valid & ~stop & (op_seq == parity);

    vpu_clock_gate u_gate_context (
      .clk         (clk),
      .enable      (context_load),
      .test_enable (scan_en),
      .gated_clk   (clk_context)
    );

    context_t stored;

    always_ff @(posedge clk_context) begin
      stored <= decoded;
    end

    assign contexts[parity] = stored;
  end

  // ----------------------------------------------------------------------------
  // Launch decision
  // ----------------------------------------------------------------------------
  logic       active;
  logic [2:0] next_group;
  logic [2:0] since_launch;
  logic       previous_wide;
  logic [1:0] previous_read_last;
  logic [3:0] active_limit;
  logic [2:0] launch_spacing;
  logic       launch;
  logic       launch_last;
  logic       active_n2;
  context_t   active_context;

  // Fields are read from a selected copy of the context, because Icarus
  // fails on a field select of an indexed array element.
  assign active_context = contexts[active];

  always_comb begin
    active_limit = active ? op_limit1 : op_limit0;
    active_n2    = !active_context.wide && !active_context.triple;

    // An N2 group behind a W group waits one cycle more, because its issue
    // starts three cycles after launch instead of four.
    launch_spacing = previous_wide && active_n2 ? 3'd4 : {1'b0, previous_read_last};

    launch      = context_valid[active] && active_limit > {1'b0, next_group} && since_launch >= launch_spacing;
    launch_last = next_group == active_context.last_group;
  end

  always_ff @(posedge clk_run) begin
    if (reset) begin
      context_valid      <= 2'b00;
      active             <= 1'b0;
      next_group         <= 3'd0;
      since_launch       <= 3'd7;
      previous_wide      <= 1'b0;
      previous_read_last <= 2'd0;
    end else begin
      if (launch) begin
        since_launch       <= 3'd0;
        previous_wide      <= active_context.wide;
        previous_read_last <= active_context.wide ? 2'd3 : active_context.triple ? 2'd2 : 2'd1;
        next_group         <= launch_last ? 3'd0 : next_group + 3'd1;
      end else if (since_launch != 3'd7) begin
        since_launch <= since_launch + 3'd1;
      end

      if (launch && launch_last) begin
        context_valid[active] <= 1'b0;
        active                <= ~active;
      end

      if (op_valid) begin
        context_valid[op_seq] <= 1'b1;
        if (context_valid == 2'b00) begin
          active <= op_seq;
        end
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Operand reads
  // ----------------------------------------------------------------------------
  logic       read_valid;
  logic [1:0] read_step;
  logic [1:0] read_last;
  logic       read_wide;
  logic [2:0] read_enable;
  logic [2:0][1:0] read_operand_step;
  logic [1:0] read_bank         [3];
  logic [5:0] read_row          [3];
  logic [1:0] launch_bank       [3];
  logic [5:0] launch_row        [3];
  logic [4:0] launch_pair_reg;
  logic       clk_launch;

  // A W group reads words 2g and 2g+1 of the accumulator pair. Both lie in
  // register vs3 + (g div 4).
  always_comb begin
    launch_bank[OPERAND_A] = active_context.source[OPERAND_A][1:0] + next_group[1:0];
    launch_row[OPERAND_A]  = {active_context.source[OPERAND_A], next_group[2]};
    launch_bank[OPERAND_B] = active_context.source[OPERAND_B][1:0] + next_group[1:0];
    launch_row[OPERAND_B]  = {active_context.source[OPERAND_B], next_group[2]};

    launch_pair_reg = active_context.source[OPERAND_C] + {4'd0, next_group[2]};
    if (active_context.wide) begin
      launch_bank[OPERAND_C] = launch_pair_reg[1:0] + {next_group[0], 1'b0};
      launch_row[OPERAND_C]  = {launch_pair_reg, next_group[1]};
    end else begin
      launch_bank[OPERAND_C] = active_context.source[OPERAND_C][1:0] + next_group[1:0];
      launch_row[OPERAND_C]  = {active_context.source[OPERAND_C], next_group[2]};
    end
  end

  vpu_clock_gate u_gate_launch (
    .clk         (clk),
    .enable      (launch & ~stop),
    .test_enable (scan_en),
    .gated_clk   (clk_launch)
  );

  always_ff @(posedge clk_launch) begin
    read_wide         <= active_context.wide;
    read_last         <= active_context.wide ? 2'd3 : active_context.triple ? 2'd2 : 2'd1;
    read_enable       <= active_context.read;
    read_operand_step <= active_context.step;
    for (int operand = 0; operand < 3; operand++) begin
      read_bank[operand] <= launch_bank[operand];
      read_row[operand]  <= launch_row[operand];
    end
  end

  always_ff @(posedge clk_run) begin
    if (reset) begin
      read_valid <= 1'b0;
      read_step  <= 2'd0;
    end else if (launch) begin
      read_valid <= 1'b1;
      read_step  <= 2'd0;
    end else if (read_valid) begin
      read_valid <= read_step != read_last;
      read_step  <= read_step + 2'd1;
    end
  end

  always_comb begin
    for (int operand = 0; operand < 3; operand++) begin
      operand_request[operand] = read_valid && read_enable[operand] && read_step == read_operand_step[operand];
      operand_bank[operand]    = read_bank[operand];
      operand_row[operand]     = read_row[operand];
    end

    // Second accumulator word of a W group, one bank on
    if (read_wide && read_step == 2'd3) begin
      operand_request[OPERAND_C] = read_valid;
      operand_bank[OPERAND_C]    = read_bank[OPERAND_C] + 2'd1;
    end

    group_read_end = read_valid && read_step == read_last;
  end

  // ----------------------------------------------------------------------------
  // Launch history
  // ----------------------------------------------------------------------------
  // Entry k holds the group launched k + 1 cycles ago. Issue starts three
  // cycles after the first read for N2 and four for N3 and W.
  logic       history_valid  [4];
  logic       history_parity [4];
  logic [2:0] history_group  [4];
  logic       history_wide   [4];
  logic       history_triple [4];
  logic       history_last   [4];

  always_ff @(posedge clk_run) begin
    if (reset) begin
      for (int stage = 0; stage < 4; stage++) begin
        history_valid[stage] <= 1'b0;
      end
    end else begin
      history_valid[0] <= launch;
      for (int stage = 1; stage < 4; stage++) begin
        history_valid[stage] <= history_valid[stage-1];
      end
    end
  end

  always_ff @(posedge clk_run) begin
    history_parity[0] <= active;
    history_group[0]  <= next_group;
    history_wide[0]   <= active_context.wide;
    history_triple[0] <= active_context.triple;
    history_last[0]   <= launch_last;
    for (int stage = 1; stage < 4; stage++) begin
      history_parity[stage] <= history_parity[stage-1];
      history_group[stage]  <= history_group[stage-1];
      history_wide[stage]   <= history_wide[stage-1];
      history_triple[stage] <= history_triple[stage-1];
      history_last[stage]   <= history_last[stage-1];
    end
  end

  // ----------------------------------------------------------------------------
  // Issue preparation
  // ----------------------------------------------------------------------------
  // The prepare register names the issue step of the next cycle, so the FMA
  // inputs come from flops.
  logic       prepare_valid;
  logic       prepare_parity;
  logic [2:0] prepare_group;
  logic       prepare_wide;
  logic       prepare_last;
  logic [1:0] prepare_step;
  logic       start_n2;
  logic       start_other;
  logic       prepare_end;

  assign start_n2    = history_valid[2] && !history_wide[2] && !history_triple[2];
  assign start_other = history_valid[3] && (history_wide[3] || history_triple[3]);
  assign prepare_end = prepare_step == (prepare_wide ? 2'd3 : 2'd1);

  always_ff @(posedge clk_run) begin
    if (reset) begin
      prepare_valid <= 1'b0;
      prepare_step  <= 2'd0;
    end else if (start_n2 || start_other) begin
      prepare_valid <= 1'b1;
      prepare_step  <= 2'd0;
    end else if (prepare_valid) begin
      prepare_valid <= !prepare_end;
      prepare_step  <= prepare_step + 2'd1;
    end
  end

  always_ff @(posedge clk_run) begin
    if (start_n2) begin
      prepare_parity <= history_parity[2];
      prepare_group  <= history_group[2];
      prepare_wide   <= history_wide[2];
      prepare_last   <= history_last[2];
    end else if (start_other) begin
      prepare_parity <= history_parity[3];
      prepare_group  <= history_group[3];
      prepare_wide   <= history_wide[3];
      prepare_last   <= history_last[3];
    end
  end

  // ----------------------------------------------------------------------------
  // Issue register
  // ----------------------------------------------------------------------------
  logic       pair;
  logic [5:0] slot;
  logic       slot_valid;
  logic [1:0] slot_active;
  logic       half_end;
  logic       word_end;
  logic [1:0] half_quarters;
  logic [4:0] result_reg;
  logic [2:0] result_word;
  logic [1:0] issue_half_quarters;
  logic       issue_parity;
  context_t   prepare_context;

  assign prepare_context = contexts[prepare_parity];

  always_comb begin
    pair = prepare_context.pair;

    if (prepare_wide) begin
      slot = {1'b0, prepare_group, prepare_step};
    end else if (pair) begin
      slot = {prepare_group, prepare_step[0], 1'b0};
    end else begin
      slot = {2'b00, prepare_group, prepare_step[0]};
    end

    slot_valid     = prepare_valid && slot < prepare_context.slots;
    slot_active[0] = prepare_valid && slot < prepare_context.lane_slots;
    slot_active[1] = prepare_valid && pair && (slot | 6'd1) < prepare_context.lane_slots;

    half_end      = prepare_step[0];
    word_end      = prepare_valid && half_end;
    half_quarters = pair ? slot_active : {2{slot_active[0]}};

    if (prepare_wide) begin
      result_reg  = prepare_context.vd + {4'd0, prepare_group[2]};
      result_word = {prepare_group[1:0], prepare_step[1]};
    end else begin
      result_reg  = prepare_context.vd;
      result_word = prepare_group;
    end
  end

  always_ff @(posedge clk_run) begin
    if (reset) begin
      issue_valid    <= 1'b0;
      issue_active   <= 2'b00;
      issue_pop      <= 3'b000;
      issue_word_end <= 1'b0;
      issue_op_last  <= 1'b0;
    end else begin
      issue_valid            <= slot_valid;
      issue_active           <= slot_active;
      issue_pop[OPERAND_A]   <= prepare_valid && (prepare_wide ? prepare_step == 2'd3 : half_end);
      issue_pop[OPERAND_B]   <= prepare_valid && prepare_context.read[OPERAND_B]
                             && (prepare_wide ? prepare_step == 2'd3 : half_end);
      issue_pop[OPERAND_C]   <= prepare_valid && prepare_context.read[OPERAND_C] && half_end;
      issue_word_end         <= word_end;
      issue_op_last          <= word_end && prepare_last && (!prepare_wide || prepare_step[1]);
    end
  end

  always_ff @(posedge clk_run) begin
    issue_parity         <= prepare_parity;
    issue_kind           <= prepare_context.kind;
    issue_fmt            <= prepare_context.fmt;
    issue_rm             <= prepare_context.rm;
    issue_pair           <= pair;
    issue_high_ab        <= prepare_wide ? prepare_step[1] : prepare_step[0];
    issue_odd_element    <= prepare_wide && prepare_step[0];
    issue_high_c         <= prepare_step[0];
    issue_b_scalar       <= prepare_context.b_scalar;
    issue_c_scalar       <= prepare_context.c_scalar;
    issue_reads          <= prepare_context.read;
    issue_half_quarters  <= half_quarters;
    issue_write_bank     <= result_reg[1:0] + result_word[1:0];
    issue_write_row      <= {result_reg, result_word[2]};
    issue_write_quarters <= {half_quarters, issue_half_quarters};
  end

  context_t issue_context;

  assign issue_context = contexts[issue_parity];
  assign issue_scalar  = issue_context.scalar;

  // ----------------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------------
  // A new operation may take a context only when no later cycle reads the
  // previous one with that parity. The issue register reads the scalar for
  // the last time in the cycle of the write.
  logic [1:0] context_busy;

  always_comb begin
    context_busy = 2'b00;
    for (int stage = 0; stage < 4; stage++) begin
      context_busy[history_parity[stage]] |= history_valid[stage];
    end
    context_busy[prepare_parity] |= prepare_valid;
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

  always_ff @(posedge clk) begin
    if (checks_on && !reset && !stop) begin
      if (op_valid) begin
        assert (!context_valid[op_seq]);
        assert (!context_busy[op_seq]);
      end
      assert (!((start_n2 || start_other) && prepare_valid && !prepare_end));
      assert (!(start_n2 && start_other));
    end
  end

endmodule
