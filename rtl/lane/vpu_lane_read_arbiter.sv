// ============================================================================
// vpu_lane_read_arbiter.sv
// Bank read port arbiter and capture selects
// ============================================================================
module vpu_lane_read_arbiter (
  input  logic       clk,
  input  logic       reset,
  input  logic       stop,
  input  logic       scan_en,

  // FMA operand reads for the next cycle (A, B, C)
  input  logic [2:0] operand_request,
  input  logic [1:0] operand_bank    [3],
  input  logic [5:0] operand_row     [3],

  // Repack and store request heads
  input  logic       slide_request,
  input  logic [1:0] slide_bank,
  input  logic [5:0] slide_row,
  output logic       slide_grant,
  input  logic       store_request,
  input  logic [1:0] store_bank,
  input  logic [5:0] store_row,
  output logic       store_grant,

  // Bank read ports
  output logic [3:0] bank_read_enable,
  output logic [5:0] bank_read_addr  [4],

  // One-hot bank of the read data due this cycle, per consumer
  output logic [3:0] operand_capture [3],
  output logic [3:0] slide_capture,
  output logic [3:0] store_capture
);

  logic       clk_run;
  logic [3:0] operand_onehot [3];
  logic [3:0] operand_banks;
  logic [3:0] slide_onehot;
  logic [3:0] store_onehot;
  logic [3:0] read_enable_next;
  logic [5:0] read_addr_next [4];

  // Registered grant
  logic [3:0] read_enable_q;
  logic [5:0] read_addr_q    [4];
  logic [3:0] operand_read_q [3];
  logic [3:0] slide_read_q;
  logic [3:0] store_read_q;

  vpu_clock_gate u_gate_run (
    .clk         (clk),
    .enable      (~stop | reset),
    .test_enable (scan_en),
    .gated_clk   (clk_run)
  );

  // ----------------------------------------------------------------------------
  // Arbitration
  // ----------------------------------------------------------------------------
  always_comb begin
    for (int operand = 0; operand < 3; operand++) begin
      operand_onehot[operand] = operand_request[operand] ? 4'b0001 << operand_bank[operand] : 4'b0000;
    end

    operand_banks = operand_onehot[0] | operand_onehot[1] | operand_onehot[2];

    // Repack reads take any bank the FMA leaves, stores what is left after that
    slide_grant  = slide_request & ~operand_banks[slide_bank];
    slide_onehot = slide_grant ? 4'b0001 << slide_bank : 4'b0000;
    store_grant  = store_request & ~operand_banks[store_bank] & ~slide_onehot[store_bank];
    store_onehot = store_grant ? 4'b0001 << store_bank : 4'b0000;

    read_enable_next = operand_banks | slide_onehot | store_onehot;

    for (int bank = 0; bank < 4; bank++) begin
      read_addr_next[bank] = '0;
      for (int operand = 0; operand < 3; operand++) begin
        read_addr_next[bank] |= operand_onehot[operand][bank] ? operand_row[operand] : 6'd0;
      end
      read_addr_next[bank] |= slide_onehot[bank] ? slide_row : 6'd0;
      read_addr_next[bank] |= store_onehot[bank] ? store_row : 6'd0;
    end
  end

  // ----------------------------------------------------------------------------
  // Grant and capture pipeline
  // ----------------------------------------------------------------------------
  always_ff @(posedge clk_run) begin
    if (reset) begin
      read_enable_q <= '0;
      slide_read_q  <= '0;
      store_read_q  <= '0;
      slide_capture <= '0;
      store_capture <= '0;
      for (int operand = 0; operand < 3; operand++) begin
        operand_read_q[operand]  <= '0;
        operand_capture[operand] <= '0;
      end
    end else begin
      read_enable_q <= read_enable_next;
      slide_read_q  <= slide_onehot;
      store_read_q  <= store_onehot;
      slide_capture <= slide_read_q;
      store_capture <= store_read_q;
      for (int operand = 0; operand < 3; operand++) begin
        operand_read_q[operand]  <= operand_onehot[operand];
        operand_capture[operand] <= operand_read_q[operand];
      end
    end
  end

  always_ff @(posedge clk_run) begin
    for (int bank = 0; bank < 4; bank++) begin
      read_addr_q[bank] <= read_addr_next[bank];
    end
  end

  // Bank ports
  // The macro holds its read data while the enable is low, so a read issued
  // just before a stop is still on the port when the capture resumes.
  assign bank_read_enable = read_enable_q & {4{~stop}};
  assign bank_read_addr   = read_addr_q;

  // Assertions start once a reset has been seen, because the state before
  // the first reset is arbitrary.
  logic checks_on;
  initial checks_on = 1'b0;
  always @(posedge clk) begin
    if (reset) begin
      checks_on <= 1'b1;
    end
  end

  // At most two FMA reads, in distinct banks
  always_ff @(posedge clk) begin
    if (checks_on && !reset) begin
      assert (!(&operand_request));
      assert (!(operand_request[0] && operand_request[1] && operand_bank[0] == operand_bank[1]));
      assert (!(operand_request[0] && operand_request[2] && operand_bank[0] == operand_bank[2]));
      assert (!(operand_request[1] && operand_request[2] && operand_bank[1] == operand_bank[2]));
    end
  end

endmodule
