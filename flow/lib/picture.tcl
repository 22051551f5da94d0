# ============================================================================
# picture.tcl
# Layout picture of a stage's database
# ============================================================================

source flow/lib/open.tcl
read_db $out_dir/$::env(PICTURE_DB)

# Supply nets and the upper straps are left out, so that macros, cells and
# signal wires stay visible.
set hidden {}
foreach control {Nets/Power Nets/Ground Layers/M7 Layers/M8 Layers/M9} {
  lappend hidden -display_option [list $control false]
}
if {[info exists ::env(PICTURE_WIDTH)]} {
  set picture_width $::env(PICTURE_WIDTH)
}
save_image -width $picture_width {*}$hidden $::env(PICTURE_OUT)
