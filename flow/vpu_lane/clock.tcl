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
# apart from the flops. The bank pins are taken off before the tree and
# put back on the register tree's leaf nets next to them.
set bank_clock_pins [detach_clock_pins fakeregfile_64x64 {rclk wclk}]

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# Dummy loads are left out: with two corners loaded the builder finds no
# master for the inverter that it picks (CTS-0118).
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -dont_use_dummy_load
set_propagated_clock [all_clocks]

hang_on_leaves $bank_clock_pins clk
repair_clock_nets
estimate_parasitics -placement
balance_clock_branches clk $clock_delay_cell 2
detailed_placement

# Port budgets now count from the registers' mean arrival.
set ::clock_tree_built 1
read_mode_sdc func
unset_case_analysis [get_ports scan_en]
report_clock_spread
report_clock_tree clk SS

# ----------------------------------------------------------------------------
# Post-tree repair
# ----------------------------------------------------------------------------

# Both corners are loaded, so setup binds at SS and hold at FF. Hold
# buffers come from LVT and RVT only, since an SLVT buffer buys little
# delay for its leakage.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization $max_utilization
set_dont_use $slvt_cells
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_corner_slack
report_cells

write_db $out_dir/clock.odb
