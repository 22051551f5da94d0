# ============================================================================
# eco_vt.tcl
# Threshold-voltage swaps on the ECO's routed and extracted block
# ============================================================================

# The ECO's own route costs setup on the nets that its session estimated
# from placement: in release run d59ddad the store engine's head-gate
# enable went from +30.0 ps in the session to -1.8 ps on the extraction
# after the route. A cell of another threshold voltage has the same
# footprint and pins, so a swap needs no wire and the extraction stays
# valid. The drivers of pins over their slew limit are swapped first.
# Then cells on the worst setup path are swapped to SLVT one at a time,
# the slowest stage first, until the path meets eco_vt_margin, and a swap
# that takes hold below eco_vt_hold_floor is undone.
#
# The swaps are made with odb in a session of their own. repair_timing's
# VT move, made on a routed block inside an incremental global route,
# removed the wires of the swapped cell's nets (a trial on run
# d59ddad's ECO database), and a database written after an extraction
# keeps the extractor's wires, not the router's.

source flow/lib/open.tcl
source flow/lib/clock.tcl
open_corners eco.odb {SS FF}

set ::clock_tree_built 1
read_mode_sdc func
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
set_propagated_clock [all_clocks]
set_parasitics
foreach corner {SS FF} {
  read_spef -corner $corner $out_dir/eco.spef
}
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2

# Each stage of a path's data part, from its startpoint on: {instance
# delay} for each cell output that is not a register's or a clock gate's
proc path_stages {path_end} {
  set stages {}
  set start [get_full_name [get_property $path_end startpoint]]
  set started 0
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[get_full_name $pin] eq $start} {
      set started 1
    } elseif {$started && [get_property $pin direction] eq "output"} {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {![regexp {^(DFF|SDF|ICG|DHL|DLL)} [[$inst getMaster] getName]]} {
        lappend stages [list [$inst getName] [expr {$arrival - $previous}]]
      }
    }
    set previous $arrival
  }
  return $stages
}

# SLVT twin of a master, or "" when it has none or is already SLVT
proc slvt_twin {master_name} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master_name -> stem]} {
    return ""
  }
  set twin [[ord::get_db] findMaster ${stem}SL]
  return [expr {$twin eq "NULL" ? "" : $twin}]
}

set block [ord::get_db_block]
# Slacks in the SDC's unit, ps
proc worst_hold {} {
  return [sta::time_sta_ui [sta::worst_slack_cmd min]]
}
set hold_floor [expr {min([worst_hold], $eco_vt_hold_floor)}]
set barred [dict create]
set swapped {}

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------

# Pins over their slew limit on the extraction, from the timer's report.
# A count that the report's lines do not account for fails.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 4
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  set count [sta::max_slew_violation_count]
  if {$count != [llength [lsort -unique $pins]]} {
    utl::error FLW 97 "slew: the timer counts $count pins over their limit, its report names [llength [lsort -unique $pins]]"
  }
  return [lsort -unique $pins]
}

# The driver of a pin's net, as an odb instance, or "" for a port or a
# block's pin
proc net_driver {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    set pin [get_pins -quiet [string map {[ \[ ] \]} $pin_name]]
  }
  if {$pin eq ""} {
    utl::error FLW 98 "slew: no pin $pin_name"
  }
  foreach other [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $other]]
    if {![[$inst getMaster] isBlock]} {
      return $inst
    }
  }
  return ""
}

# A scan link's slew can pass its limit only on the extraction after the
# ECO's route: in release run 40d5ce9, u_slide_engine.read_head[190]_reg/SI
# reached 323.2 ps against 320 ps at SS, in both modes, with the wire as
# routed. The driver of each pin over its limit is swapped to SLVT, which
# drives harder from the same footprint, and the swap is undone when hold
# falls below the floor.
set slew_left {}
foreach pin [slew_violators] {
  set driver [net_driver $pin]
  if {$driver eq "" || [dict exists $barred [$driver getName]] || [slvt_twin [[$driver getMaster] getName]] eq ""} {
    lappend slew_left $pin
    continue
  }
  set old [$driver getMaster]
  $driver swapMaster [slvt_twin [$old getName]]
  if {[worst_hold] < $hold_floor} {
    $driver swapMaster $old
    dict set barred [$driver getName] 1
    lappend slew_left $pin
    continue
  }
  lappend swapped [list [$driver getName] [$old getName] [[$driver getMaster] getName]]
}
set slew_after [slew_violators]
puts "Slew: [llength $slew_after] pins over their limit after the swaps: [join $slew_after { }]"

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------
for {set round 0} {$round < $eco_vt_max_swaps} {incr round} {
  set path_end [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
  set slack [get_property $path_end slack]
  if {$slack >= $eco_vt_margin} {
    break
  }
  set best ""
  set best_delay 0.0
  foreach stage [path_stages $path_end] {
    lassign $stage name delay
    set inst [$block findInst $name]
    if {[dict exists $barred $name] || [slvt_twin [[$inst getMaster] getName]] eq ""} {
      continue
    }
    if {$delay > $best_delay} {
      set best $inst
      set best_delay $delay
    }
  }
  if {$best eq ""} {
    utl::warn FLW 96 [format "VT swaps: no cell left to swap on the path to %s (%.2f ps)" \
      [get_full_name [get_property $path_end endpoint]] $slack]
    break
  }
  set old [$best getMaster]
  $best swapMaster [slvt_twin [$old getName]]
  if {[worst_hold] < $hold_floor} {
    $best swapMaster $old
    dict set barred [$best getName] 1
    continue
  }
  lappend swapped [list [$best getName] [$old getName] [[$best getMaster] getName]]
}
foreach entry $swapped {
  utl::report "VT swap: [join $entry { }]"
}
utl::report "VT swaps: [llength $swapped], undone for hold: [dict size $barred]"
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2

# The database is written before any extraction, which would replace the
# router's wires with its own.
if {[llength $swapped]} {
  write_db  $out_dir/eco.odb
  write_def $out_dir/eco.def
}
