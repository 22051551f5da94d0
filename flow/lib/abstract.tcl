# ============================================================================
# abstract.tcl
# Lane abstract and timing model for the top
# ============================================================================

source flow/lib/open.tcl
set corner $::env(CORNER)

# One corner per session: with several loaded, every model would get the
# slow corner's clock-to-output.
read_db $out_dir/clock.odb
read_timing_views $corner

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# The lane is not routed yet, so its abstract blocks M1 to M5 above the pin
# row, and M6 between its straps and the reserved bands. The bands are left
# free for the top's east-west trunks.
if {$corner eq "SS"} {
  set db_block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die [$db_block getDieArea]
  set core [$db_block getCoreArea]
  set m6 [$tech findLayer M6]

  set taken {}
  foreach obstruction [$db_block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m6} {
      lappend taken [list [$box yMin] [$box yMax]]
      odb::dbObstruction_destroy $obstruction
    }
  }
  foreach net {VDD VSS} {
    foreach swire [[$db_block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [$wire getTechLayer] eq $m6} {
          lappend taken [list [$wire yMin] [$wire yMax]]
        }
      }
    }
  }

  foreach layer {M1 M2 M3 M4 M5} {
    odb::dbObstruction_create $db_block [$tech findLayer $layer] \
      [$die xMin] [$core yMin] [$die xMax] [$die yMax]
  }
  set low [$core yMin]
  foreach span [lsort -integer -index 0 $taken] {
    if {[lindex $span 0] > $low} {
      odb::dbObstruction_create $db_block $m6 [$die xMin] $low [$die xMax] [lindex $span 0]
    }
    set low [expr {max($low, [lindex $span 1])}]
  }
  if {$low < [$die yMax]} {
    odb::dbObstruction_create $db_block $m6 [$die xMin] $low [$die xMax] [$die yMax]
  }

  write_abstract_lef $out_dir/$block.lef
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

# The model is written without port drivers, because write_timing_model
# counts the clock port's driver into every arc.
set ::timing_model_view 1
set ::clock_tree_built 1
read_mode_sdc func
set_parasitics
estimate_parasitics -placement
write_timing_model -library_name ${block}_$corner $out_dir/${block}_$corner.lib

# The model's arcs already count the lane's clock insertion (its setup
# values are negative), yet OpenSTA also applies the min and max clock tree
# paths that it writes on the clock pin. At the top's placement that read
# -95 ps of hold on lane outputs, and +18 ps without them, so those two
# groups are removed.
set model [open $out_dir/${block}_$corner.lib]
set lines [split [read $model] \n]
close $model
set kept {}
set group {}
set depth 0
foreach line $lines {
  if {$depth == 0 && [regexp {^\s*timing\(\) \{$} $line]} {
    set group [list $line]
    set depth 1
    continue
  }
  if {$depth > 0} {
    lappend group $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth == 0 && ![regexp {timing_type : (min|max)_clock_tree_path;} [join $group \n]]} {
      lappend kept {*}$group
    }
    continue
  }
  lappend kept $line
}
set model [open $out_dir/${block}_$corner.lib w]
puts -nonewline $model [join $kept \n]
close $model

# The top's tree reaches the block's clock pin early by this insertion.
if {$corner eq "SS"} {
  set insertion [open $out_dir/${block}_insertion.txt w]
  puts $insertion [format %.1f [mean_clock_arrival clk]]
  close $insertion
}
