// ============================================================================
// vpu_slide_engine.sv
// Slide network: repack, slides and move to scalar
// ============================================================================
module vpu_slide_engine (
  input  logic         clk,
  input  logic         reset,
  input  logic         stop,
  input  logic         scan_en,

  input  logic         start,
  input  logic [1:0]   start_kind,
  input  logic [4:0]   start_vs,
  input  logic [4:0]   start_vd,
  input  logic         start_src_width,
  input  logic         start_dst_width,
  input  logic [7:0]   start_vl,
  input  logic [7:0]   start_offset,
  output logic         idle,
  output logic         finish,
  output logic [63:0]  finish_data,
  input  logic [3:0]   rd_limit,
  input  logic [3:0]   wr_limit,

  output logic         sl_rd_req,
  output logic [4:0]   sl_rd_vs,
  output logic [2:0]   sl_rd_word,
  input  logic         lane_sl_rd_valid,
  input  logic [255:0] lane_sl_rd_data,

  output logic         sl_wr_valid,
  output logic [4:0]   sl_wr_vd,
  output logic [2:0]   sl_wr_word,
  output logic         sl_wr_width,
  output logic [15:0]  sl_wr_mask,
  output logic [255:0] sl_wr_data,
  input  logic         lane_sl_wr_done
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

  localparam logic [1:0] KIND_REPACK = 2'd0;
  localparam logic [1:0] KIND_UP     = 2'd1;
  localparam logic [1:0] KIND_DOWN   = 2'd2;
  localparam logic [1:0] KIND_MOVE   = 2'd3;

  logic               busy;
  logic               accept;
  logic               finish_pending;

  logic [8:0]         start_bytes;
  logic [3:0]         start_beats;
  logic [3:0]         start_granules;
  logic [7:0]         start_vl_minus_one;
  logic [3:0]         start_slide_words;
  logic [3:0]         start_word_count;
  logic [7:0]         start_lower;
  logic [7:0]         start_upper;
  logic [3:0]         start_shift;
  logic signed [5:0]  start_source;
  logic signed [5:0]  start_result;

  logic [1:0]         kind;
  logic               src_width;
  logic [3:0]         word_count;
  logic [7:0]         lower;
  logic [7:0]         upper;
  logic [3:0]         shift;
  logic               move;

  logic signed [5:0]  source_index;
  logic signed [5:0]  result_index;
  logic [3:0]         consumed;
  logic [3:0]         read_total;
  logic [3:0]         requested;
  logic [3:0]         result_word;
  logic [3:0]         write_done;
  logic               request;
  logic               real_beat;
  logic               reads_left;
  logic               writes_left;
  logic               emits;
  logic               write_ok;
  logic               step;
  logic               launch;
  logic               done;

  logic [255:0]       memory_beat;
  logic [1:0]         count;
  logic               occupied;
  logic               full;
  logic               arrive;
  logic               pop;
  logic               load_head;
  logic               load_tail;
  logic [255:0]       read_head;
  logic [255:0]       read_tail;

  logic [255:0]       newest;
  logic [255:0]       previous;
  logic [511:0]       shifted_window;
  logic [255:0]       result_beat;
  logic [7:0]         word_first_element;
  logic [8:0]         mask_lower;
  logic [8:0]         mask_upper;
  logic [15:0]        result_mask;
  logic [31:0]        move_data;

  logic               op_clk;
  logic               head_clk;
  logic               tail_clk;
  logic               previous_clk;
  logic               result_clk;
  logic               move_clk;

  // ----------------------------------------------------------------------------
  // Operation decode
  // ----------------------------------------------------------------------------
  // The offset splits into whole beats and a shift in 16-bit granules. Output
  // word m is written in the step that brings in source beat m + lead, where
  // lead is minus the whole beats for a slide up and the beats rounded up for
  // a slide down. The counters start at the first step that is needed.
  assign start_bytes    = start_dst_width ? {start_offset[6:0], 2'b0} : {start_offset, 1'b0};
  assign start_beats    = start_bytes[8:5];
  assign start_granules = start_bytes[4:1];

  assign start_vl_minus_one = start_vl - 8'd1;
  assign start_slide_words  = {1'b0, start_dst_width ? start_vl_minus_one[5:3] : start_vl_minus_one[6:4]} + 4'd1;

  always_comb begin
    start_word_count = start_slide_words;
    start_lower      = 8'd0;
    start_upper      = start_vl;
    start_shift      = 4'd0;
    start_source     = 6'sd0;
    start_result     = 6'sd0;

    case (start_kind)
      KIND_REPACK: begin
        start_word_count = 4'd8;
        start_upper      = 8'd128;
      end

      KIND_UP: begin
        start_lower  = start_offset;
        start_shift  = start_granules;
        start_source = -{2'b0, start_beats};
      end

      KIND_DOWN: begin
        start_shift  = -start_granules;
        start_result = -({2'b0, start_beats} + {5'b0, start_granules != 4'd0});
      end

      default: begin
        start_word_count = 4'd0;
      end
    endcase
  end

  assign accept = start && !busy && !stop;

  vpu_clock_gate u_op_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (op_clk)
  );

  always_ff @(posedge op_clk) begin
    kind        <= start_kind;
    sl_rd_vs    <= start_vs;
    sl_wr_vd    <= start_vd;
    src_width   <= start_src_width;
    sl_wr_width <= start_dst_width;
    word_count  <= start_word_count;
    lower       <= start_lower;
    upper       <= start_upper;
    shift       <= start_shift;
  end

  assign move = kind == KIND_MOVE;

  // ----------------------------------------------------------------------------
  // Read requests
  // ----------------------------------------------------------------------------
  // Every request is counted until its beat leaves the return buffer, so a
  // returned beat always finds a free entry.
  assign read_total = move ? 4'd1 : 4'd8;
  assign consumed   = source_index[5] ? 4'd0 : source_index[3:0];

  assign request = busy
                && (requested < read_total)
                && (requested < rd_limit)
                && (requested - consumed < 4'd2)
                && !stop;

  always_ff @(posedge clk) begin
    if (request) begin
      sl_rd_word <= requested[2:0];
    end
  end

  // ----------------------------------------------------------------------------
  // Return buffer
  // ----------------------------------------------------------------------------
  vpu_layout_to_memory u_to_memory (
    .width       (src_width),
    .lane_beat   (lane_sl_rd_data),
    .memory_beat (memory_beat)
  );

  assign occupied  = count != 2'd0;
  assign full      = count == 2'd2;
  assign arrive    = lane_sl_rd_valid && !stop;
  assign pop       = step && real_beat;
  assign load_head = (pop && full) || (arrive && (!occupied || pop));
  assign load_tail = arrive && occupied && !pop;

  vpu_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (load_head),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  vpu_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (load_tail),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    read_head <= full ? read_tail : memory_beat;
  end

  always_ff @(posedge tail_clk) begin
    read_tail <= memory_beat;
  end

  // ----------------------------------------------------------------------------
  // Window steps
  // ----------------------------------------------------------------------------
  // Each step takes the next source beat as the newest and, when it completes
  // an output word, writes that word from the newest beat and the one before.
  // Beats below 0 and past the last read enter as zero. Below 0 they meet only
  // masked elements of a slide up, and past word 7 they are the zero fill of a
  // slide down.
  assign real_beat   = !source_index[5] && (move ? source_index[4:0] == 5'd0 : source_index[4:3] == 2'd0);
  assign reads_left  = source_index[5] || real_beat;
  assign writes_left = result_index[5] || (result_index[4:0] < {1'b0, word_count});
  assign emits       = !result_index[5] && (result_index[4:0] < {1'b0, word_count});
  assign result_word = result_index[3:0];
  assign write_ok    = (result_word - write_done < 4'd2) && (result_word < wr_limit);

  assign step = busy
             && (reads_left || writes_left)
             && (!real_beat || occupied)
             && (!emits || write_ok)
             && !stop;

  assign launch = step && emits;
  assign newest = real_beat ? read_head : '0;

  vpu_clock_gate u_previous_gate (
    .clk         (clk),
    .enable      (step),
    .test_enable (scan_en),
    .gated_clk   (previous_clk)
  );

  always_ff @(posedge previous_clk) begin
    previous <= newest;
  end

  // Move to scalar
  vpu_clock_gate u_move_gate (
    .clk         (clk),
    .enable      (step && move),
    .test_enable (scan_en),
    .gated_clk   (move_clk)
  );

  always_ff @(posedge move_clk) begin
    move_data <= {sl_wr_width ? read_head[31:16] : 16'd0, read_head[15:0]};
  end

  assign finish_data = {32'd0, move_data};

  // ----------------------------------------------------------------------------
  // Result words
  // ----------------------------------------------------------------------------
  assign shifted_window = {newest, previous} << {shift, 4'b0};

  vpu_layout_to_lane u_to_lane (
    .width       (sl_wr_width),
    .memory_beat (shifted_window[511:256]),
    .lane_beat   (result_beat)
  );

  assign word_first_element = sl_wr_width ? {2'b0, result_word[2:0], 3'b0} : {1'b0, result_word[2:0], 4'b0};
  assign mask_lower         = {1'b0, lower} - {1'b0, word_first_element};
  assign mask_upper         = {1'b0, upper} - {1'b0, word_first_element};

  vpu_layout_mask u_mask (
    .width (sl_wr_width),
    .lower (mask_lower),
    .upper (mask_upper),
    .mask  (result_mask)
  );

  vpu_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (launch),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    sl_wr_word <= result_word[2:0];
    sl_wr_mask <= result_mask;
    sl_wr_data <= result_beat;
  end

  // ----------------------------------------------------------------------------
  // Progress and finish
  // ----------------------------------------------------------------------------
  assign done = busy && !reads_left && !writes_left && (write_done == word_count);

  always_ff @(posedge clk) begin
    if (reset) begin
      busy           <= 1'b0;
      source_index   <= '0;
      result_index   <= '0;
      requested      <= '0;
      write_done     <= '0;
      count          <= '0;
      sl_rd_req      <= 1'b0;
      sl_wr_valid    <= 1'b0;
      finish_pending <= 1'b0;
    end else if (!stop) begin
      assert (!checks_on || (!(start && busy)));
      assert (!checks_on || (!(start && start_kind != KIND_REPACK && start_kind != KIND_MOVE && start_vl == 8'd0)));
      assert (!checks_on || (!(start && start_kind != KIND_MOVE && start_kind != KIND_REPACK && start_src_width != start_dst_width)));
      assert (!checks_on || (!(start && start_kind == KIND_UP && start_vs == start_vd)));
      assert (!checks_on || (!(arrive && full && !pop)));
      assert (!checks_on || (!(lane_sl_wr_done && write_done == word_count)));

      sl_rd_req      <= request;
      sl_wr_valid    <= launch;
      finish_pending <= done;
      count          <= count + {1'b0, arrive} - {1'b0, pop};

      if (accept) begin
        busy         <= 1'b1;
        source_index <= start_source;
        result_index <= start_result;
        requested    <= '0;
        write_done   <= '0;
      end else begin
        if (request) begin
          requested <= requested + 4'd1;
        end

        if (step) begin
          source_index <= source_index + 6'sd1;
          result_index <= result_index + 6'sd1;
        end

        if (lane_sl_wr_done) begin
          write_done <= write_done + 4'd1;
        end

        if (done) begin
          busy <= 1'b0;
        end
      end
    end
  end

  assign idle   = !busy;
  assign finish = finish_pending && !stop;

endmodule
