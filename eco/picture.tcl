# ============================================================================
# picture.tcl
# Routed picture of ECO 1's changed region
# ============================================================================

source flow/lib/open.tcl
read_db $::env(ECO_DIR)/eco1.odb

# The region is the box around every cell that the release 1.0 database
# did not hold, fillers left out, with 5 um around it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start [odb::dbDatabase_create]
odb::read_db $start $out_dir/eco.odb
set old_names [dict create]
foreach inst [[[$start getChip] getBlock] getInsts] {
  dict set old_names [$inst getName] 1
}

set boxes {}
foreach inst [$block getInsts] {
  if {[dict exists $old_names [$inst getName]] || [[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  gui::select_inst $inst
}
if {![llength $boxes]} {
  utl::error FLW 100 "ECO 1 picture: no new cells"
}
set x0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
set y0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
set x1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
set y1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
set area [list [expr {$x0 / $dbu - 5}] [expr {$y0 / $dbu - 5}] [expr {$x1 / $dbu + 5}] [expr {$y1 / $dbu + 5}]]
utl::report "ECO 1 region: $area um, [llength $boxes] new cells"

set hidden {}
foreach control {Nets/Power Nets/Ground Layers/M7 Layers/M8 Layers/M9} {
  lappend hidden -display_option [list $control false]
}
save_image -area $area -width 1600 {*}$hidden doc/images/vpu_top_eco1_region.png
