# ============================================================================
# open.tcl
# Shared OpenROAD session setup
# ============================================================================

set block   $::env(BLOCK)
set out_dir $::env(BLOCK_DIR)
source flow/lib/platform.tcl
source flow/$block/setup.tcl

proc read_physical_views {} {
  global tech_lef cell_lefs sram_lefs black_box_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $sram_lefs $black_box_lefs] {
    read_lef $lef
  }
}

# One corner per session. The standard cells go first, because the first
# Liberty file sets the SDC units (ps, fF).
proc read_timing_views {corner} {
  global sram_libs black_box_libs platform_dir
  source $platform_dir/liberty_suppressions.tcl
  foreach lib [cell_libs $corner {LVT RVT SLVT}] {
    read_liberty $lib
  }
  foreach lib [concat $sram_libs [black_box_corner_libs $corner]] {
    read_liberty $lib
  }
}

proc black_box_corner_libs {corner} {
  global black_box_libs
  set libs {}
  foreach lib $black_box_libs {
    lappend libs [string map [list _SS. _${corner}.] $lib]
  }
  return $libs
}

# The kit gives M8 and M9 no resistance, which stops the power-grid analysis.
proc set_parasitics {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1
  set_wire_rc -clock -layer M5
}

proc open_stage {db} {
  global out_dir
  read_db $out_dir/$db
  read_timing_views SS
}

proc read_mode_sdc {mode} {
  global block
  read_sdc flow/$block/$mode.sdc
}

proc object_names {objects} {
  set names {}
  foreach object $objects {
    lappend names [get_full_name $object]
  }
  return $names
}
