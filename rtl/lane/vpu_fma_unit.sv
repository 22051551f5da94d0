// ============================================================================
// vpu_fma_unit.sv
// One-element fused multiply-add datapath
// ============================================================================
module vpu_fma_unit #(
  parameter  int N   = 24,
  localparam int RAW = (N > 11) ? 32 : 16
) (
  input  logic           clk,
  input  logic           reset,
  input  logic           stop,
  input  logic           scan_en,
  input  logic           in_valid,
  input  logic [2:0]     in_kind,
  input  logic [1:0]     in_fmt,
  input  logic [2:0]     in_rm,
  input  logic [RAW-1:0] in_a,
  input  logic [RAW-1:0] in_b,
  input  logic [RAW-1:0] in_c,
  output logic [RAW-1:0] out_result,
  output logic [3:0]     out_flags
);

  function automatic int bits_for(int value);
    int bits;
    bits = 1;
    for (int step = 0; step < 16; step++) begin
      if ((1 << bits) <= value) begin
        bits = bits + 1;
      end
    end
    return bits;
  endfunction

  localparam bit WIDE          = N > 11;
  localparam int WINDOW        = 3 * N + 3;
  localparam int SHIFT_BITS    = bits_for(4 * N + 1);
  localparam int COUNT_BITS    = bits_for(WINDOW - 1);
  localparam int TRAILING_BITS = bits_for(N - 1);

  localparam logic [2:0] KIND_FMSUB  = 3'd1;
  localparam logic [2:0] KIND_FMUL   = 3'd2;
  localparam logic [2:0] KIND_FADD   = 3'd3;
  localparam logic [2:0] KIND_FWMACC = 3'd4;

  localparam logic [2:0] RM_RNE = 3'd0;
  localparam logic [2:0] RM_RDN = 3'd2;
  localparam logic [2:0] RM_RUP = 3'd3;
  localparam logic [2:0] RM_RMM = 3'd4;

  // Format slots
  // FWMACC places its BF16 product where an FP32 product lies, so that the
  // 24-bit rounding has room below the product. FP16 and BF16 products sit
  // right-aligned at the bottom of the multiplier.
  localparam int SLOT_FP32   = 0;
  localparam int SLOT_FWMACC = 1;
  localparam int SLOT_FP16   = 2;
  localparam int SLOT_BF16   = 3;

  function automatic int slot_precision(int slot);
    return (slot == SLOT_FP16) ? 11 : (slot == SLOT_BF16) ? 8 : 24;
  endfunction

  function automatic int slot_bias(int slot);
    return (slot == SLOT_FP16) ? 15 : 127;
  endfunction

  // Window position of the addend when it is clamped above the product
  function automatic int slot_top_shift(int slot);
    return 2 * (N - slot_precision(slot));
  endfunction

  // Shift = a + b - c + offset, on biased exponent fields
  function automatic int slot_shift_offset(int slot);
    return slot_precision(slot) + 3 + slot_top_shift(slot) - slot_bias(slot);
  endfunction

  // Biased result exponent of the window's top bit, product reference
  function automatic int slot_product_offset(int slot);
    return 3 * N + 3 - 2 * slot_precision(slot) - slot_bias(slot);
  endfunction

  // Biased result exponent of the window's top bit, addend reference
  function automatic int slot_addend_offset(int slot);
    return 3 * N - 3 * slot_precision(slot);
  endfunction

  // ==========================================================================
  // Stage 1: unpack, multiply, align addend
  // ==========================================================================

  logic       widening;
  logic       source_fp32;
  logic       source_fp16;
  logic       result_fp32;
  logic       result_fp16;
  logic       multiply_only;
  logic       add_only;
  logic [3:0] slot_select;

  assign widening      = WIDE && in_kind == KIND_FWMACC;
  assign source_fp32   = WIDE && !widening && in_fmt == 2'd0;
  assign source_fp16   = !widening && in_fmt == 2'd1;
  assign result_fp32   = WIDE && (widening || in_fmt == 2'd0);
  assign result_fp16   = source_fp16;
  assign multiply_only = in_kind == KIND_FMUL;
  assign add_only      = in_kind == KIND_FADD;

  assign slot_select[SLOT_FP32]   = source_fp32;
  assign slot_select[SLOT_FWMACC] = widening;
  assign slot_select[SLOT_FP16]   = source_fp16;
  assign slot_select[SLOT_BF16]   = !widening && !source_fp32 && !source_fp16;

  // Operand decode
  logic         a_sign;
  logic [7:0]   a_exponent;
  logic [N-1:0] a_significand;
  logic         a_zero;
  logic         a_inf;
  logic         a_nan;
  logic         a_snan;

  logic         b_field_sign;
  logic [7:0]   b_field_exponent;
  logic [N-1:0] b_field_significand;
  logic         b_field_zero;
  logic         b_field_inf;
  logic         b_field_nan;
  logic         b_field_snan;

  logic         c_field_sign;
  logic [7:0]   c_exponent;
  logic [N-1:0] c_field_significand;
  logic         c_field_zero;
  logic         c_field_inf;
  logic         c_field_nan;
  logic         c_field_snan;

  vpu_fma_unpack #(.N(N)) u_unpack_a (
    .raw         (32'(in_a)),
    .fp32        (source_fp32),
    .fp16        (source_fp16),
    .high        (widening),
    .sign        (a_sign),
    .exponent    (a_exponent),
    .significand (a_significand),
    .zero        (a_zero),
    .inf         (a_inf),
    .nan         (a_nan),
    .snan        (a_snan)
  );

  vpu_fma_unpack #(.N(N)) u_unpack_b (
    .raw         (32'(in_b)),
    .fp32        (source_fp32),
    .fp16        (source_fp16),
    .high        (widening),
    .sign        (b_field_sign),
    .exponent    (b_field_exponent),
    .significand (b_field_significand),
    .zero        (b_field_zero),
    .inf         (b_field_inf),
    .nan         (b_field_nan),
    .snan        (b_field_snan)
  );

  vpu_fma_unpack #(.N(N)) u_unpack_c (
    .raw         (32'(in_c)),
    .fp32        (result_fp32),
    .fp16        (result_fp16),
    .high        (1'b0),
    .sign        (c_field_sign),
    .exponent    (c_exponent),
    .significand (c_field_significand),
    .zero        (c_field_zero),
    .inf         (c_field_inf),
    .nan         (c_field_nan),
    .snan        (c_field_snan)
  );

  // FADD multiplies by 1.0, FMUL adds -0
  logic         b_sign;
  logic [7:0]   b_exponent;
  logic [N-1:0] b_significand;
  logic         b_zero;
  logic         b_inf;
  logic         b_nan;
  logic         b_snan;

  logic         c_sign;
  logic [N-1:0] c_significand;
  logic         c_zero;
  logic         c_inf;
  logic         c_nan;
  logic         c_snan;

  assign b_sign        = !add_only && b_field_sign;
  assign b_exponent    = !add_only ? b_field_exponent : result_fp16 ? 8'd15 : 8'd127;
  assign b_zero        = !add_only && b_field_zero;
  assign b_inf         = !add_only && b_field_inf;
  assign b_nan         = !add_only && b_field_nan;
  assign b_snan        = !add_only && b_field_snan;

  always_comb begin
    if (!add_only) begin
      b_significand = b_field_significand;
    end else if (source_fp32) begin
      b_significand = N'(24'h800000);
    end else if (source_fp16) begin
      b_significand = N'(24'h000400);
    end else begin
      b_significand = N'(24'h000080);
    end
  end

  assign c_sign        = multiply_only || (c_field_sign ^ (in_kind == KIND_FMSUB));
  assign c_zero        = multiply_only || c_field_zero;
  assign c_significand = c_field_significand & {N{~c_zero}};
  assign c_inf         = !multiply_only && c_field_inf;
  assign c_nan         = !multiply_only && c_field_nan;
  assign c_snan        = !multiply_only && c_field_snan;

  // Special cases
  logic product_sign;
  logic product_zero;
  logic product_inf;
  logic inf_times_zero;
  logic inf_clash;
  logic invalid;
  logic special_nan;
  logic special_inf;
  logic inf_sign;
  logic subtract;
  logic keep_zero_sign;

  assign product_sign   = a_sign ^ b_sign;
  assign product_zero   = a_zero | b_zero;
  assign product_inf    = a_inf | b_inf;
  assign inf_times_zero = (a_inf & b_zero) | (a_zero & b_inf);
  assign inf_clash      = product_inf & ~a_nan & ~b_nan & ~inf_times_zero & c_inf & (product_sign ^ c_sign);
  assign invalid        = a_snan | b_snan | c_snan | inf_times_zero | inf_clash;
  assign special_nan    = a_nan | b_nan | c_nan | invalid;
  assign special_inf    = product_inf | c_inf;
  assign inf_sign       = product_inf ? product_sign : c_sign;
  assign subtract       = product_sign ^ c_sign;

  // A zero product keeps its own sign under FMUL in every rounding mode,
  // because the -0 addend is only a device for reusing the adder.
  assign keep_zero_sign = product_zero & c_zero & (multiply_only | ~subtract);

  // Alignment shift per format slot
  // Each slot adds its own raw exponent fields so that the format select
  // comes after the adders rather than in front of them.
  logic [31:0]           a_raw;
  logic [31:0]           b_raw;
  logic [31:0]           c_raw;
  logic [3:0]            slot_on_top;
  logic [3:0]            slot_far;
  logic [9:0]            slot_shift [4];
  logic [SHIFT_BITS-1:0] slot_shift_amount [4];
  logic                  addend_on_top;
  logic                  shift_far;
  logic [SHIFT_BITS-1:0] shift;

  assign a_raw = 32'(in_a);
  assign b_raw = 32'(in_b);
  assign c_raw = 32'(in_c);

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    localparam int                HIGH_FIELD   = (slot == SLOT_FP32) ? 30 : 14;
    localparam int                ADDEND_FIELD = (slot == SLOT_FP32 || slot == SLOT_FWMACC) ? 30 : 14;
    localparam int                FIELD_BITS   = (slot == SLOT_FP16) ? 5 : 8;
    localparam logic signed [9:0] TOP_SHIFT    = 10'(slot_top_shift(slot));
    localparam logic signed [9:0] FAR_SHIFT    = 10'(1 << SHIFT_BITS);

    logic [9:0] a_term;
    logic [9:0] b_term;
    logic [9:0] c_term;
    logic [9:0] offset;
    logic [9:0] first_sum;
    logic [9:0] first_carry;
    logic [9:0] second_sum;
    logic [9:0] second_carry;

    assign a_term = 10'(a_raw[HIGH_FIELD -: FIELD_BITS]);
    assign b_term = add_only ? 10'(slot_bias(slot)) : 10'(b_raw[HIGH_FIELD -: FIELD_BITS]);
    assign c_term = ~10'(c_raw[ADDEND_FIELD -: FIELD_BITS]);
    assign offset = 10'(slot_shift_offset(slot) + 1);

    assign first_sum    = a_term ^ b_term ^ c_term;
    assign first_carry  = {(a_term[8:0] & b_term[8:0]) | (a_term[8:0] & c_term[8:0]) | (b_term[8:0] & c_term[8:0]), 1'b0};
    assign second_sum   = first_sum ^ first_carry ^ offset;
    assign second_carry = {(first_sum[8:0] & first_carry[8:0]) | (first_sum[8:0] & offset[8:0])
                         | (first_carry[8:0] & offset[8:0]), 1'b0};

    vpu_fma_adder #(.WIDTH(10)) u_shift_adder (
      .a            (second_sum),
      .b            (second_carry),
      .sum          (slot_shift[slot]),
      .sum_plus_one ()
    );

    assign slot_shift_amount[slot] = slot_shift[slot][SHIFT_BITS-1:0];
    assign slot_on_top[slot]       = signed'(slot_shift[slot]) <= TOP_SHIFT;
    assign slot_far[slot]          = signed'(slot_shift[slot]) >= FAR_SHIFT;
  end

  always_comb begin
    shift = '0;
    for (int slot = 0; slot < 4; slot++) begin
      shift = shift | ({SHIFT_BITS{slot_select[slot]}} & slot_shift_amount[slot]);
    end
  end

  assign addend_on_top = product_zero | (|(slot_select & slot_on_top));
  assign shift_far     = |(slot_select & slot_far);

  // Addend alignment
  // The addend is inverted before the shift when the signs differ, and the
  // shift fills with the same polarity, so the window arrives in one's
  // complement without an XOR after the shifter. The clamp cases are
  // selected after the shifter to keep them off the shift-amount path.
  logic [4*N+2:0] shifter_input;
  logic [4*N+2:0] shift_stage [SHIFT_BITS+1];
  logic [3*N+1:0] top_window;
  logic [3*N+1:0] addend_window;

  assign shifter_input  = {subtract, c_significand ^ {N{subtract}}, {(3*N+2){subtract}}};
  assign shift_stage[0] = shifter_input;

  for (genvar level = 0; level < SHIFT_BITS; level++) begin : g_shifter
    logic [4*N+2:0] shifted;

    assign shifted                = signed'(shift_stage[level]) >>> (1 << level);
    assign shift_stage[level + 1] = shift[level] ? shifted : shift_stage[level];
  end

  // Clamped position for each format slot
  logic [3*N+1:0] slot_top_window [4];

  for (genvar slot = 0; slot < 4; slot++) begin : g_top
    logic [4*N+2:0] clamped;

    assign clamped               = signed'(shifter_input) >>> slot_top_shift(slot);
    assign slot_top_window[slot] = clamped[4*N+1:N];
  end

  always_comb begin
    top_window = '0;
    for (int slot = 0; slot < 4; slot++) begin
      top_window = top_window | ({(3*N+2){slot_select[slot]}} & slot_top_window[slot]);
    end
  end

  assign addend_window = addend_on_top ? top_window
                       : shift_far     ? {(3*N+2){subtract}}
                       :                 shift_stage[SHIFT_BITS][4*N+1:N];

  // Bits of the addend shifted below the window only set the sticky bit,
  // which is found from the trailing-zero count instead of an OR tree.
  logic [TRAILING_BITS-1:0] addend_trailing;
  logic                     addend_trailing_zero;
  logic [SHIFT_BITS-1:0]    sticky_threshold;
  logic                     addend_sticky;

  logic [N-1:0] addend_reversed;

  for (genvar position = 0; position < N; position++) begin : g_addend_reverse
    assign addend_reversed[position] = c_significand[N-1-position];
  end

  vpu_fma_lzc #(.WIDTH(N)) u_addend_trailing (
    .value    (addend_reversed),
    .count    (addend_trailing),
    .all_zero (addend_trailing_zero)
  );

  assign sticky_threshold = SHIFT_BITS'(addend_trailing) + SHIFT_BITS'(2 * N + 3);
  assign addend_sticky    = ~addend_trailing_zero & ~addend_on_top & (shift_far | (shift >= sticky_threshold));

  // Result exponent reference
  logic [9:0] product_offset;
  logic [9:0] addend_offset;
  logic [9:0] product_reference;
  logic [9:0] reference_exponent;

  always_comb begin
    product_offset = '0;
    addend_offset  = '0;
    for (int slot = 0; slot < 4; slot++) begin
      if (slot_select[slot]) begin
        product_offset = product_offset | 10'(slot_product_offset(slot));
        addend_offset  = addend_offset | 10'(slot_addend_offset(slot));
      end
    end
  end

  assign product_reference  = 10'(a_exponent) + 10'(b_exponent) + product_offset;
  assign reference_exponent = (addend_on_top & ~c_zero) ? 10'(c_exponent) + addend_offset : product_reference;

  // Product in three rows
  logic [2*N-1:0] product_row0;
  logic [2*N-1:0] product_row1;
  logic [2*N-1:0] product_row2;

  vpu_fma_multiplier #(.N(N)) u_multiplier (
    .a    (a_significand),
    .b    (b_significand),
    .row0 (product_row0),
    .row1 (product_row1),
    .row2 (product_row2)
  );

  // Stage 1 registers
  // A zero or subnormal operand went through the multiplier with its hidden
  // bit set, so its product is dropped on the way into the register.
  logic stage1_valid;
  logic stage1_clk;

  vpu_clock_gate u_gate_stage1 (
    .clk         (clk),
    .enable      (in_valid & ~stop),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  logic [2*N-1:0] stage1_product_row0;
  logic [2*N-1:0] stage1_product_row1;
  logic [2*N-1:0] stage1_product_row2;
  logic [3*N+1:0] stage1_addend;
  logic           stage1_addend_sticky;
  logic           stage1_subtract;
  logic [9:0]     stage1_exponent;
  logic           stage1_product_sign;
  logic           stage1_addend_sign;
  logic           stage1_zero_sign;
  logic           stage1_special_nan;
  logic           stage1_invalid;
  logic           stage1_special_inf;
  logic           stage1_inf_sign;
  logic [2:0]     stage1_rm;
  logic           stage1_result_fp32;
  logic           stage1_result_fp16;

  always_ff @(posedge stage1_clk) begin
    stage1_product_row0  <= product_row0 & {2*N{~product_zero}};
    stage1_product_row1  <= product_row1 & {2*N{~product_zero}};
    stage1_product_row2  <= product_row2 & {2*N{~product_zero}};
    stage1_addend        <= addend_window;
    stage1_addend_sticky <= addend_sticky ^ subtract;
    stage1_subtract      <= subtract;
    stage1_exponent      <= reference_exponent;
    stage1_product_sign  <= product_sign;
    stage1_addend_sign   <= c_sign;
    stage1_zero_sign     <= keep_zero_sign ? product_sign : (in_rm == RM_RDN);
    stage1_special_nan   <= special_nan;
    stage1_invalid       <= invalid;
    stage1_special_inf   <= special_inf;
    stage1_inf_sign      <= inf_sign;
    stage1_rm            <= in_rm;
    stage1_result_fp32   <= result_fp32;
    stage1_result_fp16   <= result_fp16;
  end

  // ==========================================================================
  // Stage 2: merge addend, add, take magnitude
  // ==========================================================================

  logic [WINDOW:0]   row0_term;
  logic [WINDOW:0]   row1_term;
  logic [WINDOW:0]   row2_term;
  logic [WINDOW:0]   addend_term;
  logic [WINDOW:0]   row_partial;
  logic [WINDOW:0]   row_transfer;
  logic [WINDOW:0]   merged_sum;
  logic [WINDOW:0]   merged_carry;
  logic [WINDOW:0]   total;
  logic [WINDOW:0]   total_plus_one;
  logic              negative;
  logic [WINDOW-1:0] magnitude;
  logic              result_sign;

  assign row0_term   = (WINDOW+1)'({stage1_product_row0, 1'b0});
  assign row1_term   = (WINDOW+1)'({stage1_product_row1, 1'b0});
  assign row2_term   = (WINDOW+1)'({stage1_product_row2, 1'b0});
  assign addend_term = {stage1_subtract, stage1_addend, stage1_addend_sticky};

  // Four-to-two merge
  assign row_partial  = row0_term ^ row1_term ^ row2_term;
  assign row_transfer = {(row0_term[WINDOW-1:0] & row1_term[WINDOW-1:0])
                       | (row0_term[WINDOW-1:0] & row2_term[WINDOW-1:0])
                       | (row1_term[WINDOW-1:0] & row2_term[WINDOW-1:0]), 1'b0};
  assign merged_sum   = row_partial ^ row_transfer ^ addend_term;
  assign merged_carry = {(row_partial[WINDOW-1:0] & row_transfer[WINDOW-1:0])
                       | (row_partial[WINDOW-1:0] & addend_term[WINDOW-1:0])
                       | (row_transfer[WINDOW-1:0] & addend_term[WINDOW-1:0]), 1'b0};

  // With the addend in one's complement the total is short by one, so a
  // positive difference takes the sum plus one and a negative one is inverted.
  vpu_fma_adder #(.WIDTH(WINDOW+1)) u_adder (
    .a            (merged_sum),
    .b            (merged_carry),
    .sum          (total),
    .sum_plus_one (total_plus_one)
  );

  assign negative    = stage1_subtract & total[WINDOW];
  assign result_sign = negative ? stage1_addend_sign : stage1_product_sign;

  assign magnitude = negative        ? ~total[WINDOW-1:0]
                   : stage1_subtract ? total_plus_one[WINDOW-1:0]
                   :                   total[WINDOW-1:0];

  // Stage 2 registers
  logic stage2_valid;
  logic stage2_clk;

  vpu_clock_gate u_gate_stage2 (
    .clk         (clk),
    .enable      (stage1_valid & ~stop),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  logic [WINDOW-1:0] stage2_magnitude;
  logic [9:0]        stage2_exponent;
  logic              stage2_sign;
  logic              stage2_zero_sign;
  logic              stage2_special_nan;
  logic              stage2_invalid;
  logic              stage2_special_inf;
  logic              stage2_inf_sign;
  logic [2:0]        stage2_rm;
  logic              stage2_result_fp32;
  logic              stage2_result_fp16;

  always_ff @(posedge stage2_clk) begin
    stage2_magnitude   <= magnitude;
    stage2_exponent    <= stage1_exponent;
    stage2_sign        <= result_sign;
    stage2_zero_sign   <= stage1_zero_sign;
    stage2_special_nan <= stage1_special_nan;
    stage2_invalid     <= stage1_invalid;
    stage2_special_inf <= stage1_special_inf;
    stage2_inf_sign    <= stage1_inf_sign;
    stage2_rm          <= stage1_rm;
    stage2_result_fp32 <= stage1_result_fp32;
    stage2_result_fp16 <= stage1_result_fp16;
  end

  // ==========================================================================
  // Stage 3: normalize, select rounding bits
  // ==========================================================================

  logic [COUNT_BITS-1:0] leading_zeros;
  logic [COUNT_BITS-1:0] trailing_zeros;
  logic                  exact_zero;
  logic                  trailing_all_zero;
  logic [WINDOW-1:0]     normalized;
  logic [COUNT_BITS:0]   zero_run;
  logic                  normalized_sticky;
  logic [9:0]            normalized_exponent;
  logic [9:0]            exponent_max;

  vpu_fma_lzc #(.WIDTH(WINDOW)) u_leading (
    .value    (stage2_magnitude),
    .count    (leading_zeros),
    .all_zero (exact_zero)
  );

  logic [WINDOW-1:0] magnitude_reversed;

  for (genvar position = 0; position < WINDOW; position++) begin : g_magnitude_reverse
    assign magnitude_reversed[position] = stage2_magnitude[WINDOW-1-position];
  end

  vpu_fma_lzc #(.WIDTH(WINDOW)) u_trailing (
    .value    (magnitude_reversed),
    .count    (trailing_zeros),
    .all_zero (trailing_all_zero)
  );

  assign normalized = stage2_magnitude << leading_zeros;

  // Sticky from the two zero counts
  assign zero_run = (COUNT_BITS+1)'(trailing_zeros) + (COUNT_BITS+1)'(leading_zeros);

  always_comb begin
    if (stage2_result_fp32) begin
      normalized_sticky = zero_run <= (COUNT_BITS+1)'(WINDOW - 26);
    end else if (stage2_result_fp16) begin
      normalized_sticky = zero_run <= (COUNT_BITS+1)'(WINDOW - 13);
    end else begin
      normalized_sticky = zero_run <= (COUNT_BITS+1)'(WINDOW - 10);
    end
  end

  // Rounding position
  // Bits below the last kept place are filled with ones, so that an
  // increment of the whole field carries straight into that place. Packing
  // never reads the filled bits.
  logic [24:0] aligned;
  logic [23:0] filled;
  logic        lsb;
  logic        round_bit;

  assign aligned = 25'(normalized[WINDOW-1 -: N+1]) << (24 - N);

  assign filled = stage2_result_fp32 ? aligned[24:1]
                : stage2_result_fp16 ? {aligned[24:14], 13'h1fff}
                :                      {aligned[24:17], 16'hffff};

  assign lsb = stage2_result_fp32 ? aligned[1]
             : stage2_result_fp16 ? aligned[14]
             :                      aligned[17];

  assign round_bit = stage2_result_fp32 ? aligned[0]
                   : stage2_result_fp16 ? aligned[13]
                   :                      aligned[16];

  // Biased exponent and its range checks for both rounding carries
  assign normalized_exponent = stage2_exponent - 10'(leading_zeros);
  assign exponent_max        = stage2_result_fp16 ? 10'd30 : 10'd254;

  // Stage 3 registers
  logic stage3_valid;
  logic stage3_clk;

  vpu_clock_gate u_gate_stage3 (
    .clk         (clk),
    .enable      (stage2_valid & ~stop),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  logic [23:0] stage3_significand;
  logic        stage3_lsb;
  logic        stage3_round_bit;
  logic        stage3_sticky;
  logic [7:0]  stage3_exponent;
  logic        stage3_overflow_plain;
  logic        stage3_overflow_carry;
  logic        stage3_tiny_plain;
  logic        stage3_tiny_carry;
  logic        stage3_exact_zero;
  logic        stage3_sign;
  logic        stage3_zero_sign;
  logic        stage3_special_nan;
  logic        stage3_invalid;
  logic        stage3_special_inf;
  logic        stage3_inf_sign;
  logic [2:0]  stage3_rm;
  logic        stage3_result_fp32;
  logic        stage3_result_fp16;

  always_ff @(posedge stage3_clk) begin
    stage3_significand    <= filled;
    stage3_lsb            <= lsb;
    stage3_round_bit      <= round_bit;
    stage3_sticky         <= normalized_sticky;
    stage3_exponent       <= normalized_exponent[7:0];
    stage3_overflow_plain <= ~normalized_exponent[9] & (normalized_exponent > exponent_max);
    stage3_overflow_carry <= ~normalized_exponent[9] & (normalized_exponent >= exponent_max);
    stage3_tiny_plain     <= normalized_exponent[9] | (normalized_exponent == 10'd0);
    stage3_tiny_carry     <= normalized_exponent[9];
    stage3_exact_zero     <= exact_zero;
    stage3_sign           <= stage2_sign;
    stage3_zero_sign      <= stage2_zero_sign;
    stage3_special_nan    <= stage2_special_nan;
    stage3_invalid        <= stage2_invalid;
    stage3_special_inf    <= stage2_special_inf;
    stage3_inf_sign       <= stage2_inf_sign;
    stage3_rm             <= stage2_rm;
    stage3_result_fp32    <= stage2_result_fp32;
    stage3_result_fp16    <= stage2_result_fp16;
  end

  // ==========================================================================
  // Stage 4: round, range check, pack
  // ==========================================================================

  // Round increment
  logic inexact;
  logic round_up;

  assign inexact = stage3_round_bit | stage3_sticky;

  always_comb begin
    case (stage3_rm)
      RM_RNE:  round_up = stage3_round_bit & (stage3_sticky | stage3_lsb);
      RM_RDN:  round_up = inexact & stage3_sign;
      RM_RUP:  round_up = inexact & ~stage3_sign;
      RM_RMM:  round_up = stage3_round_bit;
      default: round_up = 1'b0;
    endcase
  end

  // Significand increment
  logic [24:0] incremented;
  logic [24:0] rounded;
  logic        carry_out;

  vpu_fma_adder #(.WIDTH(25)) u_round (
    .a            ({1'b0, stage3_significand}),
    .b            (25'd0),
    .sum          (),
    .sum_plus_one (incremented)
  );

  assign rounded   = round_up ? incremented : {1'b0, stage3_significand};
  assign carry_out = round_up & incremented[24];

  // Range check
  logic [7:0] final_exponent;
  logic       overflow;
  logic       tiny;
  logic       overflow_to_inf;

  assign final_exponent = carry_out ? stage3_exponent + 8'd1 : stage3_exponent;
  assign overflow       = carry_out ? stage3_overflow_carry : stage3_overflow_plain;
  assign tiny           = carry_out ? stage3_tiny_carry : stage3_tiny_plain;

  always_comb begin
    case (stage3_rm)
      RM_RNE:  overflow_to_inf = 1'b1;
      RM_RDN:  overflow_to_inf = stage3_sign;
      RM_RUP:  overflow_to_inf = ~stage3_sign;
      RM_RMM:  overflow_to_inf = 1'b1;
      default: overflow_to_inf = 1'b0;
    endcase
  end

  // Packing
  logic [31:0] packed_normal;
  logic [31:0] packed_nan;
  logic [31:0] packed_inf_magnitude;
  logic [31:0] packed_largest;
  logic [31:0] sign_bit;

  assign packed_normal = stage3_result_fp32 ? {stage3_sign, final_exponent, rounded[22:0]}
                       : stage3_result_fp16 ? {16'h0000, stage3_sign, final_exponent[4:0], rounded[22:13]}
                       :                      {16'h0000, stage3_sign, final_exponent, rounded[22:16]};

  always_comb begin
    if (stage3_result_fp32) begin
      packed_nan           = 32'h7fc00000;
      packed_inf_magnitude = 32'h7f800000;
      packed_largest       = 32'h7f7fffff;
      sign_bit             = 32'h80000000;
    end else if (stage3_result_fp16) begin
      packed_nan           = 32'h00007e00;
      packed_inf_magnitude = 32'h00007c00;
      packed_largest       = 32'h00007bff;
      sign_bit             = 32'h00008000;
    end else begin
      packed_nan           = 32'h00007fc0;
      packed_inf_magnitude = 32'h00007f80;
      packed_largest       = 32'h00007f7f;
      sign_bit             = 32'h00008000;
    end
  end

  logic [31:0] result;
  logic [3:0]  flags;

  always_comb begin
    if (stage3_special_nan) begin
      result = packed_nan;
      flags  = {stage3_invalid, 3'b000};
    end else if (stage3_special_inf) begin
      result = packed_inf_magnitude | (stage3_inf_sign ? sign_bit : 32'd0);
      flags  = 4'b0000;
    end else if (stage3_exact_zero) begin
      result = stage3_zero_sign ? sign_bit : 32'd0;
      flags  = 4'b0000;
    end else if (overflow) begin
      result = (overflow_to_inf ? packed_inf_magnitude : packed_largest) | (stage3_sign ? sign_bit : 32'd0);
      flags  = 4'b0101;
    end else if (tiny) begin
      result = stage3_sign ? sign_bit : 32'd0;
      flags  = 4'b0011;
    end else begin
      result = packed_normal;
      flags  = {3'b000, inexact};
    end
  end

  assign out_result = result[RAW-1:0];
  assign out_flags  = stage3_valid ? flags : 4'b0000;

  // ==========================================================================
  // Valid pipeline
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else if (!stop) begin
      stage1_valid <= in_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end
  end

endmodule
