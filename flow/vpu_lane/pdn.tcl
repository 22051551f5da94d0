# ============================================================================
# pdn.tcl
# vpu_lane power grid and M6 reservation
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard-cell grid
# ----------------------------------------------------------------------------

# The M6 straps are the lane's supply pins. They cross the whole lane, the
# FMA included, and the reserved M6 bands lie between them.
define_pdn_grid -name lane -pins M6
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_strap_pitch -offset 0.513
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------

# The bank supplies are M4 bars across the macro. Each bank draws 1.5 mW,
# and through the one or two standard-cell M5 straps that cross it the
# drop at the bank was 1.4%, above the lane's whole share, so the bank
# grid has its own M5 straps at a quarter of the pitch.
define_pdn_grid -name banks -macro -cells fakeregfile_64x64 -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.3
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

# ----------------------------------------------------------------------------
# Straps beside the banks
# ----------------------------------------------------------------------------

# The core grid's M5 straps stop at each bank's halo. A row that ends at a
# halo 4.3 um from the next strap drew 1.2% of drop at its end, so where the
# gap is over half a pitch one more strap pair stands beside the halo.
set core_x     [expr {double([[$db_block getCoreArea] xMin]) / $dbu}]
set core_right [expr {double([[$db_block getCoreArea] xMax]) / $dbu}]
set m5_pitch   5.4
set m5_offset  0.300
set m5_pair    [expr {0.12 + 0.072}]
set bank_halo  1.0
foreach inst [$db_block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
    continue
  }
  set west [expr {double([[$inst getBBox] xMin]) / $dbu - $bank_halo}]
  set east [expr {double([[$inst getBBox] xMax]) / $dbu + $bank_halo}]

  # Rows east of the bank
  if {$east < $core_right - $m5_pitch / 2} {
    set next [expr {$core_x + $m5_offset + ceil(($east + 0.06 - $core_x - $m5_offset) / $m5_pitch) * $m5_pitch}]
    if {$next - 0.06 - $east > $m5_pitch / 2} {
      set center [expr {$east + 0.16}]
      add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch \
        -offset [format %.3f [expr {$center - $core_x}]] -number_of_straps 1
      utl::report [format "Bank strap east of %s at %.3f um" [$inst getName] $center]
    }
  }

  # Rows west of the bank
  if {$west > $core_x + $m5_pitch / 2} {
    set last [expr {$core_x + $m5_offset + floor(($west - 0.06 - $m5_pair - $core_x - $m5_offset) / $m5_pitch) * $m5_pitch}]
    if {$west - ($last + $m5_pair + 0.06) > $m5_pitch / 2} {
      set center [expr {$west - 0.16 - $m5_pair}]
      add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch \
        -offset [format %.3f [expr {$center - $core_x}]] -number_of_straps 1
      utl::report [format "Bank strap west of %s at %.3f um" [$inst getName] $center]
    }
  }
}

pdngen

# ----------------------------------------------------------------------------
# M6 reservation
# ----------------------------------------------------------------------------

# One band in the middle of every gap between M6 strap pairs, as a routing
# blockage. Together they hold the reserved share of the M6 tracks, and the
# top routes its east-west trunks there.
set m6_layer [[ord::get_db_tech] findLayer M6]
set strap_edges {}
foreach net {VDD VSS} {
  foreach swire [[$db_block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $m6_layer} {
        continue
      }
      lappend strap_edges [list [$wire yMin] [$wire yMax]]
    }
  }
}
set strap_edges [lsort -integer -index 0 [lsort -unique $strap_edges]]

# A track next to a band's edge keeps its spacing from the blockage, so
# each band is one pitch wider at each edge than its share of the strap
# pitch.
set die_box     [$db_block getDieArea]
set track_pitch [expr {round(0.064 * $dbu)}]
set band_height [expr {round($m6_strap_pitch * $m6_reserved * $dbu / 2) * 2 + 2 * $track_pitch}]
set last_top    [$die_box yMin]
set bands       0
foreach edge [concat $strap_edges [list [list [$die_box yMax] [$die_box yMax]]]] {
  set gap [expr {[lindex $edge 0] - $last_top}]
  set height [expr {min($band_height, $gap - 4 * $track_pitch)}]
  if {$height >= 2 * $track_pitch} {
    set middle [expr {($last_top + [lindex $edge 0]) / 2}]
    odb::dbObstruction_create $db_block $m6_layer [$die_box xMin] [expr {$middle - $height / 2}] \
      [$die_box xMax] [expr {$middle + $height / 2}]
    incr bands
  }
  set last_top [expr {max($last_top, [lindex $edge 1])}]
}
utl::report "M6 reservation: $bands bands"
