# ============================================================================
# setup.tcl
# vpu_lane settings by flow stage
# ============================================================================

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

set rtl_files [concat [lsort [glob rtl/common/*.sv]] [lsort [glob rtl/lane/*.sv]]]
set black_box_modules  {}
set synth_vts          {LVT RVT}
set synth_clock_period 1111

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

set black_box_lefs     {}
set black_box_libs     {}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chains        {clk {0 1 2 3}}

# Each chain ends on a flop within this distance of its scan_out pin, in um
set scan_end_reach     10.0

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set utilization        0.53
set growth             1.30
set die_aspect         2.5
set lane_channel       6.0
set strip_height       45.0
set m6_reserved        [expr {1.0 / 3.0}]
set m6_strap_pitch     5.4

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density      0.60

# Cells that global placement leaves behind a bank are moved to its pin
# side, this far from its edge in um (place.tcl).
set pin_side_macros    {fakeregfile_64x64}
set pin_side_net_cells 4
set pin_side_offset    1.5
# Repair aims 10 ps past zero: the release run of commit 2919f7f ended its
# global route's repair at +0.1 ps and signed off at -1.8 ps (eight
# endpoints, one output 0.3 ps short), and release 2.0 is to keep release
# 1.1's +3.0 ps.
set setup_margin       10
set max_utilization    55
set min_route_layer    M2
set max_route_layer    M6

# The route fix stage (flow/lib/route_fix.tcl) runs up to this many rounds,
# each of at most this many detailed-route iterations.
set route_fix_rounds        3
set route_fix_end_iteration 10

# Design repair keeps a margin on the Liberty slew and load limits, since
# the routed parasitics exceed the placement's estimate: without one, two
# pins of lane trial lane3 reached 0.3202 ns against 0.32 ns at sign-off.
set repair_design_args {-slew_margin 20 -cap_margin 20}

# Design repair runs again on the global route's parasitics. A scan link
# that wraps round a bank is longer routed than its placement estimate:
# in the release run of commit d59ddad two SI pins reached 0.3268 and
# 0.3231 ns at sign-off against 0.32 ns.
set route_repair_design 1

# Clock leaf buffers lie within this reach, in um, of their registers'
# centroid (center_clock_leaves).
set clock_leaf_reach   10.0

# The banks' clock pins are reached this long before the mean register
# arrival at SS, in ps, behind their clock gates. A lead of 70 ps hung the
# gates on the clock port's net, which loaded the root and moved the mean
# arrival 38 ps later, for more hold buffers than with none.
set bank_clock_early   0

# Spare cells for the next metal-only change, about 1% of the routed
# cells. The share counts the cells at global placement, which repair and
# the clock tree raise by about a fifth. The kit has no 2:1 multiplexer, so
# an AO22 and an inverter stand in for one.
set spare_share        0.012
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
# Reports
# ----------------------------------------------------------------------------

set picture_width      1200
