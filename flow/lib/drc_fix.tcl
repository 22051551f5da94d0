# ============================================================================
# drc_fix.tcl
# Rerouting the nets that a detailed route's report names
# ============================================================================

# Shared by the route fix stage (route_fix.tcl) and the top's ECO (eco.tcl).

# Reads the router's report: a list with, for each violation, the nets that
# it names. A missing report fails, since the route then did not finish.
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
    } elseif {[regexp {^\s*bbox\s*=} $line] || [string trim $line] eq ""} {
      continue
    } else {
      utl::error FLW 94 "unparsed line in $report: $line"
    }
  }
  if {$open} {
    lappend violations $nets
  }
  close $channel
  return $violations
}

# Fails when the report names any violation: the router itself finishes
# without an error whatever it leaves.
proc require_clean_route {report what} {
  set violations [route_violations $report]
  if {[llength $violations]} {
    utl::error FLW 96 "$what: [llength $violations] routing violations left ($report)"
  }
  puts "$what: no routing violation left"
}

# Removes the wires of every signal net that the violations name, so that
# the next detailed_route routes them again on their guides; supply and
# special nets keep theirs. A named net that carries a non-default rule
# (the clock tree's root nets, at double spacing) loses the rule as well
# where its violation is against the VDD or VSS rails, and from the second
# round on wherever it is. The router checks such a wire, read back from
# the database, at the rule's spacing even at its pin access: the top's
# ECO route of release run 40d5ce9 stood 64 iterations on 342 violations,
# 206 of them between root or gated clock nets and the rails, at 27 nm
# where the layer's own spacing is 18 nm and the rule's 36 nm. Returns the
# names of the nets rerouted.
proc reroute_violations {block violations round} {
  set unruled [dict create]
  set names {}
  foreach nets $violations {
    set at_rail [expr {"VDD" in $nets || "VSS" in $nets}]
    foreach name $nets {
      lappend names $name
      if {$round > 1 || $at_rail} {
        dict set unruled $name 1
      }
    }
  }
  set destroyed {}
  set ruled {}
  foreach name [lsort -unique $names] {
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
    if {[dict exists $unruled $name] && [$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      lappend ruled [$net getName]
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      lappend destroyed [$net getName]
    }
  }
  puts "Route fix round $round: [llength $violations] violations, wires of [llength $destroyed] nets removed: $destroyed"
  if {[llength $ruled]} {
    puts "Route fix round $round: non-default rule taken off [llength $ruled] nets: $ruled"
  }
  return $destroyed
}
