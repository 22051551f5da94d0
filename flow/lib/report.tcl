# ============================================================================
# report.tcl
# Placed timing, cell counts and layout picture
# ============================================================================

source flow/lib/open.tcl
set mode $::env(MODE)
open_stage placed.odb

read_mode_sdc $mode
set_parasitics
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing at SS
# ----------------------------------------------------------------------------

report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

if {$mode ne "func"} {
  exit
}

# ----------------------------------------------------------------------------
# Cells and utilization
# ----------------------------------------------------------------------------

set db_block [ord::get_db_block]
set dbu [$db_block getDbUnitsPerMicron]
set counts [dict create total 0 scan 0 flop 0 gate 0 tap 0 buffer 0 macro 0 slvt 0]
set cell_area 0.0
set macro_area 0.0
foreach inst [$db_block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    dict incr counts macro
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  dict incr counts total
  switch -glob $name {
    SDF*    { dict incr counts scan }
    DFF*    { dict incr counts flop }
    ICG*    { dict incr counts gate }
    TAPCELL* { dict incr counts tap }
    BUF* - HB* { dict incr counts buffer }
  }
  if {[string match *_SL $name]} {
    dict incr counts slvt
  }
}
set core [$db_block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

utl::report [format "Cells:        %6d (scan flops %d, other flops %d, clock gates %d, taps %d, buffers %d)" \
  [dict get $counts total] [dict get $counts scan] [dict get $counts flop] [dict get $counts gate] \
  [dict get $counts tap] [dict get $counts buffer]]
utl::report [format "Macros:       %6d" [dict get $counts macro]]
utl::report [format "SLVT share:   %6.1f %%" [expr {100.0 * [dict get $counts slvt] / [dict get $counts total]}]]
utl::report [format "Cell area:    %8.1f um2, macros %.1f um2, core %.1f um2" $cell_area $macro_area $core_area]
utl::report [format "Utilization:  %6.1f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------

save_image -resolution 0.1 $out_dir/placed.png
