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

# Lane abstract and timing model from the lane's placement, and the
# sensor's views. Liberty files are named for SS and found for the other
# corners by name.
set lane_dir           [file join [file dirname $out_dir] vpu_lane]
set black_box_lefs     [list $lane_dir/vpu_lane.lef views/sensor/droop_thermal_sensor.lef]
set black_box_libs     [list $lane_dir/vpu_lane_SS.lib views/sensor/droop_thermal_sensor_SS.lib]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chains        {clk {16 17 18} reg_clk {19}}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set lane_channel       6.0
set strip_height       45.0
set edge_margin        2.16
set sensor_halo        4.0
set sram_row_y         4.32
set sram_spacing       22.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density      0.60
set min_route_layer    M2
set max_route_layer    M7
