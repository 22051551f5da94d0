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

set report   $out_dir/route_drc.rpt
set fix_report $out_dir/route_fix_drc.rpt

# Violations in a detailed route's report, each as the list of its nets
proc route_violations {report} {
  if {![file exists $report]} {
    utl::error FLW 90 "no detailed route report $report"
  }
  set violations {}
  set channel [open $report]
  set nets {}
  set open 0
  while {[gets $channel line] >= 0} {
    if {[string match "violation type:*" $line]} {
      if {$open} {
        lappend violations $nets
      }
      set nets {}
      set open 1
    } elseif {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      foreach source [split [string trim $sources]] {
        if {[string match net:* $source]} {
          lappend nets [string range $source 4 end]
        }
      }
    }
  }
  if {$open} {
    lappend violations $nets
  }
  close $channel
  return $violations
}

set violations [route_violations $report]
if {![llength $violations]} {
  utl::report "Route fix: the detailed route ended without violations"
  exit
}

read_db $out_dir/final.odb
set block [ord::get_db_block]
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
remove_fillers

set route_args [list -output_drc $fix_report -verbose 1]
for {set round 1} {$round <= 3} {incr round} {
  set destroyed {}
  foreach name [lsort -unique [concat {*}$violations]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      utl::error FLW 91 "route fix: no net $name in the database"
    }
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      lappend destroyed [$net getName]
    }
  }
  utl::report "Route fix round $round: [llength $violations] violations, wires of [llength $destroyed] nets removed: $destroyed"
  if {![llength $destroyed]} {
    utl::error FLW 92 "route fix: the violations name no signal net to reroute"
  }
  detailed_route {*}$route_args
  set violations [route_violations $fix_report]
  if {![llength $violations]} {
    break
  }
}
if {[llength $violations]} {
  utl::error FLW 93 "route fix: [llength $violations] violations left after three rounds"
}

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
write_db  $out_dir/final.odb
write_def $out_dir/final.def
utl::report "Route fix: no violation left after round $round"
