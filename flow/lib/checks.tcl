# ============================================================================
# checks.tcl
# Constraint, macro and supply checks on a placed block
# ============================================================================

source flow/lib/open.tcl
source flow/lib/tracks.tcl
open_stage placed.odb
set_parasitics

set db_block [ord::get_db_block]
set failures {}

# ----------------------------------------------------------------------------
# Constraints by mode
# ----------------------------------------------------------------------------

# Each mode is read in a session of its own by the caller, so the names and
# endpoints of one SDC are judged alone.
set mode $::env(MODE)

utl::teeStringBegin
read_mode_sdc $mode
set messages [utl::teeStringEnd]
set unmatched [regexp -all -line {^\[WARNING STA-\d+\] .* not found\.$} $messages]
if {$unmatched} {
  lappend failures "$mode.sdc: $unmatched names match nothing"
}

estimate_parasitics -placement
utl::teeStringBegin
check_setup -verbose
set messages [utl::teeStringEnd]
foreach line [split $messages \n] {
  if {[regexp {unconstrained|no clock|no input delay|no output delay|loops} $line]} {
    lappend failures "$mode: $line"
  }
}

if {$mode ne "func"} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  exit [llength $failures]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set die [$db_block getDieArea]
set macros {}
foreach inst [$db_block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro $name leaves the die"
  }
  set off_track [pins_off_tracks $inst]
  if {$off_track} {
    lappend failures "macro $name has $off_track signal pins off the tracks of their layer"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set open_pins 0
foreach inst [$db_block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_pins
    }
  }
}
if {$open_pins} {
  lappend failures "$open_pins supply pins on no net"
}

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "$net grid: $message"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "Checks passed: constraints, macros and supplies of $block"
