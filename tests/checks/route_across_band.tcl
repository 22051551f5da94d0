# ============================================================================
# route_across_band.tcl
# Lane database copy with a wire in a reserved M6 band
# ============================================================================

read_db $::env(LANE_DB)
set block [ord::get_db_block]
set m6    [[ord::get_db_tech] findLayer M6]

# The reserved bands are the M6 obstructions of the lane database.
set bands {}
foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] eq $m6} {
    lappend bands [$obstruction getBBox]
  }
}
if {![llength $bands]} {
  puts "no reserved M6 band in $::env(LANE_DB)"
  exit 1
}

# A wire across the lane on every track of the first two bands takes the
# free share below a third; a single wire would leave it above.
set grid  [$block findTrackGrid $m6]
set y     [lindex [$grid getGridY] 0]
set pitch [expr {[lindex [$grid getGridY] 1] - $y}]
set die   [$block getDieArea]

set net     [odb::dbNet_create $block band_intruder]
set wire    [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
set tracks 0
foreach band [lrange [lsort -command {apply {{a b} {expr {[$b getDY] - [$a getDY]}}}} $bands] 0 1] {
  set first [expr {$y + ([$band yMin] - $y + $pitch - 1) / $pitch * $pitch}]
  for {set track $first} {$track <= [$band yMax]} {incr track $pitch} {
    $encoder newPath $m6 ROUTED
    $encoder addPoint [$die xMin] $track
    $encoder addPoint [$die xMax] $track
    incr tracks
  }
}
$encoder end

write_db $::env(OUT)
puts "routed net band_intruder on $tracks M6 tracks in the two widest reserved bands"
