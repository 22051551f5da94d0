# ============================================================================
# floorplan.tcl
# vpu_top outline, lanes, strip macros and pins
# ============================================================================

set db_block [ord::get_db_block]
set dbu      [$db_block getDbUnitsPerMicron]

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc place_fixed {inst x y orient} {
  global dbu site_width row_height
  $inst setOrient $orient
  $inst setLocation [expr {round([snap $x $site_width] * $dbu)}] [expr {round([snap $y $row_height] * $dbu)}]
  $inst setPlacementStatus FIRM
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lsort -dictionary -index 0 $found]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set lane_master [[ord::get_db] findMaster vpu_lane]
set lane_width  [expr {double([$lane_master getWidth]) / $dbu}]
set lane_height [expr {double([$lane_master getHeight]) / $dbu}]

set width  [snap [expr {2 * $edge_margin + 4 * $lane_width + 3 * $lane_channel}] $site_width]
set height [snap [expr {$strip_height + $lane_height + $edge_margin}] $row_height]
utl::report [format "Die: %.3f x %.3f um, aspect %.2f" $width $height [expr {$width / $height}]]

set margin [expr {2 * $row_height}]
initialize_floorplan -die_area "0 0 $width $height" \
  -core_area "$margin $margin [expr {$width - $margin}] [expr {$height - $margin}]" -site $site
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------

# Lane 0 at the west, all four in a row along the north over the strip, so
# their south-edge pins face the strip. Every macro then moves by less than
# a track pitch to put its pins on the tracks, off the site grid if need be.
set lanes [instances_of vpu_lane]
if {[llength $lanes] != 4} {
  utl::error FLW 30 "Expected 4 lanes, found [llength $lanes]"
}
set lane_y [expr {$height - $edge_margin - $lane_height}]
set index 0
foreach lane $lanes {
  place_fixed [lindex $lane 1] [expr {$edge_margin + $index * ($lane_width + $lane_channel)}] $lane_y R0
  align_to_tracks [lindex $lane 1] [expr {$index < 2 ? 1 : -1}] 0
  incr index
}
set strip_top $lane_y

# ----------------------------------------------------------------------------
# Sensor
# ----------------------------------------------------------------------------

# In the middle third against the strip's south edge, pins north toward
# the logic. M1 to M5 are blocked over the sensor, so it narrows the
# strip's east-west routing to M6 over its height. Against the lanes it
# also stood in the way of their pins, and global routing overflowed in a
# column through the strip there. Its column lies east of the channel
# between lanes 1 and 2, where fewer of the strip's nets cross.
set sensor [lindex [instances_of droop_thermal_sensor] 0 1]
set sensor_master [$sensor getMaster]
set sensor_width  [expr {double([$sensor_master getWidth]) / $dbu}]
set sensor_height [expr {double([$sensor_master getHeight]) / $dbu}]
set channel_x [expr {$edge_margin + 2 * $lane_width + 1.5 * $lane_channel}]
set sensor_x  [expr {$channel_x + $sensor_shift - $sensor_width / 2}]
set sensor_y  [expr {$margin + $sensor_halo}]
place_fixed $sensor $sensor_x $sensor_y R0
align_to_tracks $sensor 1 1

set sensor_box [$sensor getBBox]
set halo [expr {round($sensor_halo * $dbu)}]
set keepout [odb::dbBlockage_create $db_block [expr {[$sensor_box xMin] - $halo}] [expr {[$sensor_box yMin] - $halo}] \
  [expr {[$sensor_box xMax] + $halo}] [expr {[$sensor_box yMax] + $halo}]]

# ----------------------------------------------------------------------------
# Data-queue SRAMs
# ----------------------------------------------------------------------------

# Load queue at the strip's west end and store queue at its east end,
# upright against the south edge, in pairs whose pins (the master's west
# edge) face a shared gap for their flops. Each SRAM blocks M1 to M4 over
# two thirds of the strip's height. In the middle of the strip, where every
# lane's buses cross, the east-west trunks overflowed at the SRAM columns,
# and turned on their side the SRAMs leave a quarter of their pins with no
# legal via beside their own supply bars. At the ends only the outer lane's
# buses and the SRAMs' own nets cross the columns.
set load_srams  [instances_of fakeregfile_128x64]
set store_srams {}
foreach sram $load_srams {
  if {[string match *u_store_queue* [lindex $sram 0]]} {
    lappend store_srams $sram
  }
}
set load_srams [lsearch -all -inline -not -glob $load_srams *u_store_queue*]
if {[llength $load_srams] != 4 || [llength $store_srams] != 4} {
  utl::error FLW 31 "Expected 4 load and 4 store SRAMs"
}

set sram_master [[ord::get_db] findMaster fakeregfile_128x64]
set sram_width  [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]
set pair_width  [expr {2 * $sram_width + $sram_pin_gap}]
set cluster_width [expr {2 * $pair_width + $sram_back_gap}]
set sram_top    [expr {$sram_row_y + $sram_height}]

# West to east within a cluster: pins east, pins west, pins east, pins west
proc place_sram_cluster {srams x_start direction} {
  global sram_width sram_pin_gap sram_back_gap sram_row_y pair_width
  set offsets [list 0 [expr {$sram_width + $sram_pin_gap}] [expr {$pair_width + $sram_back_gap}] \
    [expr {2 * $pair_width + $sram_back_gap - $sram_width}]]
  set orients {MY R0 MY R0}
  foreach sram $srams offset $offsets orient $orients {
    place_fixed [lindex $sram 1] [expr {$x_start + $offset}] $sram_row_y $orient
    align_to_tracks [lindex $sram 1] $direction 1
  }
}

place_sram_cluster $load_srams $edge_margin 1
place_sram_cluster $store_srams [expr {$width - $edge_margin - $cluster_width}] -1

# No cells between the backs of two SRAMs
foreach cluster [list $load_srams $store_srams] {
  set west [[lindex $cluster 1 1] getBBox]
  set east [[lindex $cluster 2 1] getBBox]
  odb::dbBlockage_create $db_block [$west xMax] [$west yMin] [$east xMin] [$east yMax]
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------

# Rows above the strip are removed. The channels between the lanes carry
# only routing, and no strap of the grid would reach cells there. Rows
# through the sensor's halo are cut at it for the same reason.
set keepout_box [$keepout getBBox]
foreach row [$db_block getRows] {
  lassign [$row getOrigin] row_x row_y
  if {$row_y >= round($strip_top * $dbu)} {
    odb::dbRow_destroy $row
    continue
  }
  set row_box [$row getBBox]
  if {[$row_box yMax] <= [$keepout_box yMin] || [$row_box yMin] >= [$keepout_box yMax]} {
    continue
  }
  set name   [$row getName]
  set site   [$row getSite]
  set orient [$row getOrient]
  set pitch  [$row getSpacing]
  set left   [expr {([$keepout_box xMin] - $row_x) / $pitch}]
  set start  [expr {([$keepout_box xMax] - $row_x + $pitch - 1) / $pitch}]
  set count  [$row getSiteCount]
  odb::dbRow_destroy $row
  odb::dbRow_create $db_block ${name}_west $site $row_x $row_y $orient HORIZONTAL $left $pitch
  odb::dbRow_create $db_block ${name}_east $site [expr {$row_x + $start * $pitch}] $row_y $orient HORIZONTAL \
    [expr {$count - $start}] $pitch
}

tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 1.0 -halo_width_y 1.08

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Core interfaces on the south edge, load data under the load queue, store
# data under the store queue, dispatch, clocks and completion in between.
# The handshakes stand at the inner end of their groups, near the logic
# that they reach in the same cycle. From the die's east end, st_ready to
# push_ready_reg was the worst setup path at global route (-5.2 ps).
set south_order {ld_* disp_* clk rst_n cmp_* st_valid st_ready st_*}
set west_order  {reg_clk reg_rst_n reg_req reg_we reg_addr* reg_wdata* reg_ack reg_rdata* scan_en scan_in* scan_out*}

proc ordered_ports {patterns} {
  set ports {}
  foreach pattern $patterns {
    foreach port [lsort -dictionary [object_names [get_ports $pattern]]] {
      if {$port ni $ports} {
        lappend ports $port
      }
    }
  }
  return $ports
}

set south [ordered_ports $south_order]
set west  [ordered_ports $west_order]
if {[llength $south] + [llength $west] != [llength [get_ports *]]} {
  utl::error FLW 32 "Pin order covers [expr {[llength $south] + [llength $west]}] of [llength [get_ports *]] ports"
}

# No pin stands under the sensor and its halo, whose M5 blockage would
# leave the pin no way north.
set gap_west [expr {[$keepout_box xMin] / double($dbu)}]
set gap_east [expr {[$keepout_box xMax] / double($dbu)}]
set pitch [expr {($width - 4.0 - ($gap_east - $gap_west)) / [llength $south]}]
set x 2.0
foreach pin $south {
  if {$x > $gap_west && $x < $gap_east} {
    set x [expr {$x + $gap_east - $gap_west}]
  }
  place_pin -pin_name $pin -layer M5 -location "[expr {0.012 + [snap [expr {$x - 0.012}] 0.048]}] 0.096" \
    -pin_size {0.024 0.192}
  set x [expr {$x + $pitch}]
}

# West pins stand above the load-queue SRAMs, which block M4 below.
set pitch [expr {($strip_top - $sram_top - 2.0) / [llength $west]}]
set y [expr {$sram_top + 1.0}]
foreach pin $west {
  place_pin -pin_name $pin -layer M4 -location "0.096 [expr {0.012 + [snap [expr {$y - 0.012}] 0.048]}]" \
    -pin_size {0.192 0.024}
  set y [expr {$y + $pitch}]
}
