# ============================================================================
# eco.tcl
# Hold repair on the routed and extracted block
# ============================================================================

source flow/lib/open.tcl
source flow/lib/clock.tcl
open_corners final.odb {SS FF}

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

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# One set of extraction rules serves both corners.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/final.spef
foreach corner {SS FF} {
  read_spef -corner $corner $out_dir/final.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------

# Only the new buffers may move. The cells that were there are locked
# around the legalization and released after it.
remove_fillers
set block_db [ord::get_db_block]
set locked {}
foreach inst [$block_db getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set before [dict create]
foreach inst [$block_db getInsts] {
  dict set before [$inst getName] 1
}

global_route -start_incremental
repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $max_utilization
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# The new buffers' nets are routed again, the nets that they split
# included.
set rerouted 0
foreach inst [$block_db getInsts] {
  if {[dict exists $before [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
}
utl::report "Wires removed for rerouting: $rerouted"
global_route -end_incremental -allow_congestion -congestion_report_file $out_dir/congestion_eco.rpt

# ----------------------------------------------------------------------------
# Detailed route, fill and final database
# ----------------------------------------------------------------------------

detailed_route -output_drc $out_dir/eco_drc.rpt -verbose 1
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

write_db  $out_dir/eco.odb
write_def $out_dir/eco.def

# Slack on the repaired layout, extracted again
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/eco.spef
foreach corner {SS FF} {
  read_spef -corner $corner $out_dir/eco.spef
}
report_corner_slack
report_cells
