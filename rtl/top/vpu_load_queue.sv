// ============================================================================
// vpu_load_queue.sv
// Load data port and 128-beat queue
// ============================================================================
module vpu_load_queue (
  input  logic         clk,
  input  logic         reset,
  input  logic         port_block,
  input  logic         scan_en,

  input  logic         ld_valid,
  output logic         ld_ready,
  input  logic [255:0] ld_data,

  input  logic         pop_freeze,
  output logic         pop_valid,
  input  logic         pop_ready,
  output logic [255:0] pop_data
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

  // ==========================================================================
  // Port register
  // ==========================================================================
  logic         ready_q;
  logic         accept;
  logic         write_valid_q;
  logic [255:0] write_data_q;
  logic         write_data_clk;

  assign ld_ready = ready_q & ~port_block;
  assign accept   = ld_valid & ld_ready;

  vpu_clock_gate u_write_data_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    write_data_q <= ld_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid_q <= 1'b0;
    end else begin
      write_valid_q <= accept;
    end
  end

  // ==========================================================================
  // Occupancy and pointers
  // ==========================================================================
  // stored_q counts beats already written to the macros and not yet read. A
  // beat becomes readable one cycle after its write, so the row being written
  // is never read in the same cycle.
  logic [7:0] stored_q;
  logic [7:0] stored_next;
  logic [6:0] write_address_q;
  logic [6:0] read_address_q;
  logic       read_enable;
  logic       ready_if_accept;
  logic       ready_if_idle;

  assign stored_next = stored_q + {7'd0, write_valid_q} - {7'd0, read_enable};

  // Ready mux last, to keep ld_valid off the compare
  assign ready_if_idle   = ~stored_next[7];
  assign ready_if_accept = ~stored_next[7] & ~(&stored_next[6:0]);

  always_ff @(posedge clk) begin
    if (reset) begin
      stored_q        <= 8'd0;
      ready_q         <= 1'b1;
      write_address_q <= 7'd0;
      read_address_q  <= 7'd0;
    end else begin
      stored_q        <= stored_next;
      ready_q         <= accept ? ready_if_accept : ready_if_idle;
      write_address_q <= write_address_q + {6'd0, write_valid_q};
      read_address_q  <= read_address_q + {6'd0, read_enable};
    end
  end

  // ==========================================================================
  // Queue macros
  // ==========================================================================
  logic [255:0] read_data;

  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    vpu_sram_128x64 u_sram (
      .clk          (clk),
      .scan_en      (scan_en),
      .read_enable  (read_enable),
      .read_addr    (read_address_q),
      .read_data    (read_data[64*slice+63:64*slice]),
      .write_enable (write_valid_q),
      .write_addr   (write_address_q),
      .write_data   (write_data_q[64*slice+63:64*slice])
    );
  end

  // ==========================================================================
  // Pop side
  // ==========================================================================
  // The macro output keeps its word while read_enable is low, so it serves as
  // the skid entry behind pop_data. A new read is issued only when that word
  // moves to pop_data in the same cycle or the output holds no unread word.
  logic held_valid_q;
  logic pop_valid_q;
  logic pop;
  logic move;
  logic pop_data_clk;

  assign pop_valid   = pop_valid_q;
  assign pop         = pop_valid_q & pop_ready & ~pop_freeze;
  assign move        = held_valid_q & ~pop_freeze & (~pop_valid_q | pop);
  assign read_enable = (|stored_q) & ~pop_freeze & (~held_valid_q | move);

  vpu_clock_gate u_pop_data_gate (
    .clk         (clk),
    .enable      (move),
    .test_enable (scan_en),
    .gated_clk   (pop_data_clk)
  );

  always_ff @(posedge pop_data_clk) begin
    pop_data <= read_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid_q <= 1'b0;
      pop_valid_q  <= 1'b0;
    end else begin
      held_valid_q <= read_enable | (held_valid_q & ~move);
      pop_valid_q  <= move | (pop_valid_q & ~pop);
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  always @(posedge clk) begin
    if (!reset) begin
      assert (!checks_on || ({1'b0, stored_q} + {8'd0, write_valid_q} <= 9'd128));
      assert (!checks_on || (!(read_enable && write_valid_q && read_address_q == write_address_q)));
    end
  end

endmodule
