// ============================================================================
// load_tb.sv
// Load engine against a modelled lane and load queue
// ============================================================================
module load_tb;
  import engine_tb_pkg::*;

  localparam int OPERATIONS = 600;

  typedef struct {
    logic [4:0] vd;
    bit         wide;
    int         vl;
    int         words;
    logic [255:0] beats [8];
  } load_op_t;

  typedef struct {
    logic [4:0]   vd;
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
  logic [4:0]   start_vd = '0;
  logic         start_width = 1'b0;
  logic [7:0]   start_vl = '0;
  logic         idle;
  logic         finish;
  logic [3:0]   word_limit = '0;

  logic         pop_valid = 1'b0;
  logic [255:0] pop_data = '0;
  logic         pop_ready;

  logic         lane_ld_done;
  logic         ld_valid;
  logic [4:0]   ld_vd;
  logic [2:0]   ld_word;
  logic         ld_width;
  logic [15:0]  ld_mask;
  logic [255:0] ld_data;

  vpu_load_engine dut (
    .clk          (clk),
    .reset        (reset),
    .stop         (stop),
    .scan_en      (scan_en),
    .start        (start),
    .start_vd     (start_vd),
    .start_width  (start_width),
    .start_vl     (start_vl),
    .idle         (idle),
    .finish       (finish),
    .word_limit   (word_limit),
    .pop_valid    (pop_valid),
    .pop_data     (pop_data),
    .pop_ready    (pop_ready),
    .lane_ld_done (lane_ld_done),
    .ld_valid     (ld_valid),
    .ld_vd        (ld_vd),
    .ld_word      (ld_word),
    .ld_width     (ld_width),
    .ld_mask      (ld_mask),
    .ld_data      (ld_data)
  );

  always #5 clk = ~clk;

  // ----------------------------------------------------------------------------
  // Bench state
  // ----------------------------------------------------------------------------
  image_t       image [32];
  bit           tag [32];
  slice_t       bank [32];
  load_op_t     active [$];
  logic [255:0] beats [$];
  int           available;
  int           errors;
  int           finished;
  int           words_sent;
  int           stop_cycles;
  longint       cycle;
  int           resets_in_traffic;
  int           issued;
  int           aborted;
  int           back_to_back;

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors > 20) begin
      $fatal(1, "load_tb: too many errors");
    end
  endtask

  // Rewrite a register in another layout; the image does not change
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

    if (word_limit < 4'd8 && $urandom_range(0, 3) == 0) begin
      word_limit <= word_limit + 4'd1;
    end
  end

  // ----------------------------------------------------------------------------
  // Load queue model
  // ----------------------------------------------------------------------------
  always @(posedge clk) begin
    if (reset) begin
      beats.delete();
      available = 0;
      pop_valid <= 1'b0;
    end else begin
      if (pop_valid && pop_ready) begin
        if (stop) begin
          fail("beat popped during stop");
        end
        void'(beats.pop_front());
        available--;
      end

      if (available < beats.size() && $urandom_range(0, 3) != 0) begin
        available++;
      end

      pop_valid <= available > 0;
      pop_data  <= beats.size() > 0 ? beats[0] : '0;
    end
  end

  // ----------------------------------------------------------------------------
  // Lane model
  // ----------------------------------------------------------------------------
  // Pin flops, a two-entry buffer with random write delays, the ld_done
  // output flop and the top's capture flop all hold during stop.
  logic         pin_valid = 1'b0;
  lane_entry_t  pin_entry;
  lane_entry_t  buffer [$];
  logic         done_out = 1'b0;
  logic         done_capture = 1'b0;
  longint       tick;
  int           in_flight;
  int           expected_word;

  assign lane_ld_done = done_capture && !stop;

  always @(posedge clk) begin
    lane_entry_t entry;

    if (reset) begin
      pin_valid    <= 1'b0;
      done_out     <= 1'b0;
      done_capture <= 1'b0;
      buffer.delete();
      in_flight = 0;
    end else if (!stop) begin
      done_capture <= done_out;

      if (buffer.size() > 0 && buffer[0].due <= tick) begin
        entry = buffer.pop_front();
        for (int lane = 0; lane < 4; lane++) begin
          bank[entry.vd][lane][entry.word] = masked_word(bank[entry.vd][lane][entry.word], entry.data[64*lane +: 64],
                                                         entry.wide, entry.mask[4*lane +: 4]);
        end
        done_out <= 1'b1;
        in_flight--;
      end else begin
        done_out <= 1'b0;
      end

      if (pin_valid) begin
        pin_entry.due = tick + $urandom_range(1, 7);
        buffer.push_back(pin_entry);
      end

      if (ld_valid) begin
        in_flight++;
        if (in_flight > 2) begin
          fail("more than two load words outstanding");
        end
      end

      pin_valid      <= ld_valid;
      pin_entry.vd   <= ld_vd;
      pin_entry.word <= ld_word;
      pin_entry.wide <= ld_width;
      pin_entry.mask <= ld_mask;
      pin_entry.data <= ld_data;
      tick++;
    end
  end

  // ----------------------------------------------------------------------------
  // Word checks
  // ----------------------------------------------------------------------------
  logic [3:0]   decision_limit;
  logic         was_stopped;
  logic [281:0] held_outputs;

  always @(posedge clk) begin
    cycle++;

    if (reset) begin
      was_stopped = 1'b0;
      expected_word = 0;
    end else begin
      if (stop) begin
        stop_cycles++;
        if (finish || pop_ready) begin
          fail("finish or pop_ready during stop");
        end
      end

      if (was_stopped && held_outputs != {ld_valid, ld_vd, ld_word, ld_width, ld_mask, ld_data}) begin
        fail("lane outputs changed during stop");
      end
      held_outputs = {ld_valid, ld_vd, ld_word, ld_width, ld_mask, ld_data};
      was_stopped  = stop;

      if (!stop) begin
        if (ld_valid) begin
          load_op_t     op;
          logic [15:0]  mask;

          words_sent++;
          if (active.size() == 0) begin
            fail("load word without an operation");
          end else begin
            op = active[0];
            if (ld_vd != op.vd || ld_width != op.wide || int'(ld_word) != expected_word) begin
              fail($sformatf("word %0d to v%0d: expected word %0d of v%0d", ld_word, ld_vd, expected_word, op.vd));
            end
            if (ld_word >= decision_limit) begin
              fail($sformatf("word %0d sent past limit %0d", ld_word, decision_limit));
            end

            // Element of lane l, position p in word k is 4 * (k * 64 / W + p) + l
            mask = '0;
            for (int lane = 0; lane < 4; lane++) begin
              for (int position = 0; position < 64 / element_bits(op.wide); position++) begin
                mask[4*lane + position] = 4 * (expected_word * 64 / element_bits(op.wide) + position) + lane < op.vl;
              end
            end
            if (ld_mask != mask) begin
              fail($sformatf("word %0d mask %h, expected %h", ld_word, ld_mask, mask));
            end
            expected_word++;
          end
        end
        decision_limit = word_limit;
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
      load_op_t op;
      image_t   expected;
      logic [2047:0] data;

      if (active.size() == 0) begin
        fail("finish without an operation");
      end else begin
        op = active.pop_front();
        if (expected_word != op.words || buffer.size() != 0 || pin_valid) begin
          fail("finish before every word was written");
        end

        for (int word = 0; word < 8; word++) begin
          data[256*word +: 256] = op.beats[word];
        end
        expected = image[op.vd];
        for (int element = 0; element < op.vl; element++) begin
          expected = with_element(expected, op.wide, element, element_of(data, op.wide, element));
        end
        image[op.vd] = expected;
        tag[op.vd]   = op.wide;

        for (int register = 0; register < 32; register++) begin
          if (image_of(bank[register], tag[register]) != image[register]) begin
            fail($sformatf("v%0d differs after load into v%0d (vl %0d, W %0d)", register, op.vd, op.vl,
                           element_bits(op.wide)));
          end
        end
        finished++;
      end
      expected_word = 0;
    end

  end

  // ----------------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------------
  load_op_t pending_op;

  task automatic plan(output load_op_t op, input int avoid);
    do begin
      op.vd = 5'($urandom_range(0, 31));
    end while (int'(op.vd) == avoid);

    op.wide  = 1'($urandom_range(0, 1));
    op.vl    = random_vl(op.wide);
    op.words = (op.vl * element_bits(op.wide) + 255) / 256;
    for (int word = 0; word < 8; word++) begin
      op.beats[word] = word < op.words ? random_beat() : '0;
    end

    // A short write at another width needs a repack first
    if (op.vl < vlmax(op.wide) && tag[op.vd] != op.wide) begin
      relayout(op.vd, op.wide);
    end

    for (int word = 0; word < op.words; word++) begin
      beats.push_back(op.beats[word]);
    end
  endtask

  task automatic issue(input load_op_t op);
    start       <= 1'b1;
    start_vd    <= op.vd;
    start_width <= op.wide;
    start_vl    <= 8'(op.vl);
    word_limit  <= 4'($urandom_range(0, 2));
    @(posedge clk iff (idle && !stop));
    active.push_back(op);
    issued++;
    @(negedge clk);
    start <= 1'b0;
  endtask

  initial begin
    for (int register = 0; register < 32; register++) begin
      image[register] = random_image();
      tag[register]   = 1'($urandom_range(0, 1));
      bank[register]  = layout(image[register], tag[register]);
    end

    repeat (4) @(negedge clk);
    reset <= 1'b0;

    // Half the loads are planned while the previous one runs, so that they
    // can start in its finish cycle; those avoid its register.
    for (int op_index = 0; op_index < OPERATIONS; op_index++) begin
      if ($urandom_range(0, 1) == 0) begin
        @(negedge clk iff active.size() == 0);
        plan(pending_op, -1);
      end else begin
        plan(pending_op, int'(pending_op.vd));
      end
      @(negedge clk iff idle);
      repeat ($urandom_range(0, 1) * $urandom_range(0, 4)) @(negedge clk);
      issue(pending_op);

      // Core resets during loads, each followed by a start in its first free cycle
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
        image[pending_op.vd] = random_image();
        bank[pending_op.vd]  = layout(image[pending_op.vd], tag[pending_op.vd]);
        plan(pending_op, -1);
        reset <= 1'b0;
        start       <= 1'b1;
        start_vd    <= pending_op.vd;
        start_width <= pending_op.wide;
        start_vl    <= 8'(pending_op.vl);
        word_limit  <= 4'd8;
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
      fail($sformatf("%0d of %0d loads finished", finished, issued - aborted));
    end

    if (errors != 0) begin
      $fatal(1, "load_tb: FAIL with %0d errors", errors);
    end
    $display("load_tb: PASS, %0d loads, %0d words, %0d stop cycles, %0d starts in a finish cycle, %0d resets in traffic",
             finished, words_sent, stop_cycles, back_to_back, resets_in_traffic);
    $finish;
  end

  // Watchdog
  initial begin
    #(2_000_000);
    $fatal(1, "load_tb: timeout after %0d loads", finished);
  end

endmodule
