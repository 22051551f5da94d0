# ============================================================================
# move_macro.tcl
# Placed database copy with one macro moved off track
# ============================================================================

read_db $::env(DB)
set inst [[ord::get_db_block] findInst $::env(MACRO)]
if {$inst eq "NULL"} {
  puts "no instance $::env(MACRO) in $::env(DB)"
  exit 1
}

# 16 nm is a third of the M4 and M5 pitch, as the banks once stood.
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation $x [expr {$y - 16}]
$inst setPlacementStatus FIRM
write_db $::env(OUT)
