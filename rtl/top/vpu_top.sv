// ============================================================================
// vpu_top.sv
// Bakewell-VPU top level
// ============================================================================
module vpu_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  input  logic         disp_valid,
  output logic         disp_ready,
  input  logic [95:0]  disp_op,
  input  logic [63:0]  disp_scalar,

  input  logic         ld_valid,
  output logic         ld_ready,
  input  logic [255:0] ld_data,

  output logic         st_valid,
  input  logic         st_ready,
  output logic [255:0] st_data,

  output logic         cmp_valid,
  output logic [7:0]   cmp_tag,
  output logic [4:0]   cmp_flags,
  output logic [63:0]  cmp_data,

  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_we,
  input  logic [5:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  // ==========================================================================
  // Core reset sequence
  // ==========================================================================
  logic core_reset_sync;
  logic core_reset_d1;
  logic core_reset_d2;
  logic port_block;

  vpu_reset_sync u_core_reset_sync (
    .clk           (clk),
    .reset_n_async (rst_n),
    .reset         (core_reset_sync)
  );

  // d1 is the lanes' reset broadcast flop, and d2 matches the lanes' own
  // registered reset, so top logic facing the lanes resets on d2.
  always_ff @(posedge clk) begin
    core_reset_d1 <= core_reset_sync;
    core_reset_d2 <= core_reset_d1;
  end

  assign port_block = core_reset_sync | core_reset_d1 | core_reset_d2;

  // ==========================================================================
  // Sensor, register port and control registers
  // ==========================================================================
  logic        sensor_enable;
  logic [7:0]  sensor_threshold;
  logic [1:0]  sensor_droop;
  logic [9:0]  sensor_temp;
  logic        alarm_enable;
  logic [1:0]  alarm_level;
  logic [7:0]  stop_hold;
  logic [1:0]  droop_sample;
  logic [9:0]  temp_sample;
  logic        alarm_event;
  logic [3:0]  lane_droop_stop;
  logic        stop_top;
  logic        csr_access;
  logic        csr_write;
  logic [5:0]  csr_addr;
  logic [31:0] csr_wdata;
  logic [31:0] csr_rdata;
  logic        op_completed;
  logic [3:0]  lane_result;
  logic        error_mismatch;
  logic        error_illegal;

  droop_thermal_sensor u_sensor (
    .clk    (clk),
    .en     (sensor_enable),
    .thresh (sensor_threshold),
    .droop  (sensor_droop),
    .temp   (sensor_temp)
  );

  vpu_sensor_if u_sensor_if (
    .clk             (clk),
    .reset           (core_reset_d2),
    .scan_en         (scan_en),
    .droop           (sensor_droop),
    .temp            (sensor_temp),
    .alarm_enable    (alarm_enable),
    .alarm_level     (alarm_level),
    .stop_hold       (stop_hold),
    .droop_sample    (droop_sample),
    .temp_sample     (temp_sample),
    .alarm_event     (alarm_event),
    .lane_droop_stop (lane_droop_stop),
    .stop_top        (stop_top)
  );

  vpu_regport u_regport (
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .clk        (clk),
    .core_reset (port_block),
    .csr_access (csr_access),
    .csr_write  (csr_write),
    .csr_addr   (csr_addr),
    .csr_wdata  (csr_wdata),
    .csr_rdata  (csr_rdata)
  );

  vpu_csr u_csr (
    .clk              (clk),
    .reset            (core_reset_d2),
    .scan_en          (scan_en),
    .csr_access       (csr_access),
    .csr_write        (csr_write),
    .csr_addr         (csr_addr),
    .csr_wdata        (csr_wdata),
    .csr_rdata        (csr_rdata),
    .sensor_enable    (sensor_enable),
    .sensor_threshold (sensor_threshold),
    .alarm_enable     (alarm_enable),
    .alarm_level      (alarm_level),
    .stop_hold        (stop_hold),
    .droop_sample     (droop_sample),
    .temp_sample      (temp_sample),
    .alarm_event      (alarm_event),
    .op_completed     (op_completed),
    .lane_result      (lane_result),
    .error_mismatch   (error_mismatch),
    .error_illegal    (error_illegal)
  );

  // ==========================================================================
  // Lane report capture
  // ==========================================================================
  // Captures hold while stop_top is asserted, so a report that a stopped lane
  // keeps on its output flop is taken exactly once.
  logic [3:0]       lane_ld_done;
  logic [3:0]       lane_st_valid;
  logic [3:0][63:0] lane_st_data;
  logic [3:0]       lane_sl_rd_valid;
  logic [3:0][63:0] lane_sl_rd_data;
  logic [3:0]       lane_sl_wr_done;
  logic [3:0]       lane_cmp_group;
  logic [3:0]       lane_cmp_write;
  logic [3:0]       lane_cmp_valid;
  logic [3:0][3:0]  lane_cmp_flags;
  logic [3:0]       lane_cmp_result;

  logic [3:0][7:0]  report;
  logic [3:0][7:0]  report_q;
  logic [3:0][63:0] st_data_q;
  logic [3:0][63:0] sl_rd_data_q;
  logic [3:0][3:0]  cmp_flags_q;
  logic             report_clk;

  for (genvar lane = 0; lane < 4; lane++) begin : g_report
    assign report[lane] = {lane_sl_wr_done[lane], lane_sl_rd_valid[lane], lane_st_valid[lane],
                           lane_ld_done[lane], lane_cmp_result[lane], lane_cmp_valid[lane],
                           lane_cmp_write[lane], lane_cmp_group[lane]};
  end

  vpu_clock_gate u_report_gate (
    .clk         (clk),
    .enable      (~stop_top | core_reset_d2),
    .test_enable (scan_en),
    .gated_clk   (report_clk)
  );

  always_ff @(posedge report_clk) begin
    if (core_reset_d2) begin
      report_q <= '0;
    end else begin
      report_q <= report;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_capture
    logic        st_enable;
    logic        sl_enable;
    logic        flags_enable;
    logic        st_clk;
    logic        sl_clk;
    logic        flags_clk;
    logic [63:0] st_word;
    logic [63:0] sl_word;
    logic [3:0]  flags;

    assign st_enable    = lane_st_valid[lane] & ~stop_top;
    assign sl_enable    = lane_sl_rd_valid[lane] & ~stop_top;
    assign flags_enable = lane_cmp_valid[lane] & ~stop_top;

    vpu_clock_gate u_st_gate (
      .clk         (clk),
      .enable      (st_enable),
      .test_enable (scan_en),
      .gated_clk   (st_clk)
    );

    vpu_clock_gate u_sl_gate (
      .clk         (clk),
      .enable      (sl_enable),
      .test_enable (scan_en),
      .gated_clk   (sl_clk)
    );

    vpu_clock_gate u_flags_gate (
      .clk         (clk),
      .enable      (flags_enable),
      .test_enable (scan_en),
      .gated_clk   (flags_clk)
    );

    always_ff @(posedge st_clk) begin
      st_word <= lane_st_data[lane];
    end

    always_ff @(posedge sl_clk) begin
      sl_word <= lane_sl_rd_data[lane];
    end

    always_ff @(posedge flags_clk) begin
      flags <= lane_cmp_flags[lane];
    end

    assign st_data_q[lane]    = st_word;
    assign sl_rd_data_q[lane] = sl_word;
    assign cmp_flags_q[lane]  = flags;
  end

  // Lane 0 paces every unit
  logic       ld_done_seen;
  logic       st_valid_seen;
  logic       sl_rd_valid_seen;
  logic       sl_wr_done_seen;
  logic [3:0] fma_flags;

  assign ld_done_seen     = report_q[0][4] & ~stop_top;
  assign st_valid_seen    = report_q[0][5] & ~stop_top;
  assign sl_rd_valid_seen = report_q[0][6] & ~stop_top;
  assign sl_wr_done_seen  = report_q[0][7] & ~stop_top;
  assign fma_flags        = cmp_flags_q[0] | cmp_flags_q[1] | cmp_flags_q[2] | cmp_flags_q[3];

  // ==========================================================================
  // Dispatch
  // ==========================================================================
  logic        head_valid;
  logic        head_pop;
  logic        head_illegal;
  logic        head_empty;
  logic        head_fma;
  logic        head_load;
  logic        head_store;
  logic        head_slide;
  logic        head_move;
  logic [2:0]  head_kind;
  logic        head_slide_down;
  logic [1:0]  head_fmt;
  logic [2:0]  head_rm;
  logic        head_scalar_sel;
  logic [4:0]  head_vd;
  logic [4:0]  head_vs1;
  logic [4:0]  head_vs2;
  logic [4:0]  head_vs3;
  logic [7:0]  head_vl;
  logic [7:0]  head_tag;
  logic [31:0] head_scalar;
  logic [7:0]  head_offset;
  logic        head_width;
  logic        head_wide;
  logic        head_high;
  logic        head_uses_vs2;
  logic        head_uses_vs3;
  logic [3:0]  head_words;
  logic [5:0]  head_repack_check;
  logic        next_load;
  logic [4:0]  next_vd;
  logic [4:0]  next_vs1;
  logic [4:0]  next_vs2;
  logic [4:0]  next_vs3;

  vpu_dispatch u_dispatch (
    .clk               (clk),
    .reset             (core_reset_d2),
    .port_block        (port_block),
    .scan_en           (scan_en),
    .disp_valid        (disp_valid),
    .disp_ready        (disp_ready),
    .disp_op           (disp_op[45:0]),
    .disp_scalar       (disp_scalar),
    .head_valid        (head_valid),
    .head_pop          (head_pop),
    .head_illegal      (head_illegal),
    .head_empty        (head_empty),
    .head_fma          (head_fma),
    .head_load         (head_load),
    .head_store        (head_store),
    .head_slide        (head_slide),
    .head_move         (head_move),
    .head_kind         (head_kind),
    .head_slide_down   (head_slide_down),
    .head_fmt          (head_fmt),
    .head_rm           (head_rm),
    .head_scalar_sel   (head_scalar_sel),
    .head_vd           (head_vd),
    .head_vs1          (head_vs1),
    .head_vs2          (head_vs2),
    .head_vs3          (head_vs3),
    .head_vl           (head_vl),
    .head_tag          (head_tag),
    .head_scalar       (head_scalar),
    .head_offset       (head_offset),
    .head_width        (head_width),
    .head_wide         (head_wide),
    .head_high         (head_high),
    .head_uses_vs2     (head_uses_vs2),
    .head_uses_vs3     (head_uses_vs3),
    .head_words        (head_words),
    .head_repack_check (head_repack_check),
    .next_load         (next_load),
    .next_vd           (next_vd),
    .next_vs1          (next_vs1),
    .next_vs2          (next_vs2),
    .next_vs3          (next_vs3)
  );

  // ==========================================================================
  // Issue
  // ==========================================================================
  logic        load_free;
  logic        store_free;
  logic        slide_free;
  logic        fma_free;
  logic        fma_parity;
  logic        load_idle;
  logic        store_idle;
  logic        slide_idle;
  logic        cmp_space;
  logic        move_pending;
  logic        issue_fma;
  logic        issue_load;
  logic        issue_store;
  logic        issue_slide;
  logic        issue_move;
  logic        issue_repack;
  logic [4:0]  issue_vd;
  logic [4:0]  issue_vs1;
  logic        cmp_alloc;
  logic [7:0]  cmp_alloc_tag;
  logic        cmp_alloc_done;
  logic        cmp_alloc_error;
  logic        cmp_alloc_move;
  logic [2:0]  cmp_alloc_index;
  logic        load_start;
  logic        load_start_width;
  logic        store_start;
  logic        store_start_layout_width;
  logic        slide_start;
  logic [1:0]  slide_start_kind;
  logic        slide_start_src_width;
  logic        slide_start_dst_width;
  logic        op_valid;
  logic        op_seq;
  logic [2:0]  op_kind;
  logic [1:0]  op_fmt;
  logic [2:0]  op_rm;
  logic [4:0]  op_vd;
  logic [4:0]  op_vs1;
  logic [4:0]  op_vs2;
  logic [4:0]  op_vs3;
  logic        op_scalar_sel;
  logic [31:0] op_scalar;
  logic [7:0]  op_vl;

  vpu_issue u_issue (
    .clk                      (clk),
    .reset                    (core_reset_d2),
    .stop                     (stop_top),
    .scan_en                  (scan_en),
    .head_valid               (head_valid),
    .head_pop                 (head_pop),
    .head_illegal             (head_illegal),
    .head_empty               (head_empty),
    .head_fma                 (head_fma),
    .head_load                (head_load),
    .head_store               (head_store),
    .head_slide               (head_slide),
    .head_move                (head_move),
    .head_kind                (head_kind),
    .head_slide_down          (head_slide_down),
    .head_fmt                 (head_fmt),
    .head_rm                  (head_rm),
    .head_scalar_sel          (head_scalar_sel),
    .head_vd                  (head_vd),
    .head_vs1                 (head_vs1),
    .head_vs2                 (head_vs2),
    .head_vs3                 (head_vs3),
    .head_vl                  (head_vl),
    .head_tag                 (head_tag),
    .head_scalar              (head_scalar),
    .head_width               (head_width),
    .head_wide                (head_wide),
    .head_high                (head_high),
    .head_repack_check        (head_repack_check),
    .next_load                (next_load),
    .next_vd                  (next_vd),
    .next_vs1                 (next_vs1),
    .next_vs2                 (next_vs2),
    .next_vs3                 (next_vs3),
    .load_free                (load_free),
    .store_free               (store_free),
    .slide_free               (slide_free),
    .fma_free                 (fma_free),
    .fma_parity               (fma_parity),
    .load_idle                (load_idle),
    .store_idle               (store_idle),
    .slide_idle               (slide_idle),
    .cmp_space                (cmp_space),
    .move_pending             (move_pending),
    .issue_fma                (issue_fma),
    .issue_load               (issue_load),
    .issue_store              (issue_store),
    .issue_slide              (issue_slide),
    .issue_move               (issue_move),
    .issue_repack             (issue_repack),
    .issue_vd                 (issue_vd),
    .issue_vs1                (issue_vs1),
    .cmp_alloc                (cmp_alloc),
    .cmp_alloc_tag            (cmp_alloc_tag),
    .cmp_alloc_done           (cmp_alloc_done),
    .cmp_alloc_error          (cmp_alloc_error),
    .cmp_alloc_move           (cmp_alloc_move),
    .load_start               (load_start),
    .load_start_width         (load_start_width),
    .store_start              (store_start),
    .store_start_layout_width (store_start_layout_width),
    .slide_start              (slide_start),
    .slide_start_kind         (slide_start_kind),
    .slide_start_src_width    (slide_start_src_width),
    .slide_start_dst_width    (slide_start_dst_width),
    .op_valid                 (op_valid),
    .op_seq                   (op_seq),
    .op_kind                  (op_kind),
    .op_fmt                   (op_fmt),
    .op_rm                    (op_rm),
    .op_vd                    (op_vd),
    .op_vs1                   (op_vs1),
    .op_vs2                   (op_vs2),
    .op_vs3                   (op_vs3),
    .op_scalar_sel            (op_scalar_sel),
    .op_scalar                (op_scalar),
    .op_vl                    (op_vl)
  );

  // ==========================================================================
  // Scoreboard
  // ==========================================================================
  logic       load_finish;
  logic       store_finish;
  logic       slide_finish;
  logic [3:0] load_word_limit;
  logic [3:0] store_word_limit;
  logic [3:0] slide_rd_limit;
  logic [3:0] slide_wr_limit;
  logic [3:0] op_limit0;
  logic [3:0] op_limit1;
  logic       done_load;
  logic [2:0] done_load_index;
  logic       done_store;
  logic [2:0] done_store_index;
  logic       done_slide;
  logic [2:0] done_slide_index;
  logic       done_slide_move;
  logic       done_fma;
  logic [2:0] done_fma_index;

  vpu_scoreboard u_scoreboard (
    .clk              (clk),
    .reset            (core_reset_d2),
    .stop             (stop_top),
    .scan_en          (scan_en),
    .issue_fma        (issue_fma),
    .issue_load       (issue_load),
    .issue_store      (issue_store),
    .issue_slide      (issue_slide),
    .issue_move       (issue_move),
    .issue_repack     (issue_repack),
    .issue_vd         (issue_vd),
    .issue_vs1        (issue_vs1),
    .issue_vs2        (head_vs2),
    .issue_vs3        (head_vs3),
    .issue_wide       (head_wide),
    .issue_high       (head_high),
    .issue_uses_vs2   (head_uses_vs2),
    .issue_uses_vs3   (head_uses_vs3),
    .issue_words      (head_words),
    .issue_cmp_index  (cmp_alloc_index),
    .load_free        (load_free),
    .store_free       (store_free),
    .slide_free       (slide_free),
    .fma_free         (fma_free),
    .fma_parity       (fma_parity),
    .load_finish      (load_finish),
    .store_finish     (store_finish),
    .slide_finish     (slide_finish),
    .lane_ld_done     (report_q[0][4]),
    .lane_st_valid    (report_q[0][5]),
    .lane_sl_rd_valid (report_q[0][6]),
    .lane_sl_wr_done  (report_q[0][7]),
    .lane_cmp_group   (report_q[0][0]),
    .lane_cmp_write   (report_q[0][1]),
    .lane_cmp_valid   (report_q[0][2]),
    .load_word_limit  (load_word_limit),
    .store_word_limit (store_word_limit),
    .slide_rd_limit   (slide_rd_limit),
    .slide_wr_limit   (slide_wr_limit),
    .op_limit0        (op_limit0),
    .op_limit1        (op_limit1),
    .done_load        (done_load),
    .done_load_index  (done_load_index),
    .done_store       (done_store),
    .done_store_index (done_store_index),
    .done_slide       (done_slide),
    .done_slide_index (done_slide_index),
    .done_slide_move  (done_slide_move),
    .done_fma         (done_fma),
    .done_fma_index   (done_fma_index)
  );

  // ==========================================================================
  // Data engines and queues
  // ==========================================================================
  logic         pop_valid;
  logic         pop_ready;
  logic [255:0] pop_data;
  logic         ld_word_valid;
  logic [4:0]   ld_word_vd;
  logic [2:0]   ld_word_index;
  logic         ld_word_width;
  logic [15:0]  ld_word_mask;
  logic [255:0] ld_word_data;
  logic         push_valid;
  logic         push_ready;
  logic [255:0] push_data;
  logic         st_req;
  logic [4:0]   st_vs;
  logic [2:0]   st_word;
  logic         sl_rd_req;
  logic [4:0]   sl_rd_vs;
  logic [2:0]   sl_rd_word;
  logic         sl_wr_valid;
  logic [4:0]   sl_wr_vd;
  logic [2:0]   sl_wr_word;
  logic         sl_wr_width;
  logic [15:0]  sl_wr_mask;
  logic [255:0] sl_wr_data;
  logic [63:0]  move_data;

  vpu_load_queue u_load_queue (
    .clk        (clk),
    .reset      (core_reset_d2),
    .port_block (port_block),
    .scan_en    (scan_en),
    .ld_valid   (ld_valid),
    .ld_ready   (ld_ready),
    .ld_data    (ld_data),
    .pop_freeze (stop_top),
    .pop_valid  (pop_valid),
    .pop_ready  (pop_ready),
    .pop_data   (pop_data)
  );

  vpu_load_engine u_load_engine (
    .clk          (clk),
    .reset        (core_reset_d2),
    .stop         (stop_top),
    .scan_en      (scan_en),
    .start        (load_start),
    .start_vd     (head_vd),
    .start_width  (load_start_width),
    .start_vl     (head_vl),
    .idle         (load_idle),
    .finish       (load_finish),
    .word_limit   (load_word_limit),
    .pop_valid    (pop_valid),
    .pop_data     (pop_data),
    .pop_ready    (pop_ready),
    .lane_ld_done (ld_done_seen),
    .ld_valid     (ld_word_valid),
    .ld_vd        (ld_word_vd),
    .ld_word      (ld_word_index),
    .ld_width     (ld_word_width),
    .ld_mask      (ld_word_mask),
    .ld_data      (ld_word_data)
  );

  vpu_store_engine u_store_engine (
    .clk                (clk),
    .reset              (core_reset_d2),
    .stop               (stop_top),
    .scan_en            (scan_en),
    .start              (store_start),
    .start_vs           (head_vs1),
    .start_layout_width (store_start_layout_width),
    .start_width        (head_width),
    .start_vl           (head_vl),
    .idle               (store_idle),
    .finish             (store_finish),
    .word_limit         (store_word_limit),
    .st_req             (st_req),
    .st_vs              (st_vs),
    .st_word            (st_word),
    .lane_st_valid      (st_valid_seen),
    .lane_st_data       (st_data_q),
    .push_valid         (push_valid),
    .push_ready         (push_ready),
    .push_data          (push_data)
  );

  vpu_store_queue u_store_queue (
    .clk         (clk),
    .reset       (core_reset_d2),
    .port_block  (port_block),
    .scan_en     (scan_en),
    .push_freeze (stop_top),
    .push_valid  (push_valid),
    .push_ready  (push_ready),
    .push_data   (push_data),
    .st_valid    (st_valid),
    .st_ready    (st_ready),
    .st_data     (st_data)
  );

  vpu_slide_engine u_slide_engine (
    .clk              (clk),
    .reset            (core_reset_d2),
    .stop             (stop_top),
    .scan_en          (scan_en),
    .start            (slide_start),
    .start_kind       (slide_start_kind),
    .start_vs         (issue_vs1),
    .start_vd         (issue_vd),
    .start_src_width  (slide_start_src_width),
    .start_dst_width  (slide_start_dst_width),
    .start_vl         (head_vl),
    .start_offset     (head_offset),
    .idle             (slide_idle),
    .finish           (slide_finish),
    .finish_data      (move_data),
    .rd_limit         (slide_rd_limit),
    .wr_limit         (slide_wr_limit),
    .sl_rd_req        (sl_rd_req),
    .sl_rd_vs         (sl_rd_vs),
    .sl_rd_word       (sl_rd_word),
    .lane_sl_rd_valid (sl_rd_valid_seen),
    .lane_sl_rd_data  (sl_rd_data_q),
    .sl_wr_valid      (sl_wr_valid),
    .sl_wr_vd         (sl_wr_vd),
    .sl_wr_word       (sl_wr_word),
    .sl_wr_width      (sl_wr_width),
    .sl_wr_mask       (sl_wr_mask),
    .sl_wr_data       (sl_wr_data),
    .lane_sl_wr_done  (sl_wr_done_seen)
  );

  // ==========================================================================
  // Completion
  // ==========================================================================
  vpu_completion u_completion (
    .clk              (clk),
    .reset            (core_reset_d2),
    .stop             (stop_top),
    .port_block       (port_block),
    .scan_en          (scan_en),
    .alloc            (cmp_alloc),
    .alloc_tag        (cmp_alloc_tag),
    .alloc_done       (cmp_alloc_done),
    .alloc_error      (cmp_alloc_error),
    .alloc_move       (cmp_alloc_move),
    .alloc_index      (cmp_alloc_index),
    .space            (cmp_space),
    .move_pending     (move_pending),
    .done_load        (done_load),
    .done_load_index  (done_load_index),
    .done_store       (done_store),
    .done_store_index (done_store_index),
    .done_slide       (done_slide),
    .done_slide_index (done_slide_index),
    .done_slide_move  (done_slide_move),
    .move_data        (move_data),
    .done_fma         (done_fma),
    .done_fma_index   (done_fma_index),
    .fma_flags        (fma_flags),
    .lane_reports     (report_q),
    .cmp_valid        (cmp_valid),
    .cmp_tag          (cmp_tag),
    .cmp_flags        (cmp_flags),
    .cmp_data         (cmp_data),
    .op_completed     (op_completed),
    .error_illegal    (error_illegal),
    .error_mismatch   (error_mismatch),
    .lane_result      (lane_result)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================
  logic lane_reset_n;

  assign lane_reset_n = ~core_reset_d1;

  vpu_lane u_lane0 (
    .clk           (clk),
    .rst_n         (lane_reset_n),
    .droop_stop    (lane_droop_stop[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0]),
    .op_lane       (2'd0),
    .op_valid      (op_valid),
    .op_seq        (op_seq),
    .op_kind       (op_kind),
    .op_fmt        (op_fmt),
    .op_rm         (op_rm),
    .op_vd         (op_vd),
    .op_vs1        (op_vs1),
    .op_vs2        (op_vs2),
    .op_vs3        (op_vs3),
    .op_scalar_sel (op_scalar_sel),
    .op_scalar     (op_scalar),
    .op_vl         (op_vl),
    .op_limit0     (op_limit0),
    .op_limit1     (op_limit1),
    .ld_valid      (ld_word_valid),
    .ld_vd         (ld_word_vd),
    .ld_word       (ld_word_index),
    .ld_width      (ld_word_width),
    .ld_mask       (ld_word_mask[3:0]),
    .ld_data       (ld_word_data[63:0]),
    .ld_done       (lane_ld_done[0]),
    .st_req        (st_req),
    .st_vs         (st_vs),
    .st_word       (st_word),
    .st_valid      (lane_st_valid[0]),
    .st_data       (lane_st_data[0]),
    .sl_rd_req     (sl_rd_req),
    .sl_rd_vs      (sl_rd_vs),
    .sl_rd_word    (sl_rd_word),
    .sl_rd_valid   (lane_sl_rd_valid[0]),
    .sl_rd_data    (lane_sl_rd_data[0]),
    .sl_wr_valid   (sl_wr_valid),
    .sl_wr_vd      (sl_wr_vd),
    .sl_wr_word    (sl_wr_word),
    .sl_wr_width   (sl_wr_width),
    .sl_wr_mask    (sl_wr_mask[3:0]),
    .sl_wr_data    (sl_wr_data[63:0]),
    .sl_wr_done    (lane_sl_wr_done[0]),
    .cmp_group     (lane_cmp_group[0]),
    .cmp_write     (lane_cmp_write[0]),
    .cmp_valid     (lane_cmp_valid[0]),
    .cmp_flags     (lane_cmp_flags[0]),
    .cmp_result    (lane_cmp_result[0])
  );

  vpu_lane u_lane1 (
    .clk           (clk),
    .rst_n         (lane_reset_n),
    .droop_stop    (lane_droop_stop[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4]),
    .op_lane       (2'd1),
    .op_valid      (op_valid),
    .op_seq        (op_seq),
    .op_kind       (op_kind),
    .op_fmt        (op_fmt),
    .op_rm         (op_rm),
    .op_vd         (op_vd),
    .op_vs1        (op_vs1),
    .op_vs2        (op_vs2),
    .op_vs3        (op_vs3),
    .op_scalar_sel (op_scalar_sel),
    .op_scalar     (op_scalar),
    .op_vl         (op_vl),
    .op_limit0     (op_limit0),
    .op_limit1     (op_limit1),
    .ld_valid      (ld_word_valid),
    .ld_vd         (ld_word_vd),
    .ld_word       (ld_word_index),
    .ld_width      (ld_word_width),
    .ld_mask       (ld_word_mask[7:4]),
    .ld_data       (ld_word_data[127:64]),
    .ld_done       (lane_ld_done[1]),
    .st_req        (st_req),
    .st_vs         (st_vs),
    .st_word       (st_word),
    .st_valid      (lane_st_valid[1]),
    .st_data       (lane_st_data[1]),
    .sl_rd_req     (sl_rd_req),
    .sl_rd_vs      (sl_rd_vs),
    .sl_rd_word    (sl_rd_word),
    .sl_rd_valid   (lane_sl_rd_valid[1]),
    .sl_rd_data    (lane_sl_rd_data[1]),
    .sl_wr_valid   (sl_wr_valid),
    .sl_wr_vd      (sl_wr_vd),
    .sl_wr_word    (sl_wr_word),
    .sl_wr_width   (sl_wr_width),
    .sl_wr_mask    (sl_wr_mask[7:4]),
    .sl_wr_data    (sl_wr_data[127:64]),
    .sl_wr_done    (lane_sl_wr_done[1]),
    .cmp_group     (lane_cmp_group[1]),
    .cmp_write     (lane_cmp_write[1]),
    .cmp_valid     (lane_cmp_valid[1]),
    .cmp_flags     (lane_cmp_flags[1]),
    .cmp_result    (lane_cmp_result[1])
  );

  vpu_lane u_lane2 (
    .clk           (clk),
    .rst_n         (lane_reset_n),
    .droop_stop    (lane_droop_stop[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8]),
    .op_lane       (2'd2),
    .op_valid      (op_valid),
    .op_seq        (op_seq),
    .op_kind       (op_kind),
    .op_fmt        (op_fmt),
    .op_rm         (op_rm),
    .op_vd         (op_vd),
    .op_vs1        (op_vs1),
    .op_vs2        (op_vs2),
    .op_vs3        (op_vs3),
    .op_scalar_sel (op_scalar_sel),
    .op_scalar     (op_scalar),
    .op_vl         (op_vl),
    .op_limit0     (op_limit0),
    .op_limit1     (op_limit1),
    .ld_valid      (ld_word_valid),
    .ld_vd         (ld_word_vd),
    .ld_word       (ld_word_index),
    .ld_width      (ld_word_width),
    .ld_mask       (ld_word_mask[11:8]),
    .ld_data       (ld_word_data[191:128]),
    .ld_done       (lane_ld_done[2]),
    .st_req        (st_req),
    .st_vs         (st_vs),
    .st_word       (st_word),
    .st_valid      (lane_st_valid[2]),
    .st_data       (lane_st_data[2]),
    .sl_rd_req     (sl_rd_req),
    .sl_rd_vs      (sl_rd_vs),
    .sl_rd_word    (sl_rd_word),
    .sl_rd_valid   (lane_sl_rd_valid[2]),
    .sl_rd_data    (lane_sl_rd_data[2]),
    .sl_wr_valid   (sl_wr_valid),
    .sl_wr_vd      (sl_wr_vd),
    .sl_wr_word    (sl_wr_word),
    .sl_wr_width   (sl_wr_width),
    .sl_wr_mask    (sl_wr_mask[11:8]),
    .sl_wr_data    (sl_wr_data[191:128]),
    .sl_wr_done    (lane_sl_wr_done[2]),
    .cmp_group     (lane_cmp_group[2]),
    .cmp_write     (lane_cmp_write[2]),
    .cmp_valid     (lane_cmp_valid[2]),
    .cmp_flags     (lane_cmp_flags[2]),
    .cmp_result    (lane_cmp_result[2])
  );

  vpu_lane u_lane3 (
    .clk           (clk),
    .rst_n         (lane_reset_n),
    .droop_stop    (lane_droop_stop[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12]),
    .op_lane       (2'd3),
    .op_valid      (op_valid),
    .op_seq        (op_seq),
    .op_kind       (op_kind),
    .op_fmt        (op_fmt),
    .op_rm         (op_rm),
    .op_vd         (op_vd),
    .op_vs1        (op_vs1),
    .op_vs2        (op_vs2),
    .op_vs3        (op_vs3),
    .op_scalar_sel (op_scalar_sel),
    .op_scalar     (op_scalar),
    .op_vl         (op_vl),
    .op_limit0     (op_limit0),
    .op_limit1     (op_limit1),
    .ld_valid      (ld_word_valid),
    .ld_vd         (ld_word_vd),
    .ld_word       (ld_word_index),
    .ld_width      (ld_word_width),
    .ld_mask       (ld_word_mask[15:12]),
    .ld_data       (ld_word_data[255:192]),
    .ld_done       (lane_ld_done[3]),
    .st_req        (st_req),
    .st_vs         (st_vs),
    .st_word       (st_word),
    .st_valid      (lane_st_valid[3]),
    .st_data       (lane_st_data[3]),
    .sl_rd_req     (sl_rd_req),
    .sl_rd_vs      (sl_rd_vs),
    .sl_rd_word    (sl_rd_word),
    .sl_rd_valid   (lane_sl_rd_valid[3]),
    .sl_rd_data    (lane_sl_rd_data[3]),
    .sl_wr_valid   (sl_wr_valid),
    .sl_wr_vd      (sl_wr_vd),
    .sl_wr_word    (sl_wr_word),
    .sl_wr_width   (sl_wr_width),
    .sl_wr_mask    (sl_wr_mask[15:12]),
    .sl_wr_data    (sl_wr_data[255:192]),
    .sl_wr_done    (lane_sl_wr_done[3]),
    .cmp_group     (lane_cmp_group[3]),
    .cmp_write     (lane_cmp_write[3]),
    .cmp_valid     (lane_cmp_valid[3]),
    .cmp_flags     (lane_cmp_flags[3]),
    .cmp_result    (lane_cmp_result[3])
  );

  assign scan_out[19:16] = 4'd0;

endmodule
