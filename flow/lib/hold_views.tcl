# ============================================================================
# hold_views.tcl
# Early and late Liberty views of a routed block
# ============================================================================

source flow/lib/bounds.tcl
source flow/lib/model.tcl

set block    $::env(BLOCK)
set corner   $::env(CORNER)
set view_dir $::env(VIEW_DIR)
set work_dir [expr {[info exists ::env(WORK_DIR)] ? $::env(WORK_DIR) : $view_dir}]
set spef     $::env(VIEW_SPEF)
set block_libs [expr {[info exists ::env(VIEW_LIBS)] ? $::env(VIEW_LIBS) : ""}]
set early_libs [expr {[info exists ::env(VIEW_EARLY_LIBS)] ? $::env(VIEW_EARLY_LIBS) : ""}]
file mkdir $view_dir $work_dir

# One corner per session: with several loaded, the fast views would get
# the slow corner's delays.
read_bounds_design $::env(VIEW_DB) $spef $::env(VIEW_SDC) $corner $block_libs $early_libs

# ----------------------------------------------------------------------------
# Arcs
# ----------------------------------------------------------------------------

# write_timing_model gives the arcs and tables that the views keep. Its
# values follow the late paths only and are replaced below.
set model_file $work_dir/${block}_${corner}_model.lib
write_timing_model -library_name ${block}_$corner $model_file
finish_timing_model $model_file

set model [open $model_file]
set text [read $model]
close $model
if {![regexp {index_1\("([^"]+)"\)} $text -> index]} {
  utl::error FLW 80 "$model_file has no load index"
}
set points [lmap load [split $index ,] {string trim $load}]
set loads $points
foreach low [lrange $points 0 end-1] high [lrange $points 1 end] {
  foreach share {0.25 0.5 0.75} {
    lappend loads [format %.4f [expr {$low + $share * ($high - $low)}]]
  }
}

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

# Every output is timed at each load of the tables and at three loads
# between each two, with the clock slew at zero and at the SDC driver's,
# and every input at each mix of the two.
set slews [nominal_slews]
set measured_file $work_dir/${block}_${corner}_paths.txt
set channel [open $measured_file w]
measure_outputs $channel $spef $loads $slews {0 1}
measure_inputs $channel $slews {{0 0} {0 1} {1 0} {1 1}}
close $channel

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

set early_file $view_dir/${block}_${corner}_early.lib
set late_file  $view_dir/${block}_${corner}_late.lib
if {[catch {exec python3 scripts/liberty_bounds.py write $model_file $measured_file $early_file $late_file} log]} {
  utl::error FLW 81 "liberty_bounds.py failed: $log"
}
puts $log
