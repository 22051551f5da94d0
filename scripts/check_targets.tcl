# ============================================================================
# check_targets.tcl
# Targets of the specification that signoff does not measure
# ============================================================================

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set failures 0

proc result {verdict item figure limit} {
  global failures
  if {$verdict eq "FAIL"} {
    incr failures
  }
  puts [format "%-5s %-28s %-44s %s" $verdict $item $figure $limit]
}

proc check {passed item figure limit} {
  result [expr {$passed ? "PASS" : "FAIL"}] $item $figure $limit
}

proc open_database {path} {
  if {![file exists $path]} {
    return ""
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

proc microns {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

# Logic cells and SLVT cells of a block. Macros, hardened blocks, taps,
# fill and decap are left out.
proc vt_counts {block} {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}
        || [string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
      continue
    }
    incr cells
    if {[string match *_SL $name]} {
      incr slvt
    }
  }
  return [list $cells $slvt]
}

set lane_db_path [setting LANE_DB build/vpu_lane/final.odb]
set top_db_path  [setting TOP_DB build/vpu_top/eco.odb]
set lane [open_database $lane_db_path]
set top  [open_database $top_db_path]

puts [format "%-5s %-28s %-44s %s" "" "Target" "Figure" "Limit"]

# ----------------------------------------------------------------------------
# Lane utilization
# ----------------------------------------------------------------------------

# Placed cells, taps and macros over the core, fill and decap left out.
# Release 2.0 keeps the lane within one point of the 53% (Bakewell-VPU
# Specification, Power and Hold Recovery, targets); releases 1.0 and 1.1
# were held to two, the headroom up to the 55% to which the flow lets
# repair fill the lane.
set utilization_target    53.0
set utilization_tolerance 1.0
set utilization_limit     [format "%.0f %% +- %.0f points" $utilization_target $utilization_tolerance]

if {$lane eq ""} {
  result FAIL "lane utilization" "no database $lane_db_path" $utilization_limit
} else {
  set area 0.0
  foreach inst [$lane getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [string match FILLER* [$master getName]]
        || [string match DECAP* [$master getName]]} {
      continue
    }
    set area [expr {$area + [microns $lane [$master getWidth]] * [microns $lane [$master getHeight]]}]
  }
  set core [$lane getCoreArea]
  set core_area [expr {[microns $lane [$core dx]] * [microns $lane [$core dy]]}]
  set utilization [expr {100.0 * $area / $core_area}]
  check [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] "lane utilization" \
    [format "%.1f %% (%.0f of %.0f um2)" $utilization $area $core_area] $utilization_limit
}

# ----------------------------------------------------------------------------
# Channels between lanes
# ----------------------------------------------------------------------------

set channel_max 10.0

if {$top eq ""} {
  result FAIL "channels between lanes" "no database $top_db_path" "at most $channel_max um"
} else {
  set boxes {}
  foreach inst [$top getInsts] {
    if {[[$inst getMaster] getName] eq "vpu_lane"} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
  }
  if {[llength $boxes] != 4} {
    result FAIL "channels between lanes" "[llength $boxes] lane instances" "at most $channel_max um"
  } else {
    set boxes [lsort -integer -index 0 $boxes]
    set widest 0.0
    set narrowest inf
    set in_row 1
    for {set index 1} {$index < 4} {incr index} {
      set west [lindex $boxes [expr {$index - 1}]]
      set east [lindex $boxes $index]
      set channel [microns $top [expr {[lindex $east 0] - [lindex $west 1]}]]
      set widest [expr {max($widest, $channel)}]
      set narrowest [expr {min($narrowest, $channel)}]
      if {[lindex $east 2] >= [lindex $west 3] || [lindex $east 3] <= [lindex $west 2]} {
        set in_row 0
      }
    }
    check [expr {$in_row && $narrowest >= 0 && $widest <= $channel_max}] "channels between lanes" \
      [format "%.3f to %.3f um%s" $narrowest $widest [expr {$in_row ? "" : ", not in a row"}]] \
      "at most $channel_max um"
  }
}

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------

set slvt_max 32.0

set lane_counts {}
if {$lane eq ""} {
  result FAIL "SLVT share, lane" "no database $lane_db_path" "at most $slvt_max %"
} else {
  set lane_counts [vt_counts $lane]
  lassign $lane_counts cells slvt
  set share [expr {100.0 * $slvt / max($cells, 1)}]
  check [expr {$cells > 0 && $share <= $slvt_max}] "SLVT share, lane" \
    [format "%.1f %% (%d of %d cells)" $share $slvt $cells] "at most $slvt_max %"
}

if {$top eq ""} {
  result FAIL "SLVT share, top" "no database $top_db_path" "at most $slvt_max %"
  result FAIL "SLVT share, assembled" "no database $top_db_path" "at most $slvt_max %"
} else {
  lassign [vt_counts $top] cells slvt
  set share [expr {100.0 * $slvt / max($cells, 1)}]
  check [expr {$cells > 0 && $share <= $slvt_max}] "SLVT share, top" \
    [format "%.1f %% (%d of %d cells)" $share $slvt $cells] "at most $slvt_max %"

  set copies 0
  foreach inst [$top getInsts] {
    if {[[$inst getMaster] getName] eq "vpu_lane"} {
      incr copies
    }
  }
  if {$lane_counts eq ""} {
    result FAIL "SLVT share, assembled" "no lane database" "at most $slvt_max %"
  } else {
    set cells [expr {$cells + $copies * [lindex $lane_counts 0]}]
    set slvt [expr {$slvt + $copies * [lindex $lane_counts 1]}]
    set share [expr {100.0 * $slvt / max($cells, 1)}]
    check [expr {$copies == 4 && $share <= $slvt_max}] "SLVT share, assembled" \
      [format "%.1f %% (%d of %d cells, %d lanes)" $share $slvt $cells $copies] "at most $slvt_max %"
  }
}

# ----------------------------------------------------------------------------
# M6 reservation
# ----------------------------------------------------------------------------

# A track counts as free when a wire of the layer's width on it keeps the
# layer's spacing to every M6 shape of the abstract (pins and obstructions)
# and to the lane's own M6 routing, across the whole lane.
set reserved_share [expr {100.0 / 3}]
set reserved_limit [format "at least %.1f %% of tracks" $reserved_share]

set lane_lef_path [setting LANE_LEF build/vpu_lane/views/vpu_lane.lef]

if {$lane eq "" || ![file exists $lane_lef_path]} {
  result FAIL "M6 reservation" "no lane database or abstract" $reserved_limit
} else {
  set m6 [[[$lane getDb] getTech] findLayer M6]

  # Pins and obstructions of the abstract, as {yMin yMax} in um
  set blocking {}
  set size {}
  set layer ""
  set inside 0
  set lef [open $lane_lef_path]
  foreach line [split [read $lef] \n] {
    if {[regexp {^\s*MACRO\s+vpu_lane\s*$} $line]} {
      set inside 1
    } elseif {[regexp {^\s*END\s+vpu_lane\s*$} $line]} {
      set inside 0
    } elseif {!$inside} {
      continue
    } elseif {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> lane_width lane_height]} {
      set size [list $lane_width $lane_height]
    } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      continue
    } elseif {$layer eq "M6" && [regexp {^\s*RECT\s+(?:MASK\s+\d+\s+)?\S+\s+(\S+)\s+\S+\s+(\S+)\s*;} $line -> y0 y1]} {
      lappend blocking [list [expr {min($y0, $y1)}] [expr {max($y0, $y1)}]]
    } elseif {$layer eq "M6" && [regexp {^\s*(POLYGON|VIA)\s} $line]} {
      set size {}
      break
    }
  }
  close $lef

  # Signal routing of the lane on M6
  set routed 0
  set path  [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  foreach net [$lane getNets] {
    set wire [$net getWire]
    if {[$net getSigType] in {POWER GROUND} || $wire eq "NULL"} {
      continue
    }
    set walker [odb::dbWirePathItr]
    $walker begin $wire
    while {[$walker getNextPath $path]} {
      while {[$walker getNextShape $shape]} {
        set box [$shape cget -shape]
        if {![$box isVia]} {
          if {[$box getTechLayer] eq $m6} {
            lappend blocking [list [microns $lane [$box yMin]] [microns $lane [$box yMax]]]
            incr routed
          }
          continue
        }

        # A via's M6 enclosure blocks the track as a wire does.
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [[$box getVia] getTechVia]
        }
        lassign [$box getViaXY] via_x via_y
        foreach part [$via getBoxes] {
          if {[$part getTechLayer] eq $m6} {
            lappend blocking [list [microns $lane [expr {$via_y + [$part yMin]}]] [microns $lane [expr {$via_y + [$part yMax]}]]]
            incr routed
          }
        }
      }
    }
  }

  set grid [$lane findTrackGrid $m6]
  set width [microns $lane [$m6 getWidth]]
  set spacing [microns $lane [$m6 getSpacing]]
  if {$grid eq "NULL" || $size eq ""} {
    result FAIL "M6 reservation" "no M6 track grid, abstract size, or an M6 shape not a rectangle" $reserved_limit
  } else {
    set height [lindex $size 1]
    set tracks 0
    set free 0
    foreach y [$grid getGridY] {
      set y [microns $lane $y]
      if {$y < 0 || $y > $height} {
        continue
      }
      incr tracks
      set low [expr {$y - $width / 2 - $spacing}]
      set high [expr {$y + $width / 2 + $spacing}]
      set clear 1
      foreach span $blocking {
        if {[lindex $span 0] < $high - 1e-6 && [lindex $span 1] > $low + 1e-6} {
          set clear 0
          break
        }
      }
      incr free $clear
    }
    set share [expr {100.0 * $free / max($tracks, 1)}]
    check [expr {$tracks > 0 && $share >= $reserved_share - 1e-9}] "M6 reservation" \
      [format "%.1f %% (%d of %d tracks, %d routed shapes)" $share $free $tracks $routed] $reserved_limit
  }
}

# ----------------------------------------------------------------------------
# Lane clock insertion and skew
# ----------------------------------------------------------------------------

# Insertion is the mean register arrival at SS, which the plan budgets at
# 250 ps. Skew is the spread of register arrivals at each corner, held to
# twice the 30 ps that ASAP7 port registers may lie from the mean.
set insertion_max 250.0
set skew_max      60.0

set clock_db_path [setting LANE_CLOCK_DB $lane_db_path]

if {![file exists $clock_db_path]} {
  result FAIL "lane clock insertion" "no database $clock_db_path" "at most $insertion_max ps at SS"
  result FAIL "lane clock skew" "no database $clock_db_path" "at most $skew_max ps"
} else {
  source flow/lib/platform.tcl
  source $platform_dir/liberty_suppressions.tcl
  define_corners SS FF
  read_db $clock_db_path
  foreach corner {SS FF} {
    foreach lib [concat [cell_libs $corner {LVT RVT SLVT}] $sram_libs] {
      read_liberty -corner $corner $lib
    }
  }

  # Extracted parasitics of the lane's sign-off run where they exist, else
  # the placement estimate, which the figure then names
  set parasitics estimated
  foreach corner {SS FF} {
    set spef [setting LANE_SPEF_$corner build/signoff/vpu_lane/parasitics/$corner.spef]
    if {[file exists $spef]} {
      read_spef -corner $corner $spef
      set parasitics extracted
    }
  }
  if {$parasitics eq "estimated"} {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
  }

  # The lane's clock pin is driven by the top's tree, not by the driving
  # cell that the lane's own SDC gives its inputs, which added about 25 ps.
  # The SDC is read as for the lane's timing model, without it.
  set ::clock_tree_built 1
  set ::timing_model_view 1
  read_sdc flow/vpu_lane/func.sdc
  unset ::timing_model_view
  set_propagated_clock [all_clocks]

  set macros {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isBlock]} {
        lappend macros [$master getName]
      }
    }
  }
  set arrivals [::clock_arrival::latencies $macros]
  if {![dict exists $arrivals clk]} {
    result FAIL "lane clock insertion" "no register clocked by clk" "at most $insertion_max ps at SS"
    result FAIL "lane clock skew" "no register clocked by clk" "at most $skew_max ps"
  } else {
    foreach corner {SS FF} {
      set times {}
      dict for {pin corners} [dict get $arrivals clk] {
        lappend times [expr {1e12 * [dict get $corners $corner]}]
      }
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set earliest [tcl::mathfunc::min {*}$times]
      set latest [tcl::mathfunc::max {*}$times]
      if {$corner eq "SS"} {
        check [expr {$mean <= $insertion_max}] "lane clock insertion, SS" \
          [format "%.1f ps mean (%s)" $mean $parasitics] "at most $insertion_max ps"
      }
      check [expr {$latest - $earliest <= $skew_max}] "lane clock skew, $corner" \
        [format "%.1f ps (%.1f to %.1f ps)" [expr {$latest - $earliest}] $earliest $latest] \
        "at most $skew_max ps"
    }
  }
}

# ----------------------------------------------------------------------------
# IR drop at the sensor's pins
# ----------------------------------------------------------------------------

# Signoff's grid analysis runs at the typical corner, so the supply is the
# sensor's typical view's nominal voltage.
set sensor_drop_max 2.0
set sensor_limit "at most $sensor_drop_max % of supply"

set supply ""
set lib [open views/sensor/droop_thermal_sensor_TT.lib]
regexp {nom_voltage\s*:\s*([0-9.]+)} [read $lib] -> supply
close $lib

set ir_dir [setting IR_DIR build/signoff/vpu_top/ir]
set voltage_files [lsort [glob -nocomplain $ir_dir/*.voltage.csv]]
if {$supply eq ""} {
  result FAIL "IR drop at sensor pins" "no nominal voltage in the sensor's view" $sensor_limit
} elseif {[llength $voltage_files] < 2} {
  result FAIL "IR drop at sensor pins" "no voltage files in $ir_dir" $sensor_limit
} else {
  set worst 0.0
  set worst_at ""
  set pins 0
  foreach path $voltage_files {
    set csv [open $path]
    set header [split [string trim [gets $csv]] ,]
    set instance_column [lsearch -exact $header Instance]
    set voltage_column [lsearch -exact $header Voltage]
    set rows {}
    set sum 0.0
    while {[gets $csv line] >= 0} {
      set fields [split $line ,]
      set voltage [lindex $fields $voltage_column]
      set sum [expr {$sum + $voltage}]
      lappend rows [list [string map {\\ {}} [lindex $fields $instance_column]] $voltage]
    }
    close $csv
    if {$instance_column < 0 || $voltage_column < 0 || ![llength $rows]} {
      set worst inf
      set worst_at "unreadable $path"
      continue
    }
    # A supply net sits near the supply, a ground net near 0 V.
    set power [expr {$sum / [llength $rows] > $supply / 2}]
    foreach row $rows {
      if {[lindex $row 0] ne "u_sensor"} {
        continue
      }
      incr pins
      set volts [lindex $row 1]
      set drop [expr {100.0 * ($power ? $supply - $volts : $volts) / $supply}]
      if {$drop > $worst} {
        set worst $drop
        set worst_at "[file rootname [file rootname [file tail $path]]]"
      }
    }
  }
  if {$pins == 0} {
    result FAIL "IR drop at sensor pins" "no u_sensor pin in the voltage files" $sensor_limit
  } else {
    check [expr {$worst <= $sensor_drop_max}] "IR drop at sensor pins" \
      [format "%.2f %% on %s (%d pins)" $worst $worst_at $pins] $sensor_limit
  }
}

# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------

# Release 2.0 takes each level's hold buffers to at most half of release
# 1.1's, counted by name as scripts/power_classes counts them: hold from
# repair_timing -hold, scan_en_hold_ from the top's route-stage buffers at
# that port. Release 1.1 had 1,478 in the lane at sign-off and 8,825 in the
# top at global route (Bakewell-VPU Specification, Power and Hold Recovery).
set hold_pattern {^(hold|scan_en_hold_)\d+$}
set hold_limits [dict create lane [setting HOLD_MAX_LANE 739] top [setting HOLD_MAX_TOP 4412]]

foreach {level block path} [list lane $lane $lane_db_path top $top $top_db_path] {
  set limit "at most [dict get $hold_limits $level]"
  if {$block eq ""} {
    result FAIL "hold buffers, $level" "no database $path" $limit
    continue
  }
  set count 0
  foreach inst [$block getInsts] {
    if {[regexp $hold_pattern [$inst getName]]} {
      incr count
    }
  }
  check [expr {$count <= [dict get $hold_limits $level]}] "hold buffers, $level" "$count" $limit
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# About 1% of each level's cells are spares (spare_*), spread over the area
# of its logic: each quadrant of the box that its logic cells span holds at
# least a tenth of them.
set spare_low  0.7
set spare_high 2.0
set spare_quadrant_share 0.10

foreach {level block path} [list lane $lane $lane_db_path top $top $top_db_path] {
  set limit [format "%.1f to %.1f %% of cells, a tenth in each quadrant" $spare_low $spare_high]
  if {$block eq ""} {
    result FAIL "spare cells, $level" "no database $path" $limit
    continue
  }
  # Quadrants of the box that the level's logic cells span, since the top's
  # logic fills only the strip beside its lanes
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} {
    result FAIL "spare cells, $level" "no logic cells" $limit
    continue
  }
  set middle_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set middle_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set quadrants {0 0 0 0}
  set spares 0
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
      continue
    }
    incr spares
    set box [$inst getBBox]
    set quadrant [expr {([$box xMin] >= $middle_x) + 2 * ([$box yMin] >= $middle_y)}]
    lset quadrants $quadrant [expr {[lindex $quadrants $quadrant] + 1}]
  }
  set cells [lindex [vt_counts $block] 0]
  set share [expr {100.0 * $spares / max($cells, 1)}]
  set fewest [tcl::mathfunc::min {*}$quadrants]
  check [expr {$share >= $spare_low && $share <= $spare_high && $fewest >= $spare_quadrant_share * $spares}] \
    "spare cells, $level" [format "%d, %.2f %% of %d; by quadrant %s" $spares $share $cells [join $quadrants /]] $limit
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
  puts "TARGETS FAIL ($failures failed)"
  exit 1
}
puts "TARGETS PASS"
exit 0
