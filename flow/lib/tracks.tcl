# ============================================================================
# tracks.tcl
# Macro pins onto the routing tracks
# ============================================================================

# Track origin and pitch of a layer, in database units, along one axis
proc track_grid {layer axis} {
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {$grid eq "NULL"} {
    utl::error FLW 60 "No track grid on [$layer getName]"
  }
  set coords [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  return [list [lindex $coords 0] [expr {[lindex $coords 1] - [lindex $coords 0]}]]
}

# Centre and layer of each signal pin of a macro
proc signal_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set mpins [[$iterm getMTerm] getMPins]
    if {[llength $mpins] == 0} {
      continue
    }
    set box [$iterm getBBox]
    set layer [[lindex [[lindex $mpins 0] getGeometry] 0] getTechLayer]
    lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $layer]
  }
  return $pins
}

proc first_pin {inst} {
  set pins [signal_pins $inst]
  if {![llength $pins]} {
    utl::error FLW 61 "[$inst getName] has no signal pin"
  }
  return [lindex $pins 0]
}

# The vertical tracks for x are the pin layer's own or, on a horizontal
# layer, those of the layer above, which the router uses to leave the pin.
# Each move is less than one pitch, in the direction given (+1 or -1).
proc align_to_tracks {inst x_direction y_direction} {
  lassign [first_pin $inst] pin_x pin_y layer
  lassign [$inst getLocation] x y
  if {$x_direction != 0} {
    set vertical [expr {[$layer getDirection] eq "VERTICAL" ? $layer : [[ord::get_db_tech] findRoutingLayer [expr {[$layer getRoutingLevel] + 1}]]}]
    lassign [track_grid $vertical x] origin pitch
    set step [expr {($origin - $pin_x) % $pitch}]
    set x [expr {$x + ($x_direction > 0 || $step == 0 ? $step : $step - $pitch)}]
  }
  if {$y_direction != 0} {
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL" ? $layer : [[ord::get_db_tech] findRoutingLayer [expr {[$layer getRoutingLevel] + 1}]]}]
    lassign [track_grid $horizontal y] origin pitch
    set step [expr {($origin - $pin_y) % $pitch}]
    set y [expr {$y + ($y_direction > 0 || $step == 0 ? $step : $step - $pitch)}]
  }
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocation $x $y
  $inst setPlacementStatus $status
}

# Signal pins of a placed macro whose centre lies off the tracks of its
# layer's preferred direction
proc pins_off_tracks {inst} {
  set count 0
  foreach pin [signal_pins $inst] {
    lassign $pin x y layer
    if {[$layer getDirection] eq "HORIZONTAL"} {
      lassign [track_grid $layer y] origin pitch
      set centre $y
    } else {
      lassign [track_grid $layer x] origin pitch
      set centre $x
    }
    if {($centre - $origin) % $pitch} {
      incr count
    }
  }
  return $count
}
