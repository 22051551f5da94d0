// ============================================================================
// vpu_store_engine.sv
// Lane words to store-queue beats
// ============================================================================
module vpu_store_engine (
  input  logic         clk,
  input  logic         reset,
  input  logic         stop,
  input  logic         scan_en,

  input  logic         start,
  input  logic [4:0]   start_vs,
  input  logic         start_layout_width,
  input  logic         start_width,
  input  logic [7:0]   start_vl,
  output logic         idle,
  output logic         finish,
  input  logic [3:0]   word_limit,

  output logic         st_req,
  output logic [4:0]   st_vs,
  output logic [2:0]   st_word,
  input  logic         lane_st_valid,
  input  logic [255:0] lane_st_data,

  output logic         push_valid,
  input  logic         push_ready,
  output logic [255:0] push_data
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

  logic         busy;
  logic         accept;
  logic         layout_width;
  logic         width;
  logic [7:0]   vl;
  logic [7:0]   vl_minus_one;
  logic [2:0]   last_word;
  logic [3:0]   word_count;
  logic [3:0]   requested;
  logic [3:0]   pushed;
  logic [2:0]   returned;
  logic         request;
  logic         arrive;
  logic         pop;
  logic         last_push;
  logic         finish_pending;
  logic [9:0]   total_bytes;
  logic [9:0]   bytes_left;
  logic [31:0]  byte_keep;
  logic [255:0] memory_beat;
  logic [255:0] incoming;
  logic [1:0]   count;
  logic         full;
  logic         occupied;
  logic         load_head;
  logic         load_tail;
  logic [255:0] tail;
  logic         op_clk;
  logic         head_clk;
  logic         tail_clk;

  // ----------------------------------------------------------------------------
  // Operation register
  // ----------------------------------------------------------------------------
  assign accept = start && !busy && !stop;

  vpu_clock_gate u_op_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (op_clk)
  );

  always_ff @(posedge op_clk) begin
    st_vs        <= start_vs;
    layout_width <= start_layout_width;
    width        <= start_width;
    vl           <= start_vl;
  end

  // Beats in this store, at the store's own width
  assign vl_minus_one = vl - 8'd1;
  assign last_word    = width ? vl_minus_one[5:3] : vl_minus_one[6:4];
  assign word_count   = {1'b0, last_word} + 4'd1;

  // ----------------------------------------------------------------------------
  // Read requests
  // ----------------------------------------------------------------------------
  // A request is sent only while the return buffer has a free entry for it,
  // because a returned word cannot be held back in the lane.
  assign request = busy
                && (requested < word_count)
                && (requested < word_limit)
                && (requested - pushed < 4'd2)
                && !stop;

  always_ff @(posedge clk) begin
    if (request) begin
      st_word <= requested[2:0];
    end
  end

  // ----------------------------------------------------------------------------
  // Memory order and tail bytes
  // ----------------------------------------------------------------------------
  vpu_layout_to_memory u_to_memory (
    .width       (layout_width),
    .lane_beat   (lane_st_data),
    .memory_beat (memory_beat)
  );

  assign total_bytes = width ? {vl, 2'b0} : {1'b0, vl, 1'b0};
  assign bytes_left  = total_bytes - {2'b0, returned, 5'b0};

  for (genvar index = 0; index < 32; index++) begin : g_byte
    assign byte_keep[index] = bytes_left > 10'(index);
    assign incoming[8*index +: 8] = memory_beat[8*index +: 8] & {8{byte_keep[index]}};
  end

  // ----------------------------------------------------------------------------
  // Return buffer
  // ----------------------------------------------------------------------------
  assign occupied   = count != 2'd0;
  assign full       = count == 2'd2;
  assign arrive     = lane_st_valid && !stop;
  assign push_valid = occupied && !stop;
  assign pop        = push_valid && push_ready;
  assign load_head  = (pop && full) || (arrive && (!occupied || pop));
  assign load_tail  = arrive && occupied && !pop;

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
    push_data <= full ? tail : incoming;
  end

  always_ff @(posedge tail_clk) begin
    tail <= incoming;
  end

  // ----------------------------------------------------------------------------
  // Progress and finish
  // ----------------------------------------------------------------------------
  assign last_push = busy && pop && (pushed + 4'd1 == word_count);

  always_ff @(posedge clk) begin
    if (reset) begin
      busy           <= 1'b0;
      requested      <= '0;
      pushed         <= '0;
      returned       <= '0;
      count          <= '0;
      st_req         <= 1'b0;
      finish_pending <= 1'b0;
    end else if (!stop) begin
      assert (!checks_on || (!(start && busy)));
      assert (!checks_on || (!(start && start_vl == 8'd0)));
      assert (!checks_on || (!(arrive && full && !pop)));

      st_req         <= request;
      finish_pending <= last_push;
      count          <= count + {1'b0, arrive} - {1'b0, pop};

      if (accept) begin
        busy      <= 1'b1;
        requested <= '0;
        pushed    <= '0;
        returned  <= '0;
      end else begin
        if (request) begin
          requested <= requested + 4'd1;
        end

        if (arrive) begin
          returned <= returned + 3'd1;
        end

        if (pop) begin
          pushed <= pushed + 4'd1;
        end

        if (last_push) begin
          busy <= 1'b0;
        end
      end
    end
  end

  assign idle   = !busy;
  assign finish = finish_pending && !stop;

endmodule
