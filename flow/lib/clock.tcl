# ============================================================================
# clock.tcl
# Shared clock tree steps
# ============================================================================

# Flops and clock gates are LVT, and so is the tree.
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers     {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_delay_cell  BUFx2_ASAP7_75t_L
set clock_hang_buffer BUFx4_ASAP7_75t_L
set macro_gate_cell   ICGx3_ASAP7_75t_L

# Delay of a macro's clock gate at SS with both clock pins on it, in ps, so
# that the planned early arrival holds at the macro's pins
set macro_gate_allowance 50.0
set hold_margin       10

# The kit's hold buffers carry two to four times a BUFx2's delay in about
# its area, so hold repair may use them in RVT. The kit bars every
# fractional drive, these included, so the bar is lifted around repair.
set hold_delay_cells  {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# An early pin's buffer is fed from a tree net within this reach, in um,
# and its own delay is taken as this allowance, in ps.
set clock_hang_reach     30.0
set clock_hang_allowance 20.0

# ----------------------------------------------------------------------------
# Sessions with two corners
# ----------------------------------------------------------------------------

proc open_corners {db corners} {
  global out_dir
  define_corners {*}$corners
  read_db $out_dir/$db
  foreach corner $corners {
    read_timing_views $corner $corner
  }
}

# ----------------------------------------------------------------------------
# Clock pins kept off the tree
# ----------------------------------------------------------------------------

# Returns {iterm net} pairs for the named clock pins of every instance of
# a master, and disconnects them.
proc detach_clock_pins {master_name pins} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    foreach pin $pins {
      set iterm [$inst findITerm $pin]
      lappend detached [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
  utl::report "Detached [llength $detached] clock pins of $master_name"
  return $detached
}

# Each macro's clock pins are fed by the clock gate of its SRAM wrapper.
# Returns {iterm net macro} for the clock pin of each such gate, and
# disconnects it, so that the gates go on the tree as the macros did.
proc detach_macro_gate_pins {master_name pins} {
  set detached {}
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    foreach pin $pins {
      set gate ""
      foreach iterm [[[$inst findITerm $pin] getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
          set gate [$iterm getInst]
        }
      }
      if {$gate eq ""} {
        utl::error FLW 41 "[$inst getName]/$pin is not driven by a clock gate"
      }
      if {$gate in $gates} {
        continue
      }
      lappend gates $gate
      set iterm [$gate findITerm CLK]
      lappend detached [list $iterm [$iterm getNet] [$inst getName]]
      $iterm disconnect
    }
  }
  utl::report "Detached [llength $detached] clock gate pins of $master_name"
  return $detached
}

# The wrappers' gates go next to their macro's clock pin, just outside the
# macro, and take a stronger master. Placed by their logic, ICGx1 gates
# drove the macro pins' 25 fF over long wires and came 100 ps late.
proc place_macro_gates {detached master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set offset [expr {round(2.0 * [$block getDbUnitsPerMicron])}]
  foreach entry $detached {
    set gate [[lindex $entry 0] getInst]
    set macro [$block findInst [lindex $entry 2]]
    set macro_pin ""
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$iterm getInst] eq $macro} {
        set macro_pin $iterm
      }
    }
    lassign [$macro_pin getAvgXY] found x y
    set box [$macro getBBox]
    set x [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? [$box xMin] - $offset : [$box xMax] + $offset}]
    $gate swapMaster $master
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
  }
  utl::report "Placed [llength $detached] macro clock gates as $master_name"
}

# Nets of the built tree, reached from the clock port through its buffers
proc tree_nets {port} {
  set found {}
  set pending [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

# Tree nets that drive flop clock pins, with their drivers' locations
proc leaf_nets {port} {
  set leaves {}
  foreach net [tree_nets $port] {
    set driver ""
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] isCore]} {
        incr sinks
      }
    }
    if {$driver ne "" && $sinks} {
      lappend leaves [list $net {*}[[$driver getInst] getLocation]]
    }
  }
  return $leaves
}

# The tree builder places each leaf buffer on its H-tree branch point, which
# for a small gated group can lie 20 to 30 um from the registers that it
# drives. Routed on the lower metals, such a leaf reached 81 ps of slew at
# TT against the clock-slew limit of 60 ps (lane trial lane3, nine pins of
# one leaf 21.9 um from its driver). A buffer that drives only clock pins
# of core cells and lies farther than the reach, in um, from their centroid
# is moved onto it; detailed placement legalizes it later.
proc center_clock_leaves {reach} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set moved 0
  set worst 0.0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set xs {}
    set ys {}
    set leaf 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [$inst isCore]} {
        lassign [$inst getLocation] x y
        set master [$inst getMaster]
        lappend xs [expr {$x + [$master getWidth] / 2}]
        lappend ys [expr {$y + [$master getHeight] / 2}]
      } else {
        set leaf 0
      }
    }
    if {!$leaf || $driver eq "" || ![llength $xs] || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set master [$driver getMaster]
    set cx [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]) - [$master getWidth] / 2.0)}]
    set cy [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]) - [$master getHeight] / 2.0)}]
    lassign [$driver getLocation] dx dy
    set distance [expr {(abs($cx - $dx) + abs($cy - $dy)) / double($units)}]
    set worst [expr {max($worst, $distance)}]
    if {$distance > $reach} {
      $driver setLocation $cx $cy
      $driver setPlacementStatus PLACED
      incr moved
    }
  }
  utl::report [format "Clock leaves: %d buffers moved onto their registers (farthest %.1f um)" $moved $worst]
}

# Each detached pin joins the leaf net whose buffer lies nearest to it.
proc hang_on_leaves {detached port} {
  set leaves [leaf_nets $port]
  if {![llength $leaves]} {
    utl::error FLW 40 "No leaf nets in the clock tree"
  }
  foreach pair $detached {
    set iterm [lindex $pair 0]
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance ""
    foreach leaf $leaves {
      lassign $leaf net leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    $iterm connect $best
  }
  utl::report "Hung [llength $detached] clock pins on leaf nets"
}

# Latest arrival of a clock's rising edge at a pin, in ps. The worst path
# can be the falling edge, which is counted back by half a period.
proc pin_arrival {pin clock} {
  # Brings the timer up to date after edits, which the path query does not
  sta::worst_slack_cmd max
  set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] max]
  if {$path eq "NULL"} {
    return ""
  }
  set time [sta::time_sta_ui [$path arrival]]
  if {[$path edge] eq "v"} {
    set time [expr {$time - [sta::time_sta_ui [[sta::find_clock $clock] period]] / 2}]
  }
  return $time
}

# Each macro's detached pins get a clock buffer of their own, placed at
# the pins and fed from a tree net near them: of the nets within reach
# whose driver the clock reaches before the wanted arrival, less the
# buffer's own delay, the latest. Hung straight on a shared net, SRAMs at
# the strip's edge were fed over 100 um of wire from one delay buffer and
# came 260 ps late. The root net stands in where even it comes too late.
proc hang_early {detached clock corner early buffer} {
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

  # Pins are grouped by their instance, or by the macro that a gate feeds
  set groups [dict create]
  foreach entry $detached {
    set iterm [lindex $entry 0]
    set group [expr {[llength $entry] > 2 ? [lindex $entry 2] : [[$iterm getInst] getName]}]
    dict lappend groups $group $iterm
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

# The macros' clock gates are hung so that the macros' pins, behind the
# gates, come early by the planned lead. The gate and the hang buffer's
# wire took up to 150 ps at SS, so the pins are measured after each try
# and the gates hung again on an earlier net by what they came late.
proc hang_macro_gates {detached clock corner early buffer master_name} {
  global macro_gate_allowance
  set block [ord::get_db_block]
  set lead [expr {$early + $macro_gate_allowance}]
  set names [lsort -unique [lmap entry $detached {lindex $entry 2}]]
  for {set pass 0} {$pass < 4} {incr pass} {
    hang_early $detached $clock $corner $lead $buffer
    estimate_parasitics -placement
    set target [expr {[mean_clock_arrival $clock $corner] - $early}]
    set late -1e9
    foreach name $names {
      set macro [$block findInst $name]
      foreach iterm [$macro getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {rclk wclk}} {
          set late [expr {max($late, [pin_arrival [get_pins [$iterm getName]] $clock] - $target)}]
        }
      }
    }
    utl::report [format "%s clock pins at most %.1f ps after their target of %.1f ps" $master_name $late $target]
    if {$late <= 10.0 || $pass == 3} {
      return
    }
    foreach name $names {
      set net [$block findNet clock_early_${name}_net]
      foreach iterm [$net getITerms] {
        $iterm disconnect
      }
      odb::dbInst_destroy [$block findInst clock_early_$name]
      odb::dbNet_destroy $net
    }
    set lead [expr {$lead + $late}]
  }
}

# Hardened blocks' clock pins must all be reached at one planned arrival,
# the mean register arrival less the blocks' own insertion, so that their
# registers stand with the level's own. The blocks get a trunk of their own
# from the clock port: one buffer at the port and one at each block's pins,
# which the clock reaches earlier than any tree net does. Fed from the
# nearest tree net early enough, the far lane's pin came 64 ps late.
proc hang_blocks {detached clock buffer} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $buffer]
  set port [$block findBTerm $clock]
  set box [$port getBBox]

  set trunk [odb::dbInst_create $block $master clock_block_trunk]
  $trunk setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMax] + round(2.0 * $dbu)}]
  $trunk setPlacementStatus PLACED
  set trunk_net [odb::dbNet_create $block clock_block_trunk_net]
  $trunk_net setSigType CLOCK
  [$trunk findITerm A] connect [$port getNet]
  [$trunk findITerm Y] connect $trunk_net

  foreach entry $detached {
    set iterm [lindex $entry 0]
    set name [[$iterm getInst] getName]
    lassign [$iterm getAvgXY] found x y
    set inst [odb::dbInst_create $block $master clock_early_$name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block clock_early_${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $trunk_net
    [$inst findITerm Y] connect $net
    $iterm connect $net
  }
  utl::report "Hung [llength $detached] block clock pins on their own trunk"
}

# Delay cells in front of each block's pin buffer bring its pins to the
# planned arrival within half a step, and the buffer's size trims the rest.
# A block whose buffer is already late is reported as it is. Returns the
# largest distance left, in ps.
proc trim_block_pins {names clock corner early buffers delay_cell step} {
  set block [ord::get_db_block]
  set target [expr {[mean_clock_arrival $clock $corner] - $early}]
  set largest 0.0
  foreach name $names {
    set hang [$block findInst clock_early_$name]
    # A block's clock pin has no arrival of its own in the timer, so the
    # pin buffer's output stands for it, a few um away.
    set pin [get_pins clock_early_$name/Y]
    estimate_parasitics -placement
    set count 0
    while {$count < 40} {
      set gap [expr {$target - [pin_arrival $pin $clock]}]
      if {$gap < $step / 2.0} {
        break
      }
      set source [[$hang findITerm A] getNet]
      set location [lmap value [$hang getLocation] {expr {$value / double([$block getDbUnitsPerMicron])}}]
      insert_buffer -buffer_cell $delay_cell -net [$source getName] -load_pins [list clock_early_$name/A] \
        -location $location -buffer_name clock_balance_buffer -net_name clock_balance_net
      estimate_parasitics -placement

      # A cell that overshoots by more than the gap it closes is taken out
      # again. Behind a long trunk wire one BUFx2 added 30 ps.
      if {abs($target - [pin_arrival $pin $clock]) >= $gap} {
        set net [[$hang findITerm A] getNet]
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set cell [$iterm getInst]
          }
        }
        [$hang findITerm A] disconnect
        [$hang findITerm A] connect $source
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $net
        estimate_parasitics -placement
        break
      }
      incr count
    }

    # Pin buffer sized for the nearest arrival
    set best [[$hang getMaster] getName]
    set best_gap [expr {abs($target - [pin_arrival $pin $clock])}]
    foreach master $buffers {
      replace_cell clock_early_$name $master
      estimate_parasitics -placement
      set gap [expr {abs($target - [pin_arrival $pin $clock])}]
      if {$gap < $best_gap} {
        set best $master
        set best_gap $gap
      }
    }
    replace_cell clock_early_$name $best
    estimate_parasitics -placement
    set arrival [pin_arrival $pin $clock]
    set largest [expr {max($largest, abs($target - $arrival))}]
    utl::report [format "%s: %d delay cells, %s, arrival %.1f ps against %.1f ps" $name $count $best $arrival $target]
  }
  return $largest
}

# ----------------------------------------------------------------------------
# Gated branches
# ----------------------------------------------------------------------------

# Registers of one clock grouped by the clock branch that they hang on: the
# clock gate above them, or for registers on no gate, the tree net on their
# clock pin. Each branch maps to {mean arrival in ps, pins that a delay goes
# in front of}. Macros are left out.
proc clock_branches {clock} {
  sta::worst_slack_cmd max
  set times {}
  set loads {}
  foreach pin [sta::all_registers -clock_pins] {
    set inst [$pin instance]
    if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
      continue
    }
    set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] max]
    if {$path eq "NULL" || ![regexp " $clock \[v^\] " [$path tag]]} {
      continue
    }
    set time [pin_arrival $pin $clock]
    set branch ""
    foreach step [$path pins] {
      set step_inst [$step instance]
      if {$branch eq "" && [string match ICG* [get_name [$step_inst cell]]]} {
        set branch [get_full_name $step_inst]
        set load [get_full_name $step_inst]/CLK
      }
    }
    if {$branch eq ""} {
      set branch "net [get_full_name [get_nets -of_objects $pin]]"
      set load [get_full_name $pin]
    }
    dict lappend times $branch $time
    if {![dict exists $loads $branch] || $load ni [dict get $loads $branch]} {
      dict lappend loads $branch $load
    }
  }
  set branches {}
  dict for {branch values} $times {
    dict set branches $branch [list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [dict get $loads $branch]]
  }
  return $branches
}

# The builder balances the gates' clock pins but not the trees behind them,
# and builds the ungated registers' tree apart, so some branches come out up
# to 130 ps before others. Each early branch gets a chain of delay buffers
# in front of its gate, or of its registers' clock pins, in steps of about
# one buffer's delay, until it is within a step of the latest branch.
proc balance_clock_branches {clock buffer passes} {
  set step  20.0
  set added 0
  set block [ord::get_db_block]
  for {set pass 0} {$pass < $passes} {incr pass} {
    set branches [clock_branches $clock]
    set latest [tcl::mathfunc::max {*}[lmap entry [dict values $branches] {lindex $entry 0}]]
    dict for {branch entry} $branches {
      lassign $entry arrival loads
      set count [expr {int(($latest - $arrival) / $step)}]
      for {set i 0} {$i < $count} {incr i} {
        set net_option {}
        if {[llength $loads] > 1} {
          set net_option [list -net [get_full_name [get_nets -of_objects [get_pins [lindex $loads 0]]]]]
        }
        set location [[sta::sta_to_db_inst [get_cells -of_objects [get_pins [lindex $loads 0]]]] getLocation]
        # Buffer and net take different stems: the same name on both breaks
        # netlist readers and parasitic annotation.
        insert_buffer -buffer_cell $buffer {*}$net_option -load_pins $loads \
          -location [lmap value $location {expr {$value / double([$block getDbUnitsPerMicron])}}] \
          -buffer_name clock_delay_buffer -net_name clock_delay_net
        incr added
      }
    }
    estimate_parasitics -placement
  }
  set means [lmap entry [dict values [clock_branches $clock]] {lindex $entry 0}]
  utl::report [format "Clock branches: %d delay buffers, branch means %.1f to %.1f ps" $added \
    [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
}

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------

proc repair_hold {margin max_utilization} {
  global hold_delay_cells
  unset_dont_use $hold_delay_cells
  repair_timing -hold -hold_margin $margin -max_utilization $max_utilization
  set_dont_use $hold_delay_cells
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

proc report_macro_clock_pins {master_name pin clock} {
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend arrivals [pin_arrival [get_pins [[$inst findITerm $pin] getName]] $clock]
    }
  }
  utl::report [format "Clock pins of %s: %.1f to %.1f ps" $master_name \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

proc report_clock_tree {clock corner} {
  utl::report [format "Mean register arrival of %s at %s: %.1f ps" $clock $corner [mean_clock_arrival $clock $corner]]
}

# Skew and latency of every clock. Both commands fail when given -clocks.
proc report_clock_spread {} {
  report_clock_skew -setup -digits 1
  report_clock_skew -hold -digits 1
  report_clock_latency -digits 1
}

proc report_corner_slack {} {
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_checks -path_delay max -group_path_count 5 -format end
  report_checks -path_delay min -group_path_count 5 -format end
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
