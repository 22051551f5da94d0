# ============================================================================
# pdn.tcl
# vpu_top power grid
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Strip and die grid
# ----------------------------------------------------------------------------

# Rails and M5/M6 straps serve the strip. M7 runs over the whole die and
# lands on the lanes' M6 straps, and the M8/M9 mesh holds the block's pins.
# The cut pitches keep the V6 and V8 arrays at the deck's spacing. With M7
# at 10.8 um and the mesh at 20 um, the drop at lane 1's pins was 2.3%,
# above the top's share of 2.0%. At half those pitches it was 1.2% on the
# same layout, and the signals use under 1% of M7.
define_pdn_grid -name top -pins {M8 M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4  -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6   -spacing 0.4   -pitch 10.0 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6   -spacing 0.4   -pitch 10.0 -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------

define_pdn_grid -name lanes -macro -cells vpu_lane
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.078 0.078}

# ----------------------------------------------------------------------------
# Data-queue SRAMs
# ----------------------------------------------------------------------------

# The SRAM supplies are M4 bars across the macro. Each SRAM draws 2 mW,
# which one or two of the strip's M5 straps would bring in with about the
# whole of the top's share of the drop, so the macro grid has its own.
define_pdn_grid -name srams -macro -cells fakeregfile_128x64 -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.3
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

# ----------------------------------------------------------------------------
# Sensor
# ----------------------------------------------------------------------------

# The sensor has its own M7 straps from the mesh down to its M6 pins.
define_pdn_grid -name sensor -macro -cells droop_thermal_sensor -halo "$sensor_halo $sensor_halo $sensor_halo $sensor_halo"
add_pdn_stripe -grid sensor -layer M7 -width 0.544 -spacing 0.128 -pitch 4.0 -offset 1.0
add_pdn_connect -grid sensor -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid sensor -layers {M7 M8}

pdngen

# ----------------------------------------------------------------------------
# Strip straps cut at the sensor's halo
# ----------------------------------------------------------------------------

# pdngen runs the strip's M6 straps across the sensor and joins them to its
# M7 straps, so the sensor would share its supply with the strip's cells.
# Each strap is cut at the halo, and the vias on the cut-out part go too.
set sensor_box [[[ord::get_db_block] findInst u_sensor] getBBox]
set halo [expr {round($sensor_halo * $dbu)}]
set cut_x0 [expr {[$sensor_box xMin] - $halo}]
set cut_x1 [expr {[$sensor_box xMax] + $halo}]
set cut_y0 [expr {[$sensor_box yMin] - $halo}]
set cut_y1 [expr {[$sensor_box yMax] + $halo}]
set m6 [[ord::get_db_tech] findLayer M6]
set cut_straps 0
foreach net {VDD VSS} {
  foreach swire [[$db_block findNet $net] getSWires] {
    set removed {}
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $m6} {
        continue
      }
      if {[$wire xMin] >= $cut_x0 || [$wire xMax] <= $cut_x1 || [$wire yMin] < $cut_y0 || [$wire yMax] > $cut_y1} {
        continue
      }
      lappend removed [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax] [$wire getWireShapeType]]
      odb::dbSBox_destroy $wire
    }
    foreach strap $removed {
      lassign $strap x0 y0 x1 y1 shape
      odb::dbSBox_create $swire $m6 $x0 $y0 $cut_x0 $y1 $shape
      odb::dbSBox_create $swire $m6 $cut_x1 $y0 $x1 $y1 $shape
      foreach wire [$swire getWires] {
        if {[$wire isVia] && [$wire xMin] > $cut_x0 && [$wire xMax] < $cut_x1 &&
            [$wire yMin] >= $y0 && [$wire yMax] <= $y1} {
          odb::dbSBox_destroy $wire
        }
      }
      incr cut_straps
    }
  }
}
utl::report "Cut $cut_straps M6 straps at the sensor's halo"

