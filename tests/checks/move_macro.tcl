# ============================================================================
# move_macro.tcl
# Placed database copy with one macro moved
# ============================================================================

read_db $::env(DB)
set inst [[ord::get_db_block] findInst $::env(MACRO)]
if {$inst eq "NULL"} {
  puts "no instance $::env(MACRO) in $::env(DB)"
  exit 1
}

# By default 16 nm down, a third of the M4 and M5 pitch, as the banks once
# stood.
set dx [expr {[info exists ::env(DX)] ? $::env(DX) : 0}]
set dy [expr {[info exists ::env(DY)] ? $::env(DY) : -16}]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
$inst setPlacementStatus FIRM
write_db $::env(OUT)
