// ============================================================================
// tb_load_queue.sv
// Load queue testbench
// ============================================================================
`timescale 1ps / 1ps

module tb_load_queue;

  localparam int PERIOD = 1111;

  logic         clk = 1'b0;
  logic         reset;
  logic         port_block;
  logic         ld_valid;
  logic         ld_ready;
  logic [255:0] ld_data;
  logic         pop_freeze;
  logic         pop_valid;
  logic         pop_ready;
  logic [255:0] pop_data;

  vpu_load_queue dut (
    .clk        (clk),
    .reset      (reset),
    .port_block (port_block),
    .scan_en    (1'b0),
    .ld_valid   (ld_valid),
    .ld_ready   (ld_ready),
    .ld_data    (ld_data),
    .pop_freeze (pop_freeze),
    .pop_valid  (pop_valid),
    .pop_ready  (pop_ready),
    .pop_data   (pop_data)
  );

  always #(PERIOD / 2) clk = ~clk;

  // ==========================================================================
  // Stimulus controls
  // ==========================================================================
  int unsigned valid_pct;
  int unsigned ready_pct;
  int unsigned freeze_pct;
  int unsigned reset_pct;
  int          reset_timer;
  int          errors;
  longint      accepted;
  longint      popped;
  longint      cycle;
  logic [255:0] expected [$];
  logic [255:0] beat_number;

  function automatic logic [255:0] beat_value(logic [255:0] number);
    return {number[63:0] ^ 64'h9E37_79B9_7F4A_7C15, ~number[63:0], number[63:0] * 64'd3, number[63:0]};
  endfunction

  // Core reset sequence as the top drives it: port_block rises two cycles
  // before the queue's own reset and falls with it. The first cycle after it
  // always offers a beat.
  int reset_elapsed;

  task automatic drive_cycle();
    @(posedge clk);
    #1;
    if (reset_timer > 0) begin
      reset_timer--;
      reset_elapsed++;
    end else if ($urandom_range(999) < reset_pct) begin
      reset_timer   = 5 + $urandom_range(6);
      reset_elapsed = 0;
    end
    ld_valid   = $urandom_range(99) < valid_pct || (port_block && reset_timer == 0);
    port_block = reset_timer > 0;
    reset      = reset_timer > 0 && reset_elapsed >= 2;
    ld_data    = beat_value(beat_number);
    pop_ready  = $urandom_range(99) < ready_pct;
    pop_freeze = $urandom_range(99) < freeze_pct;
  endtask

  // ==========================================================================
  // Monitor
  // ==========================================================================
  logic         last_freeze;
  logic         last_pop_valid;
  logic [255:0] last_pop_data;
  logic         last_port_block;
  logic         last_reset;

  initial begin
    last_freeze     = 1'b0;
    last_pop_valid  = 1'b0;
    last_pop_data   = '0;
    last_port_block = 1'b1;
    last_reset      = 1'b1;
    forever begin
      @(negedge clk);
      cycle++;
      if (port_block && ld_ready) begin
        $display("ERROR cycle %0d: ld_ready high during port_block", cycle);
        errors++;
      end
      if (last_port_block && !port_block && !ld_ready) begin
        $display("ERROR cycle %0d: ld_ready low in the first cycle after reset", cycle);
        errors++;
      end
      if (last_freeze && !last_reset && (pop_valid !== last_pop_valid || (pop_valid && pop_data !== last_pop_data))) begin
        $display("ERROR cycle %0d: pop side moved during pop_freeze", cycle);
        errors++;
      end
      if (reset) begin
        expected.delete();
      end else begin
        if (ld_valid && ld_ready) begin
          expected.push_back(ld_data);
          beat_number++;
          accepted++;
        end
        if (pop_valid && pop_ready && !pop_freeze) begin
          if (expected.size() == 0) begin
            $display("ERROR cycle %0d: pop from an empty queue", cycle);
            errors++;
          end else begin
            if (pop_data !== expected[0]) begin
              $display("ERROR cycle %0d: pop data %h, expected %h", cycle, pop_data, expected[0]);
              errors++;
            end
            void'(expected.pop_front());
          end
          popped++;
        end
      end
      last_freeze     = pop_freeze;
      last_pop_valid  = pop_valid;
      last_pop_data   = pop_data;
      last_port_block = port_block;
      last_reset      = reset;
    end
  end

  // ==========================================================================
  // Phases
  // ==========================================================================
  longint start_popped;
  longint start_accepted;
  int     filled;

  initial begin
    errors      = 0;
    accepted    = 0;
    popped      = 0;
    cycle       = 0;
    beat_number = '0;
    reset_timer = 0;
    reset_elapsed = 0;
    reset_pct   = 0;
    valid_pct   = 0;
    ready_pct   = 0;
    freeze_pct  = 0;
    reset       = 1'b1;
    port_block  = 1'b1;
    ld_valid    = 1'b0;
    ld_data     = '0;
    pop_ready   = 1'b0;
    pop_freeze  = 1'b0;
    repeat (4) @(posedge clk);
    #1;
    reset      = 1'b0;
    port_block = 1'b0;

    // Full rate both ways
    valid_pct = 100;
    ready_pct = 100;
    repeat (20) drive_cycle();
    start_popped   = popped;
    start_accepted = accepted;
    repeat (1000) drive_cycle();
    if (popped - start_popped != 1000 || accepted - start_accepted != 1000) begin
      $display("ERROR full rate: %0d pops and %0d accepts in 1000 cycles", popped - start_popped, accepted - start_accepted);
      errors++;
    end
    $display("FIGURE load_queue_full_rate_pops %0d of 1000", popped - start_popped);

    // Fill with the pop side stopped
    ready_pct = 0;
    repeat (300) drive_cycle();
    filled = expected.size();
    if (filled != 130 || ld_ready) begin
      $display("ERROR fill: %0d beats held, ld_ready %b", filled, ld_ready);
      errors++;
    end
    $display("FIGURE load_queue_capacity %0d", filled);

    // Drain at full rate with the port idle
    valid_pct = 0;
    ready_pct = 100;
    start_popped = popped;
    repeat (130) drive_cycle();
    @(negedge clk);
    #1;
    if (popped - start_popped != 130) begin
      $display("ERROR drain: %0d pops in 130 cycles", popped - start_popped);
      errors++;
    end
    repeat (10) drive_cycle();

    // Random stalls and freezes
    valid_pct  = 70;
    ready_pct  = 75;
    freeze_pct = 15;
    repeat (20000) drive_cycle();

    // Random stalls, freezes and core resets
    reset_pct = 4;
    repeat (20000) drive_cycle();
    reset_pct = 0;

    // Drain
    valid_pct  = 0;
    ready_pct  = 100;
    freeze_pct = 0;
    repeat (300) drive_cycle();
    if (expected.size() != 0) begin
      $display("ERROR %0d beats never delivered", expected.size());
      errors++;
    end

    $display("load queue: %0d beats accepted, %0d popped, %0d errors", accepted, popped, errors);
    if (errors == 0) begin
      $display("PASS tb_load_queue");
    end else begin
      $display("FAIL tb_load_queue");
    end
    $finish;
  end

endmodule
