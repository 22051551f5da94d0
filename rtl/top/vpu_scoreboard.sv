// ============================================================================
// vpu_scoreboard.sv
// Word-granular chaining scoreboard and access limits
// ============================================================================
module vpu_scoreboard (
  input  logic       clk,
  input  logic       reset,
  input  logic       stop,
  input  logic       scan_en,

  // Issue
  input  logic       issue_fma,
  input  logic       issue_load,
  input  logic       issue_store,
  input  logic       issue_slide,
  input  logic       issue_move,
  input  logic       issue_repack,
  input  logic [4:0] issue_vd,
  input  logic [4:0] issue_vs1,
  input  logic [4:0] issue_vs2,
  input  logic [4:0] issue_vs3,
  input  logic       issue_wide,
  input  logic       issue_high,
  input  logic       issue_uses_vs2,
  input  logic       issue_uses_vs3,
  input  logic [3:0] issue_words,
  input  logic [2:0] issue_cmp_index,

  output logic       load_free,
  output logic       store_free,
  output logic       slide_free,
  output logic       fma_free,
  output logic       fma_parity,

  // Progress reports
  input  logic       load_finish,
  input  logic       store_finish,
  input  logic       slide_finish,
  input  logic       lane_ld_done,
  input  logic       lane_st_valid,
  input  logic       lane_sl_rd_valid,
  input  logic       lane_sl_wr_done,
  input  logic       lane_cmp_group,
  input  logic       lane_cmp_write,
  input  logic       lane_cmp_valid,

  // Limits
  output logic [3:0] load_word_limit,
  output logic [3:0] store_word_limit,
  output logic [3:0] slide_rd_limit,
  output logic [3:0] slide_wr_limit,
  output logic [3:0] op_limit0,
  output logic [3:0] op_limit1,

  // Completion marks
  output logic       done_load,
  output logic [2:0] done_load_index,
  output logic       done_store,
  output logic [2:0] done_store_index,
  output logic       done_slide,
  output logic [2:0] done_slide_index,
  output logic       done_slide_move,
  output logic       done_fma,
  output logic [2:0] done_fma_index
);

  // Assertions start once a reset has been seen, because the state before
  // the first reset is arbitrary.
  logic checks_on;
  initial checks_on = 1'b0;
  always @(posedge clk) begin
    if (reset) begin
      checks_on <= 1'b1;
    end
  end

  // Progress sources: 0 load vd, 1 store vs, 2 slide vs, 3 slide vd, then per
  // FMA slot five: sources, vs3 (pair low), vs3+1, vd (pair low), vd+1
  localparam int FMA_SLOTS = 4;
  localparam int SOURCES   = 4 + 5 * FMA_SLOTS;
  localparam int ACCESSES  = 4 + 6 * FMA_SLOTS;

  function automatic logic [7:0] therm(input logic [4:0] count);
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      therm[bit_index] = (count > 5'(bit_index));
    end
  endfunction

  function automatic logic [3:0] leading_ones(input logic [7:0] value);
    leading_ones = 4'd8;
    for (int bit_index = 7; bit_index >= 0; bit_index--) begin
      if (~value[bit_index]) begin
        leading_ones = 4'(bit_index);
      end
    end
  endfunction

  function automatic logic [7:0] masked_and(input logic [SOURCES-1:0]      mask,
                                            input logic [SOURCES-1:0][7:0] words_done);
    masked_and = 8'hFF;
    for (int source = 0; source < SOURCES; source++) begin
      if (mask[source]) begin
        masked_and = masked_and & words_done[source];
      end
    end
  endfunction

  logic group_pulse;
  logic write_pulse;
  logic last_pulse;

  assign group_pulse = lane_cmp_group & ~stop;
  assign write_pulse = lane_cmp_write & ~stop;
  assign last_pulse  = lane_cmp_valid & ~stop;

  // --------------------------------------------------------------------------
  // Retirement
  // --------------------------------------------------------------------------
  logic                 load_busy;
  logic                 store_busy;
  logic                 slide_busy;
  logic [FMA_SLOTS-1:0] fma_busy;
  logic [2:0]           fma_alloc_ptr;
  logic [2:0]           fma_read_ptr;
  logic [2:0]           fma_write_ptr;
  logic                 load_retire;
  logic                 store_retire;
  logic                 slide_retire;
  logic [FMA_SLOTS-1:0] fma_retire;
  logic [SOURCES-1:0]   retire_sources;

  assign load_retire  = load_finish & ~stop;
  assign store_retire = store_finish & ~stop;
  assign slide_retire = slide_finish & ~stop;

  always_comb begin
    retire_sources    = '0;
    retire_sources[0] = load_retire;
    retire_sources[1] = store_retire;
    retire_sources[2] = slide_retire;
    retire_sources[3] = slide_retire;
    for (int slot = 0; slot < FMA_SLOTS; slot++) begin
      fma_retire[slot] = last_pulse & (fma_write_ptr[1:0] == 2'(slot));
      for (int role = 0; role < 5; role++) begin
        retire_sources[4 + 5 * slot + role] = fma_retire[slot];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Engine slots
  // --------------------------------------------------------------------------
  logic [4:0] load_vd;
  logic [3:0] load_words;
  logic [3:0] load_count;
  logic [2:0] load_index;
  logic [4:0] store_vs;
  logic [3:0] store_words;
  logic [3:0] store_count;
  logic [2:0] store_index;
  logic [4:0] slide_vs;
  logic [4:0] slide_vd;
  logic       slide_writes;
  logic       slide_repack;
  logic       slide_move;
  logic [3:0] slide_rd_words;
  logic [3:0] slide_wr_words;
  logic [3:0] slide_rd_count;
  logic [3:0] slide_wr_count;
  logic [2:0] slide_index;
  logic       load_clk;
  logic       store_clk;
  logic       slide_clk;

  vpu_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (issue_load),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  vpu_clock_gate u_store_gate (
    .clk         (clk),
    .enable      (issue_store),
    .test_enable (scan_en),
    .gated_clk   (store_clk)
  );

  vpu_clock_gate u_slide_gate (
    .clk         (clk),
    .enable      (issue_slide),
    .test_enable (scan_en),
    .gated_clk   (slide_clk)
  );

  always_ff @(posedge load_clk) begin
    load_vd    <= issue_vd;
    load_words <= issue_words;
    load_index <= issue_cmp_index;
  end

  always_ff @(posedge store_clk) begin
    store_vs    <= issue_vs1;
    store_words <= issue_words;
    store_index <= issue_cmp_index;
  end

  always_ff @(posedge slide_clk) begin
    slide_vs       <= issue_vs1;
    slide_vd       <= issue_vd;
    slide_writes   <= ~issue_move;
    slide_repack   <= issue_repack;
    slide_move     <= issue_move;
    slide_rd_words <= issue_move ? 4'd1 : 4'd8;
    slide_wr_words <= issue_repack ? 4'd8 : issue_words;
    slide_index    <= issue_cmp_index;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      load_busy  <= 1'b0;
      store_busy <= 1'b0;
      slide_busy <= 1'b0;
    end else begin
      load_busy  <= issue_load | (load_busy & ~load_retire);
      store_busy <= issue_store | (store_busy & ~store_retire);
      slide_busy <= issue_slide | (slide_busy & ~slide_retire);
    end
  end

  // Counters clear when their operation retires
  always_ff @(posedge clk) begin
    if (reset | load_retire) begin
      load_count <= 4'd0;
    end else if (lane_ld_done & ~stop) begin
      load_count <= load_count + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset | store_retire) begin
      store_count <= 4'd0;
    end else if (lane_st_valid & ~stop) begin
      store_count <= store_count + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset | slide_retire) begin
      slide_rd_count <= 4'd0;
      slide_wr_count <= 4'd0;
    end else begin
      if (lane_sl_rd_valid & ~stop) begin
        slide_rd_count <= slide_rd_count + 4'd1;
      end
      if (lane_sl_wr_done & ~stop) begin
        slide_wr_count <= slide_wr_count + 4'd1;
      end
    end
  end

  // A unit takes its next operation in the cycle its current one retires
  assign load_free  = ~load_busy | load_retire;
  assign store_free = ~store_busy | store_retire;
  assign slide_free = ~slide_busy | slide_retire;

  // --------------------------------------------------------------------------
  // FMA slots
  // --------------------------------------------------------------------------
  logic [4:0] fma_vs1      [FMA_SLOTS];
  logic [4:0] fma_vs2      [FMA_SLOTS];
  logic [4:0] fma_vs3      [FMA_SLOTS];
  logic [4:0] fma_vd       [FMA_SLOTS];
  logic       fma_uses_vs2 [FMA_SLOTS];
  logic       fma_uses_vs3 [FMA_SLOTS];
  logic       fma_wide     [FMA_SLOTS];
  logic       fma_high     [FMA_SLOTS];
  logic [3:0] fma_groups   [FMA_SLOTS];
  logic [2:0] fma_index    [FMA_SLOTS];
  logic [3:0] fma_read     [FMA_SLOTS];
  logic [4:0] fma_written  [FMA_SLOTS];
  logic [2:0] fma_in_flight;
  logic [2:0] fma_unlaunched;
  logic       read_slot_last;

  assign fma_in_flight  = fma_alloc_ptr - fma_write_ptr;
  assign fma_unlaunched = fma_alloc_ptr - fma_read_ptr;
  assign fma_free       = (fma_in_flight != 3'd4) & (fma_unlaunched < 3'd2);
  assign fma_parity     = fma_alloc_ptr[0];
  assign read_slot_last = (fma_read[fma_read_ptr[1:0]] + 4'd1 == fma_groups[fma_read_ptr[1:0]]);

  for (genvar slot = 0; slot < FMA_SLOTS; slot++) begin : g_fma_slot
    logic       slot_issue;
    logic       slot_clk;
    logic [4:0] vs1;
    logic [4:0] vs2;
    logic [4:0] vs3;
    logic [4:0] vd;
    logic       uses_vs2;
    logic       uses_vs3;
    logic       wide;
    logic       high;
    logic [3:0] groups;
    logic [2:0] index;

    assign slot_issue = issue_fma & (fma_alloc_ptr[1:0] == 2'(slot));

    vpu_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_issue),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      vs1      <= issue_vs1;
      vs2      <= issue_vs2;
      vs3      <= issue_vs3;
      vd       <= issue_vd;
      uses_vs2 <= issue_uses_vs2;
      uses_vs3 <= issue_uses_vs3;
      wide     <= issue_wide;
      high     <= issue_high;
      groups   <= issue_words;
      index    <= issue_cmp_index;
    end

    assign fma_vs1[slot]      = vs1;
    assign fma_vs2[slot]      = vs2;
    assign fma_vs3[slot]      = vs3;
    assign fma_vd[slot]       = vd;
    assign fma_uses_vs2[slot] = uses_vs2;
    assign fma_uses_vs3[slot] = uses_vs3;
    assign fma_wide[slot]     = wide;
    assign fma_high[slot]     = high;
    assign fma_groups[slot]   = groups;
    assign fma_index[slot]    = index;

    // Counters clear when the slot retires, which keeps the issue decision out
    // of their path
    always_ff @(posedge clk) begin
      if (reset) begin
        fma_busy[slot] <= 1'b0;
      end else if (slot_issue) begin
        fma_busy[slot] <= 1'b1;
      end else if (fma_retire[slot]) begin
        fma_busy[slot] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (reset | fma_retire[slot]) begin
        fma_read[slot]    <= 4'd0;
        fma_written[slot] <= 5'd0;
      end else begin
        if (group_pulse & (fma_read_ptr[1:0] == 2'(slot))) begin
          fma_read[slot] <= fma_read[slot] + 4'd1;
        end
        if (write_pulse & (fma_write_ptr[1:0] == 2'(slot))) begin
          fma_written[slot] <= fma_written[slot] + 5'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fma_alloc_ptr <= 3'd0;
      fma_read_ptr  <= 3'd0;
      fma_write_ptr <= 3'd0;
    end else begin
      if (issue_fma) begin
        fma_alloc_ptr <= fma_alloc_ptr + 3'd1;
      end
      if (group_pulse & read_slot_last) begin
        fma_read_ptr <= fma_read_ptr + 3'd1;
      end
      if (last_pulse) begin
        fma_write_ptr <= fma_write_ptr + 3'd1;
      end
    end
  end

  // A report with no operation to match it means a lost or extra pulse
  always_ff @(posedge clk) begin
    if (~reset) begin
      assert (!checks_on || (~(group_pulse & (fma_read_ptr == fma_alloc_ptr))));
      assert (!checks_on || (~(last_pulse & (fma_write_ptr == fma_read_ptr))));
    end
  end

  // --------------------------------------------------------------------------
  // Published progress, one word per bit
  // --------------------------------------------------------------------------
  logic [SOURCES-1:0][7:0] progress;

  always_comb begin
    progress[0] = (load_count >= load_words) ? 8'hFF : therm({1'b0, load_count});
    progress[1] = (store_count >= store_words) ? 8'hFF : therm({1'b0, store_count});
    progress[2] = (slide_rd_count >= slide_rd_words) ? 8'hFF : therm({1'b0, slide_rd_count});
    progress[3] = (slide_wr_count >= slide_wr_words) ? 8'hFF : therm({1'b0, slide_wr_count});
    for (int slot = 0; slot < FMA_SLOTS; slot++) begin
      logic       read_done;
      logic [4:0] read_words;
      logic [4:0] pair_words;
      read_done  = (fma_read[slot] == fma_groups[slot]);
      read_words = {1'b0, fma_read[slot]};
      pair_words = {fma_read[slot], 1'b0};
      progress[4 + 5 * slot]     = read_done ? 8'hFF : therm(read_words);
      progress[4 + 5 * slot + 1] = read_done ? 8'hFF : therm(fma_wide[slot] ? pair_words : read_words);
      progress[4 + 5 * slot + 2] = read_done ? 8'hFF : therm((pair_words > 5'd8) ? pair_words - 5'd8 : 5'd0);
      progress[4 + 5 * slot + 3] = therm(fma_written[slot]);
      progress[4 + 5 * slot + 4] = therm((fma_written[slot] > 5'd8) ? fma_written[slot] - 5'd8 : 5'd0);
    end
  end

  // --------------------------------------------------------------------------
  // Dependencies of the newest operation
  // --------------------------------------------------------------------------
  // Held accesses
  logic [4:0] held_reg    [ACCESSES];
  logic       held_write  [ACCESSES];
  logic       held_valid  [ACCESSES];
  logic [4:0] held_source [ACCESSES];

  always_comb begin
    held_reg[0]    = load_vd;
    held_write[0]  = 1'b1;
    held_valid[0]  = load_busy & ~load_retire;
    held_source[0] = 5'd0;
    held_reg[1]    = store_vs;
    held_write[1]  = 1'b0;
    held_valid[1]  = store_busy & ~store_retire;
    held_source[1] = 5'd1;
    held_reg[2]    = slide_vs;
    held_write[2]  = 1'b0;
    held_valid[2]  = slide_busy & ~slide_retire;
    held_source[2] = 5'd2;
    held_reg[3]    = slide_vd;
    held_write[3]  = 1'b1;
    held_valid[3]  = slide_busy & ~slide_retire & slide_writes;
    held_source[3] = 5'd3;
    for (int slot = 0; slot < FMA_SLOTS; slot++) begin
      logic live;
      logic pair_high;
      live      = fma_busy[slot] & ~fma_retire[slot];
      pair_high = fma_wide[slot] & fma_high[slot];
      held_reg[4 + 6 * slot]        = fma_vs1[slot];
      held_write[4 + 6 * slot]      = 1'b0;
      held_valid[4 + 6 * slot]      = live;
      held_source[4 + 6 * slot]     = 5'(4 + 5 * slot);
      held_reg[4 + 6 * slot + 1]    = fma_vs2[slot];
      held_write[4 + 6 * slot + 1]  = 1'b0;
      held_valid[4 + 6 * slot + 1]  = live & fma_uses_vs2[slot];
      held_source[4 + 6 * slot + 1] = 5'(4 + 5 * slot);
      held_reg[4 + 6 * slot + 2]    = fma_vs3[slot];
      held_write[4 + 6 * slot + 2]  = 1'b0;
      held_valid[4 + 6 * slot + 2]  = live & fma_uses_vs3[slot];
      held_source[4 + 6 * slot + 2] = 5'(4 + 5 * slot + 1);
      held_reg[4 + 6 * slot + 3]    = fma_vs3[slot] | 5'd1;
      held_write[4 + 6 * slot + 3]  = 1'b0;
      held_valid[4 + 6 * slot + 3]  = live & pair_high;
      held_source[4 + 6 * slot + 3] = 5'(4 + 5 * slot + 2);
      held_reg[4 + 6 * slot + 4]    = fma_vd[slot];
      held_write[4 + 6 * slot + 4]  = 1'b1;
      held_valid[4 + 6 * slot + 4]  = live;
      held_source[4 + 6 * slot + 4] = 5'(4 + 5 * slot + 3);
      held_reg[4 + 6 * slot + 5]    = fma_vd[slot] | 5'd1;
      held_write[4 + 6 * slot + 5]  = 1'b1;
      held_valid[4 + 6 * slot + 5]  = live & pair_high;
      held_source[4 + 6 * slot + 5] = 5'(4 + 5 * slot + 4);
    end
  end

  // Newest operation, registered at issue. Its masks are built one cycle
  // later from this copy, which keeps the issue decision off the compare path.
  // The held set then holds exactly the older operations and the newest one,
  // whose own sources are left out.
  logic       new_pending;
  logic       new_fma;
  logic       new_load;
  logic       new_store;
  logic       new_slide;
  logic       new_slide_write;
  logic [1:0] new_fma_slot;
  logic [4:0] new_vd;
  logic [4:0] new_vs1;
  logic [4:0] new_vs2;
  logic [4:0] new_vs3;
  logic       new_wide;
  logic       new_high;
  logic       new_uses_vs2;
  logic       new_uses_vs3;
  logic       any_issue;
  logic       new_clk;

  assign any_issue = issue_fma | issue_load | issue_store | issue_slide;

  vpu_clock_gate u_new_gate (
    .clk         (clk),
    .enable      (any_issue),
    .test_enable (scan_en),
    .gated_clk   (new_clk)
  );

  always_ff @(posedge new_clk) begin
    new_fma         <= issue_fma;
    new_load        <= issue_load;
    new_store       <= issue_store;
    new_slide       <= issue_slide;
    new_slide_write <= issue_slide & ~issue_move;
    new_fma_slot    <= fma_alloc_ptr[1:0];
    new_vd          <= issue_vd;
    new_vs1         <= issue_vs1;
    new_vs2         <= issue_vs2;
    new_vs3         <= issue_vs3;
    new_wide        <= issue_wide;
    new_high        <= issue_high;
    new_uses_vs2    <= issue_uses_vs2;
    new_uses_vs3    <= issue_uses_vs3;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      new_pending <= 1'b0;
    end else if (~stop) begin
      new_pending <= any_issue;
    end
  end

  // Accesses of the newest operation, in three limit classes: 0 direct or
  // engine read, 1 pair low or engine write, 2 pair high
  logic [4:0]         new_reg   [6];
  logic               new_write [6];
  logic               new_valid [6];
  logic [1:0]         new_class [6];
  logic [SOURCES-1:0] own_sources;

  always_comb begin
    new_reg[0]   = new_vs1;
    new_write[0] = 1'b0;
    new_valid[0] = new_fma | new_store | new_slide;
    new_class[0] = 2'd0;
    new_reg[1]   = new_vs2;
    new_write[1] = 1'b0;
    new_valid[1] = new_fma & new_uses_vs2;
    new_class[1] = 2'd0;
    new_reg[2]   = new_vs3;
    new_write[2] = 1'b0;
    new_valid[2] = new_fma & new_uses_vs3;
    new_class[2] = new_wide ? 2'd1 : 2'd0;
    new_reg[3]   = new_vs3 | 5'd1;
    new_write[3] = 1'b0;
    new_valid[3] = new_fma & new_wide & new_high;
    new_class[3] = 2'd2;
    new_reg[4]   = new_vd;
    new_write[4] = 1'b1;
    new_valid[4] = new_fma | new_load | new_slide_write;
    new_class[4] = ((new_fma & new_wide) | new_slide_write) ? 2'd1 : 2'd0;
    new_reg[5]   = new_vd | 5'd1;
    new_write[5] = 1'b1;
    new_valid[5] = new_fma & new_wide & new_high;
    new_class[5] = 2'd2;
  end

  always_comb begin
    own_sources    = '0;
    own_sources[0] = new_load;
    own_sources[1] = new_store;
    own_sources[2] = new_slide;
    own_sources[3] = new_slide;
    for (int slot = 0; slot < FMA_SLOTS; slot++) begin
      for (int role = 0; role < 5; role++) begin
        own_sources[4 + 5 * slot + role] = new_fma & (new_fma_slot == 2'(slot));
      end
    end
  end

  logic [SOURCES-1:0] new_mask [3];

  always_comb begin
    for (int class_index = 0; class_index < 3; class_index++) begin
      new_mask[class_index] = '0;
    end
    for (int held = 0; held < ACCESSES; held++) begin
      for (int access = 0; access < 6; access++) begin
        if (held_valid[held] & new_valid[access] & (held_reg[held] == new_reg[access]) &
            (held_write[held] | new_write[access])) begin
          new_mask[new_class[access]][held_source[held]] = 1'b1;
        end
      end
    end
    for (int class_index = 0; class_index < 3; class_index++) begin
      new_mask[class_index] = new_mask[class_index] & ~own_sources;
    end
  end

  // --------------------------------------------------------------------------
  // Dependency masks
  // --------------------------------------------------------------------------
  logic [SOURCES-1:0] load_mask;
  logic [SOURCES-1:0] store_mask;
  logic [SOURCES-1:0] slide_rd_mask;
  logic [SOURCES-1:0] slide_wr_mask;
  logic [SOURCES-1:0] fma_mask [FMA_SLOTS][3];
  logic               any_retire;
  logic               load_mask_new;
  logic               store_mask_new;
  logic               slide_mask_new;
  logic               engine_mask_clk;

  assign any_retire     = |retire_sources;
  assign load_mask_new  = new_pending & ~stop & new_load;
  assign store_mask_new = new_pending & ~stop & new_store;
  assign slide_mask_new = new_pending & ~stop & new_slide;

  vpu_clock_gate u_engine_mask_gate (
    .clk         (clk),
    .enable      (load_mask_new | store_mask_new | slide_mask_new | any_retire | reset),
    .test_enable (scan_en),
    .gated_clk   (engine_mask_clk)
  );

  always_ff @(posedge engine_mask_clk) begin
    if (reset) begin
      load_mask     <= '0;
      store_mask    <= '0;
      slide_rd_mask <= '0;
      slide_wr_mask <= '0;
    end else begin
      load_mask     <= load_mask_new ? new_mask[0] : load_mask & ~retire_sources;
      store_mask    <= store_mask_new ? new_mask[0] : store_mask & ~retire_sources;
      slide_rd_mask <= slide_mask_new ? new_mask[0] : slide_rd_mask & ~retire_sources;
      slide_wr_mask <= slide_mask_new ? new_mask[1] : slide_wr_mask & ~retire_sources;
    end
  end

  logic [FMA_SLOTS-1:0] fma_mask_new;

  for (genvar slot = 0; slot < FMA_SLOTS; slot++) begin : g_fma_mask
    logic mask_clk;
    logic mask_enable;

    assign fma_mask_new[slot] = new_pending & ~stop & new_fma & (new_fma_slot == 2'(slot));
    assign mask_enable        = fma_mask_new[slot] | any_retire | reset;

    vpu_clock_gate u_gate (
      .clk         (clk),
      .enable      (mask_enable),
      .test_enable (scan_en),
      .gated_clk   (mask_clk)
    );

    for (genvar class_index = 0; class_index < 3; class_index++) begin : g_class
      logic [SOURCES-1:0] mask;

      always_ff @(posedge mask_clk) begin
        if (reset) begin
          mask <= '0;
        end else if (fma_mask_new[slot]) begin
          mask <= new_mask[class_index];
        end else begin
          mask <= mask & ~retire_sources;
        end
      end

      assign fma_mask[slot][class_index] = mask;
    end
  end

  // --------------------------------------------------------------------------
  // Limits
  // --------------------------------------------------------------------------
  // The two operations not fully launched are at the read pointer and the
  // slot after it. Every slot's limit is formed and only the 4-bit results are
  // selected, which keeps the selection off the mask path.
  logic [3:0] fma_limit [FMA_SLOTS];
  logic [1:0] even_slot;
  logic [1:0] odd_slot;

  assign even_slot = fma_read_ptr[0] ? fma_read_ptr[1:0] + 2'd1 : fma_read_ptr[1:0];
  assign odd_slot  = fma_read_ptr[0] ? fma_read_ptr[1:0] : fma_read_ptr[1:0] + 2'd1;

  // Group g of a widening operation touches pair words 2g and 2g+1
  function automatic logic [3:0] group_limit(input logic [SOURCES-1:0]      direct_mask,
                                             input logic [SOURCES-1:0]      low_mask,
                                             input logic [SOURCES-1:0]      high_mask,
                                             input logic [SOURCES-1:0][7:0] words_done);
    logic [7:0] direct;
    logic [7:0] pair_low;
    logic [7:0] pair_high;
    logic [7:0] groups;
    direct    = masked_and(direct_mask, words_done);
    pair_low  = masked_and(low_mask, words_done);
    pair_high = masked_and(high_mask, words_done);
    for (int group = 0; group < 4; group++) begin
      groups[group]     = direct[group] & pair_low[2 * group + 1];
      groups[group + 4] = direct[group + 4] & pair_low[7] & pair_high[2 * group + 1];
    end
    group_limit = leading_ones(groups);
  endfunction

  // A new operation's limit is held at zero in its issue cycle, when its slot
  // is still idle or retiring, and in the next cycle, until its masks are
  // loaded
  logic load_hold;
  logic store_hold;
  logic slide_hold;
  logic new_even;
  logic new_odd;

  assign load_hold  = ~load_busy | load_retire | load_mask_new;
  assign store_hold = ~store_busy | store_retire | store_mask_new;
  assign slide_hold = ~slide_busy | slide_retire | slide_mask_new;
  assign new_even   = new_pending & new_fma & ~new_fma_slot[0];
  assign new_odd    = new_pending & new_fma & new_fma_slot[0];

  for (genvar slot = 0; slot < FMA_SLOTS; slot++) begin : g_limit
    assign fma_limit[slot] = fma_busy[slot] ?
                             group_limit(fma_mask[slot][0], fma_mask[slot][1], fma_mask[slot][2], progress) :
                             4'd0;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      load_word_limit  <= 4'd0;
      store_word_limit <= 4'd0;
      slide_rd_limit   <= 4'd0;
      slide_wr_limit   <= 4'd0;
      op_limit0        <= 4'd0;
      op_limit1        <= 4'd0;
    end else if (~stop) begin
      load_word_limit  <= load_hold ? 4'd0 : leading_ones(masked_and(load_mask, progress));
      store_word_limit <= store_hold ? 4'd0 : leading_ones(masked_and(store_mask, progress));
      slide_rd_limit   <= slide_hold ? 4'd0 : leading_ones(masked_and(slide_rd_mask, progress));
      slide_wr_limit   <= slide_hold ? 4'd0 : leading_ones(masked_and(slide_wr_mask, progress));
      op_limit0        <= new_even ? 4'd0 : fma_limit[even_slot];
      op_limit1        <= new_odd ? 4'd0 : fma_limit[odd_slot];
    end
  end

  // --------------------------------------------------------------------------
  // Completion marks
  // --------------------------------------------------------------------------
  assign done_load        = load_retire;
  assign done_load_index  = load_index;
  assign done_store       = store_retire;
  assign done_store_index = store_index;
  assign done_slide       = slide_retire & ~slide_repack;
  assign done_slide_index = slide_index;
  assign done_slide_move  = slide_move;
  assign done_fma         = last_pulse;
  assign done_fma_index   = fma_index[fma_write_ptr[1:0]];

endmodule
