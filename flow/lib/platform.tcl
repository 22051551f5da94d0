# ============================================================================
# platform.tcl
# ASAP7 kit views read in place
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------

set tech_lef  $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set sram_lefs [list \
  $platform_dir/lef/fakeregfile_64x64.lef \
  $platform_dir/lef/fakeregfile_128x64.lef]

set site          asap7sc7p5t
set tap_cell      TAPCELL_ASAP7_75t_L
set row_height    0.270
set site_width    0.054

# ----------------------------------------------------------------------------
# Timing views by corner
# ----------------------------------------------------------------------------

# Corner names follow the Liberty file names: SS 0.63 V 100 C, TT, FF.
proc cell_libs {corner vts} {
  global lib_dir
  set files {}
  foreach vt $vts {
    foreach group {INVBUF_%s_%s_nldm_220122.lib.gz AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz \
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      lappend files $lib_dir/asap7sc7p5t_[format $group $vt $corner]
    }
  }
  return $files
}

# The SRAMs have a typical view only, so every corner reads it.
set sram_libs [list $lib_dir/fakeregfile_64x64.lib $lib_dir/fakeregfile_128x64.lib]

# ----------------------------------------------------------------------------
# Cell choice
# ----------------------------------------------------------------------------

# DFFHQx4 and the set/reset flop have no scan twin. The fractional drives
# stay barred as in the kit.
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*
  DHL* DLL* DFFLQ*
}

# Placement and repair may use every Vt and resize scan flops.
set place_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_* DHL* DLL*}

# Flops and clock gates stay LVT. SLVT is held back until setup repair,
# which may use it for logic.
set fixed_vt_dont_use {
  SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL
  ICG*_ASAP7_75t_R ICG*_ASAP7_75t_SL
}
set slvt_cells {*_ASAP7_75t_SL}

# Scan twin of each flop that synthesis can leave
set scan_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}
