# ============================================================================
# route_across_band.tcl
# Lane database copy with a wire in a reserved M6 band
# ============================================================================

read_db $::env(LANE_DB)
set block [ord::get_db_block]
set m6    [[ord::get_db_tech] findLayer M6]

# The reserved bands are the M6 obstructions of the lane database.
set band ""
foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] eq $m6} {
    set band [$obstruction getBBox]
    break
  }
}
if {$band eq ""} {
  puts "no reserved M6 band in $::env(LANE_DB)"
  exit 1
}

set grid  [$block findTrackGrid $m6]
set y     [lindex [$grid getGridY] 0]
set pitch [expr {[lindex [$grid getGridY] 1] - $y}]
set y     [expr {$y + (([$band yMin] + [$band yMax]) / 2 - $y) / $pitch * $pitch}]
set die   [$block getDieArea]

set net     [odb::dbNet_create $block band_intruder]
set wire    [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $m6 ROUTED
$encoder addPoint [$die xMin] $y
$encoder addPoint [$die xMax] $y
$encoder end

write_db $::env(OUT)
puts "routed net band_intruder on M6 at y = [expr {double($y) / [$block getDbUnitsPerMicron]}] um"
