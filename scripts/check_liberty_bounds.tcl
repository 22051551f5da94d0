# ============================================================================
# check_liberty_bounds.tcl
# Early and late Liberty views against the routed block
# ============================================================================

source flow/lib/bounds.tcl

set block  $::env(BLOCK)
set corner $::env(CORNER)
set out    $::env(OUT)
set early  $::env(EARLY_LIB)
set late   $::env(LATE_LIB)
set spef   $::env(CHECK_SPEF)
set block_libs [expr {[info exists ::env(VIEW_LIBS)] ? $::env(VIEW_LIBS) : ""}]
set early_libs [expr {[info exists ::env(VIEW_EARLY_LIBS)] ? $::env(VIEW_EARLY_LIBS) : ""}]
file mkdir $out

proc finish {status message} {
  global block corner
  puts "LIBERTY BOUNDS [expr {$status ? "FAIL" : "PASS"}] $block $corner$message"
  exit $status
}

foreach file [concat [list $::env(CHECK_DB) $spef $::env(CHECK_SDC) $early $late] $block_libs $early_libs] {
  if {![file exists $file] || [file size $file] == 0} {
    finish 1 ": no file $file"
  }
}

# ----------------------------------------------------------------------------
# Routed block
# ----------------------------------------------------------------------------

read_bounds_design $::env(CHECK_DB) $spef $::env(CHECK_SDC) $corner $block_libs $early_libs

# Loads: the views' table points, the points midway between them, where
# the tables interpolate, and the SDC's own load
set channel [open $late]
set text [read $channel]
close $channel
if {![regexp {index_1\("([^"]+)"\)} $text -> index]} {
  finish 1 ": $late has no load index"
}
set points [lmap load [split $index ,] {string trim $load}]
set loads $points
foreach low [lrange $points 0 end-1] high [lrange $points 1 end] {
  lappend loads [format %.4f [expr {sqrt($low * $high)}]]
}
set loads [lsort -real -unique [concat $loads $bounds_loads]]

set database $out/database.txt
set channel [open $database w]
foreach clock [all_clocks] {
  puts $channel [format "clock %s %s %.4f" [get_full_name $clock] \
    [get_full_name [lindex [get_property $clock sources] 0]] [get_property $clock period]]
}
set slews [nominal_slews]
dict for {port slew} $slews {
  if {$port in [clock_ports]} {
    utl::report [format "%s nominal slew %.1f ps" $port $slew]
  }
}
measure_outputs $channel $spef $loads $slews {0 1}
measure_inputs $channel $slews {{0 0} {0 1} {1 0} {1 1}}
close $channel
utl::report "Loads: [join $loads {, }] fF"

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# Any message while the views are read fails the check: OpenSTA only warns
# when an early arc has no twin in the late view, and then times the late
# arc on both sides.
set views $out/views.txt
set ::env(ARCS_GRID)    $database
set ::env(ARCS_OUT)     $views
set ::env(ARCS_WRAPPER) $out/wrapper.v
if {[catch {exec sta -no_init -no_splash -threads 1 -exit scripts/liberty_view_arcs.tcl > $out/views.log 2>@1} message]} {
  finish 1 ": reading the views failed (see $out/views.log)"
}
set channel [open $out/views.log]
set log [read $channel]
close $channel
foreach line [split $log \n] {
  if {[regexp {Warning|Error} $line]} {
    puts "FAIL $line"
    finish 1 ": messages while the views were read (see $out/views.log)"
  }
}

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

set status [catch {exec python3 scripts/liberty_bounds.py compare $database $views 2>@1} report]
puts $report
if {$status} {
  finish 1 ""
}
finish 0 ""
