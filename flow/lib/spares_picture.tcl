# ============================================================================
# spares_picture.tcl
# Placed picture with the spare cells highlighted
# ============================================================================

source flow/lib/open.tcl
source flow/lib/spares.tcl
read_db $out_dir/$::env(PICTURE_DB)

# Spare gates and ties in one colour, spare flops in another
foreach inst [spare_instances] {
  gui::highlight_inst [$inst getName] [expr {[string match DFF* [[$inst getMaster] getName]] ? 1 : 0}]
}

# Wires and names are left out, so that the highlighted cells stand out
# among the placed cells. The GUI's session has no view until one is
# given, so the die is named as the area.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
set hidden {}
foreach control {Nets/Signal Nets/Clock Nets/Power Nets/Ground Misc/Instances/Names Layers/M2 Layers/M3 Layers/M4
  Layers/M5 Layers/M6 Layers/M7 Layers/M8 Layers/M9} {
  lappend hidden -display_option [list $control false]
}
save_image -area $area -width $picture_width {*}$hidden $::env(PICTURE_OUT)
