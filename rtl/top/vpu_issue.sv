// ============================================================================
// vpu_issue.sv
// In-order issue, width tags and lane operation fan-out
// ============================================================================
module vpu_issue (
  input  logic        clk,
  input  logic        reset,
  input  logic        stop,
  input  logic        scan_en,

  input  logic        head_valid,
  output logic        head_pop,
  input  logic        head_illegal,
  input  logic        head_empty,
  input  logic        head_fma,
  input  logic        head_load,
  input  logic        head_store,
  input  logic        head_slide,
  input  logic        head_move,
  input  logic [2:0]  head_kind,
  input  logic        head_slide_down,
  input  logic [1:0]  head_fmt,
  input  logic [2:0]  head_rm,
  input  logic        head_scalar_sel,
  input  logic [4:0]  head_vd,
  input  logic [4:0]  head_vs1,
  input  logic [4:0]  head_vs2,
  input  logic [4:0]  head_vs3,
  input  logic [7:0]  head_vl,
  input  logic [7:0]  head_tag,
  input  logic [31:0] head_scalar,
  input  logic        head_width,
  input  logic        head_wide,
  input  logic        head_high,
  input  logic [5:0]  head_repack_check,
  input  logic        next_load,
  input  logic [4:0]  next_vd,
  input  logic [4:0]  next_vs1,
  input  logic [4:0]  next_vs2,
  input  logic [4:0]  next_vs3,

  // Unit availability
  input  logic        load_free,
  input  logic        store_free,
  input  logic        slide_free,
  input  logic        fma_free,
  input  logic        fma_parity,
  input  logic        load_idle,
  input  logic        store_idle,
  input  logic        slide_idle,
  input  logic        cmp_space,
  input  logic        move_pending,

  // Scoreboard entry
  output logic        issue_fma,
  output logic        issue_load,
  output logic        issue_store,
  output logic        issue_slide,
  output logic        issue_move,
  output logic        issue_repack,
  output logic [4:0]  issue_vd,
  output logic [4:0]  issue_vs1,

  // Completion entry
  output logic        cmp_alloc,
  output logic [7:0]  cmp_alloc_tag,
  output logic        cmp_alloc_done,
  output logic        cmp_alloc_error,
  output logic        cmp_alloc_move,

  // Engine starts
  output logic        load_start,
  output logic        load_start_width,
  output logic        store_start,
  output logic        store_start_layout_width,
  output logic        slide_start,
  output logic [1:0]  slide_start_kind,
  output logic        slide_start_src_width,
  output logic        slide_start_dst_width,

  // Lane operation fan-out
  output logic        op_valid,
  output logic        op_seq,
  output logic [2:0]  op_kind,
  output logic [1:0]  op_fmt,
  output logic [2:0]  op_rm,
  output logic [4:0]  op_vd,
  output logic [4:0]  op_vs1,
  output logic [4:0]  op_vs2,
  output logic [4:0]  op_vs3,
  output logic        op_scalar_sel,
  output logic [31:0] op_scalar,
  output logic [7:0]  op_vl
);

  // --------------------------------------------------------------------------
  // Width checks
  // --------------------------------------------------------------------------
  logic [31:0] width_tag;
  logic [4:0]  check_reg   [6];
  logic [5:0]  check_width;
  logic [5:0]  repack_need;
  logic        source_width;
  logic        result_width;
  logic [4:0]  repack_reg;
  logic        repack_width;

  // Tag value 1 is a 32-bit layout, 0 a 16-bit one
  assign source_width = head_width;
  assign result_width = head_wide | head_width;

  assign check_reg[0] = head_vs1;
  assign check_reg[1] = head_vs2;
  assign check_reg[2] = head_vs3;
  assign check_reg[3] = head_vs3 | 5'd1;
  assign check_reg[4] = head_vd;
  assign check_reg[5] = head_vd | 5'd1;

  assign check_width = {1'b1, result_width, 1'b1, result_width, source_width, source_width};

  // The six tags that the head checks are kept in registers, loaded with the
  // head and updated by a repack, so that no tag lookup sits in front of the
  // issue decision. A head loaded in the cycle in which the previous operation
  // issues takes that operation's tag writes through the bypass.
  logic [4:0] next_reg [6];
  logic [5:0] check_tag;
  logic       op_tag_write;

  assign next_reg[0] = next_vs1;
  assign next_reg[1] = next_vs2;
  assign next_reg[2] = next_vs3;
  assign next_reg[3] = next_vs3 | 5'd1;
  assign next_reg[4] = next_vd;
  assign next_reg[5] = next_vd | 5'd1;

  for (genvar index = 0; index < 6; index++) begin : g_check
    logic next_tag;

    always_comb begin
      next_tag = width_tag[next_reg[index]];
      if (op_tag_write & (next_reg[index] == head_vd)) begin
        next_tag = result_width;
      end else if (op_tag_write & head_high & (next_reg[index] == (head_vd | 5'd1))) begin
        next_tag = 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (next_load) begin
        check_tag[index] <= next_tag;
      end else if (issue_repack & (repack_reg == check_reg[index])) begin
        check_tag[index] <= repack_width;
      end
    end

    assign repack_need[index] = head_repack_check[index] & (check_tag[index] != check_width[index]);
  end

  always_comb begin
    repack_reg   = check_reg[5];
    repack_width = check_width[5];
    for (int index = 4; index >= 0; index--) begin
      if (repack_need[index]) begin
        repack_reg   = check_reg[index];
        repack_width = check_width[index];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Issue decision
  // --------------------------------------------------------------------------
  logic go;
  logic direct;
  logic issue_direct;
  logic issue_op;
  logic unit_ready;

  assign go     = head_valid & ~stop;
  assign direct = head_illegal | head_empty;

  assign unit_ready = (head_fma & fma_free) |
                      (head_load & load_free & load_idle) |
                      (head_store & store_free & store_idle) |
                      (head_slide & slide_free & slide_idle) |
                      (head_move & slide_free & slide_idle & ~move_pending);

  assign issue_direct = go & direct & cmp_space;
  assign issue_repack = go & ~direct & (|repack_need) & slide_free & slide_idle;
  assign issue_op     = go & ~direct & ~(|repack_need) & cmp_space & unit_ready;
  assign head_pop     = issue_direct | issue_op;

  assign issue_fma   = issue_op & head_fma;
  assign issue_load  = issue_op & head_load;
  assign issue_store = issue_op & head_store;
  assign issue_move  = issue_op & head_move;
  assign issue_slide = (issue_op & (head_slide | head_move)) | issue_repack;
  assign issue_vd    = issue_repack ? repack_reg : head_vd;
  assign issue_vs1   = issue_repack ? repack_reg : head_vs1;

  assign cmp_alloc       = head_pop;
  assign cmp_alloc_tag   = head_tag;
  assign cmp_alloc_done  = direct;
  assign cmp_alloc_error = head_illegal;
  assign cmp_alloc_move  = head_move;

  // --------------------------------------------------------------------------
  // Engine starts
  // --------------------------------------------------------------------------
  assign load_start               = issue_load;
  assign load_start_width         = head_width;
  assign store_start              = issue_store;
  assign store_start_layout_width = width_tag[head_vs1];
  assign slide_start              = issue_slide;

  always_comb begin
    if (issue_repack) begin
      slide_start_kind = 2'd0;
    end else if (head_move) begin
      slide_start_kind = 2'd3;
    end else if (head_slide_down) begin
      slide_start_kind = 2'd2;
    end else begin
      slide_start_kind = 2'd1;
    end
  end

  // A move reads element 0 in the layout the register holds
  assign slide_start_src_width = issue_repack ? ~repack_width : (head_move ? width_tag[head_vs1] : head_width);
  assign slide_start_dst_width = issue_repack ? repack_width : head_width;

  // --------------------------------------------------------------------------
  // Width tags
  // --------------------------------------------------------------------------
  logic        tag_write;
  logic        tag_clk;
  logic [31:0] width_tag_next;

  assign op_tag_write = issue_fma | issue_load | (issue_op & head_slide);
  assign tag_write    = issue_repack | op_tag_write;

  always_comb begin
    width_tag_next = width_tag;
    if (issue_repack) begin
      width_tag_next[repack_reg] = repack_width;
    end else begin
      width_tag_next[head_vd] = result_width;
      if (head_high) begin
        width_tag_next[head_vd | 5'd1] = 1'b1;
      end
    end
  end

  vpu_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (tag_write | reset),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    if (reset) begin
      width_tag <= '1;
    end else begin
      width_tag <= width_tag_next;
    end
  end

  // --------------------------------------------------------------------------
  // Lane operation fan-out
  // --------------------------------------------------------------------------
  logic op_clk;

  vpu_clock_gate u_op_gate (
    .clk         (clk),
    .enable      (issue_fma | reset),
    .test_enable (scan_en),
    .gated_clk   (op_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      op_valid <= 1'b0;
    end else if (~stop) begin
      op_valid <= issue_fma;
    end
  end

  always_ff @(posedge op_clk) begin
    if (reset) begin
      op_seq        <= 1'b0;
      op_kind       <= 3'd0;
      op_fmt        <= 2'd0;
      op_rm         <= 3'd0;
      op_vd         <= 5'd0;
      op_vs1        <= 5'd0;
      op_vs2        <= 5'd0;
      op_vs3        <= 5'd0;
      op_scalar_sel <= 1'b0;
      op_scalar     <= 32'd0;
      op_vl         <= 8'd0;
    end else begin
      op_seq        <= fma_parity;
      op_kind       <= head_kind;
      op_fmt        <= head_fmt;
      op_rm         <= head_rm;
      op_vd         <= head_vd;
      op_vs1        <= head_vs1;
      op_vs2        <= head_vs2;
      op_vs3        <= head_vs3;
      op_scalar_sel <= head_scalar_sel;
      op_scalar     <= head_scalar;
      op_vl         <= head_vl;
    end
  end

endmodule
