# ============================================================================
# floorplan.tcl
# vpu_lane outline, banks, pins and M6 reservation
# ============================================================================

set db_block [ord::get_db_block]
set dbu      [$db_block getDbUnitsPerMicron]

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The lane width is the root of 4 w^2 + (3 c - r s) w - r A = 0, which puts
# four lanes and three channels of width c over a strip of height s in a die
# of aspect r.
set cell_area [odb::dbDoubleProperty_find $db_block synth_cell_area]
set cell_area [$cell_area getValue]

set banks {}
foreach inst [$db_block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    lappend banks [list [$inst getName] $inst]
  }
}
set banks [lsort -dictionary -index 0 $banks]
if {[llength $banks] != 4} {
  utl::error FLW 10 "Expected 4 banks, found [llength $banks]"
}
set bank_master [[ord::get_db] findMaster fakeregfile_64x64]
set bank_width  [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]

set core_area [expr {($cell_area * $growth + 4 * $bank_width * $bank_height) / $utilization}]
set linear    [expr {3 * $lane_channel - $die_aspect * $strip_height}]
set width     [expr {(-$linear + sqrt($linear * $linear + 16 * $die_aspect * $core_area)) / 8}]
set width     [snap $width [expr {4 * $site_width}]]
set height    [snap [expr {$core_area / $width}] [expr {2 * $row_height}]]

# A margin of two rows keeps the outer rails and their vias inside the die.
set margin [expr {2 * $row_height}]
set width  [expr {$width + 2 * $margin}]
set height [expr {$height + 2 * $margin}]
utl::report [format "Lane outline: %.3f x %.3f um from %.1f um2 of cells" $width $height $cell_area]

initialize_floorplan -die_area "0 0 $width $height" \
  -core_area "$margin $margin [expr {$width - $margin}] [expr {$height - $margin}]" -site $site
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------

# Each bank takes a quarter of the width at the north edge. The bank pins
# (west edge, M4) face the lane's centre line, so banks 0 and 1 are mirrored
# and every bank has its read and write logic on its pin side.
set column [expr {$width / 4}]
set bank_y [expr {$height - $bank_height}]
set index 0
foreach bank $banks {
  set inst [lindex $bank 1]
  if {$index < 2} {
    set x [expr {$index * $column}]
    set orient MY
  } else {
    set x [expr {($index + 1) * $column - $bank_width}]
    set orient R0
  }
  $inst setOrient $orient
  $inst setLocation [expr {round([snap $x $site_width] * $dbu)}] [expr {round($bank_y * $dbu)}]
  $inst setPlacementStatus FIRM
  incr index
}

# The bank pins are 24 nm squares at a 96 nm pitch on M4. Off the tracks
# the detailed router found no path out of some of them (DRT-0255). The
# banks must stay flush with the north edge, so the M4 tracks are shifted
# onto the pin rows, and each bank moves toward the centre line until its
# pins sit on M5 tracks. The site pitch (54 nm) and the track pitch (48 nm)
# share only 6 nm, so the banks leave the site grid.
lassign [first_pin [lindex $banks 0 1]] pin_x pin_y m4_layer
lassign [track_grid $m4_layer y] m4_origin m4_pitch
odb::dbTrackGrid_destroy [$db_block findTrackGrid $m4_layer]
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 \
  -y_offset [expr {double($pin_y % $m4_pitch) / $dbu}] -y_pitch [expr {double($m4_pitch) / $dbu}]

set index 0
foreach bank $banks {
  align_to_tracks [lindex $bank 1] [expr {$index < 2 ? 1 : -1}] 0
  incr index
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------

tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 1.0 -halo_width_y 0.54

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Every signal pin is on the south edge, facing the strip, grouped by
# interface from west to east: load queue and slide network at the west,
# store queue at the east.
set pin_order {
  scan_in* scan_out*
  ld_*
  sl_wr_*
  sl_rd_*
  clk rst_n droop_stop scan_en
  op_*
  cmp_*
  st_*
}
set pins {}
foreach pattern $pin_order {
  foreach port [lsort -dictionary [object_names [get_ports $pattern]]] {
    if {$port ni $pins} {
      lappend pins $port
    }
  }
}
if {[llength $pins] != [llength [get_ports *]]} {
  utl::error FLW 11 "Pin order covers [llength $pins] of [llength [get_ports *]] ports"
}

set pin_pitch [expr {($width - 2.0) / [llength $pins]}]
set x 1.0
foreach pin $pins {
  place_pin -pin_name $pin -layer M5 -location "[expr {0.012 + [snap [expr {$x - 0.012}] 0.048]}] 0.096" \
    -pin_size {0.024 0.192}
  set x [expr {$x + $pin_pitch}]
}
