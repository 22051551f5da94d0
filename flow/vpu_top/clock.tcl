# ============================================================================
# clock.tcl
# vpu_top clock trees and post-tree repair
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
# Clock pins kept off the tree
# ----------------------------------------------------------------------------

# The data-queue SRAMs' clock gates, the lanes and the sensor go on the
# tree after it is built. The builder would give the SRAMs a tree of their own, and it
# ignores pin latencies, so it cannot reach the lanes and the sensor early.
set sram_clock_pins   [detach_macro_gate_pins fakeregfile_128x64 {rclk wclk}]
place_macro_gates $sram_clock_pins $macro_gate_cell
set lane_clock_pins   [detach_clock_pins vpu_lane clk]
set sensor_clock_pins [detach_clock_pins droop_thermal_sensor clk]

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# Dummy loads are left out: with two corners loaded the builder finds no
# master for the inverter that it picks (CTS-0118).
#
# The tree's nets are routed to the technology LEF's rules, which are the
# ones that sign-off judges, with no non-default rule. The builder's
# default gives the upper half of each tree's levels double spacing, and
# the gated branches start at clock gates that stand among the logic they
# gate. At the scoreboard's slot gates the detailed route left a short and
# end-of-line keep-outs between such double-spaced nets and signal nets.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -dont_use_dummy_load -apply_ndr none
set_propagated_clock [all_clocks]

# Flops in the SRAMs' pin gaps and beside the sensor's halo sat at the ends
# of long leaf nets, with up to 115 ps of slew at TT, so long clock nets are
# buffered.
repair_clock_nets -max_wire_length $clock_leaf_wire_length
estimate_parasitics -placement
balance_clock_branches clk $clock_delay_cell 2

# The pins are hung once the branches are balanced, because the balancing
# moves the mean arrival that they are measured from. Behind the smaller
# hang buffer the SRAMs' clock pins reached 80 ps of slew at TT, over the
# limit of 60 ps.
hang_macro_gates $sram_clock_pins clk SS $sram_clock_early $clock_root_buffer fakeregfile_128x64
hang_early $sensor_clock_pins clk SS $sensor_clock_insertion $clock_hang_buffer

# The lanes' pins are reached at one arrival, the mean less the lanes'
# insertion, so that all four lanes' registers stand with the top's. They
# get their own trunk once the tree's long nets are repaired, since that
# repair rebuffered the trunk behind the root's delay buffers, and are
# brought to that arrival, then trimmed again after the delay cells are
# placed.
estimate_parasitics -placement
repair_clock_nets -max_wire_length $clock_leaf_wire_length
hang_blocks $lane_clock_pins clk $clock_root_buffer
detailed_placement
set lane_names {u_lane0 u_lane1 u_lane2 u_lane3}
foreach pass {1 2} {
  set lane_clock_gap [trim_block_pins $lane_names clk SS $lane_clock_insertion \
    [lreverse $clock_buffers] $clock_delay_cell 20.0]
  detailed_placement
}
utl::report [format "Lane clock pins within %.1f ps of their arrival" $lane_clock_gap]

# The pin latencies that stood for the tree are taken off first. Reading
# the SDC again leaves them in place, and they would count on top of the
# tree's own early arrival at the lanes and the sensor.
unset_clock_latency [get_pins {u_lane*/clk u_sensor/clk}]
set ::clock_tree_built 1
read_mode_sdc func
unset_case_analysis [get_ports scan_en]
report_clock_spread
report_clock_tree clk SS
report_clock_tree reg_clk SS
report_macro_clock_pins fakeregfile_128x64 rclk clk
foreach pin [get_pins clock_early_u_lane*/Y] {
  utl::report [format "Lane clock buffer %s at %.1f ps" [get_full_name $pin] [pin_arrival $pin clk]]
}

# ----------------------------------------------------------------------------
# Post-tree repair
# ----------------------------------------------------------------------------

# Both corners loaded, hold buffers without SLVT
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
