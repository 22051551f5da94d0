# ============================================================================
# hold_and_spares.tcl
# A lane database with too many hold buffers and no spare cells, for the
# hold-buffer and spare-cell items of scripts/check_targets.tcl
# ============================================================================

# Buffers of the design repair are renamed as hold buffers until the count
# is over the limit, and every spare cell is removed.
set db [odb::dbDatabase_create]
odb::read_db $db $::env(LANE_DB)
set block [[$db getChip] getBlock]

# Spares and their tie nets are dont_touch, which is lifted first.
set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        $net setDoNotTouch 0
      }
    }
    lappend spares $inst
  }
}
foreach inst $spares {
  odb::dbInst_destroy $inst
}
set removed [llength $spares]

set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {$renamed < $::env(HOLD_COUNT) && [string match BUF* [[$inst getMaster] getName]]
            && ![regexp {^(hold|scan_en_hold_)\d+$} $name]} {
    $inst rename "hold[expr {900000 + $renamed}]"
    incr renamed
  }
}
puts "renamed $renamed buffers as hold buffers, removed $removed spare cells"
odb::write_db $db $::env(OUT)
