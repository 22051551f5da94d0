# ============================================================================
# setup.tcl
# vpu_top settings by flow stage
# ============================================================================

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The lane is elaborated for its ports only and stays a black box. The
# sensor stub carries the blackbox attribute.
set rtl_files [concat [lsort [glob rtl/common/*.sv]] [lsort [glob rtl/top/*.sv]] [lsort [glob rtl/lane/*.sv]]]
set black_box_modules  {vpu_lane}
set synth_vts          {LVT RVT}
set synth_clock_period 1111

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# Lane abstract and late timing models from the lane's routed database,
# and the sensor's views. Liberty files are named for SS and found for the
# other corners by name.
set lane_dir           [file join [file dirname $out_dir] vpu_lane views]
set black_box_lefs     [list $lane_dir/vpu_lane.lef views/sensor/droop_thermal_sensor.lef]
set black_box_libs     [list $lane_dir/vpu_lane_SS_late.lib views/sensor/droop_thermal_sensor_SS.lib]

# The lane's early view times its shortest paths, read with -min
set black_box_early_libs [list $lane_dir/vpu_lane_SS_early.lib]

# Mean register arrival inside the lane at SS, in ps
if {[file exists $lane_dir/vpu_lane_insertion.txt]} {
  set insertion_file [open $lane_dir/vpu_lane_insertion.txt]
  set lane_clock_insertion [string trim [read $insertion_file]]
  close $insertion_file
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Each lane chain continues through a column of the top's flops to its
# scan_out pin on the west edge, and the columns are sized to even out the
# clk chains. Chains 16 to 18 hold only the top's flops.
set scan_chains        {clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18} reg_clk {19}}
set scan_chain_order   west

# Each clk chain ends on a flop within this distance of its scan_out pin, in um
set scan_end_reach     30.0

# Flops on each lane chain, from the lane's netlist
set scan_block_chain_flops 0
if {[file exists $lane_dir/vpu_lane.v]} {
  set netlist_file [open $lane_dir/vpu_lane.v]
  set scan_block_chain_flops [expr {[regexp -all -line {^\s*SDF\S+ } [read $netlist_file]] / 4}]
  close $netlist_file
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set lane_channel       9.9
set strip_height       51.0
set edge_margin        2.16
set sensor_halo        4.0

# The sensor's centre east of the channel between lanes 1 and 2, in um.
# About 1,000 of the strip's placed nets cross there, against 1,360 at the
# channel, and the sensor stays within the middle third.
set sensor_shift       42.0

set sram_row_y         0.54
set sram_pin_gap       12.0
set sram_back_gap      1.08

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The sensor's clock pin is reached this much before the mean register
# arrival, in ps, to line its internal registers up with the top's flops.
set sensor_clock_insertion 70

# The SRAMs are clocked this much before the mean register arrival, in ps.
# Their inputs need 50 ps of hold plus the 10% derate, which the tree then
# gives for free. On a leaf net ahead of the delay chains they came up to
# 260 ps early and missed setup on their read enables, and at the mean
# arrival hold repair ran out of buffers on their write data.
set sram_clock_early   80

# Longest clock net before it is buffered, in um
set clock_leaf_wire_length 40

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density      0.60

# The issue and scoreboard logic around the channel between lanes 1 and 2
# overflowed global routing, and a lower target density moved the store
# SRAMs' flops out of their pin gaps. The routability mode spreads cells
# where routing is short instead.
set place_routability  1
set setup_margin       0

# The load data trunks to lanes 2 and 3 run about 300 um from the load
# queue, and from single inverters they reached 515 ps of slew at SS once
# routed. Long nets are buffered at placement, and design repair runs again
# on the global route's parasitics, both with margins.
set repair_design_args {-slew_margin 20 -cap_margin 20 -max_wire_length 180}
set max_utilization    85
set min_route_layer    M2
set max_route_layer    M7

# The strip's cells fill about a third of its rows, so pin access takes
# less of M2 and M3 than in the lane.
set route_adjustments  {M2 0.3 M3 0.2 M4-M7 0.15}
set route_congestion_iterations 2

# Repair works on the first global route's parasitics, and the design is
# routed again in full after it. With incremental rerouting, each move ran
# the router's overflow iterations again, and setup repair had not finished
# its first pass after 15 minutes; without it, setup and then 1,078 hold
# buffers took about five minutes.
set route_repair_design 1
set route_repair_setup 1
set route_repair_hold  1
set route_incremental  0

# Hold moved by up to 60 ps between the repaired global route and the
# final one, which gave the clock nets other routes, so hold at global
# route keeps a margin. At
# 20 ps it took 4,918 hold buffers, at 10 ps the full reroute after repair
# left -7.0 ps, and 15 ps gave 2,767 with +1.6 ps left.
set route_hold_margin  15

# scan_en reaches about 5,400 SE pins, and hold repair on them had not
# finished its first pass after 15 minutes. Its shift-mode hold is met at
# the port instead, which delays every SE pin alike. Setup there has the
# 10 ns shift period, and in the functional mode scan_en is constant.
set hold_root_ports    {scan_en}
set hold_root_buffer   BUFx2_ASAP7_75t_R
set hold_root_limit    24

# Spare cells for the next metal-only change, about 1% of the routed
# cells. The share counts the cells at global placement, which repair,
# hold buffers and the clock tree raise by about half. The kit has no 2:1
# multiplexer, so an AO22 and an inverter stand in for one.
set spare_share        0.015
set spare_cluster {
  INVx1_ASAP7_75t_L    2
  BUFx2_ASAP7_75t_L    1
  NAND2x1_ASAP7_75t_L  2
  NOR2x1_ASAP7_75t_L   2
  AOI21x1_ASAP7_75t_L  1
  AOI22x1_ASAP7_75t_L  1
  OAI21x1_ASAP7_75t_L  1
  OAI22x1_ASAP7_75t_L  1
  XOR2x1_ASAP7_75t_L   1
  AO22x1_ASAP7_75t_L   1
  DFFHQNx1_ASAP7_75t_L 2
}
set spare_tie          TIELOx1_ASAP7_75t_L
set spare_rows         3
set spare_regions      {4 2}

# ----------------------------------------------------------------------------
# Detailed route and hold ECO
# ----------------------------------------------------------------------------

# The detailed route ends after this many iterations. In release run
# 40d5ce9 it was down to one violation in its 12th iteration (an M2 short
# between an OA22 input and the root net of a scoreboard clock gate) and
# stood on it to its 42nd, 2 h 42 min in all. What is left is routed again
# by the ECO's round (below), and the route fix stage makes no round of its
# own at the top: on that run's 12-iteration route, a route fix round went
# 1, 327, 265 violations and stopped in its third iteration on DRT-1231
# after 25 minutes (trials on that run's databases, in the run records).
set detail_end_iteration    12
set route_fix_rounds        0
set route_fix_end_iteration 6

# The ECO's own route ends after this many iterations, and so does each of
# its rounds of rerouting (flow/lib/eco.tcl). In release run 40d5ce9 the
# ECO's route stood from its fourth iteration on, and a round of rerouting
# on its database went 3366, 224, 144, 28, 9 and stood.
set eco_route_end_iteration 5
set eco_route_fix_rounds    1

# Each global route gives the clock nets other routes, and hold moved by
# up to 60 ps between the repaired route and the next one, so hold is
# repaired again on the extracted layout (make top-eco).
set eco_hold_margin    10

# Setup is repaired on the extracted route too, to this margin in ps: no
# stage after the global route repaired setup, and the detailed route
# cost release run 2919f7f 23 ps on one clock gate's enable. The ECO's own
# route costs more again: on that run's top, a 5 ps margin gave +15.3 ps
# in the session and -12.6 ps on the new extraction (slide engine index
# registers from stop_top_reg, and the same enable at -4.3 ps), 28 ps lost
# on nets that the session estimates from placement. With 30 ps the
# session inserts 4 buffers and resizes 6 cells, to +33.1 ps.
set eco_setup_margin   30

# Setup that the ECO's route leaves short of this margin, in ps, is met by
# swapping cells of the worst paths to SLVT on the routed database, at most
# this many, while hold stays above the floor (flow/lib/eco_vt.tcl).
set eco_vt_margin      5
set eco_vt_hold_floor  5
set eco_vt_max_swaps   50

# The lanes' clock pins are moved on the extracted route by the amount that
# the stage's flat timing puts each lane's registers before the top's, with
# these delay cells (the first one chained, the last one sized from the
# list).
set eco_block_pins        {u_lane0 u_lane1 u_lane2 u_lane3}
set eco_block_delay_cells {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_R BUFx4f_ASAP7_75t_L
  BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# A lane output whose net carries more than this on the extraction, in fF,
# is buffered at its pin: the lane SDC times the outputs with 30 fF, and
# the routed top of release run 2919f7f put 32.16 fF on u_lane1/scan_out[3].
set eco_block_output_load   27.0
set eco_block_output_buffer BUFx4f_ASAP7_75t_L

# Port registers are delayed toward the mean clock arrival when they are
# clocked more than this before it, in ps, read as the sign-off reads it
# (flow/lib/eco.tcl). Sign-off allows 55.6 ps. On release run 40d5ce9's
# ECO database 100 port registers, all but one of them next to the
# load-queue SRAMs and within 37 to 47 ps of the mean, lay more than 35 ps
# before it, and one (62.1 ps) more than 50.
set eco_port_window    50

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set picture_width      1600
