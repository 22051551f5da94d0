# ============================================================================
# shift.sdc
# vpu_top scan shift mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The data-queue SRAMs have a typical view only, so they take 10% both ways.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# The sensor's views carry the one set of figures its team gives for every
# corner, so it is derated as a typical-only view.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */droop_thermal_sensor]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */droop_thermal_sensor]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# ----------------------------------------------------------------------------
# Ports on clk
# ----------------------------------------------------------------------------

# scan_en is left free in this mode, so its tree and the shift paths are
# timed. Every port gets the 2 ns shift budget on the clock of its logic,
# because functional inputs still reach the flops' D pins in the timer.
source /opt/signoff/sdc.tcl
set core     [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

set shift_max 2000

set core_in   [get_ports {scan_en disp_valid disp_op* disp_scalar* ld_valid ld_data* st_ready}]
set core_out  [get_ports {disp_ready ld_ready st_valid st_data* cmp_*}]

# Bits 0 to 15 run through the lanes and then the top's clk flops, 16 to 18
# through the top's clk flops only.
set core_chain_bits {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18}
set core_scan_in   [get_ports [lmap bit $core_chain_bits {format {scan_in[%d]} $bit}]]
set core_scan_out  [get_ports [lmap bit $core_chain_bits {format {scan_out[%d]} $bit}]]

foreach ports [list $core_in $core_scan_in] {
  set_input_delay  {*}$core -max $shift_max $ports
  set_input_delay  {*}$core -min 0          $ports
}
foreach ports [list $core_out $core_scan_out] {
  set_output_delay {*}$core -max $shift_max $ports
  set_output_delay {*}$core -min 0          $ports
}

# ----------------------------------------------------------------------------
# Ports on reg_clk
# ----------------------------------------------------------------------------

set register_in  [get_ports {scan_in[19] reg_req reg_we reg_addr* reg_wdata*}]
set register_out [get_ports {scan_out[19] reg_ack reg_rdata*}]

set_input_delay  {*}$register -max $shift_max $register_in
set_input_delay  {*}$register -min 0          $register_in
set_output_delay {*}$register -max $shift_max $register_out
set_output_delay {*}$register -min 0          $register_out

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Asynchronous, through two-stage synchronizers in each domain
set_input_delay 0 -clock clk     [get_ports rst_n]
set_input_delay 0 -clock reg_clk [get_ports reg_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# ----------------------------------------------------------------------------
# Crossings between clk and reg_clk
# ----------------------------------------------------------------------------

# The clocks stay unrelated while shifting, and no chain crosses between
# them. The functional crossings keep one shift period as their bound.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk]     -to [get_clocks reg_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]     -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# ----------------------------------------------------------------------------
# Sensor interface
# ----------------------------------------------------------------------------

# The sensor's clock pin is reached 70 ps before the flops. This latency
# stands for the tree until it is built.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  set_clock_latency -70 [get_pins u_sensor/clk]
}
