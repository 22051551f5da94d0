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

report_cells

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------

# Supply nets and the upper straps are left out, so that macros, cells and
# pins stay visible.
set hidden {}
foreach control {Nets/Power Nets/Ground Layers/M6 Layers/M7 Layers/M8 Layers/M9} {
  lappend hidden -display_option [list $control false]
}
save_image -width $picture_width {*}$hidden $out_dir/placed.png
