// ============================================================================
// vpu_dispatch.sv
// Dispatch input queue and operation decode
// ============================================================================
module vpu_dispatch (
  input  logic        clk,
  input  logic        reset,
  input  logic        port_block,
  input  logic        scan_en,

  input  logic        disp_valid,
  output logic        disp_ready,
  input  logic [45:0] disp_op,
  input  logic [63:0] disp_scalar,

  output logic        head_valid,
  input  logic        head_pop,
  output logic        head_illegal,
  output logic        head_empty,
  output logic        head_fma,
  output logic        head_load,
  output logic        head_store,
  output logic        head_slide,
  output logic        head_move,
  output logic [2:0]  head_kind,
  output logic        head_slide_down,
  output logic [1:0]  head_fmt,
  output logic [2:0]  head_rm,
  output logic        head_scalar_sel,
  output logic [4:0]  head_vd,
  output logic [4:0]  head_vs1,
  output logic [4:0]  head_vs2,
  output logic [4:0]  head_vs3,
  output logic [7:0]  head_vl,
  output logic [7:0]  head_tag,
  output logic [31:0] head_scalar,
  output logic [7:0]  head_offset,
  output logic        head_width,
  output logic        head_wide,
  output logic        head_high,
  output logic        head_uses_vs2,
  output logic        head_uses_vs3,
  output logic [3:0]  head_words,
  output logic [5:0]  head_repack_check,

  // Registers of the operation entering the head register
  output logic        next_load,
  output logic [4:0]  next_vd,
  output logic [4:0]  next_vs1,
  output logic [4:0]  next_vs2,
  output logic [4:0]  next_vs3
);

  // --------------------------------------------------------------------------
  // Input queue
  // --------------------------------------------------------------------------
  localparam int ENTRY_BITS = 79;

  logic [ENTRY_BITS-1:0] entry [4];
  logic [1:0]            write_ptr;
  logic [1:0]            read_ptr;
  logic [2:0]            count;
  logic                  ready_q;
  logic                  push;
  logic                  pop;
  logic [2:0]            count_next;
  logic [2:0]            count_bound;
  logic [ENTRY_BITS-1:0] push_entry;

  assign disp_ready = ready_q & ~port_block;
  assign push       = disp_valid & disp_ready;
  assign pop        = (count != 3'd0) & (~head_valid | head_pop);
  assign count_next = count + {2'b00, push} - {2'b00, pop};

  // Ready leaves out a pop made by an issue in the same cycle, which keeps the
  // issue decision off this flop. A full queue then reopens one cycle late.
  assign count_bound = count + {2'b00, push} - {2'b00, (count != 3'd0) & ~head_valid};

  // Only the upper scalar bits' OR is kept: a slide offset saturates at VLMAX
  assign push_entry = {|disp_scalar[63:32], disp_scalar[31:0], disp_op[45:0]};

  for (genvar index = 0; index < 4; index++) begin : g_entry
    logic                  entry_write;
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] stored;

    assign entry_write = push & (write_ptr == index);

    vpu_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= push_entry;
    end

    assign entry[index] = stored;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_ptr <= 2'd0;
      read_ptr  <= 2'd0;
      count     <= 3'd0;
      ready_q   <= 1'b1;
    end else begin
      write_ptr <= write_ptr + {1'b0, push};
      read_ptr  <= read_ptr + {1'b0, pop};
      count     <= count_next;
      ready_q   <= (count_bound != 3'd4);
    end
  end

  // --------------------------------------------------------------------------
  // Field extraction
  // --------------------------------------------------------------------------
  logic [ENTRY_BITS-1:0] raw;
  logic [3:0]            opcode;
  logic [1:0]            fmt;
  logic [2:0]            rm;
  logic                  scalar_sel;
  logic [4:0]            vd;
  logic [4:0]            vs1;
  logic [4:0]            vs2;
  logic [4:0]            vs3;
  logic [7:0]            vl;
  logic [7:0]            tag;
  logic [31:0]           scalar;
  logic                  scalar_high;

  assign raw         = entry[read_ptr];
  assign opcode      = raw[3:0];
  assign fmt         = raw[5:4];
  assign rm          = raw[8:6];
  assign scalar_sel  = raw[9];
  assign vd          = raw[14:10];
  assign vs1         = raw[19:15];
  assign vs2         = raw[24:20];
  assign vs3         = raw[29:25];
  assign vl          = raw[37:30];
  assign tag         = raw[45:38];
  assign scalar      = raw[77:46];
  assign scalar_high = raw[78];

  // --------------------------------------------------------------------------
  // Decode and legality
  // --------------------------------------------------------------------------
  logic       is_arith;
  logic       is_wide;
  logic       is_load;
  logic       is_store;
  logic       is_slide_up;
  logic       is_slide_down;
  logic       is_move;
  logic       width32;
  logic [7:0] vlmax;
  logic       pair_overlap;
  logic       illegal;
  logic       empty;
  logic       full;
  logic [7:0] offset;
  logic [3:0] words;
  logic       high;
  logic       uses_vs2;
  logic       uses_vs3;
  logic [5:0] repack_check;

  assign is_arith      = (opcode <= 4'd4);
  assign is_wide       = (opcode == 4'd4);
  assign is_load       = (opcode == 4'd8);
  assign is_store      = (opcode == 4'd9);
  assign is_slide_up   = (opcode == 4'd10);
  assign is_slide_down = (opcode == 4'd11);
  assign is_move       = (opcode == 4'd12);

  assign width32 = (fmt == 2'd0) & ~is_wide;
  assign vlmax   = width32 ? 8'd64 : 8'd128;

  // vd and vs3 are even when legal, so a pair is matched on bits [4:1]
  assign pair_overlap = (vs1[4:1] == vd[4:1]) | (vs1[4:1] == vs3[4:1]) |
                        (vs2[4:1] == vd[4:1]) | (vs2[4:1] == vs3[4:1]);

  always_comb begin
    illegal = 1'b0;
    if (~(is_arith | is_load | is_store | is_slide_up | is_slide_down | is_move)) begin
      illegal = 1'b1;
    end
    if (fmt == 2'd3) begin
      illegal = 1'b1;
    end
    if (is_arith & (rm > 3'd4)) begin
      illegal = 1'b1;
    end
    if (~is_move & (vl > vlmax)) begin
      illegal = 1'b1;
    end
    if (is_wide & ((fmt != 2'd2) | vd[0] | vs3[0] | pair_overlap)) begin
      illegal = 1'b1;
    end
    if (is_slide_up & (vd == vs1)) begin
      illegal = 1'b1;
    end
  end

  assign empty = ~illegal & ~is_move & (vl == 8'd0);
  assign full  = (vl == vlmax);

  assign offset = (scalar_high | (scalar > {24'd0, vlmax})) ? vlmax : scalar[7:0];

  // Words touched per register, also the FMA group count
  assign words = width32 ? vl[6:3] + {3'd0, |vl[2:0]} : vl[7:4] + {3'd0, |vl[3:0]};

  assign high     = is_wide & (vl > 8'd64);
  assign uses_vs2 = is_arith & ~scalar_sel;
  assign uses_vs3 = (opcode <= 4'd1) | is_wide;

  // Width checks: vs1, vs2, vs3, vs3+1 reads, then vd, vd+1 short writes
  always_comb begin
    repack_check    = 6'd0;
    repack_check[0] = is_arith | is_slide_up | is_slide_down;
    repack_check[1] = uses_vs2;
    repack_check[2] = uses_vs3;
    repack_check[3] = high;
    if (is_wide) begin
      repack_check[4] = (vl < 8'd64);
      repack_check[5] = high & (vl != 8'd128);
    end else if (is_arith | is_load | is_slide_down) begin
      repack_check[4] = ~full;
    end else if (is_slide_up) begin
      repack_check[4] = ~full | (offset != 8'd0);
    end
  end

  assign next_load = pop;
  assign next_vd   = vd;
  assign next_vs1  = vs1;
  assign next_vs2  = vs2;
  assign next_vs3  = vs3;

  // --------------------------------------------------------------------------
  // Head register
  // --------------------------------------------------------------------------
  logic head_clk;

  vpu_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
    end else if (pop) begin
      head_valid <= 1'b1;
    end else if (head_pop) begin
      head_valid <= 1'b0;
    end
  end

  always_ff @(posedge head_clk) begin
    head_illegal      <= illegal;
    head_empty        <= empty;
    head_fma          <= ~illegal & ~empty & is_arith;
    head_load         <= ~illegal & ~empty & is_load;
    head_store        <= ~illegal & ~empty & is_store;
    head_slide        <= ~illegal & ~empty & (is_slide_up | is_slide_down);
    head_move         <= ~illegal & is_move;
    head_kind         <= opcode[2:0];
    head_slide_down   <= is_slide_down;
    head_fmt          <= fmt;
    head_rm           <= rm;
    head_scalar_sel   <= scalar_sel;
    head_vd           <= vd;
    head_vs1          <= vs1;
    head_vs2          <= vs2;
    head_vs3          <= vs3;
    head_vl           <= vl;
    head_tag          <= tag;
    head_scalar       <= scalar;
    head_offset       <= offset;
    head_width        <= width32;
    head_wide         <= is_wide;
    head_high         <= high;
    head_uses_vs2     <= uses_vs2;
    head_uses_vs3     <= uses_vs3;
    head_words        <= words;
    head_repack_check <= repack_check;
  end

endmodule
