// ============================================================================
// vpu_lane.sv
// Vector lane: register-file slice, FMA and repack unit
// ============================================================================
module vpu_lane #(
  parameter int OQ_DEPTH = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        droop_stop,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  // FMA operations
  input  logic [1:0]  op_lane,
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
  input  logic [3:0]  op_limit0,
  input  logic [3:0]  op_limit1,

  // Load words
  input  logic        ld_valid,
  input  logic [4:0]  ld_vd,
  input  logic [2:0]  ld_word,
  input  logic        ld_width,
  input  logic [3:0]  ld_mask,
  input  logic [63:0] ld_data,
  output logic        ld_done,

  // Store reads
  input  logic        st_req,
  input  logic [4:0]  st_vs,
  input  logic [2:0]  st_word,
  output logic        st_valid,
  output logic [63:0] st_data,

  // Slide network
  input  logic        sl_rd_req,
  input  logic [4:0]  sl_rd_vs,
  input  logic [2:0]  sl_rd_word,
  output logic        sl_rd_valid,
  output logic [63:0] sl_rd_data,
  input  logic        sl_wr_valid,
  input  logic [4:0]  sl_wr_vd,
  input  logic [2:0]  sl_wr_word,
  input  logic        sl_wr_width,
  input  logic [3:0]  sl_wr_mask,
  input  logic [63:0] sl_wr_data,
  output logic        sl_wr_done,

  // FMA reports
  output logic        cmp_group,
  output logic        cmp_write,
  output logic        cmp_valid,
  output logic [3:0]  cmp_flags,
  output logic        cmp_result
);

  // Chains are stitched by the flow
  assign scan_out = 4'b0000;

  // ----------------------------------------------------------------------------
  // Reset and stop
  // ----------------------------------------------------------------------------
  // These two pin flops run during a stop, every other lane register holds.
  logic reset_n_pin;
  logic stop_pin;
  logic reset;
  logic stop;
  logic clk_run;

  always_ff @(posedge clk) begin
    reset_n_pin <= rst_n;
    stop_pin    <= droop_stop;
  end

  assign reset = ~reset_n_pin;
  assign stop  = stop_pin;

  vpu_clock_gate u_gate_run (
    .clk         (clk),
    .enable      (~stop | reset),
    .test_enable (scan_en),
    .gated_clk   (clk_run)
  );

  // ----------------------------------------------------------------------------
  // Input pin registers
  // ----------------------------------------------------------------------------
  // Payload flops load only with their valid
  logic        op_valid_pin;
  logic        ld_valid_pin;
  logic        st_req_pin;
  logic        sl_rd_req_pin;
  logic        sl_wr_valid_pin;
  logic [1:0]  op_lane_pin;
  logic [3:0]  op_limit0_pin;
  logic [3:0]  op_limit1_pin;

  logic        op_seq_pin;
  logic [2:0]  op_kind_pin;
  logic [1:0]  op_fmt_pin;
  logic [2:0]  op_rm_pin;
  logic [4:0]  op_vd_pin;
  logic [4:0]  op_vs1_pin;
  logic [4:0]  op_vs2_pin;
  logic [4:0]  op_vs3_pin;
  logic        op_scalar_sel_pin;
  logic [31:0] op_scalar_pin;
  logic [7:0]  op_vl_pin;

  logic [4:0]  ld_vd_pin;
  logic [2:0]  ld_word_pin;
  logic        ld_width_pin;
  logic [3:0]  ld_mask_pin;
  logic [63:0] ld_data_pin;
  logic [4:0]  st_vs_pin;
  logic [2:0]  st_word_pin;
  logic [4:0]  sl_rd_vs_pin;
  logic [2:0]  sl_rd_word_pin;
  logic [4:0]  sl_wr_vd_pin;
  logic [2:0]  sl_wr_word_pin;
  logic        sl_wr_width_pin;
  logic [3:0]  sl_wr_mask_pin;
  logic [63:0] sl_wr_data_pin;

  logic        clk_op_pin;
  logic        clk_ld_pin;
  logic        clk_st_pin;
  logic        clk_sl_rd_pin;
  logic        clk_sl_wr_pin;

  always_ff @(posedge clk_run) begin
    if (reset) begin
      op_valid_pin    <= 1'b0;
      ld_valid_pin    <= 1'b0;
      st_req_pin      <= 1'b0;
      sl_rd_req_pin   <= 1'b0;
      sl_wr_valid_pin <= 1'b0;
    end else begin
      op_valid_pin    <= op_valid;
      ld_valid_pin    <= ld_valid;
      st_req_pin      <= st_req;
      sl_rd_req_pin   <= sl_rd_req;
      sl_wr_valid_pin <= sl_wr_valid;
    end
  end

  always_ff @(posedge clk_run) begin
    op_lane_pin   <= op_lane;
    op_limit0_pin <= op_limit0;
    op_limit1_pin <= op_limit1;
  end

  vpu_clock_gate u_gate_op_pin (
    .clk         (clk),
    .enable      (op_valid & ~stop),
    .test_enable (scan_en),
    .gated_clk   (clk_op_pin)
  );

  always_ff @(posedge clk_op_pin) begin
    op_seq_pin        <= op_seq;
    op_kind_pin       <= op_kind;
    op_fmt_pin        <= op_fmt;
    op_rm_pin         <= op_rm;
    op_vd_pin         <= op_vd;
    op_vs1_pin        <= op_vs1;
    op_vs2_pin        <= op_vs2;
    op_vs3_pin        <= op_vs3;
    op_scalar_sel_pin <= op_scalar_sel;
    op_scalar_pin     <= op_scalar;
    op_vl_pin         <= op_vl;
  end

  vpu_clock_gate u_gate_ld_pin (
    .clk         (clk),
    .enable      (ld_valid & ~stop),
    .test_enable (scan_en),
    .gated_clk   (clk_ld_pin)
  );

  always_ff @(posedge clk_ld_pin) begin
    ld_vd_pin    <= ld_vd;
    ld_word_pin  <= ld_word;
    ld_width_pin <= ld_width;
    ld_mask_pin  <= ld_mask;
    ld_data_pin  <= ld_data;
  end

  vpu_clock_gate u_gate_st_pin (
    .clk         (clk),
    .enable      (st_req & ~stop),
    .test_enable (scan_en),
    .gated_clk   (clk_st_pin)
  );

  always_ff @(posedge clk_st_pin) begin
    st_vs_pin   <= st_vs;
    st_word_pin <= st_word;
  end

  vpu_clock_gate u_gate_sl_rd_pin (
    .clk         (clk),
    .enable      (sl_rd_req & ~stop),
    .test_enable (scan_en),
    .gated_clk   (clk_sl_rd_pin)
  );

  always_ff @(posedge clk_sl_rd_pin) begin
    sl_rd_vs_pin   <= sl_rd_vs;
    sl_rd_word_pin <= sl_rd_word;
  end

  vpu_clock_gate u_gate_sl_wr_pin (
    .clk         (clk),
    .enable      (sl_wr_valid & ~stop),
    .test_enable (scan_en),
    .gated_clk   (clk_sl_wr_pin)
  );

  always_ff @(posedge clk_sl_wr_pin) begin
    sl_wr_vd_pin    <= sl_wr_vd;
    sl_wr_word_pin  <= sl_wr_word;
    sl_wr_width_pin <= sl_wr_width;
    sl_wr_mask_pin  <= sl_wr_mask;
    sl_wr_data_pin  <= sl_wr_data;
  end

  // ----------------------------------------------------------------------------
  // Register-file banks
  // ----------------------------------------------------------------------------
  // Word k of register r is in bank (r + k) mod 4 at row 2r + (k div 4).
  logic [3:0]  bank_read_enable;
  logic [5:0]  bank_read_addr   [4];
  logic [63:0] bank_read_data   [4];
  logic [3:0]  bank_write_enable;
  logic [5:0]  bank_write_addr  [4];
  logic [63:0] bank_write_mask  [4];
  logic [63:0] bank_write_data  [4];

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    vpu_sram_64x64 u_bank (
      .clk          (clk),
      .scan_en      (scan_en),
      .read_enable  (bank_read_enable[bank]),
      .read_addr    (bank_read_addr[bank]),
      .read_data    (bank_read_data[bank]),
      .write_enable (bank_write_enable[bank]),
      .write_addr   (bank_write_addr[bank]),
      .write_data   (bank_write_data[bank]),
      .write_mask   (bank_write_mask[bank])
    );
  end

  // ----------------------------------------------------------------------------
  // Request buffers
  // ----------------------------------------------------------------------------
  // Entries hold the bank, row and 16-bit quarter mask, worked out on entry.
  logic [75:0] load_push;
  logic        load_head_valid;
  logic [75:0] load_head;
  logic [1:0]  load_select;
  logic [75:0] load_entries [2];
  logic [63:0] load_entry_data [2];
  logic        load_grant;

  logic [75:0] slide_write_push;
  logic        slide_write_head_valid;
  logic [75:0] slide_write_head;
  logic [1:0]  slide_write_select;
  logic [75:0] slide_write_entries [2];
  logic [63:0] slide_write_entry_data [2];
  logic        slide_write_grant;

  logic [7:0]  store_push;
  logic        store_head_valid;
  logic [7:0]  store_head;
  logic        store_grant;

  logic [7:0]  slide_read_push;
  logic        slide_read_head_valid;
  logic [7:0]  slide_read_head;
  logic        slide_read_grant;

  assign load_push[63:0]  = ld_data_pin;
  assign load_push[67:64] = ld_width_pin ? {{2{ld_mask_pin[1]}}, {2{ld_mask_pin[0]}}} : ld_mask_pin;
  assign load_push[73:68] = {ld_vd_pin, ld_word_pin[2]};
  assign load_push[75:74] = ld_vd_pin[1:0] + ld_word_pin[1:0];

  assign slide_write_push[63:0]  = sl_wr_data_pin;
  assign slide_write_push[67:64] = sl_wr_width_pin ? {{2{sl_wr_mask_pin[1]}}, {2{sl_wr_mask_pin[0]}}} : sl_wr_mask_pin;
  assign slide_write_push[73:68] = {sl_wr_vd_pin, sl_wr_word_pin[2]};
  assign slide_write_push[75:74] = sl_wr_vd_pin[1:0] + sl_wr_word_pin[1:0];

  assign store_push[5:0] = {st_vs_pin, st_word_pin[2]};
  assign store_push[7:6] = st_vs_pin[1:0] + st_word_pin[1:0];

  assign slide_read_push[5:0] = {sl_rd_vs_pin, sl_rd_word_pin[2]};
  assign slide_read_push[7:6] = sl_rd_vs_pin[1:0] + sl_rd_word_pin[1:0];

  vpu_lane_request_buffer #(.WIDTH(76)) u_load_buffer (
    .clk         (clk),
    .reset       (reset),
    .stop        (stop),
    .scan_en     (scan_en),
    .push        (ld_valid_pin),
    .push_data   (load_push),
    .pop         (load_grant),
    .head_valid  (load_head_valid),
    .head_data   (load_head),
    .head_select (load_select),
    .entry_data  (load_entries)
  );

  vpu_lane_request_buffer #(.WIDTH(76)) u_slide_write_buffer (
    .clk         (clk),
    .reset       (reset),
    .stop        (stop),
    .scan_en     (scan_en),
    .push        (sl_wr_valid_pin),
    .push_data   (slide_write_push),
    .pop         (slide_write_grant),
    .head_valid  (slide_write_head_valid),
    .head_data   (slide_write_head),
    .head_select (slide_write_select),
    .entry_data  (slide_write_entries)
  );

  vpu_lane_request_buffer #(.WIDTH(8)) u_store_buffer (
    .clk         (clk),
    .reset       (reset),
    .stop        (stop),
    .scan_en     (scan_en),
    .push        (st_req_pin),
    .push_data   (store_push),
    .pop         (store_grant),
    .head_valid  (store_head_valid),
    .head_data   (store_head),
    .head_select (),
    .entry_data  ()
  );

  vpu_lane_request_buffer #(.WIDTH(8)) u_slide_read_buffer (
    .clk         (clk),
    .reset       (reset),
    .stop        (stop),
    .scan_en     (scan_en),
    .push        (sl_rd_req_pin),
    .push_data   (slide_read_push),
    .pop         (slide_read_grant),
    .head_valid  (slide_read_head_valid),
    .head_data   (slide_read_head),
    .head_select (),
    .entry_data  ()
  );

  for (genvar entry = 0; entry < 2; entry++) begin : g_write_entry
    assign load_entry_data[entry]        = load_entries[entry][63:0];
    assign slide_write_entry_data[entry] = slide_write_entries[entry][63:0];
  end

  // ----------------------------------------------------------------------------
  // Sequencer
  // ----------------------------------------------------------------------------
  logic [2:0]  operand_request;
  logic [1:0]  operand_bank [3];
  logic [5:0]  operand_row  [3];
  logic        group_read_end;
  logic        issue_valid;
  logic [1:0]  issue_active;
  logic [2:0]  issue_kind;
  logic [1:0]  issue_fmt;
  logic [2:0]  issue_rm;
  logic [31:0] issue_scalar;
  logic        issue_pair;
  logic        issue_high_ab;
  logic        issue_odd_element;
  logic        issue_high_c;
  logic        issue_b_scalar;
  logic        issue_c_scalar;
  logic [2:0]  issue_pop;
  logic [2:0]  issue_reads;
  logic        issue_word_end;
  logic [1:0]  issue_write_bank;
  logic [5:0]  issue_write_row;
  logic [3:0]  issue_write_quarters;
  logic        issue_op_last;

  vpu_lane_sequencer u_sequencer (
    .clk                  (clk),
    .reset                (reset),
    .stop                 (stop),
    .scan_en              (scan_en),
    .op_valid             (op_valid_pin),
    .op_seq               (op_seq_pin),
    .op_kind              (op_kind_pin),
    .op_fmt               (op_fmt_pin),
    .op_rm                (op_rm_pin),
    .op_vd                (op_vd_pin),
    .op_vs1               (op_vs1_pin),
    .op_vs2               (op_vs2_pin),
    .op_vs3               (op_vs3_pin),
    .op_scalar_sel        (op_scalar_sel_pin),
    .op_scalar            (op_scalar_pin),
    .op_vl                (op_vl_pin),
    .op_lane              (op_lane_pin),
    .op_limit0            (op_limit0_pin),
    .op_limit1            (op_limit1_pin),
    .operand_request      (operand_request),
    .operand_bank         (operand_bank),
    .operand_row          (operand_row),
    .group_read_end       (group_read_end),
    .issue_valid          (issue_valid),
    .issue_active         (issue_active),
    .issue_kind           (issue_kind),
    .issue_fmt            (issue_fmt),
    .issue_rm             (issue_rm),
    .issue_scalar         (issue_scalar),
    .issue_pair           (issue_pair),
    .issue_high_ab        (issue_high_ab),
    .issue_odd_element    (issue_odd_element),
    .issue_high_c         (issue_high_c),
    .issue_b_scalar       (issue_b_scalar),
    .issue_c_scalar       (issue_c_scalar),
    .issue_pop            (issue_pop),
    .issue_reads          (issue_reads),
    .issue_word_end       (issue_word_end),
    .issue_write_bank     (issue_write_bank),
    .issue_write_row      (issue_write_row),
    .issue_write_quarters (issue_write_quarters),
    .issue_op_last        (issue_op_last)
  );

  // ----------------------------------------------------------------------------
  // Bank reads
  // ----------------------------------------------------------------------------
  logic [3:0] operand_capture [3];
  logic [3:0] slide_capture;
  logic [3:0] store_capture;

  vpu_lane_read_arbiter u_read_arbiter (
    .clk              (clk),
    .reset            (reset),
    .stop             (stop),
    .scan_en          (scan_en),
    .operand_request  (operand_request),
    .operand_bank     (operand_bank),
    .operand_row      (operand_row),
    .slide_request    (slide_read_head_valid),
    .slide_bank       (slide_read_head[7:6]),
    .slide_row        (slide_read_head[5:0]),
    .slide_grant      (slide_read_grant),
    .store_request    (store_head_valid),
    .store_bank       (store_head[7:6]),
    .store_row        (store_head[5:0]),
    .store_grant      (store_grant),
    .bank_read_enable (bank_read_enable),
    .bank_read_addr   (bank_read_addr),
    .operand_capture  (operand_capture),
    .slide_capture    (slide_capture),
    .store_capture    (store_capture)
  );

  // ----------------------------------------------------------------------------
  // Operand queues
  // ----------------------------------------------------------------------------
  logic [3:0]  cycle_stamp;
  logic [3:0]  read_stamp;
  logic [63:0] operand_data [3];
  logic [63:0] head_data    [3];
  logic [3:0]  head_stamp   [3];

  // The push in the cycle after a read carries that read's stamp
  assign read_stamp = cycle_stamp - 4'd1;

  for (genvar operand = 0; operand < 3; operand++) begin : g_operand
    always_comb begin
      operand_data[operand] = '0;
      for (int bank = 0; bank < 4; bank++) begin
        operand_data[operand] |= operand_capture[operand][bank] ? bank_read_data[bank] : 64'd0;
      end
    end

    vpu_lane_operand_queue #(.DEPTH(OQ_DEPTH)) u_queue (
      .clk        (clk),
      .reset      (reset),
      .stop       (stop),
      .scan_en    (scan_en),
      .push       (|operand_capture[operand]),
      .push_data  (operand_data[operand]),
      .push_stamp (read_stamp),
      .pop        (issue_pop[operand]),
      .head_data  (head_data[operand]),
      .head_stamp (head_stamp[operand])
    );
  end

  // ----------------------------------------------------------------------------
  // FMA
  // ----------------------------------------------------------------------------
  logic [31:0] element_a0;
  logic [31:0] element_b0;
  logic [31:0] element_c0;
  logic [15:0] element_a1;
  logic [15:0] element_b1;
  logic [15:0] element_c1;
  logic        fma_valid;
  logic [31:0] fma_result0;
  logic [15:0] fma_result1;
  logic [3:0]  fma_flags;
  logic [1:0]  fma_tag;

  vpu_lane_operand_select u_operand_select (
    .head_a      (head_data[0]),
    .head_b      (head_data[1]),
    .head_c      (head_data[2]),
    .scalar      (issue_scalar),
    .high_ab     (issue_high_ab),
    .odd_element (issue_odd_element),
    .high_c      (issue_high_c),
    .b_scalar    (issue_b_scalar),
    .c_scalar    (issue_c_scalar),
    .element_a0  (element_a0),
    .element_b0  (element_b0),
    .element_c0  (element_c0),
    .element_a1  (element_a1),
    .element_b1  (element_b1),
    .element_c1  (element_c1)
  );

  vpu_fma #(.TAG_WIDTH(2)) u_fma (
    .clk         (clk),
    .reset       (reset),
    .stop        (stop),
    .scan_en     (scan_en),
    .in_valid    (issue_valid),
    .in_kind     (issue_kind),
    .in_fmt      (issue_fmt),
    .in_rm       (issue_rm),
    .in_active   (issue_active),
    .in_a0       (element_a0),
    .in_b0       (element_b0),
    .in_c0       (element_c0),
    .in_a1       (element_a1),
    .in_b1       (element_b1),
    .in_c1       (element_c1),
    .in_tag      ({issue_word_end, issue_pair}),
    .out_valid   (fma_valid),
    .out_result0 (fma_result0),
    .out_result1 (fma_result1),
    .out_active  (),
    .out_flags   (fma_flags),
    .out_tag     (fma_tag)
  );

  // ----------------------------------------------------------------------------
  // Result collector
  // ----------------------------------------------------------------------------
  logic        fma_write_request;
  logic [1:0]  fma_write_bank;
  logic [5:0]  fma_write_row;
  logic [3:0]  fma_write_quarters;
  logic [63:0] fma_write_data;

  vpu_lane_collector u_collector (
    .clk                  (clk),
    .reset                (reset),
    .stop                 (stop),
    .scan_en              (scan_en),
    .issue_valid          (issue_valid),
    .issue_word_end       (issue_word_end),
    .issue_write_bank     (issue_write_bank),
    .issue_write_row      (issue_write_row),
    .issue_write_quarters (issue_write_quarters),
    .issue_op_last        (issue_op_last),
    .issue_reads          (issue_reads),
    .head_stamp           (head_stamp),
    .fma_valid            (fma_valid),
    .fma_result0          (fma_result0),
    .fma_result1          (fma_result1),
    .fma_flags            (fma_flags),
    .fma_pair             (fma_tag[0]),
    .fma_word_end         (fma_tag[1]),
    .write_request        (fma_write_request),
    .write_bank           (fma_write_bank),
    .write_row            (fma_write_row),
    .write_quarters       (fma_write_quarters),
    .write_data           (fma_write_data),
    .cycle_stamp          (cycle_stamp),
    .cmp_write            (cmp_write),
    .cmp_valid            (cmp_valid),
    .cmp_flags            (cmp_flags),
    .cmp_result           (cmp_result)
  );

  // ----------------------------------------------------------------------------
  // Bank writes
  // ----------------------------------------------------------------------------
  logic load_written;
  logic slide_written;

  vpu_lane_write_arbiter u_write_arbiter (
    .clk               (clk),
    .reset             (reset),
    .stop              (stop),
    .scan_en           (scan_en),
    .fma_request       (fma_write_request),
    .fma_bank          (fma_write_bank),
    .fma_row           (fma_write_row),
    .fma_quarters      (fma_write_quarters),
    .fma_data          (fma_write_data),
    .slide_request     (slide_write_head_valid),
    .slide_bank        (slide_write_head[75:74]),
    .slide_row         (slide_write_head[73:68]),
    .slide_quarters    (slide_write_head[67:64]),
    .slide_select      (slide_write_select),
    .slide_entry       (slide_write_entry_data),
    .slide_grant       (slide_write_grant),
    .load_request      (load_head_valid),
    .load_bank         (load_head[75:74]),
    .load_row          (load_head[73:68]),
    .load_quarters     (load_head[67:64]),
    .load_select       (load_select),
    .load_entry        (load_entry_data),
    .load_grant        (load_grant),
    .slide_written     (slide_written),
    .load_written      (load_written),
    .bank_write_enable (bank_write_enable),
    .bank_write_addr   (bank_write_addr),
    .bank_write_mask   (bank_write_mask),
    .bank_write_data   (bank_write_data)
  );

  // ----------------------------------------------------------------------------
  // Read data return
  // ----------------------------------------------------------------------------
  vpu_lane_read_engine u_store_engine (
    .clk            (clk),
    .reset          (reset),
    .stop           (stop),
    .scan_en        (scan_en),
    .capture        (store_capture),
    .bank_read_data (bank_read_data),
    .read_valid     (st_valid),
    .read_data      (st_data)
  );

  vpu_lane_read_engine u_slide_engine (
    .clk            (clk),
    .reset          (reset),
    .stop           (stop),
    .scan_en        (scan_en),
    .capture        (slide_capture),
    .bank_read_data (bank_read_data),
    .read_valid     (sl_rd_valid),
    .read_data      (sl_rd_data)
  );

  // ----------------------------------------------------------------------------
  // Output pin registers
  // ----------------------------------------------------------------------------
  logic group_read_presented;

  always_ff @(posedge clk_run) begin
    if (reset) begin
      group_read_presented <= 1'b0;
      cmp_group            <= 1'b0;
      ld_done              <= 1'b0;
      sl_wr_done           <= 1'b0;
    end else begin
      group_read_presented <= group_read_end;
      cmp_group            <= group_read_presented;
      ld_done              <= load_written;
      sl_wr_done           <= slide_written;
    end
  end

endmodule
