// ============================================================================
// lane_tb.sv
// Self-checking testbench for four lanes in lockstep
// ============================================================================
`timescale 1ps / 1ps

module lane_tb;

  import lane_fp_pkg::*;

  localparam int LANES = 4;

  localparam logic [2:0] KIND_FMADD  = 3'd0;
  localparam logic [2:0] KIND_FMSUB  = 3'd1;
  localparam logic [2:0] KIND_FMUL   = 3'd2;
  localparam logic [2:0] KIND_FADD   = 3'd3;
  localparam logic [2:0] KIND_FWMACC = 3'd4;

  // Background traffic stays in these registers
  localparam int BACKGROUND_FIRST = 24;

  // ----------------------------------------------------------------------------
  // Clock and lane pins
  // ----------------------------------------------------------------------------
  logic clk = 1'b0;

  always begin
    #556 clk = 1'b1;
    #555 clk = 1'b0;
  end

  logic        rst_n         = 1'b0;
  logic        droop_stop    = 1'b0;
  logic        op_valid      = 1'b0;
  logic        op_seq        = 1'b0;
  logic [2:0]  op_kind       = '0;
  logic [1:0]  op_fmt        = '0;
  logic [2:0]  op_rm         = '0;
  logic [4:0]  op_vd         = '0;
  logic [4:0]  op_vs1        = '0;
  logic [4:0]  op_vs2        = '0;
  logic [4:0]  op_vs3        = '0;
  logic        op_scalar_sel = 1'b0;
  logic [31:0] op_scalar     = '0;
  logic [7:0]  op_vl         = '0;
  logic [3:0]  op_limit [2]  = '{4'd0, 4'd0};
  logic        ld_valid      = 1'b0;
  logic [4:0]  ld_vd         = '0;
  logic [2:0]  ld_word       = '0;
  logic        ld_width      = 1'b0;
  logic [3:0]  ld_mask [LANES];
  logic [63:0] ld_data [LANES];
  logic        st_req        = 1'b0;
  logic [4:0]  st_vs         = '0;
  logic [2:0]  st_word       = '0;
  logic        sl_rd_req     = 1'b0;
  logic [4:0]  sl_rd_vs      = '0;
  logic [2:0]  sl_rd_word    = '0;
  logic        sl_wr_valid   = 1'b0;
  logic [4:0]  sl_wr_vd      = '0;
  logic [2:0]  sl_wr_word    = '0;
  logic        sl_wr_width   = 1'b0;
  logic [3:0]  sl_wr_mask [LANES];
  logic [63:0] sl_wr_data [LANES];

  logic        ld_done     [LANES];
  logic        st_valid    [LANES];
  logic [63:0] st_data     [LANES];
  logic        sl_rd_valid [LANES];
  logic [63:0] sl_rd_data  [LANES];
  logic        sl_wr_done  [LANES];
  logic        cmp_group   [LANES];
  logic        cmp_write   [LANES];
  logic        cmp_valid   [LANES];
  logic [3:0]  cmp_flags   [LANES];
  logic        cmp_result  [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    vpu_lane u_lane (
      .clk           (clk),
      .rst_n         (rst_n),
      .droop_stop    (droop_stop),
      .scan_en       (1'b0),
      .scan_in       (4'b0000),
      .scan_out      (),
      .op_lane       (2'(lane)),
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
      .op_limit0     (op_limit[0]),
      .op_limit1     (op_limit[1]),
      .ld_valid      (ld_valid),
      .ld_vd         (ld_vd),
      .ld_word       (ld_word),
      .ld_width      (ld_width),
      .ld_mask       (ld_mask[lane]),
      .ld_data       (ld_data[lane]),
      .ld_done       (ld_done[lane]),
      .st_req        (st_req),
      .st_vs         (st_vs),
      .st_word       (st_word),
      .st_valid      (st_valid[lane]),
      .st_data       (st_data[lane]),
      .sl_rd_req     (sl_rd_req),
      .sl_rd_vs      (sl_rd_vs),
      .sl_rd_word    (sl_rd_word),
      .sl_rd_valid   (sl_rd_valid[lane]),
      .sl_rd_data    (sl_rd_data[lane]),
      .sl_wr_valid   (sl_wr_valid),
      .sl_wr_vd      (sl_wr_vd),
      .sl_wr_word    (sl_wr_word),
      .sl_wr_width   (sl_wr_width),
      .sl_wr_mask    (sl_wr_mask[lane]),
      .sl_wr_data    (sl_wr_data[lane]),
      .sl_wr_done    (sl_wr_done[lane]),
      .cmp_group     (cmp_group[lane]),
      .cmp_write     (cmp_write[lane]),
      .cmp_valid     (cmp_valid[lane]),
      .cmp_flags     (cmp_flags[lane]),
      .cmp_result    (cmp_result[lane])
    );
  end

  // ----------------------------------------------------------------------------
  // Register model, per lane
  // ----------------------------------------------------------------------------
  logic [63:0] model [LANES][32][8];
  int          errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR t=%0t: %s", $time, message);
    end
  endfunction

  function automatic logic [31:0] get_element(int lane, int register, int index, int width);
    int per_word;
    per_word = 64 / width;
    return 32'((model[lane][register][index / per_word] >> (width * (index % per_word))) & ((64'd1 << width) - 1));
  endfunction

  function automatic void set_element(int lane, int register, int index, int width, logic [31:0] value);
    int          per_word;
    int          shift;
    logic [63:0] field;
    per_word = 64 / width;
    shift    = width * (index % per_word);
    field    = ((64'd1 << width) - 1) << shift;
    model[lane][register][index / per_word] = (model[lane][register][index / per_word] & ~field)
                                            | ((64'(value) << shift) & field);
  endfunction

  // Small integers keep every product and sum exact
  function automatic logic [31:0] small_value(int format);
    bit unused;
    return encode(real'(int'($urandom_range(16)) - 8), format, unused);
  endfunction

  function automatic logic [15:0] small_half(int format);
    logic [31:0] value;
    value = small_value(format);
    return value[15:0];
  endfunction

  // ----------------------------------------------------------------------------
  // Top side of the lane ports
  // ----------------------------------------------------------------------------
  // Like the top, the bench acts only at the end of unstopped cycles and sees
  // lane outputs through its own input flops.
  typedef struct {
    logic        ld_done;
    logic        st_valid;
    logic [63:0] st_data  [LANES];
    logic        sl_rd_valid;
    logic [63:0] sl_rd_data [LANES];
    logic        sl_wr_done;
    logic        cmp_group;
    logic        cmp_write;
    logic        cmp_valid;
    logic [3:0]  cmp_flags [LANES];
    logic        cmp_result;
  } lane_sample_t;

  typedef struct {
    int          kind;
    int          groups;
    int          writes;
    int          launched;
    int          written;
    logic [3:0]  flags;
    int          limit_mode;
    int          chained_on;
    int          staged_limit;
  } operation_t;

  localparam int LIMIT_FULL    = 0;
  localparam int LIMIT_STAGED  = 1;
  localparam int LIMIT_CHAINED = 2;

  event         tick;
  logic         stop_current = 1'b0;
  logic         stop_ended;
  lane_sample_t sample;
  lane_sample_t input_flop;
  bit           input_flop_valid = 1'b0;
  bit           in_reset = 1'b1;
  longint       unstopped_cycles = 0;
  longint       result_cycles = 0;

  // Flow control and expected data
  int          ld_outstanding = 0;
  int          sl_wr_outstanding = 0;
  logic [LANES-1:0][63:0] st_expected    [$];
  logic [LANES-1:0][63:0] sl_rd_expected [$];
  int          ld_words       [$];
  int          sl_wr_words    [$];
  int          st_words       [$];
  int          sl_rd_words    [$];
  int          write_pending  [32][8];
  int          read_pending   [32][8];

  // FMA operations in flight, oldest first
  operation_t  operations [$];
  int          sequence_number = 0;
  int          completed = 0;
  int          sent = 0;
  int          words_checked = 0;
  int          operations_checked = 0;

  function automatic lane_sample_t take_sample();
    lane_sample_t result;
    result.ld_done     = ld_done[0];
    result.st_valid    = st_valid[0];
    result.sl_rd_valid = sl_rd_valid[0];
    result.sl_wr_done  = sl_wr_done[0];
    result.cmp_group   = cmp_group[0];
    result.cmp_write   = cmp_write[0];
    result.cmp_valid   = cmp_valid[0];
    result.cmp_result  = cmp_result[0];
    for (int lane = 0; lane < LANES; lane++) begin
      result.st_data[lane]    = st_data[lane];
      result.sl_rd_data[lane] = sl_rd_data[lane];
      result.cmp_flags[lane]  = cmp_flags[lane];
    end
    return result;
  endfunction

  // Every lane gives the same reports in the same cycle
  function automatic void check_lockstep();
    for (int lane = 1; lane < LANES; lane++) begin
      if (ld_done[lane] !== ld_done[0] || st_valid[lane] !== st_valid[0]
          || sl_rd_valid[lane] !== sl_rd_valid[0] || sl_wr_done[lane] !== sl_wr_done[0]
          || cmp_group[lane] !== cmp_group[0] || cmp_write[lane] !== cmp_write[0]
          || cmp_valid[lane] !== cmp_valid[0] || cmp_result[lane] !== cmp_result[0]) begin
        fail($sformatf("lane %0d reports differ from lane 0", lane));
      end
    end
  endfunction

  function automatic void release_word(int key, bit is_write);
    if (is_write) begin
      write_pending[key / 8][key % 8]--;
    end else begin
      read_pending[key / 8][key % 8]--;
    end
  endfunction

  function automatic void process_reports(lane_sample_t reports);
    logic [LANES-1:0][63:0] expected;
    logic [3:0]  flags;

    if (reports.ld_done) begin
      if (ld_outstanding == 0) begin
        fail("ld_done without a load word");
      end else begin
        ld_outstanding--;
        release_word(ld_words.pop_front(), 1'b1);
      end
    end

    if (reports.sl_wr_done) begin
      if (sl_wr_outstanding == 0) begin
        fail("sl_wr_done without a slide word");
      end else begin
        sl_wr_outstanding--;
        release_word(sl_wr_words.pop_front(), 1'b1);
      end
    end

    if (reports.st_valid) begin
      if (st_expected.size() == 0) begin
        fail("st_valid without a request");
      end else begin
        expected = st_expected.pop_front();
        release_word(st_words.pop_front(), 1'b0);
        words_checked++;
        for (int lane = 0; lane < LANES; lane++) begin
          if (reports.st_data[lane] !== expected[lane]) begin
            fail($sformatf("st_data lane %0d: got %016h expected %016h", lane, reports.st_data[lane], expected[lane]));
          end
        end
      end
    end

    if (reports.sl_rd_valid) begin
      if (sl_rd_expected.size() == 0) begin
        fail("sl_rd_valid without a request");
      end else begin
        expected = sl_rd_expected.pop_front();
        release_word(sl_rd_words.pop_front(), 1'b0);
        words_checked++;
        for (int lane = 0; lane < LANES; lane++) begin
          if (reports.sl_rd_data[lane] !== expected[lane]) begin
            fail($sformatf("sl_rd_data lane %0d: got %016h expected %016h", lane, reports.sl_rd_data[lane], expected[lane]));
          end
        end
      end
    end

    if (reports.cmp_group) begin
      int index;
      index = 0;
      while (index < operations.size() && operations[index].launched == operations[index].groups) begin
        index++;
      end
      if (index == operations.size()) begin
        fail("cmp_group without an operation");
      end else begin
        operations[index].launched++;
        if (operations[index].launched > operations[index].staged_limit && operations[index].limit_mode == LIMIT_STAGED) begin
          fail("group launched past its limit");
        end
      end
    end

    if (reports.cmp_write) begin
      int index;
      index = 0;
      while (index < operations.size() && operations[index].written == operations[index].writes) begin
        index++;
      end
      if (index == operations.size()) begin
        fail("cmp_write without an operation");
      end else begin
        operations[index].written++;
      end
    end

    if (reports.cmp_valid) begin
      if (operations.size() == 0) begin
        fail("cmp_valid without an operation");
      end else begin
        flags = 4'd0;
        for (int lane = 0; lane < LANES; lane++) begin
          flags |= reports.cmp_flags[lane];
        end
        if (operations[0].written != operations[0].writes || operations[0].launched != operations[0].groups) begin
          fail($sformatf("completion after %0d of %0d writes, %0d of %0d groups", operations[0].written,
                         operations[0].writes, operations[0].launched, operations[0].groups));
        end
        if (flags !== operations[0].flags) begin
          fail($sformatf("cmp_flags %b expected %b", flags, operations[0].flags));
        end
        void'(operations.pop_front());
        completed++;
        operations_checked++;
      end
    end

    if (reports.cmp_result) begin
      result_cycles++;
    end
  endfunction

  // Group limits as the scoreboard would send them
  function automatic void update_limits();
    int  unlaunched;
    int  limit;
    int  parity;
    int  earlier;
    unlaunched = 0;
    for (int index = 0; index < operations.size(); index++) begin
      if (operations[index].launched < operations[index].groups) begin
        parity = (sequence_number - operations.size() + index) & 1;
        case (operations[index].limit_mode)
          LIMIT_STAGED: begin
            limit = operations[index].staged_limit;
          end
          LIMIT_CHAINED: begin
            earlier = index - 1;
            if (earlier < 0) begin
              limit = 8;
            end else begin
              limit = operations[earlier].written;
            end
          end
          default: begin
            limit = 8;
          end
        endcase
        op_limit[parity] = 4'(limit > 8 ? 8 : limit);
        unlaunched++;
      end
    end
  endfunction

  always @(posedge clk) begin
    stop_ended   = stop_current;
    stop_current = droop_stop;
    #100;
    check_lockstep();
    if (!stop_ended && !in_reset) begin
      unstopped_cycles++;
      if (input_flop_valid) begin
        process_reports(input_flop);
      end
      input_flop       = sample;
      input_flop_valid = 1'b1;
      update_limits();
      -> tick;
    end else if (in_reset) begin
      -> tick;
    end
    sample = take_sample();
  end

  // ----------------------------------------------------------------------------
  // Droop stop
  // ----------------------------------------------------------------------------
  int stop_percent = 0;

  initial begin
    forever begin
      @(posedge clk);
      #200;
      if (droop_stop) begin
        droop_stop = $urandom_range(99) >= 30;
      end else begin
        droop_stop = int'($urandom_range(99)) < stop_percent;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Load, store and slide requests
  // ----------------------------------------------------------------------------
  function automatic logic [3:0] full_mask(bit width);
    return width ? 4'b0011 : 4'b1111;
  endfunction

  // Element mask at the word's width, applied to the model
  function automatic void model_write(int register, int word, bit width, logic [3:0] mask [LANES],
                                      logic [63:0] data [LANES]);
    logic [63:0] bits;
    for (int lane = 0; lane < LANES; lane++) begin
      bits = '0;
      for (int element = 0; element < 4; element++) begin
        if (width && element < 2 && mask[lane][element]) begin
          bits[32*element +: 32] = '1;
        end
        if (!width && mask[lane][element]) begin
          bits[16*element +: 16] = '1;
        end
      end
      model[lane][register][word] = (model[lane][register][word] & ~bits) | (data[lane] & bits);
    end
  endfunction

  task automatic write_word(int register, int word, bit width, logic [3:0] mask [LANES],
                            logic [63:0] data [LANES], bit slide);
    if (slide) begin
      while (sl_wr_outstanding >= 2) begin
        @(tick);
      end
      sl_wr_valid = 1'b1;
      sl_wr_vd    = 5'(register);
      sl_wr_word  = 3'(word);
      sl_wr_width = width;
      sl_wr_mask  = mask;
      sl_wr_data  = data;
      sl_wr_outstanding++;
      sl_wr_words.push_back(register * 8 + word);
    end else begin
      while (ld_outstanding >= 2) begin
        @(tick);
      end
      ld_valid = 1'b1;
      ld_vd    = 5'(register);
      ld_word  = 3'(word);
      ld_width = width;
      ld_mask  = mask;
      ld_data  = data;
      ld_outstanding++;
      ld_words.push_back(register * 8 + word);
    end
    write_pending[register][word]++;
    model_write(register, word, width, mask, data);
    @(tick);
    if (slide) begin
      sl_wr_valid = 1'b0;
    end else begin
      ld_valid = 1'b0;
    end
  endtask

  task automatic read_word(int register, int word, bit slide);
    logic [LANES-1:0][63:0] expected;
    for (int lane = 0; lane < LANES; lane++) begin
      expected[lane] = model[lane][register][word];
    end
    if (slide) begin
      while (sl_rd_expected.size() >= 2) begin
        @(tick);
      end
      sl_rd_req  = 1'b1;
      sl_rd_vs   = 5'(register);
      sl_rd_word = 3'(word);
      sl_rd_expected.push_back(expected);
      sl_rd_words.push_back(register * 8 + word);
    end else begin
      while (st_expected.size() >= 2) begin
        @(tick);
      end
      st_req  = 1'b1;
      st_vs   = 5'(register);
      st_word = 3'(word);
      st_expected.push_back(expected);
      st_words.push_back(register * 8 + word);
    end
    read_pending[register][word]++;
    @(tick);
    if (slide) begin
      sl_rd_req = 1'b0;
    end else begin
      st_req = 1'b0;
    end
  endtask

  task automatic drain_traffic();
    while (ld_outstanding != 0 || sl_wr_outstanding != 0 || st_expected.size() != 0 || sl_rd_expected.size() != 0) begin
      @(tick);
    end
  endtask

  // Whole register of small values at one format
  task automatic load_register(int register, int format);
    logic [3:0]  mask [LANES];
    logic [63:0] data [LANES];
    bit          width;
    width = format == FORMAT_FP32;
    for (int word = 0; word < 8; word++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        mask[lane] = full_mask(width);
        if (width) begin
          data[lane] = {small_value(format), small_value(format)};
        end else begin
          data[lane] = {small_half(format), small_half(format), small_half(format), small_half(format)};
        end
      end
      write_word(register, word, width, mask, data, $urandom_range(3) == 0);
    end
  endtask

  task automatic check_register(int register);
    for (int word = 0; word < 8; word++) begin
      read_word(register, word, word % 2 == 1);
    end
  endtask

  // Random traffic on the background registers, beside the FMA work
  bit background_run = 1'b0;
  bit background_busy = 1'b0;

  task automatic background_traffic();
    int          register;
    int          word;
    int          choice;
    bit          width;
    logic [3:0]  mask [LANES];
    logic [63:0] data [LANES];
    background_busy = 1'b1;
    while (background_run) begin
      register = BACKGROUND_FIRST + $urandom_range(31 - BACKGROUND_FIRST);
      word     = $urandom_range(7);
      choice   = $urandom_range(3);
      if (choice < 2 && write_pending[register][word] == 0 && read_pending[register][word] == 0) begin
        width = $urandom_range(1);
        for (int lane = 0; lane < LANES; lane++) begin
          mask[lane] = 4'($urandom_range(15));
          data[lane] = {$urandom, $urandom};
        end
        write_word(register, word, width, mask, data, choice == 1);
      end else if (choice >= 2 && write_pending[register][word] == 0) begin
        read_word(register, word, choice == 3);
      end else begin
        @(tick);
      end
    end
    background_busy = 1'b0;
  endtask

  // ----------------------------------------------------------------------------
  // FMA operations
  // ----------------------------------------------------------------------------
  // Expected results straight from the element definitions, per lane
  function automatic logic [3:0] model_operation(logic [2:0] kind, int format, logic [4:0] vd, logic [4:0] vs1,
                                                 logic [4:0] vs2, logic [4:0] vs3, bit scalar_sel,
                                                 logic [31:0] scalar, int vl);
    int          width;
    int          source_format;
    int          result_format;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] result;
    real         value;
    bit          inexact;
    logic [3:0]  flags;

    flags         = 4'd0;
    width         = kind == KIND_FWMACC || format != FORMAT_FP32 ? 16 : 32;
    source_format = kind == KIND_FWMACC ? FORMAT_BF16 : format;
    result_format = kind == KIND_FWMACC ? FORMAT_FP32 : format;

    for (int lane = 0; lane < LANES; lane++) begin
      for (int slot = 0; 4 * slot + lane < vl; slot++) begin
        a = get_element(lane, vs1, slot, width);
        b = scalar_sel ? scalar & ((64'd1 << width) - 1) : get_element(lane, vs2, slot, width);
        if (kind == KIND_FWMACC) begin
          c = get_element(lane, vs3 + slot / 16, slot % 16, 32);
        end else if (kind == KIND_FADD) begin
          c = b;
        end else begin
          c = get_element(lane, vs3, slot, width);
        end

        case (kind)
          KIND_FMSUB: value = decode(a, source_format) * decode(b, source_format) - decode(c, result_format);
          KIND_FMUL:  value = decode(a, source_format) * decode(b, source_format) + (-0.0);
          KIND_FADD:  value = decode(a, source_format) + decode(c, result_format);
          default:    value = decode(a, source_format) * decode(b, source_format) + decode(c, result_format);
        endcase

        result = encode(value, result_format, inexact);
        if (inexact) begin
          flags[0] = 1'b1;
        end

        if (kind == KIND_FWMACC) begin
          set_element(lane, vd + slot / 16, slot % 16, 32, result);
        end else begin
          set_element(lane, vd, slot, width, result);
        end
      end
    end
    return flags;
  endfunction

  task automatic send_operation(logic [2:0] kind, int format, int rm, int vd, int vs1, int vs2, int vs3,
                                bit scalar_sel, logic [31:0] scalar, int vl, int limit_mode, int staged_limit);
    operation_t operation;
    int         slots;
    int         per_group;

    while (operations.size() >= 2 && operations[operations.size() - 2].launched < operations[operations.size() - 2].groups) begin
      @(tick);
    end

    slots                  = (vl + 3) / 4;
    per_group              = kind != KIND_FWMACC && format == FORMAT_FP32 ? 2 : 4;
    operation.kind         = kind;
    operation.groups       = (slots + per_group - 1) / per_group;
    operation.writes       = kind == KIND_FWMACC ? 2 * operation.groups : operation.groups;
    operation.launched     = 0;
    operation.written      = 0;
    operation.limit_mode   = limit_mode;
    operation.chained_on   = 0;
    operation.staged_limit = staged_limit;
    operation.flags        = model_operation(kind, format, 5'(vd), 5'(vs1), 5'(vs2), 5'(vs3), scalar_sel, scalar, vl);

    op_valid      = 1'b1;
    op_seq        = sequence_number[0];
    op_kind       = kind;
    op_fmt        = 2'(format);
    op_rm         = 3'(rm);
    op_vd         = 5'(vd);
    op_vs1        = 5'(vs1);
    op_vs2        = 5'(vs2);
    op_vs3        = 5'(vs3);
    op_scalar_sel = scalar_sel;
    op_scalar     = scalar;
    op_vl         = 8'(vl);
    operations.push_back(operation);
    sequence_number++;
    sent++;
    update_limits();
    @(tick);
    op_valid = 1'b0;
  endtask

  task automatic wait_operations();
    while (completed != sent) begin
      @(tick);
    end
  endtask

  task automatic set_staged_limit(int limit);
    operations[operations.size() - 1].staged_limit = limit;
  endtask

  // One operation on freshly loaded sources, checked through the banks
  task automatic run_operation(logic [2:0] kind, int format, int vd, int vs1, int vs2, int vs3,
                               bit scalar_sel, int vl, int rm = 0);
    int          source_format;
    int          result_format;
    logic [31:0] scalar;
    source_format = kind == KIND_FWMACC ? FORMAT_BF16 : format;
    result_format = kind == KIND_FWMACC ? FORMAT_FP32 : format;
    load_register(vs1, source_format);
    if (vs2 != vs1) begin
      load_register(vs2, kind == KIND_FADD ? result_format : source_format);
    end
    if (kind == KIND_FWMACC) begin
      load_register(vs3, FORMAT_FP32);
      load_register(vs3 + 1, FORMAT_FP32);
    end else if (kind != KIND_FMUL && kind != KIND_FADD && vs3 != vs1 && vs3 != vs2) begin
      load_register(vs3, result_format);
    end
    drain_traffic();
    scalar = {small_half(source_format), small_half(source_format)};
    if (source_format == FORMAT_FP32) begin
      scalar = small_value(FORMAT_FP32);
    end
    send_operation(kind, format, rm, vd, vs1, vs2, vs3, scalar_sel, scalar, vl, LIMIT_FULL, 8);
    wait_operations();
    check_register(vd);
    if (kind == KIND_FWMACC) begin
      check_register(vd + 1);
    end
    drain_traffic();
  endtask

  // ----------------------------------------------------------------------------
  // Test sequence
  // ----------------------------------------------------------------------------
  task automatic reset_lanes(int cycles);
    in_reset = 1'b1;
    rst_n    = 1'b0;
    repeat (cycles) @(tick);
    rst_n = 1'b1;
    operations.delete();
    st_expected.delete();
    sl_rd_expected.delete();
    ld_words.delete();
    sl_wr_words.delete();
    st_words.delete();
    sl_rd_words.delete();
    ld_outstanding    = 0;
    sl_wr_outstanding = 0;
    sequence_number   = 0;
    completed         = 0;
    sent              = 0;
    input_flop_valid  = 1'b0;
    for (int register = 0; register < 32; register++) begin
      for (int word = 0; word < 8; word++) begin
        write_pending[register][word] = 0;
        read_pending[register][word]  = 0;
      end
    end
    op_limit[0] = 4'd0;
    op_limit[1] = 4'd0;

    // The lane leaves reset one edge after its pin does
    @(tick);
    in_reset = 1'b0;
  endtask

  task automatic template_tests();
    // N2, three reads in distinct banks
    run_operation(KIND_FMADD, FORMAT_FP32, 0, 1, 2, 3, 1'b0, 64);
    // N2, A and B in one bank
    run_operation(KIND_FMADD, FORMAT_FP32, 4, 5, 9, 6, 1'b0, 64);
    // N2, A and C in one bank
    run_operation(KIND_FMSUB, FORMAT_FP16, 7, 8, 9, 12, 1'b0, 128);
    // N3, all three in one bank
    run_operation(KIND_FMADD, FORMAT_FP16, 0, 1, 5, 9, 1'b0, 128);
    run_operation(KIND_FMSUB, FORMAT_BF16, 2, 6, 10, 14, 1'b0, 128);
    run_operation(KIND_FMADD, FORMAT_FP32, 3, 3, 7, 11, 1'b0, 64);
    // Scalar forms
    run_operation(KIND_FMADD, FORMAT_FP32, 12, 13, 0, 14, 1'b1, 64);
    run_operation(KIND_FMUL, FORMAT_FP32, 15, 16, 0, 0, 1'b1, 64);
    run_operation(KIND_FMUL, FORMAT_BF16, 17, 18, 19, 0, 1'b0, 128);
    run_operation(KIND_FADD, FORMAT_FP16, 20, 21, 22, 0, 1'b0, 128);
    run_operation(KIND_FADD, FORMAT_FP32, 20, 21, 0, 0, 1'b1, 64);
    // Widening
    run_operation(KIND_FWMACC, FORMAT_BF16, 0, 2, 3, 4, 1'b0, 128);
    run_operation(KIND_FWMACC, FORMAT_BF16, 6, 1, 0, 10, 1'b1, 128);
    run_operation(KIND_FWMACC, FORMAT_BF16, 12, 16, 20, 12, 1'b0, 128);
    // Vector lengths that leave lanes or slots idle
    run_operation(KIND_FMADD, FORMAT_FP32, 8, 9, 10, 11, 1'b0, 13);
    run_operation(KIND_FMADD, FORMAT_FP16, 8, 9, 10, 11, 1'b0, 6);
    run_operation(KIND_FMADD, FORMAT_FP32, 8, 9, 13, 17, 1'b0, 1);
    run_operation(KIND_FMUL, FORMAT_FP16, 8, 9, 10, 0, 1'b0, 2);
    run_operation(KIND_FADD, FORMAT_BF16, 8, 9, 10, 0, 1'b0, 3);
    run_operation(KIND_FWMACC, FORMAT_BF16, 14, 9, 10, 22, 1'b0, 37);
    run_operation(KIND_FWMACC, FORMAT_BF16, 14, 9, 10, 22, 1'b0, 5);
    run_operation(KIND_FMSUB, FORMAT_FP32, 18, 19, 23, 22, 1'b0, 63);
  endtask

  // Inexact FP16 product in one element only
  task automatic flag_test();
    logic [3:0]  mask [LANES];
    logic [63:0] data [LANES];
    bit          unused;
    load_register(1, FORMAT_FP16);
    load_register(2, FORMAT_FP16);
    load_register(3, FORMAT_FP16);
    for (int lane = 0; lane < LANES; lane++) begin
      mask[lane] = 4'b1111;
      data[lane] = model[lane][1][2];
    end
    data[2][31:16] = encode(3.0, FORMAT_FP16, unused);
    write_word(1, 2, 1'b0, mask, data, 1'b0);
    for (int lane = 0; lane < LANES; lane++) begin
      data[lane] = model[lane][2][2];
    end
    data[2][31:16] = encode(683.0, FORMAT_FP16, unused);
    write_word(2, 2, 1'b0, mask, data, 1'b0);
    for (int lane = 0; lane < LANES; lane++) begin
      data[lane] = model[lane][3][2];
    end
    data[2][31:16] = 16'h0000;
    write_word(3, 2, 1'b0, mask, data, 1'b1);
    drain_traffic();
    send_operation(KIND_FMADD, FORMAT_FP16, 1, 4, 1, 2, 3, 1'b0, 0, 128, LIMIT_FULL, 8);
    wait_operations();
    check_register(4);
    drain_traffic();
  endtask

  // Limits hold groups back, and a second operation waits as pending
  task automatic limit_tests();
    int cycles;
    for (int register = 0; register < 8; register++) begin
      load_register(register, FORMAT_FP32);
    end
    drain_traffic();

    // Staged release of one operation
    send_operation(KIND_FMADD, FORMAT_FP32, 0, 8, 1, 2, 3, 1'b0, 0, 64, LIMIT_STAGED, 0);
    repeat (40) @(tick);
    if (operations[0].launched != 0) begin
      fail("groups launched with a limit of 0");
    end
    set_staged_limit(3);
    repeat (40) @(tick);
    if (operations[0].launched != 3) begin
      fail($sformatf("%0d groups launched with a limit of 3", operations[0].launched));
    end
    set_staged_limit(8);
    wait_operations();
    check_register(8);
    drain_traffic();

    // Pending operation behind a held one, then chained on its results
    send_operation(KIND_FMUL, FORMAT_FP32, 0, 9, 4, 5, 0, 1'b0, 0, 64, LIMIT_STAGED, 0);
    send_operation(KIND_FADD, FORMAT_FP32, 0, 10, 9, 6, 0, 1'b0, 0, 64, LIMIT_CHAINED, 8);
    repeat (30) @(tick);
    if (operations[0].launched != 0 || operations[1].launched != 0) begin
      fail("pending operation launched ahead of the active one");
    end
    operations[0].staged_limit = 8;
    wait_operations();
    check_register(9);
    check_register(10);
    drain_traffic();

    // Chain of three, each reading the previous result
    for (int register = 1; register < 8; register++) begin
      load_register(register, FORMAT_FP16);
    end
    drain_traffic();
    send_operation(KIND_FMADD, FORMAT_FP16, 0, 11, 1, 2, 3, 1'b0, 0, 128, LIMIT_FULL, 8);
    send_operation(KIND_FADD, FORMAT_FP16, 0, 12, 11, 4, 0, 1'b0, 0, 128, LIMIT_CHAINED, 8);
    send_operation(KIND_FMSUB, FORMAT_FP16, 0, 13, 12, 6, 7, 1'b0, 0, 128, LIMIT_CHAINED, 8);
    wait_operations();
    check_register(11);
    check_register(12);
    check_register(13);
    drain_traffic();
  endtask

  // Back-to-back widening operations keep the FMA busy
  task automatic throughput_test();
    longint start_cycles;
    longint start_results;
    real    share;
    for (int register = 0; register < 8; register++) begin
      load_register(register, register < 4 ? FORMAT_BF16 : FORMAT_FP32);
    end
    drain_traffic();
    start_cycles  = unstopped_cycles;
    start_results = result_cycles;
    for (int count = 0; count < 8; count++) begin
      send_operation(KIND_FWMACC, FORMAT_BF16, 0, count % 2 == 0 ? 4 : 6, count % 4, (count + 1) % 4, count % 2 == 0 ? 4 : 6,
                     1'b0, 0, 128, LIMIT_FULL, 8);
    end
    wait_operations();
    share = 100.0 * real'(result_cycles - start_results) / real'(unstopped_cycles - start_cycles);
    $display("INFO widening back-to-back: %0d results in %0d cycles (%0.1f%%)", result_cycles - start_results,
             unstopped_cycles - start_cycles, share);
    if (share < 90.0) begin
      fail("FMA result share below 90% on back-to-back widening operations");
    end
    check_register(4);
    check_register(5);
    check_register(6);
    check_register(7);
    drain_traffic();
  endtask

  // Traffic on every request class while operations run
  task automatic concurrent_test();
    for (int register = 0; register < 12; register++) begin
      load_register(register, register == 8 || register == 9 ? FORMAT_BF16 : FORMAT_FP32);
    end
    for (int register = BACKGROUND_FIRST; register < 32; register++) begin
      load_register(register, FORMAT_FP32);
    end
    drain_traffic();
    background_run = 1'b1;
    fork
      background_traffic();
    join_none
    for (int count = 0; count < 6; count++) begin
      send_operation(KIND_FMADD, FORMAT_FP32, 0, 12 + count % 4, count % 8, (count + 1) % 8, (count + 2) % 8,
                     1'b0, 0, 64, LIMIT_FULL, 8);
      send_operation(KIND_FWMACC, FORMAT_BF16, 0, 16 + 2 * (count % 4), 8, 9, 10, 1'b0, 0, 128, LIMIT_FULL, 8);
    end
    wait_operations();
    background_run = 1'b0;
    while (background_busy) begin
      @(tick);
    end
    drain_traffic();
    for (int register = 12; register < 24; register++) begin
      check_register(register);
    end
    for (int register = BACKGROUND_FIRST; register < 32; register++) begin
      check_register(register);
    end
    drain_traffic();
  endtask

  // Reset in the middle of traffic, then work in the first cycle after it
  task automatic reset_test();
    background_run = 1'b1;
    fork
      background_traffic();
    join_none
    send_operation(KIND_FWMACC, FORMAT_BF16, 0, 16, 8, 9, 10, 1'b0, 0, 128, LIMIT_FULL, 8);
    repeat (17) @(tick);
    background_run = 1'b0;
    while (background_busy) begin
      @(tick);
    end
    reset_lanes(3);
    for (int register = 0; register < 32; register++) begin
      for (int word = 0; word < 8; word++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          model[lane][register][word] = 'x;
        end
      end
    end
    @(tick);
    run_operation(KIND_FMADD, FORMAT_FP32, 0, 1, 2, 3, 1'b0, 64);
    run_operation(KIND_FWMACC, FORMAT_BF16, 4, 8, 9, 10, 1'b0, 128);
  endtask

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      ld_mask[lane]    = '0;
      ld_data[lane]    = '0;
      sl_wr_mask[lane] = '0;
      sl_wr_data[lane] = '0;
    end
    repeat (2) @(posedge clk);
    reset_lanes(4);

    // Every register once, then the templates without and with stops
    for (int register = 0; register < 32; register++) begin
      load_register(register, FORMAT_FP32);
    end
    drain_traffic();
    for (int register = 0; register < 32; register++) begin
      check_register(register);
    end
    drain_traffic();

    template_tests();
    $display("INFO templates done, %0d errors", errors);
    stop_percent = 10;
    template_tests();
    $display("INFO templates with stops done, %0d errors", errors);
    flag_test();
    limit_tests();
    $display("INFO limits done, %0d errors", errors);
    stop_percent = 0;
    throughput_test();
    stop_percent = 10;
    concurrent_test();
    $display("INFO concurrent traffic done, %0d errors", errors);
    reset_test();
    $display("INFO reset done, %0d errors", errors);

    $display("INFO %0d words read back, %0d operations completed", words_checked, operations_checked);
    if (errors == 0) begin
      $display("LANE TEST PASS");
      $finish;
    end else begin
      $display("LANE TEST FAIL (%0d errors)", errors);
      $fatal(1);
    end
  end

  // Watchdog
  initial begin
    #2000000000;
    $display("LANE TEST FAIL (timeout)");
    $fatal(1);
  end

endmodule
