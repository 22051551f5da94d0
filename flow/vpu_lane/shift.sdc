# ============================================================================
# shift.sdc
# vpu_lane scan shift mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The banks have a typical view only, so they take 10% both ways.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

set_load 30 [all_outputs]

if {![info exists ::timing_model_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# ----------------------------------------------------------------------------
# Scan and the other ports on clk
# ----------------------------------------------------------------------------

# scan_en is left free in this mode, so its tree and the shift paths are
# timed and repaired. Every port gets the 2 ns shift budget, because the
# functional inputs still reach the flops' D pins in the timer.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set shift_in_max   2000
set shift_in_min   0
set shift_out_max  2000
set shift_out_min  0

# Inputs launched by top flops, as in the functional mode
set shift_flop_in_min 25

set scan_in    [get_ports {scan_en scan_in*}]
set other_in   [get_ports {rst_n droop_stop op_* ld_valid ld_vd* ld_word* ld_width ld_mask* ld_data* st_req st_vs* st_word* sl_rd_req sl_rd_vs* sl_rd_word* sl_wr_valid sl_wr_vd* sl_wr_word* sl_wr_width sl_wr_mask* sl_wr_data*}]
set scan_out   [get_ports scan_out*]
set other_out  [get_ports {ld_done st_valid st_data* sl_rd_valid sl_rd_data* sl_wr_done cmp_*}]

set_input_delay  {*}$outside -max $shift_in_max      $scan_in
set_input_delay  {*}$outside -min $shift_in_min      $scan_in
set_input_delay  {*}$outside -max $shift_in_max      $other_in
set_input_delay  {*}$outside -min $shift_flop_in_min $other_in
foreach ports [list $scan_out $other_out] {
  set_output_delay {*}$outside -max $shift_out_max $ports
  set_output_delay {*}$outside -min $shift_out_min $ports
}
