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

# Flops of one column in chain order. The flops are taken one clock branch
# (the net on their clock pins) at a time, so neighbours in a chain share a
# branch almost everywhere and the skew between gated branches reaches only
# the few shift paths that cross from one branch to the next. In the height
# order the branches follow each other by mean height, each climbing or
# descending in turn. In the west order they follow each other from east to
# west, and each branch is walked in stripes 10 um wide from east to
# west, up one stripe and down the next. Ordered by height alone, the links
# of a wide branch ran back and forth over the store SRAMs and took most of
# their M6 tracks.
proc order_column {column order} {
  set stripe [expr {round(10.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set branches {}
  foreach flop $column {
    dict lappend branches [lindex $flop 3] $flop
  }
  set keys {}
  dict for {branch members} $branches {
    set sum_x 0
    set sum_y 0
    foreach member $members {
      incr sum_x [lindex $member 0]
      incr sum_y [lindex $member 1]
    }
    set count [llength $members]
    if {$order eq "west"} {
      lappend keys [list [expr {-double($sum_x) / $count}] $branch]
    } else {
      lappend keys [list [expr {double($sum_y) / $count}] $branch]
    }
  }
  set ordered {}
  set climbing 1
  foreach entry [lsort -real -index 0 $keys] {
    set members [dict get $branches [lindex $entry 1]]
    if {$order ne "west"} {
      if {$climbing} {
        lappend ordered {*}[lsort -integer -index 1 $members]
      } else {
        lappend ordered {*}[lsort -integer -decreasing -index 1 $members]
      }
      set climbing [expr {!$climbing}]
      continue
    }
    set east [tcl::mathfunc::max {*}[lmap member $members {lindex $member 0}]]
    set stripes [dict create]
    foreach member $members {
      dict lappend stripes [expr {($east - [lindex $member 0]) / $stripe}] $member
    }
    foreach index [lsort -integer [dict keys $stripes]] {
      if {$climbing} {
        lappend ordered {*}[lsort -integer -index 1 [dict get $stripes $index]]
      } else {
        lappend ordered {*}[lsort -integer -decreasing -index 1 [dict get $stripes $index]]
      }
      set climbing [expr {!$climbing}]
    }
  }
  return $ordered
}

# The block pin that drives a port's net, through any repair buffers, with
# those buffers, or "" if a cell drives it
proc block_driver {out_net} {
  set buffers {}
  set net $out_net
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} {
      return [list $driver $buffers]
    }
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return ""
    }
    lappend buffers $inst
    set net [[$inst findITerm A] getNet]
  }
}

# Each clock domain gets its chains in columns, west to east. A chain whose
# scan_out is driven by a hardened block's chain continues from that block's
# scan_out pin through a column of the level's own flops, and the columns
# are sized so that every chain of the domain holds about as many flops,
# the block's included. The chains of the level's own flops take the west
# columns, and the continued chains follow in port order.
proc stitch_scan_chains {chains {order height} {block_chain_flops 0}} {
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
    set total [llength $flops]

    set own {}
    set continued {}
    foreach index $indices {
      if {[block_driver [port_net "scan_out\[$index\]"]] eq ""} {
        lappend own $index
      } else {
        lappend continued $index
      }
    }
    if {[llength $continued] && $block_chain_flops <= 0} {
      utl::error FLW 23 "Chains [join $continued {, }] continue a block's chains of unknown length"
    }
    set sizes {}
    if {[llength $continued]} {
      set all [expr {$total + [llength $continued] * $block_chain_flops}]
      set share [expr {max(1, round(double($all) / [llength $indices] - $block_chain_flops))}]
      set rest [expr {$total - [llength $continued] * $share}]
      for {set chain 0} {$chain < [llength $own]} {incr chain} {
        lappend sizes [expr {($chain + 1) * $rest / [llength $own] - $chain * $rest / [llength $own]}]
      }
      foreach index $continued {
        lappend sizes $share
      }
    } else {
      set count [llength $own]
      for {set chain 0} {$chain < $count} {incr chain} {
        lappend sizes [expr {($chain + 1) * $total / $count - $chain * $total / $count}]
      }
    }

    # Where the level sets scan_end_reach, each chain ends on the free flop
    # nearest to its scan_out pin, which must lie within that many um of
    # it, whatever the chain's column. The hop to it is long but has a
    # whole cycle, and the functional-mode path from it to the port stays
    # short.
    set last_flops {}
    if {[info exists ::scan_end_reach]} {
      set reach [expr {round($::scan_end_reach * [$db_block getDbUnitsPerMicron])}]
      set taken [dict create]
      foreach index [concat $own $continued] {
        set box [[$db_block findBTerm "scan_out\[$index\]"] getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set best ""
        foreach flop $flops {
          set name [[lindex $flop 2] getName]
          if {[dict exists $taken $name]} {
            continue
          }
          set distance [expr {abs([lindex $flop 0] - $pin_x) + abs([lindex $flop 1] - $pin_y)}]
          if {$best eq "" || $distance < $best_distance} {
            set best $flop
            set best_distance $distance
          }
        }
        if {$best eq "" || $best_distance > $reach} {
          utl::error FLW 24 "No free flop within $::scan_end_reach um of scan_out\[$index\]"
        }
        dict set taken [[lindex $best 2] getName] 1
        lappend last_flops $best
      }
      set free {}
      foreach flop $flops {
        if {![dict exists $taken [[lindex $flop 2] getName]]} {
          lappend free $flop
        }
      }
      set flops $free
    }

    set first 0
    set chain 0
    foreach index [concat $own $continued] size $sizes {
      if {[llength $last_flops]} {
        incr size -1
      }
      set column [lrange $flops $first [expr {$first + $size - 1}]]
      incr first $size
      set ordered [order_column $column $order]
      if {[llength $last_flops]} {
        lappend column [lindex $last_flops $chain]
        lappend ordered [lindex $last_flops $chain]
      }
      incr chain

      set out_net [port_net "scan_out\[$index\]"]
      lassign [block_driver $out_net] block_pin buffers
      if {$block_pin eq ""} {
        set net [port_net "scan_in\[$index\]"]
      } else {
        set net [$block_pin getNet]
      }
      foreach flop $ordered {
        set inst [lindex $flop 2]
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
      }

      if {$block_pin ne ""} {
        # The port leaves the block's net for the last flop's output, and
        # the buffers that stood between them go. The block's net is
        # renamed, because a net that keeps the port's name would be
        # written to the netlist as a second driver of the port.
        set bterm [[ord::get_db_block] findBTerm "scan_out\[$index\]"]
        $bterm disconnect
        $bterm connect $net
        regsub -all {[][]} "[[$block_pin getInst] getName]_[[$block_pin getMTerm] getName]" _ block_net_name
        [$block_pin getNet] rename [string trimright $block_net_name _]
        foreach buffer $buffers {
          set buffer_net [[$buffer findITerm Y] getNet]
          odb::dbInst_destroy $buffer
          if {![llength [$buffer_net getITerms]] && ![llength [$buffer_net getBTerms]]} {
            odb::dbNet_destroy $buffer_net
          }
        }
        utl::report "Scan chain $index: [llength $column] flops on $port after [$block_pin getName]"
        continue
      }

      # The RTL ties scan_out low through a buffer. The buffer now takes the
      # chain's last flop instead.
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
