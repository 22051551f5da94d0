# ============================================================================
# abstract.tcl
# Lane abstract and timing model for the top
# ============================================================================

source flow/lib/open.tcl
source flow/lib/model.tcl
set corner $::env(CORNER)

# One corner per session: with several loaded, every model would get the
# slow corner's clock-to-output.
set view_db  $::env(VIEW_DB)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir
read_db $out_dir/$view_db
read_timing_views $corner

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# The abstract blocks M1 to M5 above the pin row, and M6 between the
# straps and the reserved bands, which stay free for the top's east-west
# trunks. Whole-layer blocks make the placed and the routed abstract alike.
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

  write_abstract_lef -bloat_factor 0 $view_dir/$block.lef
  write_verilog $view_dir/$block.v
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
if {$view_db eq "final.odb"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $view_dir/${block}_$corner.spef
  read_spef $view_dir/${block}_$corner.spef
} else {
  estimate_parasitics -placement
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name ${block}_$corner $view_dir/${block}_$corner.lib

finish_timing_model $view_dir/${block}_$corner.lib

# The top's tree reaches the block's clock pin early by this insertion.
if {$corner eq "SS"} {
  set insertion [open $view_dir/${block}_insertion.txt w]
  puts $insertion [format %.1f [mean_clock_arrival clk]]
  close $insertion
}
