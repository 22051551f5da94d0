// ============================================================================
// fma_tb.sv
// Vector-driven testbench for vpu_fma
// ============================================================================
module fma_tb;

  localparam int RING          = 64;
  localparam int REPORT_LIMIT  = 20;
  localparam int RESET_PERIOD  = 5000;

  typedef struct packed {
    logic [2:0]  kind;
    logic [1:0]  fmt;
    logic [2:0]  rm;
    logic [1:0]  active;
    logic [31:0] a0;
    logic [31:0] b0;
    logic [31:0] c0;
    logic [15:0] a1;
    logic [15:0] b1;
    logic [15:0] c1;
    logic [31:0] result0;
    logic [15:0] result1;
    logic [3:0]  flags;
  } vector_t;

  logic        clk = 1'b0;
  logic        reset;
  logic        stop;
  logic        in_valid;
  logic [2:0]  in_kind;
  logic [1:0]  in_fmt;
  logic [2:0]  in_rm;
  logic [1:0]  in_active;
  logic [31:0] in_a0;
  logic [31:0] in_b0;
  logic [31:0] in_c0;
  logic [15:0] in_a1;
  logic [15:0] in_b1;
  logic [15:0] in_c1;
  logic [7:0]  in_tag;
  logic        out_valid;
  logic [31:0] out_result0;
  logic [15:0] out_result1;
  logic [1:0]  out_active;
  logic [3:0]  out_flags;
  logic [7:0]  out_tag;

  always #5 clk = ~clk;

  vpu_fma #(.TAG_WIDTH(8)) dut (
    .clk         (clk),
    .reset       (reset),
    .stop        (stop),
    .scan_en     (1'b0),
    .in_valid    (in_valid),
    .in_kind     (in_kind),
    .in_fmt      (in_fmt),
    .in_rm       (in_rm),
    .in_active   (in_active),
    .in_a0       (in_a0),
    .in_b0       (in_b0),
    .in_c0       (in_c0),
    .in_a1       (in_a1),
    .in_b1       (in_b1),
    .in_c1       (in_c1),
    .in_tag      (in_tag),
    .out_valid   (out_valid),
    .out_result0 (out_result0),
    .out_result1 (out_result1),
    .out_active  (out_active),
    .out_flags   (out_flags),
    .out_tag     (out_tag)
  );

  // ==========================================================================
  // Vector source
  // ==========================================================================

  vector_t ring [RING];
  int      file;
  int      loaded;
  bit      exhausted;

  function automatic bit load_until(int index);
    vector_t     entry;
    int          kind;
    int          fmt;
    int          rm;
    int          active;
    logic [31:0] a0;
    logic [31:0] b0;
    logic [31:0] c0;
    logic [15:0] a1;
    logic [15:0] b1;
    logic [15:0] c1;
    logic [31:0] result0;
    logic [15:0] result1;
    logic [3:0]  flags;
    int          fields;

    while (loaded <= index && !exhausted) begin
      fields = $fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h %h %h\n", kind, fmt, rm, active,
                       a0, b0, c0, a1, b1, c1, result0, result1, flags);
      if (fields != 13) begin
        exhausted = 1'b1;
      end else begin
        entry.kind          = 3'(kind);
        entry.fmt           = 2'(fmt);
        entry.rm            = 3'(rm);
        entry.active        = 2'(active);
        entry.a0            = a0;
        entry.b0            = b0;
        entry.c0            = c0;
        entry.a1            = a1;
        entry.b1            = b1;
        entry.c1            = c1;
        entry.result0       = result0;
        entry.result1       = result1;
        entry.flags         = flags;
        ring[loaded % RING] = entry;
        loaded              = loaded + 1;
      end
    end
    return loaded > index;
  endfunction

  // ==========================================================================
  // Checking
  // ==========================================================================

  int pipe [4];
  bit advanced;
  bit reset_edge;
  int presented;
  int next_issue;
  int checked;
  int mismatches;
  int cycles;
  int stopped_cycles;
  int resets;

  function automatic bit pair_format(vector_t entry);
    return entry.kind != 3'd4 && entry.fmt != 2'd0;
  endfunction

  task automatic report(string what, int index, vector_t entry);
    mismatches = mismatches + 1;
    if (mismatches <= REPORT_LIMIT) begin
      $display("MISMATCH %s vector %0d kind %0d fmt %0d rm %0d active %b a0 %08x b0 %08x c0 %08x a1 %04x b1 %04x c1 %04x",
               what, index, entry.kind, entry.fmt, entry.rm, entry.active, entry.a0, entry.b0, entry.c0,
               entry.a1, entry.b1, entry.c1);
      $display("  expected result0 %08x result1 %04x flags %x tag %02x", entry.result0, entry.result1,
               entry.flags, 8'(index));
      $display("  got      result0 %08x result1 %04x flags %x tag %02x valid %b active %b", out_result0,
               out_result1, out_flags, out_tag, out_valid, out_active);
    end
  endtask

  logic [31:0] held_result0;
  logic [15:0] held_result1;
  logic [3:0]  held_flags;
  logic [7:0]  held_tag;
  logic        held_valid;

  task automatic check_output();
    vector_t entry;
    bit      wrong;
    int      index;

    // Outputs must hold still through a stop
    if (!advanced && !reset_edge) begin
      if ({out_valid, out_result0, out_result1, out_flags, out_tag}
          !== {held_valid, held_result0, held_result1, held_flags, held_tag}) begin
        mismatches = mismatches + 1;
        $display("MISMATCH output changed during stop at cycle %0d", cycles);
      end
      return;
    end
    held_valid   = out_valid;
    held_result0 = out_result0;
    held_result1 = out_result1;
    held_flags   = out_flags;
    held_tag     = out_tag;

    index = pipe[3];
    if (index < 0) begin
      if (out_valid !== 1'b0) begin
        mismatches = mismatches + 1;
        $display("MISMATCH unexpected out_valid at cycle %0d", cycles);
      end
      return;
    end

    entry = ring[index % RING];
    wrong = out_valid !== 1'b1 || out_tag !== 8'(index) || out_active !== entry.active || out_flags !== entry.flags;
    if (entry.active[0]) begin
      if (entry.kind == 3'd4 || entry.fmt == 2'd0) begin
        wrong = wrong || out_result0 !== entry.result0;
      end else begin
        wrong = wrong || out_result0[15:0] !== entry.result0[15:0];
      end
    end
    if (entry.active[1] && pair_format(entry)) begin
      wrong = wrong || out_result1 !== entry.result1;
    end

    checked = checked + 1;
    if (wrong) begin
      report("result", index, entry);
    end
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic present(int index);
    vector_t entry;

    entry     = ring[index % RING];
    presented = index;
    in_valid  = 1'b1;
    in_kind   = entry.kind;
    in_fmt    = entry.fmt;
    in_rm     = entry.rm;
    in_active = entry.active;
    in_a0     = entry.a0;
    in_b0     = entry.b0;
    in_c0     = entry.c0;
    in_a1     = entry.a1;
    in_b1     = entry.b1;
    in_c1     = entry.c1;
    in_tag    = 8'(index);
  endtask

  task automatic idle();
    presented = -1;
    in_valid  = 1'b0;
    in_kind   = 3'($urandom);
    in_fmt    = 2'($urandom);
    in_rm     = 3'($urandom);
    in_active = 2'($urandom);
    in_a0     = $urandom;
    in_b0     = $urandom;
    in_c0     = $urandom;
    in_a1     = 16'($urandom);
    in_b1     = 16'($urandom);
    in_c1     = 16'($urandom);
    in_tag    = 8'($urandom);
  endtask

  // Pipeline model, advanced on the same edges as the unit
  always @(posedge clk) begin
    cycles     = cycles + 1;
    advanced   = 1'b0;
    reset_edge = reset;
    if (reset) begin
      // Vectors in stages 1 to 3 are lost and issued again, the output
      // register has already been checked
      for (int stage = 0; stage < 3; stage++) begin
        if (pipe[stage] >= 0 && pipe[stage] < next_issue) begin
          next_issue = pipe[stage];
        end
        pipe[stage] = -1;
      end
      pipe[3] = -1;
      if (presented >= 0 && presented < next_issue) begin
        next_issue = presented;
      end
      presented = -1;
    end else if (stop) begin
      stopped_cycles = stopped_cycles + 1;
    end else begin
      advanced = 1'b1;
      pipe[3]  = pipe[2];
      pipe[2] = pipe[1];
      pipe[1] = pipe[0];
      pipe[0] = in_valid ? presented : -1;
      if (in_valid) begin
        next_issue = presented + 1;
        presented  = -1;
      end
    end
  end

  initial begin
    string path;
    int    seed;
    bit    stop_burst;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=FILE given");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end

    for (int stage = 0; stage < 4; stage++) begin
      pipe[stage] = -1;
    end
    presented  = -1;
    next_issue = 0;
    stop_burst = 1'b0;
    reset      = 1'b1;
    stop       = 1'b0;
    idle();

    repeat (3) @(negedge clk);
    reset = 1'b0;

    forever begin
      @(negedge clk);
      check_output();

      // Stop arrives in bursts, as a droop alarm would
      stop_burst = stop_burst ? ($urandom % 10 < 7) : ($urandom % 100 < 8);
      stop       = stop_burst;
      reset      = ($urandom % RESET_PERIOD) == 0;
      if (reset) begin
        resets = resets + 1;
      end

      if (presented < 0) begin
        if (load_until(next_issue) && ($urandom % 100 < 85)) begin
          present(next_issue);
        end else begin
          idle();
        end
      end

      if (exhausted && loaded <= next_issue && presented < 0
          && pipe[0] < 0 && pipe[1] < 0 && pipe[2] < 0 && pipe[3] < 0) begin
        break;
      end
    end

    $display("vectors %0d checked %0d mismatches %0d cycles %0d stopped %0d resets %0d", loaded, checked,
             mismatches, cycles, stopped_cycles, resets);
    if (mismatches != 0 || checked < loaded) begin
      $fatal(1, "FAIL %s", path);
    end
    $display("PASS %s", path);
    $finish;
  end

endmodule
