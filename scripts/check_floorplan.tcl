# ============================================================================
# check_floorplan.tcl
# Floorplan and scan targets of the placed blocks
# ============================================================================

set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
source flow/lib/platform.tcl
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

proc pass {message} {
  puts "ok   $message"
}

proc open_database {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return $db
}

proc block_settings {name} {
  set settings [interp create]
  $settings eval [list source flow/$name/setup.tcl]
  return $settings
}

# Signal pins of a block, by the die edge that each one lies on
proc pin_sides {block} {
  set die [$block getDieArea]
  set sides {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$bterm getBBox]
    if {[$box yMin] == [$die yMin]} {
      set side south
    } elseif {[$box yMax] == [$die yMax]} {
      set side north
    } elseif {[$box xMin] == [$die xMin]} {
      set side west
    } elseif {[$box xMax] == [$die xMax]} {
      set side east
    } else {
      set side inside
    }
    dict lappend sides $side [$bterm getName]
  }
  return $sides
}

# Net reached from a net through single buffers, such as port buffers
proc through_buffers {net} {
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] != 1 || ![string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
      return $net
    }
    set net [[[lindex $loads 0] findITerm Y] getNet]
  }
}

# Highest signal pin layer, as a routing level
proc top_pin_level {block} {
  set level 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set level [expr {max($level, [[$box getTechLayer] getRoutingLevel])}]
      }
    }
  }
  return $level
}

# Chains from scan_in to scan_out through SI and QN, against the block's
# scan flops
# SI pins and ports that a net reaches directly or through buffers, since
# repair may buffer a long link of a chain
proc scan_reach {net} {
  set sinks {}
  set ports {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend sinks $inst
      } elseif {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return [list $sinks $ports]
}

# Returns {index {clock length}} for the chains that reach their port. A
# chain through a hardened block counts the block's chain from
# block_lengths, a dict of the block's chain lengths by chain index.
proc check_chains {block label scan_chains {block_lengths {}}} {
  set chained 0
  set chains 0
  set lengths [dict create]
  dict for {clock indices} $scan_chains {
    foreach index $indices {
      set net [[$block findBTerm "scan_in\[$index\]"] getNet]
      set length 0
      set inner 0

      # A chain into a hardened block, directly or through buffers, goes on
      # from the block's scan_out pin of the same chain.
      set nets [list $net]
      while {[llength $nets]} {
        set next [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$next getITerms] {
          set inst [$iterm getInst]
          if {![$iterm isInputSignal]} {
            continue
          }
          if {[[$inst getMaster] isBlock] && [regexp {^scan_in\[([0-9]+)\]$} [[$iterm getMTerm] getName] -> bit]} {
            set net [[$inst findITerm "scan_out\[$bit\]"] getNet]
            if {[dict exists $block_lengths $bit]} {
              set inner [lindex [dict get $block_lengths $bit] 1]
            }
          } elseif {[string match BUF* [[$inst getMaster] getName]]} {
            lappend nets [[$inst findITerm Y] getNet]
          }
        }
      }
      while {1} {
        lassign [scan_reach $net] sinks ports
        if {[llength $sinks] != 1} {
          break
        }
        incr length
        set net [[[lindex $sinks 0] findITerm QN] getNet]
      }
      set reaches_port [expr {[llength $sinks] == 0 && "scan_out\[$index\]" in $ports}]
      if {$length && $reaches_port} {
        incr chains
        incr chained $length
        dict set lengths $index [list $clock [expr {$length + $inner}]]
      } else {
        fail "$label chain $index from scan_in\[$index\] does not reach scan_out\[$index\]"
      }
    }
  }
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      incr scan_flops
    }
  }
  if {$chained != $scan_flops} {
    fail "$label chains hold $chained of $scan_flops scan flops"
  } else {
    pass "$label has $chains chains holding all $scan_flops scan flops"
  }
  return $lengths
}

# The clk chains, lane flops included, may differ by a few flops only,
# since the longest sets the shift time.
proc check_balance {label lengths clock spread} {
  set sizes {}
  dict for {index entry} $lengths {
    if {[lindex $entry 0] eq $clock} {
      lappend sizes [lindex $entry 1]
    }
  }
  if {![llength $sizes]} {
    fail "$label has no $clock chain"
    return
  }
  set longest [tcl::mathfunc::max {*}$sizes]
  set shortest [tcl::mathfunc::min {*}$sizes]
  if {$longest - $shortest > $spread} {
    fail "$label $clock chains hold $shortest to $longest flops, more than $spread apart"
  } else {
    pass "$label [llength $sizes] $clock chains hold $shortest to $longest flops"
  }
}

# ----------------------------------------------------------------------------
# vpu_lane
# ----------------------------------------------------------------------------

set lane_db    [open_database $build/vpu_lane/placed.odb]
set lane       [[$lane_db getChip] getBlock]
set lane_setup [block_settings vpu_lane]
set dbu        [$lane getDbUnitsPerMicron]
set die        [$lane getDieArea]
set core       [$lane getCoreArea]
set core_um2   [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# Utilization
set planned_tolerance 1.0
set placed_tolerance  2.0
set target [expr {100.0 * [$lane_setup eval set utilization]}]
set growth [$lane_setup eval set growth]
set cell_area 0.0
set macro_area 0.0
foreach inst [$lane getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set synth_area [[odb::dbDoubleProperty_find $lane synth_cell_area] getValue]
set planned [expr {100.0 * ($synth_area * $growth + $macro_area) / $core_um2}]
set placed  [expr {100.0 * ($cell_area + $macro_area) / $core_um2}]
if {abs($planned - $target) > $planned_tolerance} {
  fail [format "lane utilization at %.2f growth is %.1f%%, target %.0f%% +/- %.1f" $growth $planned $target $planned_tolerance]
} else {
  pass [format "lane utilization at %.2f growth is %.1f%% (target %.0f%% +/- %.1f)" $growth $planned $target $planned_tolerance]
}
if {$placed > $target + $placed_tolerance} {
  fail [format "placed lane utilization %.1f%% exceeds %.0f%% + %.1f" $placed $target $placed_tolerance]
} else {
  pass [format "placed lane utilization %.1f%% (at most %.0f%% + %.1f)" $placed $target $placed_tolerance]
}

# Pin sides
set sides [pin_sides $lane]
foreach side [dict keys $sides] {
  if {$side ne "south"} {
    fail "lane pins on the $side side: [lrange [dict get $sides $side] 0 4]"
  }
}
if {[dict exists $sides south] && [dict size $sides] == 1} {
  pass "all [llength [dict get $sides south]] lane signal pins on the south edge"
}

# Banks
set banks 0
foreach inst [$lane getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
    continue
  }
  incr banks
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set name [$inst getName]
  # Pins are on the master's west edge, so R0 puts them west and MY east.
  # Either way they must face the lane's centre line, where the read and
  # write logic sits.
  set centre [expr {([$die xMin] + [$die xMax]) / 2}]
  set bank_centre [expr {([$box xMin] + [$box xMax]) / 2}]
  switch $orient {
    R0 { set facing [expr {$bank_centre > $centre}] }
    MY { set facing [expr {$bank_centre < $centre}] }
    default { set facing 0 }
  }
  if {!$facing} {
    fail "bank $name in $orient has its pins away from the lane's logic"
  } elseif {[$box yMax] != [$die yMax]} {
    fail "bank $name is not flush with the north edge"
  } else {
    pass "bank $name in $orient, flush north, pins toward the centre line"
  }
}
if {$banks != 4} {
  fail "lane has $banks banks"
}

# M6 reservation
set m6 [[$lane_db getTech] findLayer M6]
set bands {}
foreach obstruction [$lane getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m6} {
    lappend bands [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
  }
}
set bands [lsort -integer -index 0 $bands]
set reserved 0
set widest_gap 0
set last [$core yMin]
foreach band $bands {
  lassign $band low high left right
  incr reserved [expr {$high - $low}]
  set widest_gap [expr {max($widest_gap, $low - $last)}]
  set last $high
  if {$left > [$core xMin] || $right < [$core xMax]} {
    fail "M6 band at [expr {$low / double($dbu)}] um does not cross the lane"
  }
}
set widest_gap [expr {max($widest_gap, [$core yMax] - $last)}]
set share [expr {double($reserved) / [$core dy]}]
set strap_pitch [$lane_setup eval set m6_strap_pitch]
set wanted [expr {[$lane_setup eval set m6_reserved] - 0.01}]
if {$share < $wanted} {
  fail [format "M6 reservation holds %.1f%% of the lane height" [expr {100 * $share}]]
} elseif {$widest_gap > 2 * $strap_pitch * $dbu} {
  fail [format "M6 bands leave a gap of %.1f um" [expr {$widest_gap / double($dbu)}]]
} else {
  pass [format "M6 reservation: %d bands, %.1f%% of the height, widest gap %.1f um" \
    [llength $bands] [expr {100 * $share}] [expr {$widest_gap / double($dbu)}]]
}

set straps 0
foreach net {VDD VSS} {
  foreach swire [[$lane findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $m6} {
        continue
      }
      incr straps
      if {[$wire xMin] > [$core xMin] || [$wire xMax] < [$core xMax]} {
        fail "M6 $net strap at [expr {[$wire yMin] / double($dbu)}] um stops inside the lane"
      }
      foreach band $bands {
        if {[$wire yMin] < [lindex $band 1] && [lindex $band 0] < [$wire yMax]} {
          fail "M6 $net strap at [expr {[$wire yMin] / double($dbu)}] um lies in a reserved band"
        }
      }
    }
  }
}
pass "$straps M6 supply straps checked against the bands"

# Routing layers
set max_layer [$lane_setup eval set max_route_layer]
set max_level [[[$lane_db getTech] findLayer $max_layer] getRoutingLevel]
if {$max_layer ne "M6"} {
  fail "lane routes up to $max_layer, not M6"
} elseif {[top_pin_level $lane] > $max_level} {
  fail "lane pins above $max_layer"
} else {
  pass "lane routing layers M1 to $max_layer"
}

# Scan chains
set lane_chain_lengths [check_chains $lane lane [$lane_setup eval set scan_chains]]
check_balance lane $lane_chain_lengths clk 2

# ----------------------------------------------------------------------------
# vpu_top
# ----------------------------------------------------------------------------

# The top is held to its floorplan targets once its floorplan exists, and
# to its chains once it is placed.
set top_path ""
foreach stage {placed floorplan} {
  if {$top_path eq "" && [file exists $build/vpu_top/$stage.odb]} {
    set top_path $build/vpu_top/$stage.odb
    set top_stage $stage
  }
}

if {$top_path ne ""} {
  set top_db    [open_database $top_path]
  set top       [[$top_db getChip] getBlock]
  set top_setup [interp create]
  $top_setup eval [list set out_dir $build/vpu_top]
  $top_setup eval [list source flow/vpu_top/setup.tcl]
  set die [$top getDieArea]

  # Outline
  set aspect [expr {double([$die dx]) / [$die dy]}]
  if {abs($aspect - 2.5) > 0.25} {
    fail [format "top aspect %.2f is not near 2.5" $aspect]
  } else {
    pass [format "top aspect %.2f" $aspect]
  }

  # Pin sides
  set sides [pin_sides $top]
  foreach side [dict keys $sides] {
    foreach pin [dict get $sides $side] {
      set wanted south
      if {[regexp {^(reg_|scan_)} $pin]} {
        set wanted west
      }
      if {$side ne $wanted} {
        fail "top pin $pin on the $side side, not $wanted"
      }
    }
  }
  pass "top core-interface pins checked on the south edge, register port and scan on the west"

  # Lanes
  set lanes {}
  foreach inst [$top getInsts] {
    if {[[$inst getMaster] getName] eq "vpu_lane"} {
      lappend lanes [list [$inst getName] $inst]
    }
  }
  set lanes [lsort -dictionary -index 0 $lanes]
  set lane_bottom ""
  set last_right ""
  foreach lane $lanes {
    set box [[lindex $lane 1] getBBox]
    if {[[lindex $lane 1] getOrient] ne "R0"} {
      fail "lane [lindex $lane 0] is not in R0"
    }
    if {$lane_bottom ne "" && [$box yMin] != $lane_bottom} {
      fail "lane [lindex $lane 0] is out of the row"
    }
    if {$last_right ne ""} {
      set channel [expr {([$box xMin] - $last_right) / double($dbu)}]
      if {$channel < 0 || $channel > 10.0} {
        fail [format "channel west of lane %s is %.1f um" [lindex $lane 0] $channel]
      }
    }
    set lane_bottom [$box yMin]
    set last_right [$box xMax]
  }
  if {[llength $lanes] == 4} {
    pass "four lanes in a row, lane 0 at the west, channels of at most 10 um"
  } else {
    fail "top has [llength $lanes] lanes"
  }

  # Sensor and its halo
  set sensor ""
  foreach inst [$top getInsts] {
    if {[[$inst getMaster] getName] eq "droop_thermal_sensor"} {
      set sensor $inst
    }
  }
  set halo [expr {round([$top_setup eval set sensor_halo] * $dbu)}]
  set box [$sensor getBBox]
  set keepout [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  set middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
  if {$middle < [$die xMin] + [$die dx] / 3.0 || $middle > [$die xMin] + 2 * [$die dx] / 3.0} {
    fail "sensor is outside the middle third"
  } elseif {abs([lindex $keepout 1] - [[$top getCoreArea] yMin]) > round($row_height * $dbu)} {
    fail "sensor halo does not stand on the strip's south edge"
  } elseif {[$box yMax] > $lane_bottom} {
    fail "sensor is not in the strip"
  } else {
    pass "sensor in the middle third, its halo on the strip's south edge"
  }
  set intruders 0
  foreach inst [$top getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMin] < [lindex $keepout 2] && [lindex $keepout 0] < [$cell xMax] &&
        [$cell yMin] < [lindex $keepout 3] && [lindex $keepout 1] < [$cell yMax]} {
      incr intruders
    }
  }
  set blocked 0
  foreach blockage [$top getBlockages] {
    set area [$blockage getBBox]
    if {[$area xMin] <= [lindex $keepout 0] && [$area yMin] <= [lindex $keepout 1] &&
        [$area xMax] >= [lindex $keepout 2] && [$area yMax] >= [lindex $keepout 3]} {
      set blocked 1
    }
  }
  if {$intruders || !$blocked} {
    fail "sensor halo holds $intruders standard cells, placement blockage [expr {$blocked ? "present" : "missing"}]"
  } else {
    pass "no standard cell in the sensor's [expr {$halo / double($dbu)}] um halo"
  }

  # Data-queue SRAMs
  # Upright in pairs, pins (the master's west edge) facing a gap of at
  # least the set width, with no macro in between.
  set pin_gap [expr {round([$top_setup eval set sram_pin_gap] * $dbu)}]
  set srams {}
  foreach inst [$top getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
      lappend srams $inst
    }
  }
  set misplaced 0
  foreach inst $srams {
    set name [$inst getName]
    set sram [$inst getBBox]
    set store [string match *u_store_queue* $name]
    set orient [$inst getOrient]
    set facing ""
    set nearest ""
    if {$orient in {R0 MY}} {
      set pin_x [expr {$orient eq "R0" ? [$sram xMin] : [$sram xMax]}]
      set distance ""
      foreach other [$top getInsts] {
        if {$other eq $inst || ![[$other getMaster] isBlock]} {
          continue
        }
        set box [$other getBBox]
        if {[$box yMin] >= [$sram yMax] || [$box yMax] <= [$sram yMin]} {
          continue
        }
        set gap [expr {$orient eq "R0" ? $pin_x - [$box xMax] : [$box xMin] - $pin_x}]
        if {$gap >= 0 && ($distance eq "" || $gap < $distance)} {
          set distance $gap
          set nearest $other
        }
      }
      if {$nearest ne "" && [[$nearest getMaster] getName] eq "fakeregfile_128x64" &&
          [$nearest getOrient] eq [expr {$orient eq "R0" ? "MY" : "R0"}] && $distance >= $pin_gap} {
        set facing $nearest
      }
    }
    set sensor_box [$sensor getBBox]
    if {$facing eq ""} {
      fail "SRAM $name in $orient does not face a partner's pins across [expr {$pin_gap / double($dbu)}] um"
    } elseif {$store && [$sram xMin] < [$sensor_box xMax] + $halo} {
      fail "store-queue SRAM $name is not east of the sensor"
    } elseif {!$store && [$sram xMax] > [$sensor_box xMin] - $halo} {
      fail "load-queue SRAM $name is not west of the sensor"
    } elseif {[$sram yMax] > $lane_bottom} {
      fail "SRAM $name is not in the strip"
    } else {
      continue
    }
    incr misplaced
  }
  if {[llength $srams] != 8} {
    fail "top has [llength $srams] data-queue SRAMs"
  } elseif {!$misplaced} {
    pass "load-queue SRAMs west and store-queue SRAMs east of the sensor, upright in the strip, pins facing in pairs"
  }

  # Routing layers
  set max_layer [$top_setup eval set max_route_layer]
  if {$max_layer ne "M7"} {
    fail "top routes up to $max_layer, not M7"
  } elseif {[top_pin_level $top] > [[[$top_db getTech] findLayer M7] getRoutingLevel]} {
    fail "top pins above M7"
  } else {
    pass "top routing layers M1 to M7"
  }

  if {$top_stage eq "placed"} {
    set top_chain_lengths [check_chains $top top [$top_setup eval set scan_chains] $lane_chain_lengths]
    check_balance top $top_chain_lengths clk 2
  }
} elseif {[info exists ::env(TOP_REQUIRED)] && $::env(TOP_REQUIRED)} {
  fail "no top floorplan under $build/vpu_top"
} else {
  puts "note no top floorplan under $build/vpu_top, top targets not checked"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] targets missed"
  exit 1
}
puts "check_floorplan: all targets met"
