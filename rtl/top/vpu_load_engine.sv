// ============================================================================
// vpu_load_engine.sv
// Load beats from the load queue into the lanes
// ============================================================================
module vpu_load_engine (
  input  logic         clk,
  input  logic         reset,
  input  logic         stop,
  input  logic         scan_en,

  input  logic         start,
  input  logic [4:0]   start_vd,
  input  logic         start_width,
  input  logic [7:0]   start_vl,
  output logic         idle,
  output logic         finish,
  input  logic [3:0]   word_limit,

  input  logic         pop_valid,
  input  logic [255:0] pop_data,
  output logic         pop_ready,

  input  logic         lane_ld_done,
  output logic         ld_valid,
  output logic [4:0]   ld_vd,
  output logic [2:0]   ld_word,
  output logic         ld_width,
  output logic [15:0]  ld_mask,
  output logic [255:0] ld_data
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
  logic [7:0]   vl;
  logic [3:0]   sent;
  logic [3:0]   acked;
  logic [3:0]   outstanding;
  logic [7:0]   vl_minus_one;
  logic [2:0]   last_word;
  logic [3:0]   word_count;
  logic         send_ok;
  logic         transfer;
  logic         last_ack;
  logic         finish_pending;
  logic [7:0]   word_first_element;
  logic [8:0]   elements_left;
  logic [15:0]  word_mask;
  logic [255:0] lane_data;
  logic         op_clk;
  logic         word_clk;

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
    ld_vd    <= start_vd;
    ld_width <= start_width;
    vl       <= start_vl;
  end

  // Words in this load
  assign vl_minus_one = vl - 8'd1;
  assign last_word    = ld_width ? vl_minus_one[5:3] : vl_minus_one[6:4];
  assign word_count   = {1'b0, last_word} + 4'd1;

  // ----------------------------------------------------------------------------
  // Word issue
  // ----------------------------------------------------------------------------
  // At most two words without an ld_done, the depth of the lane buffer
  assign outstanding = sent - acked;
  assign send_ok     = busy && (sent < word_count) && (sent < word_limit) && (outstanding < 4'd2);
  assign pop_ready   = send_ok && !stop;
  assign transfer    = pop_ready && pop_valid;

  // Element mask of the word being sent
  assign word_first_element = ld_width ? {2'b0, sent[2:0], 3'b0} : {1'b0, sent[2:0], 4'b0};
  assign elements_left      = {1'b0, vl} - {1'b0, word_first_element};

  vpu_layout_mask u_mask (
    .width (ld_width),
    .lower (9'sd0),
    .upper (elements_left),
    .mask  (word_mask)
  );

  vpu_layout_to_lane u_to_lane (
    .width       (ld_width),
    .memory_beat (pop_data),
    .lane_beat   (lane_data)
  );

  vpu_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (transfer),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    ld_word <= sent[2:0];
    ld_mask <= word_mask;
    ld_data <= lane_data;
  end

  // ----------------------------------------------------------------------------
  // Progress and finish
  // ----------------------------------------------------------------------------
  assign last_ack = busy && lane_ld_done && (acked + 4'd1 == word_count);

  always_ff @(posedge clk) begin
    if (reset) begin
      busy           <= 1'b0;
      sent           <= '0;
      acked          <= '0;
      ld_valid       <= 1'b0;
      finish_pending <= 1'b0;
    end else if (!stop) begin
      assert (!checks_on || (!(start && busy)));
      assert (!checks_on || (!(start && start_vl == 8'd0)));
      assert (!checks_on || (!(lane_ld_done && outstanding == 4'd0)));

      ld_valid       <= transfer;
      finish_pending <= last_ack;

      if (accept) begin
        busy  <= 1'b1;
        sent  <= '0;
        acked <= '0;
      end else begin
        if (transfer) begin
          sent <= sent + 4'd1;
        end

        if (lane_ld_done) begin
          acked <= acked + 4'd1;
        end

        if (last_ack) begin
          busy <= 1'b0;
        end
      end
    end
  end

  assign idle   = !busy;
  assign finish = finish_pending && !stop;

endmodule
