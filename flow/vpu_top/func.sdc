# ============================================================================
# func.sdc
# vpu_top functional mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk     -period 1111 [get_ports clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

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
# Core interfaces on clk
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

set dispatch_max  500
set load_max      555
set store_max     555
set complete_max  500

set_input_delay  {*}$core -max $dispatch_max [get_ports {disp_valid disp_op* disp_scalar*}]
set_input_delay  {*}$core -min 0             [get_ports {disp_valid disp_op* disp_scalar*}]
set_output_delay {*}$core -max $dispatch_max [get_ports disp_ready]
set_output_delay {*}$core -min 0             [get_ports disp_ready]

set_input_delay  {*}$core -max $load_max     [get_ports {ld_valid ld_data*}]
set_input_delay  {*}$core -min 0             [get_ports {ld_valid ld_data*}]
set_output_delay {*}$core -max $load_max     [get_ports ld_ready]
set_output_delay {*}$core -min 0             [get_ports ld_ready]

set_input_delay  {*}$core -max $store_max    [get_ports st_ready]
set_input_delay  {*}$core -min 0             [get_ports st_ready]
set_output_delay {*}$core -max $store_max    [get_ports {st_valid st_data*}]
set_output_delay {*}$core -min 0             [get_ports {st_valid st_data*}]

set_output_delay {*}$core -max $complete_max [get_ports cmp_*]
set_output_delay {*}$core -min 0             [get_ports cmp_*]

# ----------------------------------------------------------------------------
# Register port on reg_clk
# ----------------------------------------------------------------------------

set register [at_mean_arrival reg_clk]

set register_max 2000

set_input_delay  {*}$register -max $register_max [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay  {*}$register -min 0             [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_output_delay {*}$register -max $register_max [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$register -min 0             [get_ports {reg_ack reg_rdata*}]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# Unused in this mode, though scan_out follows the functional register that
# ends each chain. They keep the dispatch budget on the clock of their
# chain, so every port stays constrained.
set scan_max 500

# Bits 0 to 15 run through the lanes and then the top's clk flops, 16 to 18
# through the top's clk flops only.
set core_chain_bits {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18}
set core_scan_in      [get_ports [lmap bit $core_chain_bits {format {scan_in[%d]} $bit}]]
set core_scan_out     [get_ports [lmap bit $core_chain_bits {format {scan_out[%d]} $bit}]]
set register_scan_in  [get_ports {scan_in[19]}]
set register_scan_out [get_ports {scan_out[19]}]

set_input_delay  {*}$core     -max $scan_max $core_scan_in
set_input_delay  {*}$core     -min 0         $core_scan_in
set_output_delay {*}$core     -max $scan_max $core_scan_out
set_output_delay {*}$core     -min 0         $core_scan_out
set_input_delay  {*}$register -max $scan_max $register_scan_in
set_input_delay  {*}$register -min 0         $register_scan_in
set_output_delay {*}$register -max $scan_max $register_scan_out
set_output_delay {*}$register -min 0         $register_scan_out

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Both resets are asynchronous and enter through two-stage synchronizers in
# each domain, so they are bounded to one core cycle and have no hold check.
set_input_delay 0 -clock clk     [get_ports rst_n]
set_input_delay 0 -clock reg_clk [get_ports reg_rst_n]
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# ----------------------------------------------------------------------------
# Crossings between clk and reg_clk
# ----------------------------------------------------------------------------

# The register port hands requests and acknowledges over with a four-phase
# handshake through two-stage synchronizers, and holds address and data
# stable behind it. Each way is bounded to one core cycle, so the held data
# settles before the synchronized request is seen, and has no hold check.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk]     -to [get_clocks reg_clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]     -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# Read data leaves from the clk side's read register and is held until the
# acknowledge has crossed back, two reg_clk edges later. Its bound is one
# core cycle inside the block on top of the port's own budget, because the
# clock-to-clock bound above would otherwise count the output delay against
# the core cycle.
set_max_delay [expr {1111 + $register_max}] -ignore_clock_latency -from [get_clocks clk] -to [get_ports reg_rdata*]

# ----------------------------------------------------------------------------
# Sensor interface
# ----------------------------------------------------------------------------

# The sensor's Liberty gives its figures at its pins (110 ps launch, 50 ps
# setup, 20 ps hold). Its clock pin is reached 70 ps before the flops, so
# that its internal registers line up with them. This latency stands for the
# tree until it is built, and leaves 1038 ps out of the sensor and 958 ps
# into it.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  set_clock_latency -70 [get_pins u_sensor/clk]
}

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------

# Each lane's clock pin is reached early by the insertion of the lane's own
# tree, which the flow reads from the lane's views. Before the top's tree is
# built this latency stands for it.
if {[info exists ::lane_clock_insertion] && !([info exists ::clock_tree_built] && $::clock_tree_built)} {
  set_clock_latency -$::lane_clock_insertion [get_pins u_lane*/clk]
}
