# ============================================================================
# drc_fix.tcl
# Rerouting the nets that a detailed route's report names
# ============================================================================

# Shared by the route fix stage (route_fix.tcl) and the top's ECO (eco.tcl).

# On a routed database read back, the router can stop with DRT-1231 (a
# pin without access point) on a net that was not touched: in an ECO of
# the lane, u_sequencer.contexts[17]_reg/SI, in the third iteration; in
# the top's ECO of release run 40d5ce9 and in a route fix trial on that
# run's top, u_slide_engine.previous[143]_reg/SI and sl_wr_data[248]_reg/D,
# in the second. Every pin had an access point before the route. The wire
# of each net named so is removed, and the route starts again, at most
# three times more.
proc route_retrying {route_args} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set text [utl::teeStringEnd]
    if {!$failed} {
      puts "Detailed route finished in attempt $attempt"
      return
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
    if {$attempt > 3 || ![llength $pins]} {
      error "detailed route failed in attempt $attempt: $message"
    }
    foreach {line pin} $pins {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        error "detailed route: no instance for pin $pin"
      }
      set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      puts "Detailed route attempt $attempt: $pin has no access point, wire of [$net getName] removed"
    }
  }
}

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

# Reports what the router's report still names, by type, without failing.
# The sign-off's routing check (the technology LEF's rules, opens and
# shorts) passed the ECO layout of release run 40d5ce9, on which the
# router's report named 342 violations, 34 of them shorts; the sign-off's
# routing and drc checks judge the layout.
proc report_route_left {report what} {
  set violations [route_violations $report]
  set types [dict create]
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    if {[regexp {^violation type:\s*(.*)$} $line -> type]} {
      dict incr types [string trim $type]
    }
  }
  close $channel
  set counts {}
  dict for {type count} $types {
    lappend counts "$count $type"
  }
  puts "$what: the router's report names [llength $violations] violations[expr {[llength $counts] ? " ([join $counts {, }])" : ""}]"
  return [llength $violations]
}

# Removes the wires of every signal net that the violations name, so that
# the next detailed_route routes them again on their guides; supply and
# special nets keep theirs. Returns the names of the nets rerouted.
proc reroute_violations {block violations round} {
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
  puts "Route fix round $round: [llength $violations] violations, wires of [llength $destroyed] nets removed: $destroyed"
  return $destroyed
}
