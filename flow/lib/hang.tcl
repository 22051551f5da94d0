# ============================================================================
# hang.tcl
# Early clock pins of macros, each behind its own buffer
# ============================================================================

# An early pin's buffer is fed from a tree net within this reach, in um,
# and its own delay is taken as this allowance, in ps.
set clock_hang_buffer    BUFx4_ASAP7_75t_L
set clock_hang_reach     30.0
set clock_hang_allowance 20.0

# Each macro's detached pins get a clock buffer of their own, placed at
# the pins and fed from a tree net near them: of the nets within reach
# whose driver the clock reaches before the wanted arrival, less the
# buffer's own delay, the latest. Hung straight on a shared net, SRAMs at
# the strip's edge were fed over 100 um of wire from one delay buffer and
# came 260 ps late. The root net stands in where even it comes too late.
proc hang_buffered {detached clock corner early buffer} {
  global clock_hang_reach clock_hang_allowance
  set block [ord::get_db_block]
  set target [expr {[mean_clock_arrival $clock $corner] - $early - $clock_hang_allowance}]
  set nets {}
  foreach net [tree_nets $clock] {
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend nets [list $net 0.0 [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set arrival [pin_arrival [get_pins [$iterm getName]] $clock]
        if {$arrival ne ""} {
          lappend nets [list $net $arrival {*}[[$iterm getInst] getLocation]]
        }
      }
    }
  }

  set groups [dict create]
  foreach pair $detached {
    set iterm [lindex $pair 0]
    dict lappend groups [[$iterm getInst] getName] $iterm
  }
  set reach [expr {round($clock_hang_reach * [$block getDbUnitsPerMicron])}]
  dict for {name iterms} $groups {
    lassign [[lindex $iterms 0] getAvgXY] found x y
    set best ""
    set best_arrival ""
    set nearest ""
    foreach entry $nets {
      lassign $entry net arrival net_x net_y
      set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
      if {$arrival <= $target && ($nearest eq "" || $distance < $nearest_distance)} {
        set nearest $net
        set nearest_distance $distance
        set nearest_arrival $arrival
      }
      if {$distance <= $reach && $arrival <= $target && ($best eq "" || $arrival > $best_arrival)} {
        set best $net
        set best_arrival $arrival
      }
    }
    if {$best eq ""} {
      set best $nearest
      set best_arrival $nearest_arrival
    }

    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] clock_early_$name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block clock_early_${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $best
    [$inst findITerm Y] connect $net
    foreach iterm $iterms {
      $iterm connect $net
    }
    utl::report [format "%s on %s, driver arrival %.1f ps against %.1f ps" \
      $name [$best getName] $best_arrival $target]
  }
}
