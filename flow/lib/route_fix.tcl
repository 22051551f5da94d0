# ============================================================================
# route_fix.tcl
# Rerouting the nets of the detailed route's last violations
# ============================================================================

# The router's last iterations can circle on a few violations for hours:
# in the lane's release runs of commits 2919f7f and d37ea08, two or three
# M6 shorts stood from about the 12th iteration to past the 40th, and the
# top's of commit 40d5ce9 stood on one M2 short from its 12th to its 42nd.
# When the detailed route ends with violations, the nets that they name
# lose their wires and are routed again on their guides, fillers taken out
# first and put back after, in route_fix_rounds rounds of at most
# route_fix_end_iteration iterations each. With no violation left in the
# route's report, or no rounds set, the stage changes nothing.
#
# What the router's report names after the rounds is reported and does
# not fail the stage; the sign-off's routing and drc checks judge the
# layout (flow/lib/drc_fix.tcl).

source flow/lib/open.tcl
source flow/lib/drc_fix.tcl

set report   $out_dir/route_drc.rpt
set fix_report $out_dir/route_fix_drc.rpt

set violations [route_violations $report]
if {![llength $violations]} {
  puts "Route fix: the detailed route ended without violations"
  exit
}
if {$route_fix_rounds == 0} {
  report_route_left $report "Route fix: no rounds set; the detailed route"
  exit
}

read_db $out_dir/final.odb
set block [ord::get_db_block]
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
remove_fillers

set route_args [list -output_drc $fix_report -verbose 1 -droute_end_iter $route_fix_end_iteration]
for {set round 1} {$round <= $route_fix_rounds} {incr round} {
  set destroyed [reroute_violations $block $violations $round]
  if {![llength $destroyed]} {
    utl::error FLW 92 "route fix: the violations name no signal net to reroute"
  }
  route_retrying $route_args
  set violations [route_violations $fix_report]
  if {![llength $violations]} {
    break
  }
}
report_route_left $fix_report "Route fix after [expr {min($round, $route_fix_rounds)}] rounds"

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
write_db  $out_dir/final.odb
write_def $out_dir/final.def
