# ============================================================================
# func.sdc
# vpu_lane functional mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------------

create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan enable held low in functional mode
set_case_analysis 0 [get_ports scan_en]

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

# The top loads a lane output with up to 29.6 fF (integration notes,
# section 9.1), so every output is timed with 30 fF.
set_load 30 [all_outputs]

# Left out while the lane's timing model is written, because the model would
# carry the clock driver's delay in every arc.
if {![info exists ::timing_model_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# ----------------------------------------------------------------------------
# Interfaces to the top on clk
# ----------------------------------------------------------------------------

# Every lane port but clk and scan_en is registered next to its pin, and the
# top launches and captures it in the strip one cycle away. The top's part is
# its clock-to-output, up to about 250 um of buffered route from the strip to
# the farthest lane pin and the skew between the two trees, so it gets 800 ps.
# The lane keeps 1111 - 800 - 33 = 278 ps for the pin register and its wire.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set lane_in_max   800
set lane_in_min   0
set lane_out_max  800
set lane_out_min  0

# Every input but scan_in is launched by a top flop, whose clock-to-output
# at FF is at least 25 ps with the early derate. Hold on those inputs is
# the top's to keep beyond that, through the lane's early view. scan_in
# comes from the top's ports through buffers alone and keeps 0.
set lane_flop_in_min 25

set control_in  [get_ports {rst_n droop_stop}]
set op_in       [get_ports op_*]
set load_in     [get_ports {ld_valid ld_vd* ld_word* ld_width ld_mask* ld_data*}]
set store_in    [get_ports {st_req st_vs* st_word*}]
set slide_in    [get_ports {sl_rd_req sl_rd_vs* sl_rd_word* sl_wr_valid sl_wr_vd* sl_wr_word* sl_wr_width sl_wr_mask* sl_wr_data*}]
set scan_in     [get_ports scan_in*]

set load_out    [get_ports ld_done]
set store_out   [get_ports {st_valid st_data*}]
set slide_out   [get_ports {sl_rd_valid sl_rd_data* sl_wr_done}]
set report_out  [get_ports cmp_*]
set scan_out    [get_ports scan_out*]

foreach ports [list $control_in $op_in $load_in $store_in $slide_in] {
  set_input_delay  {*}$outside -max $lane_in_max      $ports
  set_input_delay  {*}$outside -min $lane_flop_in_min $ports
}
set_input_delay  {*}$outside -max $lane_in_max $scan_in
set_input_delay  {*}$outside -min $lane_in_min $scan_in
foreach ports [list $load_out $store_out $slide_out $report_out $scan_out] {
  set_output_delay {*}$outside -max $lane_out_max $ports
  set_output_delay {*}$outside -min $lane_out_min $ports
}
