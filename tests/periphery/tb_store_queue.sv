// ============================================================================
// tb_store_queue.sv
// Store queue testbench
// ============================================================================
`timescale 1ps / 1ps

module tb_store_queue;

  localparam int PERIOD = 1111;

  logic         clk = 1'b0;
  logic         reset;
  logic         port_block;
  logic         push_freeze;
  logic         push_valid;
  logic         push_ready;
  logic [255:0] push_data;
  logic         st_valid;
  logic         st_ready;
  logic [255:0] st_data;

  vpu_store_queue dut (
    .clk         (clk),
    .reset       (reset),
    .port_block  (port_block),
    .scan_en     (1'b0),
    .push_freeze (push_freeze),
    .push_valid  (push_valid),
    .push_ready  (push_ready),
    .push_data   (push_data),
    .st_valid    (st_valid),
    .st_ready    (st_ready),
    .st_data     (st_data)
  );

  always #(PERIOD / 2) clk = ~clk;

  // ==========================================================================
  // Stimulus controls
  // ==========================================================================
  int unsigned  valid_pct;
  int unsigned  ready_pct;
  int unsigned  freeze_pct;
  int unsigned  reset_pct;
  int           reset_timer;
  int           reset_elapsed;
  int           errors;
  longint       pushed;
  longint       sent;
  longint       cycle;
  logic [255:0] expected [$];
  logic [255:0] beat_number;
  logic         push_held;

  function automatic logic [255:0] beat_value(logic [255:0] number);
    return {number[63:0] * 64'd5, number[63:0] ^ 64'hC2B2_AE3D_27D4_EB4F, ~number[63:0], number[63:0]};
  endfunction

  // Core reset sequence as the top drives it: port_block rises two cycles
  // before the queue's own reset and falls with it. The store engine keeps
  // offering the same beat until it is taken, as a valid/ready source must.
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
    port_block  = reset_timer > 0;
    reset       = reset_timer > 0 && reset_elapsed >= 2;
    push_valid  = push_held || $urandom_range(99) < valid_pct;
    push_data   = beat_value(beat_number);
    push_freeze = $urandom_range(99) < freeze_pct;
    st_ready    = $urandom_range(99) < ready_pct;
  endtask

  // ==========================================================================
  // Monitor
  // ==========================================================================
  logic         last_st_valid;
  logic         last_st_ready;
  logic [255:0] last_st_data;
  logic         last_port_block;
  logic         last_reset;

  initial begin
    last_st_valid   = 1'b0;
    last_st_ready   = 1'b0;
    last_st_data    = '0;
    last_port_block = 1'b1;
    last_reset      = 1'b1;
    forever begin
      @(negedge clk);
      cycle++;
      if (port_block && st_valid) begin
        $display("ERROR cycle %0d: st_valid high during port_block", cycle);
        errors++;
      end
      if (last_st_valid && !last_st_ready && !port_block && !last_reset && (!st_valid || st_data !== last_st_data)) begin
        $display("ERROR cycle %0d: st_valid or st_data changed before st_ready", cycle);
        errors++;
      end
      if (last_port_block && !port_block && !push_ready) begin
        $display("ERROR cycle %0d: push_ready low in the first cycle after reset", cycle);
        errors++;
      end
      push_held = push_valid && !(push_ready && !push_freeze) && !reset;
      if (reset) begin
        expected.delete();
        push_held = 1'b0;
      end else begin
        if (push_valid && push_ready && !push_freeze) begin
          expected.push_back(push_data);
          beat_number++;
          pushed++;
        end
        if (st_valid && st_ready) begin
          if (expected.size() == 0) begin
            $display("ERROR cycle %0d: store beat from an empty queue", cycle);
            errors++;
          end else begin
            if (st_data !== expected[0]) begin
              $display("ERROR cycle %0d: st_data %h, expected %h", cycle, st_data, expected[0]);
              errors++;
            end
            void'(expected.pop_front());
          end
          sent++;
        end
      end
      last_st_valid   = st_valid;
      last_st_ready   = st_ready;
      last_st_data    = st_data;
      last_port_block = port_block;
      last_reset      = reset;
    end
  end

  // ==========================================================================
  // Phases
  // ==========================================================================
  longint start_sent;
  longint start_pushed;
  int     filled;

  initial begin
    errors        = 0;
    pushed        = 0;
    sent          = 0;
    cycle         = 0;
    beat_number   = '0;
    push_held     = 1'b0;
    reset_timer   = 0;
    reset_elapsed = 0;
    reset_pct     = 0;
    valid_pct     = 0;
    ready_pct     = 0;
    freeze_pct    = 0;
    reset         = 1'b1;
    port_block    = 1'b1;
    push_valid    = 1'b0;
    push_data     = '0;
    push_freeze   = 1'b0;
    st_ready      = 1'b0;
    repeat (4) @(posedge clk);
    #1;
    reset      = 1'b0;
    port_block = 1'b0;

    // Full rate both ways
    valid_pct = 100;
    ready_pct = 100;
    repeat (20) drive_cycle();
    start_sent   = sent;
    start_pushed = pushed;
    repeat (1000) drive_cycle();
    if (sent - start_sent != 1000 || pushed - start_pushed != 1000) begin
      $display("ERROR full rate: %0d store beats and %0d pushes in 1000 cycles", sent - start_sent, pushed - start_pushed);
      errors++;
    end
    $display("FIGURE store_queue_full_rate_beats %0d of 1000", sent - start_sent);

    // Fill with the store port stopped
    ready_pct = 0;
    repeat (300) drive_cycle();
    filled = expected.size();
    if (filled != 130 || push_ready) begin
      $display("ERROR fill: %0d beats held, push_ready %b", filled, push_ready);
      errors++;
    end
    $display("FIGURE store_queue_capacity %0d", filled);

    // Drain at full rate
    valid_pct = 0;
    ready_pct = 100;
    start_sent = sent;
    repeat (130) drive_cycle();
    @(negedge clk);
    #1;
    if (sent - start_sent != 130) begin
      $display("ERROR drain: %0d store beats in 130 cycles", sent - start_sent);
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
      $display("ERROR %0d beats never sent", expected.size());
      errors++;
    end

    $display("store queue: %0d beats pushed, %0d sent, %0d errors", pushed, sent, errors);
    if (errors == 0) begin
      $display("PASS tb_store_queue");
    end else begin
      $display("FAIL tb_store_queue");
    end
    $finish;
  end

endmodule
