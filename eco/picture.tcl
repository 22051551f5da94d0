# ============================================================================
# picture.tcl
# Routed picture of ECO 1's changed region
# ============================================================================

source flow/lib/open.tcl
read_db $::env(ECO_DIR)/eco1_final.odb

# The region is the box around the new registers and clock gates, with
# 8 um around it, and every cell that release 1.0's database did not hold
# is highlighted. Repair buffers on the long nets to the lanes lie outside.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start [odb::dbDatabase_create]
odb::read_db $start $out_dir/eco.odb
set old_names [dict create]
foreach inst [[[$start getChip] getBlock] getInsts] {
  dict set old_names [$inst getName] 1
}

set boxes {}
set new_cells 0
foreach inst [$block getInsts] {
  if {[dict exists $old_names [$inst getName]] || [[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  incr new_cells
  gui::highlight_inst [$inst getName] 0
  if {[regexp {^(SDF|ICG)} [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {![llength $boxes]} {
  utl::error FLW 100 "ECO 1 picture: no new registers"
}
set x0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
set y0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
set x1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
set y1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
set area [list [expr {$x0 / $dbu - 8}] [expr {$y0 / $dbu - 8}] [expr {$x1 / $dbu + 8}] [expr {$y1 / $dbu + 8}]]
utl::report "ECO 1 region: $area um, $new_cells new cells in the layout"

# Wires and fill are left out, so that the highlighted new cells stand out
# among the placed cells.
set hidden {}
foreach control {Nets/Signal Nets/Clock Nets/Power Nets/Ground Layers/M3 Layers/M4 Layers/M5 Layers/M6
  Layers/M7 Layers/M8 Layers/M9 {Instances/Physical/Fill cell}} {
  lappend hidden -display_option [list $control false]
}
save_image -area $area -width 1200 {*}$hidden doc/images/vpu_top_eco1_region.png
