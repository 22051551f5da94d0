# ============================================================================
# views.tcl
# Hand-off views of the routed top
# ============================================================================

source flow/lib/open.tcl
source flow/lib/model.tcl
set corner   $::env(CORNER)
set mode     $::env(MODE)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

# One corner per session: with several loaded, the fast model would get
# the slow corner's delays.
read_db $out_dir/$::env(VIEW_DB)
read_timing_views $corner

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The written SDC names the reference registers that the mode's SDC finds
# on the routed tree, so it needs no helper procs. write_sdc names the
# library of each Liberty cell, and the sensor's library carries the
# corner, so the library is left open as in the mode's SDC.
set ::clock_tree_built 1
read_mode_sdc $mode
if {$corner eq "SS"} {
  set sdc_file $view_dir/${block}_$mode.sdc
  write_sdc -no_timestamp $sdc_file
  set sdc [open $sdc_file]
  set text [read $sdc]
  close $sdc
  regsub -all {get_lib_cells \{[^/\}]+/} $text "get_lib_cells \{*/" text
  set sdc [open $sdc_file w]
  puts -nonewline $sdc $text
  close $sdc
}
if {$mode ne "func"} {
  exit
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The kit's rules file holds one process corner, so one SPEF serves SS, TT
# and FF. The SS session writes it and the others read it.
if {$corner eq "SS"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $view_dir/$block.spef
}
read_spef $view_dir/$block.spef

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

# The model is written without port drivers, because write_timing_model
# counts the clock port's driver into every arc. func.sdc sets them, so
# they are cleared here. The SDC must be written before this, because
# write_sdc crashes on a cleared driver.
foreach port [all_inputs] {
  sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall all
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name ${block}_$corner $view_dir/${block}_$corner.lib

finish_timing_model $view_dir/${block}_$corner.lib

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# Pins stay as placed on the south and west edges, and the supply pins are
# the M8 and M9 straps. M1 to M7 are blocked over the whole die. The
# straps are dropped from this session's copy of the database, so that
# M8 and M9 carry pins only.
if {$corner eq "SS"} {
  set db_block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die [$db_block getDieArea]
  foreach net {VDD VSS} {
    foreach swire [[$db_block findNet $net] getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    odb::dbObstruction_create $db_block [$tech findLayer $layer] \
      [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
  write_abstract_lef -bloat_occupied_layers $view_dir/$block.lef
}
