// ============================================================================
// vpu_store_queue.sv
// 128-beat store queue and store data port
// ============================================================================
module vpu_store_queue (
  input  logic         clk,
  input  logic         reset,
  input  logic         port_block,
  input  logic         scan_en,

  input  logic         push_freeze,
  input  logic         push_valid,
  output logic         push_ready,
  input  logic [255:0] push_data,

  output logic         st_valid,
  input  logic         st_ready,
  output logic [255:0] st_data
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
  // Push register
  // ==========================================================================
  logic         ready_q;
  logic         accept;
  logic         write_valid_q;
  logic [255:0] write_data_q;
  logic         write_data_clk;

  assign push_ready = ready_q;
  assign accept     = push_valid & ready_q & ~push_freeze;

  vpu_clock_gate u_write_data_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    write_data_q <= push_data;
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
  logic [7:0] stored_if_read;
  logic [7:0] stored_if_no_read;
  logic [6:0] write_address_q;
  logic [6:0] read_address_q;
  logic       read_enable;
  logic       ready_if_accept;
  logic       ready_if_idle;

  // read_enable follows st_ready in the same cycle, so both counts are
  // formed ahead and read_enable only selects. Through the adder, the path
  // from the port missed setup by 47 ps.
  assign stored_if_no_read = stored_q + {7'd0, write_valid_q};
  assign stored_if_read    = stored_q + {7'd0, write_valid_q} - 8'd1;
  assign stored_next       = read_enable ? stored_if_read : stored_if_no_read;

  assign ready_if_idle   = read_enable ? ~stored_if_read[7] : ~stored_if_no_read[7];
  assign ready_if_accept = read_enable ? ~stored_if_read[7] & ~(&stored_if_read[6:0])
                                       : ~stored_if_no_read[7] & ~(&stored_if_no_read[6:0]);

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
      read_address_q  <= read_enable ? read_address_q + 7'd1 : read_address_q;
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
  // Port register
  // ==========================================================================
  // The macro output keeps its word while read_enable is low, so it serves as
  // the skid entry behind st_data. st_ready reaches read_enable in the same
  // cycle, so this path starts with the port's 555 ps input delay.
  logic held_valid_q;
  logic out_valid_q;
  logic fire;
  logic move;
  logic st_data_clk;

  assign st_valid    = out_valid_q & ~port_block;
  assign fire        = st_valid & st_ready;
  assign move        = held_valid_q & (~out_valid_q | fire);
  assign read_enable = (|stored_q) & (~held_valid_q | move);

  vpu_clock_gate u_st_data_gate (
    .clk         (clk),
    .enable      (move),
    .test_enable (scan_en),
    .gated_clk   (st_data_clk)
  );

  always_ff @(posedge st_data_clk) begin
    st_data <= read_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid_q <= 1'b0;
      out_valid_q  <= 1'b0;
    end else begin
      held_valid_q <= read_enable | (held_valid_q & ~move);
      out_valid_q  <= move | (out_valid_q & ~fire);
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
