# ============================================================================
# stitch.tcl
# Scan chain stitching by placement
# ============================================================================

# Port that clocks a register, found by tracing back through buffers,
# inverters and clock gates
proc clock_port {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set iterm $input
  }
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 20 "No port $name"
  }
  return [$bterm getNet]
}

# Each clock domain gets its chains in columns of equal flop count, west to
# east. Inside a column the flops are taken one clock branch (the net on
# their clock pins) at a time, in order of the branches' mean height, each
# branch climbing or descending in turn. Neighbours in a chain then share a
# branch almost everywhere, so the skew between gated branches reaches only
# the few shift paths that cross from one branch to the next.
proc stitch_scan_chains {chains} {
  set db_block [ord::get_db_block]

  set domains {}
  foreach inst [$db_block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set port [clock_port [$inst findITerm CLK]]
    set location [$inst getLocation]
    set branch [[[$inst findITerm CLK] getNet] getName]
    dict lappend domains $port [list [lindex $location 0] [lindex $location 1] $inst $branch]
  }
  foreach port [dict keys $domains] {
    if {![dict exists $chains $port]} {
      utl::error FLW 21 "Scan flops clocked from '$port' have no chain"
    }
  }

  dict for {port indices} $chains {
    set flops [lsort -integer -index 0 [dict get $domains $port]]
    set count [llength $indices]
    set total [llength $flops]
    for {set chain 0} {$chain < $count} {incr chain} {
      set column [lrange $flops [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
      set branches {}
      foreach flop $column {
        dict lappend branches [lindex $flop 3] $flop
      }
      set heights {}
      dict for {branch members} $branches {
        set sum 0
        foreach member $members {
          incr sum [lindex $member 1]
        }
        lappend heights [list [expr {double($sum) / [llength $members]}] $branch]
      }
      set ordered {}
      set climbing 1
      foreach entry [lsort -real -index 0 $heights] {
        set members [dict get $branches [lindex $entry 1]]
        if {$climbing} {
          lappend ordered {*}[lsort -integer -index 1 $members]
        } else {
          lappend ordered {*}[lsort -integer -decreasing -index 1 $members]
        }
        set climbing [expr {!$climbing}]
      }

      set index [lindex $indices $chain]
      set net [port_net "scan_in\[$index\]"]
      foreach flop $ordered {
        set inst [lindex $flop 2]
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
      }

      # The RTL ties scan_out low through a buffer. The buffer now takes the
      # chain's last flop instead.
      set out_net [port_net "scan_out\[$index\]"]
      set buffer ""
      foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set buffer [$iterm getInst]
        }
      }
      if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
        utl::error FLW 22 "scan_out\[$index\] is not driven by a buffer"
      }
      set tie_net [[$buffer findITerm A] getNet]
      [$buffer findITerm A] connect $net
      remove_dangling_tie $tie_net
      utl::report "Scan chain $index: [llength $column] flops on $port"
    }
  }
}

proc remove_dangling_tie {net} {
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set tie [[lindex [$net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}
