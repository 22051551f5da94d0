// ============================================================================
// slide_tb.sv
// Slide engine against a modelled lane
// ============================================================================
module slide_tb;
  import engine_tb_pkg::*;

  localparam int OPERATIONS = 1500;

  localparam logic [1:0] KIND_REPACK = 2'd0;
  localparam logic [1:0] KIND_UP     = 2'd1;
  localparam logic [1:0] KIND_DOWN   = 2'd2;
  localparam logic [1:0] KIND_MOVE   = 2'd3;

  typedef struct {
    logic [1:0]  kind;
    logic [4:0]  vs;
    logic [4:0]  vd;
    bit          src_wide;
    bit          dst_wide;
    int          vl;
    int          offset;
    int          reads;
    int          words;
    image_t      result;
    logic [63:0] move_value;
  } slide_op_t;

  typedef struct {
    logic [4:0]   register;
    logic [2:0]   word;
    bit           wide;
    logic [15:0]  mask;
    logic [255:0] data;
    longint       due;
  } lane_entry_t;

  logic         clk = 1'b0;
  logic         reset = 1'b1;
  logic         stop = 1'b0;
  logic         scan_en = 1'b0;

  logic         start = 1'b0;
  logic [1:0]   start_kind = '0;
  logic [4:0]   start_vs = '0;
  logic [4:0]   start_vd = '0;
  logic         start_src_width = 1'b0;
  logic         start_dst_width = 1'b0;
  logic [7:0]   start_vl = '0;
  logic [7:0]   start_offset = '0;
  logic         idle;
  logic         finish;
  logic [63:0]  finish_data;
  logic [3:0]   rd_limit = '0;
  logic [3:0]   wr_limit = '0;

  logic         sl_rd_req;
  logic [4:0]   sl_rd_vs;
  logic [2:0]   sl_rd_word;
  logic         lane_sl_rd_valid;
  logic [255:0] lane_sl_rd_data;

  logic         sl_wr_valid;
  logic [4:0]   sl_wr_vd;
  logic [2:0]   sl_wr_word;
  logic         sl_wr_width;
  logic [15:0]  sl_wr_mask;
  logic [255:0] sl_wr_data;
  logic         lane_sl_wr_done;

  vpu_slide_engine dut (
    .clk              (clk),
    .reset            (reset),
    .stop             (stop),
    .scan_en          (scan_en),
    .start            (start),
    .start_kind       (start_kind),
    .start_vs         (start_vs),
    .start_vd         (start_vd),
    .start_src_width  (start_src_width),
    .start_dst_width  (start_dst_width),
    .start_vl         (start_vl),
    .start_offset     (start_offset),
    .idle             (idle),
    .finish           (finish),
    .finish_data      (finish_data),
    .rd_limit         (rd_limit),
    .wr_limit         (wr_limit),
    .sl_rd_req        (sl_rd_req),
    .sl_rd_vs         (sl_rd_vs),
    .sl_rd_word       (sl_rd_word),
    .lane_sl_rd_valid (lane_sl_rd_valid),
    .lane_sl_rd_data  (lane_sl_rd_data),
    .sl_wr_valid      (sl_wr_valid),
    .sl_wr_vd         (sl_wr_vd),
    .sl_wr_word       (sl_wr_word),
    .sl_wr_width      (sl_wr_width),
    .sl_wr_mask       (sl_wr_mask),
    .sl_wr_data       (sl_wr_data),
    .lane_sl_wr_done  (lane_sl_wr_done)
  );

  always #5 clk = ~clk;

  // ----------------------------------------------------------------------------
  // Bench state
  // ----------------------------------------------------------------------------
  image_t     image [32];
  bit         tag [32];
  slice_t     bank [32];
  slide_op_t  active [$];
  int         errors;
  int         finished;
  int         kind_count [4];
  int         reads_seen;
  int         writes_seen;
  int         stop_cycles;
  longint     cycle;
  int         resets_in_traffic;
  int         issued;
  int         aborted;
  int         back_to_back;

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors > 20) begin
      $fatal(1, "slide_tb: too many errors");
    end
  endtask

  task automatic relayout(input int register, input bit wide);
    bank[register] = layout(image_of(bank[register], tag[register]), wide);
    tag[register] = wide;
  endtask

  // ----------------------------------------------------------------------------
  // Stop bursts and limits
  // ----------------------------------------------------------------------------
  int stop_left;
  bit reset_last;

  always @(negedge clk) begin
    // No stop in the first cycle after a reset
    if (reset || reset_last) begin
      stop <= 1'b0;
      stop_left = 0;
    end else if (stop_left > 0) begin
      stop <= 1'b1;
      stop_left--;
    end else if ($urandom_range(0, 39) == 0) begin
      stop <= 1'b1;
      stop_left = $urandom_range(0, 9);
    end else begin
      stop <= 1'b0;
    end
    reset_last = reset;

    if (rd_limit < 4'd8 && $urandom_range(0, 2) == 0) begin
      rd_limit <= rd_limit + 4'd1;
    end

    if (wr_limit < 4'd8 && $urandom_range(0, 3) == 0) begin
      wr_limit <= wr_limit + 4'd1;
    end
  end

  // ----------------------------------------------------------------------------
  // Lane model
  // ----------------------------------------------------------------------------
  // Reads return in order and writes complete in order, each after random
  // delays; pin, output and capture flops hold during stop.
  logic         rd_pin = 1'b0;
  lane_entry_t  rd_pin_entry;
  lane_entry_t  rd_buffer [$];
  logic         rd_out = 1'b0;
  logic [255:0] rd_out_data;
  logic         rd_capture = 1'b0;
  logic [255:0] rd_capture_data;
  int           rd_in_flight;

  logic         wr_pin = 1'b0;
  lane_entry_t  wr_pin_entry;
  lane_entry_t  wr_buffer [$];
  logic         wr_out = 1'b0;
  logic         wr_capture = 1'b0;
  int           wr_in_flight;

  longint       tick;

  assign lane_sl_rd_valid = rd_capture && !stop;
  assign lane_sl_rd_data  = rd_capture_data;
  assign lane_sl_wr_done  = wr_capture && !stop;

  always @(posedge clk) begin
    lane_entry_t  entry;
    logic [255:0] data;

    if (reset) begin
      rd_pin     <= 1'b0;
      rd_out     <= 1'b0;
      rd_capture <= 1'b0;
      wr_pin     <= 1'b0;
      wr_out     <= 1'b0;
      wr_capture <= 1'b0;
      rd_buffer.delete();
      wr_buffer.delete();
      rd_in_flight = 0;
      wr_in_flight = 0;
    end else if (!stop) begin
      rd_capture      <= rd_out;
      rd_capture_data <= rd_out_data;
      wr_capture      <= wr_out;

      // Reads
      if (rd_buffer.size() > 0 && rd_buffer[0].due <= tick) begin
        entry = rd_buffer.pop_front();
        for (int lane = 0; lane < 4; lane++) begin
          data[64*lane +: 64] = bank[entry.register][lane][entry.word];
        end
        rd_out      <= 1'b1;
        rd_out_data <= data;
        rd_in_flight--;
      end else begin
        rd_out <= 1'b0;
      end

      // Writes
      if (wr_buffer.size() > 0 && wr_buffer[0].due <= tick) begin
        entry = wr_buffer.pop_front();
        for (int lane = 0; lane < 4; lane++) begin
          bank[entry.register][lane][entry.word] = masked_word(bank[entry.register][lane][entry.word],
                                                               entry.data[64*lane +: 64], entry.wide,
                                                               entry.mask[4*lane +: 4]);
        end
        wr_out <= 1'b1;
        wr_in_flight--;
      end else begin
        wr_out <= 1'b0;
      end

      if (rd_pin) begin
        rd_pin_entry.due = tick + $urandom_range(1, 7);
        rd_buffer.push_back(rd_pin_entry);
      end

      if (wr_pin) begin
        wr_pin_entry.due = tick + $urandom_range(1, 7);
        wr_buffer.push_back(wr_pin_entry);
      end

      if (sl_rd_req) begin
        rd_in_flight++;
        if (rd_in_flight > 2) begin
          fail("more than two slide reads outstanding");
        end
      end

      if (sl_wr_valid) begin
        wr_in_flight++;
        if (wr_in_flight > 2) begin
          fail("more than two slide writes outstanding");
        end
      end

      rd_pin                <= sl_rd_req;
      rd_pin_entry.register <= sl_rd_vs;
      rd_pin_entry.word     <= sl_rd_word;
      wr_pin                <= sl_wr_valid;
      wr_pin_entry.register <= sl_wr_vd;
      wr_pin_entry.word     <= sl_wr_word;
      wr_pin_entry.wide     <= sl_wr_width;
      wr_pin_entry.mask     <= sl_wr_mask;
      wr_pin_entry.data     <= sl_wr_data;
      tick++;
    end
  end

  // ----------------------------------------------------------------------------
  // Request checks
  // ----------------------------------------------------------------------------
  logic [3:0]   rd_decision_limit;
  logic [3:0]   wr_decision_limit;
  logic         was_stopped;
  logic [301:0] held_outputs;
  int           expected_read;
  int           expected_write;

  function automatic logic [15:0] expected_mask(input slide_op_t op, input int word);
    logic [15:0] mask = '0;
    int          per_word = 64 / element_bits(op.dst_wide);

    for (int lane = 0; lane < 4; lane++) begin
      for (int position = 0; position < per_word; position++) begin
        int element = 4 * (word * per_word + position) + lane;
        case (op.kind)
          KIND_REPACK: mask[4*lane + position] = 1'b1;
          KIND_UP:     mask[4*lane + position] = element >= op.offset && element < op.vl;
          default:     mask[4*lane + position] = element < op.vl;
        endcase
      end
    end

    return mask;
  endfunction

  always @(posedge clk) begin
    cycle++;

    if (reset) begin
      was_stopped = 1'b0;
      expected_read = 0;
      expected_write = 0;
    end else begin
      if (stop) begin
        stop_cycles++;
        if (finish) begin
          fail("finish during stop");
        end
      end

      if (was_stopped && held_outputs != {sl_rd_req, sl_rd_vs, sl_rd_word, sl_wr_valid, sl_wr_vd, sl_wr_word,
                                          sl_wr_width, sl_wr_mask, sl_wr_data}) begin
        fail("lane outputs changed during stop");
      end
      held_outputs = {sl_rd_req, sl_rd_vs, sl_rd_word, sl_wr_valid, sl_wr_vd, sl_wr_word, sl_wr_width, sl_wr_mask,
                      sl_wr_data};
      was_stopped  = stop;

      if (!stop) begin
        if (sl_rd_req) begin
          reads_seen++;
          if (active.size() == 0) begin
            fail("slide read without an operation");
          end else if (sl_rd_vs != active[0].vs || int'(sl_rd_word) != expected_read
                       || expected_read >= active[0].reads) begin
            fail($sformatf("read of v%0d word %0d, expected v%0d word %0d", sl_rd_vs, sl_rd_word, active[0].vs,
                           expected_read));
          end
          if (sl_rd_word >= rd_decision_limit) begin
            fail($sformatf("word %0d read past limit %0d", sl_rd_word, rd_decision_limit));
          end
          expected_read++;
        end

        if (sl_wr_valid) begin
          writes_seen++;
          if (active.size() == 0) begin
            fail("slide write without an operation");
          end else begin
            if (sl_wr_vd != active[0].vd || int'(sl_wr_word) != expected_write || sl_wr_width != active[0].dst_wide
                || expected_write >= active[0].words) begin
              fail($sformatf("write of v%0d word %0d, expected v%0d word %0d", sl_wr_vd, sl_wr_word, active[0].vd,
                             expected_write));
            end
            if (sl_wr_mask != expected_mask(active[0], expected_write)) begin
              fail($sformatf("write mask %h of word %0d, expected %h", sl_wr_mask, sl_wr_word,
                             expected_mask(active[0], expected_write)));
            end
          end
          if (sl_wr_word >= wr_decision_limit) begin
            fail($sformatf("word %0d written past limit %0d", sl_wr_word, wr_decision_limit));
          end
          expected_write++;
        end

        rd_decision_limit = rd_limit;
        wr_decision_limit = wr_limit;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Operation checks
  // ----------------------------------------------------------------------------
  always @(posedge clk) begin
    if (!reset && finish && start && idle) begin
      back_to_back++;
    end

    if (!reset && finish) begin
      slide_op_t op;

      if (active.size() == 0) begin
        fail("finish without an operation");
      end else begin
        op = active.pop_front();
        if (expected_read != op.reads || expected_write != op.words || rd_buffer.size() != 0
            || wr_buffer.size() != 0 || rd_pin || wr_pin || rd_out || rd_capture) begin
          fail("finish with reads or writes missing or in flight");
        end

        if (op.kind == KIND_MOVE) begin
          if (finish_data != op.move_value) begin
            fail($sformatf("move from v%0d: %h, expected %h", op.vs, finish_data, op.move_value));
          end
        end else begin
          image[op.vd] = op.result;
          tag[op.vd]   = op.dst_wide;
        end

        for (int register = 0; register < 32; register++) begin
          if (image_of(bank[register], tag[register]) != image[register]) begin
            fail($sformatf("v%0d differs after kind %0d v%0d -> v%0d (vl %0d, offset %0d, W %0d)", register,
                           op.kind, op.vs, op.vd, op.vl, op.offset, element_bits(op.dst_wide)));
          end
        end
        kind_count[op.kind]++;
        finished++;
      end
      expected_read = 0;
      expected_write = 0;
    end
  end

  // ----------------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------------
  slide_op_t pending_op;

  function automatic int random_offset(input bit wide);
    int limit = vlmax(wide);

    case ($urandom_range(0, 7))
      0:       return 0;
      1:       return 1;
      2:       return limit - 1;
      3:       return limit;
      4:       return $urandom_range(1, 20);
      5:       return 16 * $urandom_range(0, limit / 16);
      default: return $urandom_range(0, limit);
    endcase
  endfunction

  // Plays the issue stage: sources at another width and short writes at
  // another width are repacked first, here directly in the banks.
  task automatic plan(output slide_op_t op, input int avoid_first, input int avoid_second);
    image_t source;
    int     limit;

    op.kind = 2'($urandom_range(0, 3));
    do begin
      op.vs = 5'($urandom_range(0, 31));
      op.vd = op.kind == KIND_REPACK ? op.vs : 5'($urandom_range(0, 31));
      if (op.kind == KIND_DOWN && $urandom_range(0, 3) == 0) begin
        op.vd = op.vs;
      end
    end while (int'(op.vs) == avoid_first || int'(op.vs) == avoid_second || int'(op.vd) == avoid_first
               || int'(op.vd) == avoid_second || (op.kind == KIND_UP && op.vs == op.vd));

    op.dst_wide = 1'($urandom_range(0, 1));
    limit       = vlmax(op.dst_wide);
    op.vl       = random_vl(op.dst_wide);
    op.offset   = random_offset(op.dst_wide);

    case (op.kind)
      KIND_REPACK: begin
        op.src_wide = tag[op.vs];
        op.reads    = 8;
        op.words    = 8;
      end

      KIND_MOVE: begin
        op.src_wide = tag[op.vs];
        op.reads    = 1;
        op.words    = 0;
      end

      default: begin
        op.src_wide = op.dst_wide;
        op.reads    = 8;
        op.words    = (op.vl * element_bits(op.dst_wide) + 255) / 256;
        if (tag[op.vs] != op.dst_wide) begin
          relayout(op.vs, op.dst_wide);
        end
        if ((op.vl < limit || (op.kind == KIND_UP && op.offset > 0)) && tag[op.vd] != op.dst_wide) begin
          relayout(op.vd, op.dst_wide);
        end
      end
    endcase

    source        = image[op.vs];
    op.result     = image[op.vd];
    op.move_value = 64'(element_of(source, op.dst_wide, 0));

    for (int element = 0; element < op.vl; element++) begin
      if (op.kind == KIND_UP && element >= op.offset) begin
        op.result = with_element(op.result, op.dst_wide, element, element_of(source, op.dst_wide, element - op.offset));
      end else if (op.kind == KIND_DOWN) begin
        op.result = with_element(op.result, op.dst_wide, element,
                                 element + op.offset < limit ? element_of(source, op.dst_wide, element + op.offset) : '0);
      end
    end
  endtask

  task automatic drive_start(input slide_op_t op);
    start           <= 1'b1;
    start_kind      <= op.kind;
    start_vs        <= op.vs;
    start_vd        <= op.vd;
    start_src_width <= op.src_wide;
    start_dst_width <= op.dst_wide;
    start_vl        <= 8'(op.vl);
    start_offset    <= 8'(op.offset);
  endtask

  initial begin
    for (int register = 0; register < 32; register++) begin
      image[register] = random_image();
      tag[register]   = 1'($urandom_range(0, 1));
      bank[register]  = layout(image[register], tag[register]);
    end

    repeat (4) @(negedge clk);
    reset <= 1'b0;

    // Half the operations are planned while the previous one runs, so that
    // they can start in its finish cycle; those leave its registers alone.
    for (int op_index = 0; op_index < OPERATIONS; op_index++) begin
      if ($urandom_range(0, 1) == 0) begin
        @(negedge clk iff active.size() == 0);
        plan(pending_op, -1, -1);
      end else begin
        plan(pending_op, int'(pending_op.vs), int'(pending_op.vd));
      end
      @(negedge clk iff idle);
      repeat ($urandom_range(0, 1) * $urandom_range(0, 4)) @(negedge clk);
      drive_start(pending_op);
      rd_limit <= 4'($urandom_range(0, 2));
      wr_limit <= 4'($urandom_range(0, 2));
      @(posedge clk iff (idle && !stop));
      active.push_back(pending_op);
      issued++;
      @(negedge clk);
      start <= 1'b0;

      // Core resets during operations, each followed by a start in its first
      // free cycle; the destination is rewritten because it is unknown.
      if (op_index % 100 == 50) begin
        for (int wait_cycles = 0; wait_cycles < 40; wait_cycles++) begin
          @(negedge clk);
          if (!idle && rd_in_flight + wr_in_flight > 0 && $urandom_range(0, 3) == 0) begin
            resets_in_traffic++;
            break;
          end
        end
        reset <= 1'b1;
        repeat (3) @(negedge clk);
        aborted += active.size();
        active.delete();
        image[pending_op.vd] = random_image();
        bank[pending_op.vd]  = layout(image[pending_op.vd], tag[pending_op.vd]);
        plan(pending_op, -1, -1);
        reset <= 1'b0;
        drive_start(pending_op);
        rd_limit <= 4'd8;
        wr_limit <= 4'd8;
        @(posedge clk);
        if (!idle || stop) begin
          fail("engine not idle or stopped in the first cycle after reset");
        end
        active.push_back(pending_op);
        issued++;
        @(negedge clk);
        start <= 1'b0;
      end
    end

    @(negedge clk iff idle);
    repeat (20) @(negedge clk);

    if (active.size() != 0 || finished != issued - aborted) begin
      fail($sformatf("%0d of %0d operations finished", finished, issued - aborted));
    end

    if (errors != 0) begin
      $fatal(1, "slide_tb: FAIL with %0d errors", errors);
    end
    $display("slide_tb: PASS, %0d repacks, %0d slides up, %0d slides down, %0d moves, %0d reads, %0d writes, %0d stop cycles, %0d starts in a finish cycle, %0d resets in traffic",
             kind_count[0], kind_count[1], kind_count[2], kind_count[3], reads_seen, writes_seen, stop_cycles,
             back_to_back, resets_in_traffic);
    $finish;
  end

  // Watchdog
  initial begin
    #(10_000_000);
    $fatal(1, "slide_tb: timeout after %0d operations", finished);
  end

endmodule
