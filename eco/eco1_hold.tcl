# ============================================================================
# eco1_hold.tcl
# Hold repair of ECO 1's routed and extracted layout
# ============================================================================

source flow/lib/open.tcl
source flow/lib/clock.tcl
set eco_dir $::env(ECO_DIR)
define_corners SS FF
read_db $eco_dir/eco1.odb
foreach corner {SS FF} {
  read_timing_views $corner $corner
}

set ::clock_tree_built 1
read_mode_sdc func
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
set_propagated_clock [all_clocks]
set_parasitics
set_dont_use $place_dont_use
set_dont_use $fixed_vt_dont_use
set_dont_use $slvt_cells
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer

# The new flops behind the new clock gates are clocked about 80 ps after
# their chain neighbours, and the first round repaired their scan inputs on
# estimated clock wires: on the extracted layout hold_count_q[0]_reg/SI
# missed by 6.0 ps at FF. This round repairs hold on the extracted layout.
foreach corner {SS FF} {
  read_spef -corner $corner $eco_dir/eco1.spef
}
est::set_parasitics_src placement
utl::report "ECO 1 layout before the hold round:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
set net_pins [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set net_pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  }
}

global_route -start_incremental
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      lappend locked $inst
    }
  }
}
# Only a real miss is repaired here, with the flow's margin. The first
# round repairs with that margin on estimated wires; on the extracted layout
# its worst hold was +3.1 ps (stop_hold[0]_reg/SI at FF), and repairing that
# to the margin took two buffers and a second detailed route that rewired
# 52 nets no edit touched, against the goal on rerouted nets.
set worst_hold [worst_slack -min]
utl::report [format "ECO 1 hold round: worst hold slack %.1f ps on the extracted layout" $worst_hold]
if {$worst_hold < 0} {
  repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $max_utilization
}

# Resizes of placed cells are undone, as in the first round, so that no
# placed cell moves.
foreach inst $locked {
  set original [[ord::get_db] findMaster [lindex [dict get $before [$inst getName]] 2]]
  if {[$inst getMaster] ne $original} {
    $inst swapMaster $original
  }
}

# Fill gives way around the new buffers, which are then legalized.
set movable {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend movable $inst
  }
}
set row [expr {[[[lindex [$block getRows] 0] getSite] getHeight] * 1.5}]
set radius [expr {3.0 * $dbu}]
set boxes {}
foreach inst $movable {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  lappend boxes [list [expr {$x - $radius}] [expr {$y - $row}] [expr {$x + $radius}] [expr {$y + $row}]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  foreach area $boxes {
    lassign $area x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      odb::dbInst_destroy $inst
      break
    }
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

set rerouted 0
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
    incr added
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  if {[dict exists $net_pins [$net getName]] && [dict get $net_pins [$net getName]] eq $pins} {
    continue
  }
  incr rerouted
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::report "ECO 1 hold round: cells added $added, nets rerouted $rerouted"
global_route -end_incremental -allow_congestion -congestion_report_file $eco_dir/congestion_eco1_hold.rpt

# With nothing to repair the layout stays as the first round left it: the
# detailed router, run again, rewires nets that no edit touched (49 on run
# release_2b38838), which counts against the goal on rerouted nets.
if {$added || $rerouted} {
  detailed_route -output_drc $eco_dir/eco1_hold_drc.rpt -verbose 1
  if {[check_antennas -report_file $eco_dir/eco1_hold_antenna.rpt]} {
    repair_antennas
    detailed_route -output_drc $eco_dir/eco1_hold_drc.rpt -verbose 1
    check_antennas -report_file $eco_dir/eco1_hold_antenna.rpt
  }
  filler_placement -prefix ECO1_HOLD_FILLER_ {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
} else {
  utl::report "ECO 1 hold round: nothing to repair, no routing"
}
check_placement -verbose
global_connect

write_db  $eco_dir/eco1_final.odb
write_def $eco_dir/eco1_final.def

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $eco_dir/eco1_final.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/eco1_final.spef
foreach corner {SS FF} {
  read_spef -corner $corner $eco_dir/eco1_final.spef
}
utl::report "ECO 1 final layout:"
report_corner_slack
report_cells
