# ============================================================================
# route_fix.tcl
# Rerouting the nets of the detailed route's last violations
# ============================================================================

# The router's last iterations can circle on a few violations for hours:
# in the lane's release runs of commits 2919f7f and d37ea08, two or three
# M6 shorts stood from about the 12th iteration to past the 40th, each
# stubborn-tile pass taking up to 18 minutes. When the detailed route ends
# with violations, the nets that they name lose their wires and are routed
# again on their guides, fillers taken out first and put back after, in up
# to three rounds. With no violation left in the route's report, the stage
# changes nothing. A violation still there after the rounds fails the
# stage.

source flow/lib/open.tcl
source flow/lib/drc_fix.tcl

set report   $out_dir/route_drc.rpt
set fix_report $out_dir/route_fix_drc.rpt

set violations [route_violations $report]
if {![llength $violations]} {
  puts "Route fix: the detailed route ended without violations"
  exit
}

read_db $out_dir/final.odb
set block [ord::get_db_block]
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
remove_fillers

# Each round's route ends after route_fix_end_iteration iterations, so that
# a round cannot circle as the detailed route did.
set route_args [list -output_drc $fix_report -verbose 1 -droute_end_iter $route_fix_end_iteration]
for {set round 1} {$round <= 3} {incr round} {
  set destroyed [reroute_violations $block $violations $round]
  if {![llength $destroyed]} {
    utl::error FLW 92 "route fix: the violations name no signal net to reroute"
  }
  detailed_route {*}$route_args
  set violations [route_violations $fix_report]
  if {![llength $violations]} {
    break
  }
}
require_clean_route $fix_report "Route fix after [expr {min($round, 3)}] rounds"

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
write_db  $out_dir/final.odb
write_def $out_dir/final.def
puts "Route fix: no violation left after round $round"
