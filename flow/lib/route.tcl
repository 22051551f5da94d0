# ============================================================================
# route.tcl
# Global routing and repair on its parasitics
# ============================================================================

source flow/lib/open.tcl
source flow/lib/clock.tcl
open_corners clock.odb {SS FF}

# scan_en is left free, so that hold repair also sees the shift paths. The
# functional SDC gives it no input delay, and in shift it arrives at the
# mean register arrival, as the shift SDC gives it here.
set ::clock_tree_built 1
read_mode_sdc func
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
set_parasitics
set_dont_use $place_dont_use
set_dont_use $fixed_vt_dont_use
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# M2 and M3 carry the cell pins' access, so they get the larger cut. A
# block's setup may give its own cuts and a limit on the extra iterations.
if {![info exists route_adjustments]} {
  set route_adjustments [list M2 0.5 M3 0.3 M4-$max_route_layer 0.15]
}
if {![info exists route_congestion_iterations]} {
  set route_congestion_iterations 50
}
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

global_route -allow_congestion -verbose -congestion_iterations $route_congestion_iterations \
  -congestion_report_file $out_dir/congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Repair on routed estimates
# ----------------------------------------------------------------------------

# Routed wires are longer than the placement estimate on the FMA's carry
# chains, so setup is repaired again here, and hold after it. A block whose
# global route leaves overflow repairs on the first route's parasitics and
# is routed again in full, since each incremental reroute of a congested
# region took minutes.
if {![info exists route_repair_setup]} {
  set route_repair_setup 1
}
if {![info exists route_incremental]} {
  set route_incremental 1
}
if {$route_incremental} {
  global_route -start_incremental
}
if {[info exists route_repair_design] && $route_repair_design} {
  repair_design {*}$repair_design_args
}
if {$route_repair_setup} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization $max_utilization
}
set_dont_use $slvt_cells
if {![info exists route_repair_hold]} {
  set route_repair_hold 1
}
if {![info exists route_hold_margin]} {
  set route_hold_margin $hold_margin
}
# A port whose fanout is too wide for hold repair takes its delay at the
# root: buffers between the port and its net until every path from it
# meets hold, each of which delays every load alike.
if {![info exists hold_root_ports]} {
  set hold_root_ports {}
}
foreach port $hold_root_ports {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set port_term [[ord::get_db_block] findBTerm $port]
  set port_net [[$port_term getNet] getName]
  set port_box [$port_term getBBox]
  set location [list [expr {[$port_box xMax] / double($dbu) + 2.0}] [expr {[$port_box yMin] / double($dbu)}]]
  set count 0
  while {$count < $hold_root_limit} {
    set path [lindex [find_timing_paths -from [get_ports $port] -path_delay min] 0]
    if {$path eq "" || [get_property $path slack] >= $route_hold_margin} {
      break
    }
    insert_buffer -buffer_cell $hold_root_buffer -net $port_net -location $location \
      -buffer_name ${port}_hold_$count -net_name ${port}_hold
    incr count
  }
  utl::report "Hold at the root of $port: $count buffers"
}
if {$route_repair_hold} {
  repair_hold $route_hold_margin $max_utilization
}
detailed_placement
if {$route_incremental} {
  global_route -end_incremental -allow_congestion -congestion_report_file $out_dir/congestion_repaired.rpt
} else {
  global_route -allow_congestion -verbose -congestion_iterations $route_congestion_iterations \
    -congestion_report_file $out_dir/congestion_repaired.rpt
}
check_placement -verbose
global_connect
write_db $out_dir/route.odb

estimate_parasitics -global_routing
report_corner_slack
report_cells
