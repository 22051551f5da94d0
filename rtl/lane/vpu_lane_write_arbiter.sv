// ============================================================================
// vpu_lane_write_arbiter.sv
// Bank write port arbiter and write data select
// ============================================================================
module vpu_lane_write_arbiter (
  input  logic        clk,
  input  logic        reset,
  input  logic        stop,
  input  logic        scan_en,

  // FMA result word due next cycle
  input  logic        fma_request,
  input  logic [1:0]  fma_bank,
  input  logic [5:0]  fma_row,
  input  logic [3:0]  fma_quarters,
  input  logic [63:0] fma_data,

  // Repack and load buffer heads
  input  logic        slide_request,
  input  logic [1:0]  slide_bank,
  input  logic [5:0]  slide_row,
  input  logic [3:0]  slide_quarters,
  input  logic [1:0]  slide_select,
  input  logic [63:0] slide_entry   [2],
  output logic        slide_grant,
  input  logic        load_request,
  input  logic [1:0]  load_bank,
  input  logic [5:0]  load_row,
  input  logic [3:0]  load_quarters,
  input  logic [1:0]  load_select,
  input  logic [63:0] load_entry    [2],
  output logic        load_grant,

  // Writes presented this cycle
  output logic        slide_written,
  output logic        load_written,

  // Bank write ports
  output logic [3:0]  bank_write_enable,
  output logic [5:0]  bank_write_addr [4],
  output logic [63:0] bank_write_mask [4],
  output logic [63:0] bank_write_data [4]
);

  // Write sources, one-hot per bank
  localparam int SOURCE_FMA    = 0;
  localparam int SOURCE_SLIDE0 = 1;
  localparam int SOURCE_SLIDE1 = 2;
  localparam int SOURCE_LOAD0  = 3;
  localparam int SOURCE_LOAD1  = 4;

  logic       clk_run;
  logic [3:0] fma_onehot;
  logic [3:0] slide_onehot;
  logic [3:0] load_onehot;
  logic [4:0] source_next  [4];
  logic [5:0] addr_next    [4];
  logic [3:0] quarters_next [4];

  // Registered grant
  logic [4:0] source_q   [4];
  logic [5:0] addr_q     [4];
  logic [3:0] quarters_q [4];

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
    fma_onehot   = fma_request ? 4'b0001 << fma_bank : 4'b0000;
    slide_grant  = slide_request & ~fma_onehot[slide_bank];
    slide_onehot = slide_grant ? 4'b0001 << slide_bank : 4'b0000;
    load_grant   = load_request & ~fma_onehot[load_bank] & ~slide_onehot[load_bank];
    load_onehot  = load_grant ? 4'b0001 << load_bank : 4'b0000;

    for (int bank = 0; bank < 4; bank++) begin
      source_next[bank][SOURCE_FMA]    = fma_onehot[bank];
      source_next[bank][SOURCE_SLIDE0] = slide_onehot[bank] & slide_select[0];
      source_next[bank][SOURCE_SLIDE1] = slide_onehot[bank] & slide_select[1];
      source_next[bank][SOURCE_LOAD0]  = load_onehot[bank] & load_select[0];
      source_next[bank][SOURCE_LOAD1]  = load_onehot[bank] & load_select[1];

      addr_next[bank] = (fma_onehot[bank]   ? fma_row   : 6'd0)
                      | (slide_onehot[bank] ? slide_row : 6'd0)
                      | (load_onehot[bank]  ? load_row  : 6'd0);

      quarters_next[bank] = (fma_onehot[bank]   ? fma_quarters   : 4'd0)
                          | (slide_onehot[bank] ? slide_quarters : 4'd0)
                          | (load_onehot[bank]  ? load_quarters  : 4'd0);
    end
  end

  // ----------------------------------------------------------------------------
  // Registered grant
  // ----------------------------------------------------------------------------
  always_ff @(posedge clk_run) begin
    if (reset) begin
      slide_written <= 1'b0;
      load_written  <= 1'b0;
      for (int bank = 0; bank < 4; bank++) begin
        source_q[bank] <= '0;
      end
    end else begin
      slide_written <= slide_grant;
      load_written  <= load_grant;
      for (int bank = 0; bank < 4; bank++) begin
        source_q[bank] <= source_next[bank];
      end
    end
  end

  always_ff @(posedge clk_run) begin
    for (int bank = 0; bank < 4; bank++) begin
      addr_q[bank]     <= addr_next[bank];
      quarters_q[bank] <= quarters_next[bank];
    end
  end

  // ----------------------------------------------------------------------------
  // Bank ports
  // ----------------------------------------------------------------------------
  // FMA data comes straight from the FMA output register and the collector,
  // the other sources from the buffer entry that won the grant.
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_write_enable[bank] = (|source_q[bank]) & ~stop;
      bank_write_addr[bank]   = addr_q[bank];

      for (int quarter = 0; quarter < 4; quarter++) begin
        bank_write_mask[bank][16*quarter +: 16] = {16{quarters_q[bank][quarter]}};
      end

      bank_write_data[bank] = (source_q[bank][SOURCE_FMA]    ? fma_data       : 64'd0)
                            | (source_q[bank][SOURCE_SLIDE0] ? slide_entry[0] : 64'd0)
                            | (source_q[bank][SOURCE_SLIDE1] ? slide_entry[1] : 64'd0)
                            | (source_q[bank][SOURCE_LOAD0]  ? load_entry[0]  : 64'd0)
                            | (source_q[bank][SOURCE_LOAD1]  ? load_entry[1]  : 64'd0);
    end
  end

  // Assertions start once a reset has been seen, because the state before
  // the first reset is arbitrary.
  logic checks_on;
  initial checks_on = 1'b0;
  always @(posedge clk) begin
    if (reset) begin
      checks_on <= 1'b1;
    end
  end

  // One writer per bank
  always_ff @(posedge clk) begin
    if (checks_on && !reset) begin
      for (int bank = 0; bank < 4; bank++) begin
        assert ((source_q[bank] & (source_q[bank] - 5'd1)) == 5'd0);
        assert (!(fma_onehot[bank] && slide_onehot[bank]));
        assert (!(fma_onehot[bank] && load_onehot[bank]));
        assert (!(slide_onehot[bank] && load_onehot[bank]));
      end
    end
  end

endmodule
