// ============================================================================
// store_tb.sv
// Store engine against a modelled lane and store queue
// ============================================================================
module store_tb;
  import engine_tb_pkg::*;

  localparam int OPERATIONS = 600;

  typedef struct {
    logic [4:0] vs;
    bit         layout_wide;
    bit         wide;
    int         vl;
    int         words;
  } store_op_t;

  typedef struct {
    logic [4:0] vs;
    logic [2:0] word;
    longint     due;
  } lane_entry_t;

  logic         clk = 1'b0;
  logic         reset = 1'b1;
  logic         stop = 1'b0;
  logic         scan_en = 1'b0;

  logic         start = 1'b0;
  logic [4:0]   start_vs = '0;
  logic         start_layout_width = 1'b0;
  logic         start_width = 1'b0;
  logic [7:0]   start_vl = '0;
  logic         idle;
  logic         finish;
  logic [3:0]   word_limit = '0;

  logic         st_req;
  logic [4:0]   st_vs;
  logic [2:0]   st_word;
  logic         lane_st_valid;
  logic [255:0] lane_st_data;

  logic         push_valid;
  logic         push_ready = 1'b0;
  logic [255:0] push_data;

  vpu_store_engine dut (
    .clk                (clk),
    .reset              (reset),
    .stop               (stop),
    .scan_en            (scan_en),
    .start              (start),
    .start_vs           (start_vs),
    .start_layout_width (start_layout_width),
    .start_width        (start_width),
    .start_vl           (start_vl),
    .idle               (idle),
    .finish             (finish),
    .word_limit         (word_limit),
    .st_req             (st_req),
    .st_vs              (st_vs),
    .st_word            (st_word),
    .lane_st_valid      (lane_st_valid),
    .lane_st_data       (lane_st_data),
    .push_valid         (push_valid),
    .push_ready         (push_ready),
    .push_data          (push_data)
  );

  always #5 clk = ~clk;

  // ----------------------------------------------------------------------------
  // Bench state
  // ----------------------------------------------------------------------------
  image_t       image [32];
  bit           tag [32];
  slice_t       bank [32];
  store_op_t    active [$];
  logic [255:0] expected_beats [$];
  int           errors;
  int           finished;
  int           beats_pushed;
  int           op_beats;
  int           stop_cycles;
  int           full_cycles;
  longint       cycle;
  int           resets_in_traffic;
  int           issued;
  int           aborted;
  int           back_to_back;

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors > 20) begin
      $fatal(1, "store_tb: too many errors");
    end
  endtask

  // ----------------------------------------------------------------------------
  // Stop bursts, limits and store-queue space
  // ----------------------------------------------------------------------------
  int stop_left;
  bit reset_last;
  int full_left;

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

    if (word_limit < 4'd8 && $urandom_range(0, 3) == 0) begin
      word_limit <= word_limit + 4'd1;
    end

    // Long full periods as well as random single cycles
    if (full_left > 0) begin
      push_ready <= 1'b0;
      full_left--;
    end else if ($urandom_range(0, 29) == 0) begin
      push_ready <= 1'b0;
      full_left = $urandom_range(5, 60);
    end else begin
      push_ready <= $urandom_range(0, 3) != 0;
    end
  end

  // ----------------------------------------------------------------------------
  // Lane model
  // ----------------------------------------------------------------------------
  // Requests return in order after random delays; pin flops, output flops
  // and the top's capture flops hold during stop.
  logic         pin_req = 1'b0;
  lane_entry_t  pin_entry;
  lane_entry_t  buffer [$];
  logic         valid_out = 1'b0;
  logic [255:0] data_out;
  logic         valid_capture = 1'b0;
  logic [255:0] data_capture;
  longint       tick;
  int           in_flight;

  assign lane_st_valid = valid_capture && !stop;
  assign lane_st_data  = data_capture;

  always @(posedge clk) begin
    lane_entry_t  entry;
    logic [255:0] data;

    if (reset) begin
      pin_req       <= 1'b0;
      valid_out     <= 1'b0;
      valid_capture <= 1'b0;
      buffer.delete();
      in_flight = 0;
    end else if (!stop) begin
      valid_capture <= valid_out;
      data_capture  <= data_out;

      if (buffer.size() > 0 && buffer[0].due <= tick) begin
        entry = buffer.pop_front();
        for (int lane = 0; lane < 4; lane++) begin
          data[64*lane +: 64] = bank[entry.vs][lane][entry.word];
        end
        valid_out <= 1'b1;
        data_out  <= data;
        in_flight--;
      end else begin
        valid_out <= 1'b0;
      end

      if (pin_req) begin
        pin_entry.due = tick + $urandom_range(1, 7);
        buffer.push_back(pin_entry);
      end

      if (st_req) begin
        in_flight++;
        if (in_flight > 2) begin
          fail("more than two store requests outstanding");
        end
      end

      pin_req        <= st_req;
      pin_entry.vs   <= st_vs;
      pin_entry.word <= st_word;
      tick++;
    end
  end

  // ----------------------------------------------------------------------------
  // Request and beat checks
  // ----------------------------------------------------------------------------
  logic [3:0]  decision_limit;
  logic        was_stopped;
  logic [8:0]  held_outputs;
  int          expected_word;

  always @(posedge clk) begin
    cycle++;

    if (reset) begin
      was_stopped = 1'b0;
      expected_word = 0;
      op_beats = 0;
      expected_beats.delete();
    end else begin
      if (stop) begin
        stop_cycles++;
        if (finish || push_valid) begin
          fail("finish or push_valid during stop");
        end
      end

      if (push_valid && !push_ready) begin
        full_cycles++;
      end

      if (was_stopped && held_outputs != {st_req, st_vs, st_word}) begin
        fail("lane outputs changed during stop");
      end
      held_outputs = {st_req, st_vs, st_word};
      was_stopped  = stop;

      if (!stop) begin
        if (st_req) begin
          if (active.size() == 0) begin
            fail("store request without an operation");
          end else if (st_vs != active[0].vs || int'(st_word) != expected_word) begin
            fail($sformatf("request for v%0d word %0d, expected v%0d word %0d", st_vs, st_word, active[0].vs,
                           expected_word));
          end
          if (st_word >= decision_limit) begin
            fail($sformatf("word %0d requested past limit %0d", st_word, decision_limit));
          end
          expected_word++;
        end
        decision_limit = word_limit;
      end

      if (push_valid && push_ready) begin
        if (expected_beats.size() == 0) begin
          fail("unexpected store beat");
        end else if (push_data != expected_beats[0]) begin
          fail($sformatf("beat %0d of store from v%0d:\n  got      %h\n  expected %h", op_beats, active[0].vs,
                         push_data, expected_beats[0]));
          void'(expected_beats.pop_front());
        end else begin
          void'(expected_beats.pop_front());
        end
        beats_pushed++;
        op_beats++;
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
      store_op_t op;

      if (active.size() == 0) begin
        fail("finish without an operation");
      end else begin
        op = active.pop_front();
        if (op_beats != op.words || expected_word != op.words) begin
          fail($sformatf("finish after %0d beats and %0d requests of %0d", op_beats, expected_word, op.words));
        end
        finished++;
      end
      op_beats = 0;
      expected_word = 0;
    end
  end

  // ----------------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------------
  store_op_t pending_op;

  // Memory image beats, bytes at or past vl * W / 8 zero
  task automatic plan(output store_op_t op, input int avoid);
    int bytes;

    do begin
      op.vs = 5'($urandom_range(0, 31));
    end while (int'(op.vs) == avoid);
    op.wide  = 1'($urandom_range(0, 1));
    op.vl    = random_vl(op.wide);
    op.words = (op.vl * element_bits(op.wide) + 255) / 256;

    if ($urandom_range(0, 2) == 0) begin
      image[op.vs] = random_image();
      tag[op.vs]   = 1'($urandom_range(0, 1));
      bank[op.vs]  = layout(image[op.vs], tag[op.vs]);
    end
    op.layout_wide = tag[op.vs];

    bytes = op.vl * element_bits(op.wide) / 8;
    for (int word = 0; word < op.words; word++) begin
      logic [255:0] beat = image[op.vs][256*word +: 256];
      for (int index = 0; index < 32; index++) begin
        if (32 * word + index >= bytes) begin
          beat[8*index +: 8] = '0;
        end
      end
      expected_beats.push_back(beat);
    end
  endtask

  task automatic drive_start(input store_op_t op);
    start              <= 1'b1;
    start_vs           <= op.vs;
    start_layout_width <= op.layout_wide;
    start_width        <= op.wide;
    start_vl           <= 8'(op.vl);
  endtask

  initial begin
    for (int register = 0; register < 32; register++) begin
      image[register] = random_image();
      tag[register]   = 1'($urandom_range(0, 1));
      bank[register]  = layout(image[register], tag[register]);
    end

    repeat (4) @(negedge clk);
    reset <= 1'b0;

    // Half the stores are planned while the previous one runs, so that they
    // can start in its finish cycle; those leave its register alone.
    for (int op_index = 0; op_index < OPERATIONS; op_index++) begin
      if ($urandom_range(0, 1) == 0) begin
        @(negedge clk iff active.size() == 0);
        plan(pending_op, -1);
      end else begin
        plan(pending_op, int'(pending_op.vs));
      end
      @(negedge clk iff idle);
      repeat ($urandom_range(0, 1) * $urandom_range(0, 4)) @(negedge clk);
      drive_start(pending_op);
      word_limit <= 4'($urandom_range(0, 2));
      @(posedge clk iff (idle && !stop));
      active.push_back(pending_op);
      issued++;
      @(negedge clk);
      start <= 1'b0;

      // Core resets during stores, each followed by a start in its first free cycle
      if (op_index % 100 == 50) begin
        for (int wait_cycles = 0; wait_cycles < 40; wait_cycles++) begin
          @(negedge clk);
          if (!idle && in_flight > 0 && $urandom_range(0, 3) == 0) begin
            resets_in_traffic++;
            break;
          end
        end
        reset <= 1'b1;
        repeat (3) @(negedge clk);
        aborted += active.size();
        active.delete();
        plan(pending_op, -1);
        reset <= 1'b0;
        drive_start(pending_op);
        word_limit <= 4'd8;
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

    if (active.size() != 0 || finished != issued - aborted || expected_beats.size() != 0) begin
      fail($sformatf("%0d of %0d stores finished, %0d beats missing", finished, issued - aborted, expected_beats.size()));
    end

    if (errors != 0) begin
      $fatal(1, "store_tb: FAIL with %0d errors", errors);
    end
    $display("store_tb: PASS, %0d stores, %0d beats, %0d stop cycles, %0d cycles with the queue full, %0d starts in a finish cycle, %0d resets in traffic",
             finished, beats_pushed, stop_cycles, full_cycles, back_to_back, resets_in_traffic);
    $finish;
  end

  // Watchdog
  initial begin
    #(5_000_000);
    $fatal(1, "store_tb: timeout after %0d stores", finished);
  end

endmodule
