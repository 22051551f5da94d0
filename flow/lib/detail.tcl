# ============================================================================
# detail.tcl
# Detailed routing, fill and final database
# ============================================================================

source flow/lib/open.tcl
open_stage route.odb

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# The router follows the guides of the repaired global route, and the M6
# band obstructions keep it out of the reserved tracks. The violations are
# written after every iteration as well as at the end, so that a route that
# circles on a few of them can be read while it runs.
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
set route_args [list -output_drc $out_dir/route_drc.rpt -output_maze $out_dir/maze.log -verbose 1 \
  -drc_report_iter_step 1]
if {[info exists detail_end_iteration]} {
  lappend route_args -droute_end_iter $detail_end_iteration
}
detailed_route {*}$route_args
write_db $out_dir/detail.odb

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

if {[check_antennas -report_file $out_dir/antenna.rpt]} {
  repair_antennas
  detailed_route {*}$route_args
  check_antennas -report_file $out_dir/antenna.rpt
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Plain fillers only: decap cells placed after routing can land their M1
# next to signal wires and break spacing. Each Vt needs its own fillers,
# because a gap takes the implant of its neighbours (DPL-0050).
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------

write_db  $out_dir/final.odb
write_def $out_dir/final.def
