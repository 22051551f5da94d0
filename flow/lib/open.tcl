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

# One corner per session, unless the session defines corners and names
# the one to load. The standard cells go first, because the first Liberty
# file sets the SDC units (ps, fF).
proc read_timing_views {corner {scene ""}} {
  global sram_libs black_box_libs platform_dir
  source $platform_dir/liberty_suppressions.tcl
  set option [expr {$scene eq "" ? {} : [list -corner $scene]}]
  foreach lib [cell_libs $corner {LVT RVT SLVT}] {
    read_liberty {*}$option $lib
  }
  foreach lib [concat $sram_libs [black_box_corner_libs $corner]] {
    read_liberty {*}$option $lib
  }
  if {[info exists ::black_box_early_libs]} {
    foreach lib [black_box_corner_libs $corner $::black_box_early_libs] {
      read_liberty {*}$option -min $lib
    }
  }
}

proc black_box_corner_libs {corner {files ""}} {
  global black_box_libs
  if {$files eq ""} {
    set files $black_box_libs
  }
  set libs {}
  foreach lib $files {
    lappend libs [string map [list _SS. _${corner}. _SS_ _${corner}_] $lib]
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

# Share of standard cells in SLVT, taps left out
proc report_vt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  utl::report [format "SLVT share:   %6.1f %% (%d of %d cells, taps left out)" \
    [expr {100.0 * $slvt / max($cells, 1)}] $slvt $cells]
}

# Standard cells by kind, Vt share and utilization
proc report_cells {} {
  set db_block [ord::get_db_block]
  set dbu [$db_block getDbUnitsPerMicron]
  set counts [dict create total 0 scan 0 flop 0 gate 0 tap 0 buffer 0 macro 0]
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
  }
  set core [$db_block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

  utl::report [format "Cells:        %6d (scan flops %d, other flops %d, clock gates %d, taps %d, buffers %d)" \
    [dict get $counts total] [dict get $counts scan] [dict get $counts flop] [dict get $counts gate] \
    [dict get $counts tap] [dict get $counts buffer]]
  utl::report [format "Macros:       %6d" [dict get $counts macro]]
  report_vt_share
  utl::report [format "Cell area:    %8.1f um2, macros %.1f um2, core %.1f um2" $cell_area $macro_area $core_area]
  utl::report [format "Utilization:  %6.1f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
}

proc object_names {objects} {
  set names {}
  foreach object $objects {
    lappend names [get_full_name $object]
  }
  return $names
}
