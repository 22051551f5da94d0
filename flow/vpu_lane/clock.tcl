# ============================================================================
# clock.tcl
# vpu_lane clock tree and post-tree repair
# ============================================================================

source flow/lib/open.tcl
source flow/lib/clock.tcl
open_corners placed.odb {SS FF}

read_mode_sdc func
set_parasitics
set_dont_use $place_dont_use
set_dont_use $fixed_vt_dont_use
set_routing_layers -signal $min_route_layer-$max_route_layer

# ----------------------------------------------------------------------------
# Bank clock pins
# ----------------------------------------------------------------------------

# The tree builder gives macro clock pins a tree of their own, balanced
# apart from the flops. The clock gates in front of the bank pins are
# taken off before the tree and put back on the register tree's leaf nets
# next to them.
set bank_clock_pins [detach_macro_gate_pins fakeregfile_64x64 {rclk wclk}]
place_macro_gates $bank_clock_pins $macro_gate_cell

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# Dummy loads are left out: with two corners loaded the builder finds no
# master for the inverter that it picks (CTS-0118).
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -dont_use_dummy_load
set_propagated_clock [all_clocks]

center_clock_leaves $clock_leaf_reach
repair_clock_nets
estimate_parasitics -placement
balance_clock_branches clk $clock_delay_cell 2
center_clock_leaves $clock_leaf_reach
estimate_parasitics -placement

# The bank gates are hung once the branches are balanced, so that the
# banks' clock pins come early enough for their 50 ps of input hold to be
# met by the flops next to them.
hang_macro_gates $bank_clock_pins clk SS $bank_clock_early $clock_hang_buffer fakeregfile_64x64
estimate_parasitics -placement
detailed_placement

# Port budgets now count from the registers' mean arrival.
set ::clock_tree_built 1
read_mode_sdc func
unset_case_analysis [get_ports scan_en]
report_clock_spread
report_clock_tree clk SS
report_macro_clock_pins fakeregfile_64x64 rclk clk

# ----------------------------------------------------------------------------
# Post-tree repair
# ----------------------------------------------------------------------------

# Both corners are loaded, so setup binds at SS and hold at FF. Hold
# buffers come from LVT and RVT only, since an SLVT buffer buys little
# delay for its leakage.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization $max_utilization
set_dont_use $slvt_cells
repair_hold $hold_margin $max_utilization
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_corner_slack
report_cells

write_db $out_dir/clock.odb
