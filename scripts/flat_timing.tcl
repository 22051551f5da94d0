# ============================================================================
# flat_timing.tcl
# Flat timing of vpu_top and its lanes in OpenSTA
# ============================================================================

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set corner [setting CORNER SS]
set mode   [setting MODE func]
set out    [setting OUT build/checks/flat_timing/$mode/$corner]
file mkdir $out

set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

proc finish {} {
  global failures
  if {[llength $failures]} {
    puts "FLAT TIMING FAIL"
    exit 1
  }
  puts "FLAT TIMING PASS"
  exit 0
}

if {$corner ni {SS TT FF} || $mode ni {func shift}} {
  fail "corner $corner or mode $mode unknown (corners SS, TT, FF; modes func, shift)"
  finish
}

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

# The standard cells go first, because the first Liberty file sets the
# units of the SDC (ps, fF).
source flow/lib/platform.tcl
suppress_msg 1212
set sensor_lib views/sensor/droop_thermal_sensor_$corner.lib
foreach lib [concat [cell_libs $corner {LVT RVT SLVT}] $sram_libs [list $sensor_lib]] {
  if {![file exists $lib]} {
    fail "no Liberty file $lib"
    finish
  }
  read_liberty $lib
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# The lane is linked as its netlist, so no lane Liberty view is read.
set lane_netlist [setting LANE_NETLIST build/vpu_lane/final.v]
set top_netlist  [setting TOP_NETLIST build/vpu_top/final.v]
foreach netlist [list $lane_netlist $top_netlist] {
  if {![file exists $netlist]} {
    fail "no netlist $netlist"
    finish
  }
  read_verilog $netlist
}
link_design vpu_top

set lanes {}
foreach cell [get_cells -filter "ref_name == vpu_lane" *] {
  lappend lanes [get_full_name $cell]
}
set lanes [lsort $lanes]
if {[llength $lanes] != 4} {
  fail "found [llength $lanes] lane instances, not 4"
}

# A lane without a netlist would stand as an empty black box.
foreach lane $lanes {
  if {[llength [get_cells $lane/*]] == 0} {
    fail "$lane has no cells, so its netlist was not linked"
  }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

set lane_spef [setting LANE_SPEF build/signoff/vpu_lane/parasitics/$corner.spef]
set top_spef  [setting TOP_SPEF build/signoff/vpu_top/parasitics/$corner.spef]

if {[file exists $lane_spef]} {
  foreach lane $lanes {
    read_spef -path $lane $lane_spef
  }
} else {
  fail "no lane SPEF $lane_spef"
}
if {[file exists $top_spef]} {
  read_spef $top_spef
} else {
  fail "no top SPEF $top_spef"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc flow/vpu_top/$mode.sdc
set_propagated_clock [all_clocks]

# OpenSTA times a set_load made after read_spef wrongly until the SPEF is
# read again, so the top's SPEF, which holds the port nets, is read twice.
if {[file exists $top_spef]} {
  read_spef $top_spef
}

# OpenSTA keeps one parasitic network a net, so a net that crosses a lane
# boundary kept only the top's part of it: the wire and pins inside the lane
# were lost (about 5 fF and 7 ps on each lane's clock input at FF). The nets
# that reach a lane pin are read again, whole, from both files.
if {[file exists $lane_spef] && [file exists $top_spef]} {
  set boundary_spef $out/boundary.spef
  if {[catch {exec python3 scripts/merge_boundary_spef $top_spef $lane_spef $boundary_spef {*}$lanes} merge_log]} {
    fail "merge_boundary_spef failed: $merge_log"
  } else {
    puts $merge_log
    read_spef $boundary_spef
  }
}

# The top's SDC derates only its own SRAMs. The lane banks have a typical
# view only as well, so they take the lane's 10% here.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set annotation_file [open $out/annotation.rpt w]
puts $annotation_file $annotation
close $annotation_file

# A net that crosses a lane boundary is split between the top's SPEF and the
# lane's, so its driver reads as partially annotated. Only loads on the
# driver's own level count as missing, and a port that drives nothing
# needs no parasitics.
proc level {pin} {
  global lanes
  foreach lane $lanes {
    if {[string match $lane/* $pin]} {
      return $lane
    }
  }
  return top
}

set missing  [dict create]
set partial  {}
set section  ""
set driver   ""
foreach line [split $annotation \n] {
  if {[regexp {Found \d+ unannotated drivers} $line]} {
    set section full
  } elseif {[regexp {Found \d+ partially unannotated drivers} $line]} {
    set section partial
  } elseif {[regexp {^ (\S+)$} $line -> driver] && $section eq "partial"} {
    lappend partial $driver
  } elseif {[regexp {^ (\S+)$} $line -> driver]} {
    # A port's net carries the port's name.
    if {[get_ports -quiet $driver] ne ""} {
      set nets [get_nets -quiet $driver]
      set others 0
    } else {
      set nets [get_nets -quiet -of_objects [get_pins -quiet $driver]]
      set others 1
    }
    foreach net $nets {
      if {[llength [get_pins -quiet -of_objects $net]] > $others} {
        dict set missing $driver 1
      }
    }
  } elseif {[regexp {^  (\S+)$} $line -> load] && $section eq "partial"} {
    if {[level $load] eq [level $driver]} {
      dict set missing $driver 1
    }
  }
}
if {$section ne "partial"} {
  fail "report_parasitic_annotation gave no driver counts (see $out/annotation.rpt)"
}
set boundary 0
foreach driver $partial {
  if {![dict exists $missing $driver]} {
    incr boundary
  }
}
puts "drivers without parasitics on their own level: [dict size $missing]"
puts "drivers of nets that cross a lane boundary:    $boundary"
if {[dict size $missing]} {
  fail "[dict size $missing] drivers without parasitics, for example [lindex [dict keys $missing] 0] (see $out/annotation.rpt)"
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap input_pins} -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap input_pins} -digits 1 > $out/hold.rpt

# ----------------------------------------------------------------------------
# Lane boundaries
# ----------------------------------------------------------------------------

# Each lane's clock insertion as the flat netlist gives it: the mean arrival
# at the lane's registers less the arrival at the lane's clock pin. The top's
# tree is built for the insertion that the lane's timing model gives at SS,
# so at SS the two must agree.
source /opt/signoff/sdc.tcl

# Latency of a rising edge at a pin, midway between early and late, in ps
proc rise_arrival {pin} {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $found clk]} {
    return ""
  }
  return [expr {1e12 * [lindex [dict get $found clk] 1]}]
}

set insertion_file [setting LANE_INSERTION build/vpu_lane/views/vpu_lane_insertion.txt]
set model_insertion ""
if {[file exists $insertion_file]} {
  set channel [open $insertion_file]
  set model_insertion [string trim [read $channel]]
  close $channel
}
set insertion_tolerance 10.0
set lane_mean_tolerance 10.0

set boundary_report [open $out/lane_boundary.rpt w]
set registers [::clock_arrival::latencies]

# Mean arrival of clk at the top's own registers
set top_times {}
if {[dict exists $registers clk]} {
  dict for {pin corners} [dict get $registers clk] {
    if {[llength [split [get_full_name $pin] /]] == 2} {
      lappend top_times [expr {1e12 * [lindex $corners 1]}]
    }
  }
}
if {![llength $top_times]} {
  fail "no clk arrival at the top's registers"
  set top_mean 0.0
} else {
  set top_mean [expr {[tcl::mathop::+ {*}$top_times] / [llength $top_times]}]
  puts $boundary_report [format "top register mean arrival of clk %.1f ps (%d registers)" $top_mean [llength $top_times]]
}
foreach lane $lanes {
  set pin_arrival ""
  foreach pin [get_pins -quiet -of_objects [get_nets $lane/clk]] {
    if {[string match $lane/* [get_full_name $pin]] && [get_property $pin direction] eq "input"} {
      set pin_arrival [rise_arrival $pin]
    }
  }
  set times {}
  if {[dict exists $registers clk]} {
    dict for {pin corners} [dict get $registers clk] {
      if {[string match $lane/* [get_full_name $pin]]} {
        lappend times [expr {1e12 * [lindex $corners 1]}]
      }
    }
  }
  if {$pin_arrival eq "" || ![llength $times]} {
    fail "$lane: no clock arrival at its clock pin or registers"
    continue
  }
  set insertion [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $pin_arrival}]
  set line [format "%s clock insertion %.1f ps (pin %.1f ps, %d registers)" $lane $insertion $pin_arrival [llength $times]]
  if {$corner eq "SS"} {
    if {$model_insertion eq ""} {
      fail "no lane insertion figure $insertion_file"
    } else {
      append line [format ", model %.1f ps" $model_insertion]
      if {abs($insertion - $model_insertion) > $insertion_tolerance} {
        fail [format "%s insertion %.1f ps differs from the model's %.1f ps by more than %.0f ps" \
          $lane $insertion $model_insertion $insertion_tolerance]
      }
    }
  }
  # Release 2.0 balances the top's tree into the lanes: at SS each lane's
  # mean register arrival lies within 10 ps of the top's own (Bakewell-VPU
  # Specification, Power and Hold Recovery, targets).
  set lane_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  append line [format ", register mean %.1f ps, %+.1f ps from the top's" $lane_mean [expr {$lane_mean - $top_mean}]]
  if {$corner eq "SS" && abs($lane_mean - $top_mean) > $lane_mean_tolerance} {
    fail [format "%s mean register arrival %.1f ps is %+.1f ps from the top's %.1f ps (at most %.0f ps)" \
      $lane $lane_mean [expr {$lane_mean - $top_mean}] $top_mean $lane_mean_tolerance]
  }
  puts $line
  puts $boundary_report $line

  # Worst paths into and out of the lane
  set inputs  [get_pins -quiet -filter "direction == input" $lane/*]
  set outputs [get_pins -quiet -filter "direction == output" $lane/*]

  # The budget split at the lane pin (specification, Lane Pins and Port
  # Budgets): the latest arrival at any data pin after the mean register
  # arrival of the top, against 800 ps for the top's side of an input and
  # 278 ps for the lane's side of an output. clk and scan_en are not
  # budgeted. A lane pin is hierarchical in the flat netlist and has no
  # arrival of its own, so an input is read at the lane's cells that load
  # it and an output at the lane's cell that drives it.
  # The chain links (scan_in, scan_out) are reported apart from the
  # functional pins.
  foreach {label pins budget group} [list input $inputs 800.0 functional output $outputs 278.0 functional \
                                          input $inputs 800.0 scan output $outputs 278.0 scan] {
    set worst ""
    set worst_pin ""
    set direction [expr {$label eq "input" ? "input" : "output"}]
    foreach pin $pins {
      set name [get_full_name $pin]
      if {$name in [list $lane/clk $lane/scan_en]} {
        continue
      }
      set is_scan [string match "$lane/scan_*" $name]
      if {$is_scan != ($group eq "scan")} {
        continue
      }
      foreach leaf [get_pins -quiet -of_objects [get_nets -quiet $name]] {
        if {![string match $lane/* [get_full_name $leaf]] || [get_property $leaf direction] ne $direction} {
          continue
        }
        foreach property {arrival_max_rise arrival_max_fall} {
          set value [get_property $leaf $property]
          if {[string is double -strict $value] && $value > -1e30 && ($worst eq "" || $value > $worst)} {
            set worst $value
            set worst_pin $name
          }
        }
      }
    }
    if {$worst eq ""} {
      fail "$lane: no arrival at any $group $label pin"
      continue
    }
    set used [expr {$worst - $top_mean}]
    set side [expr {$label eq "input" ? "top's side" : "lane's side"}]
    puts $boundary_report [format "%s $group %s pins: latest arrival %.1f ps at %s, %.1f ps after the mean register arrival, %s budget %.0f ps, margin %.1f ps" \
      $lane $label $worst $worst_pin $used $side $budget [expr {$budget - $used}]]
    # At SS every lane pin, the chain's scan_out included, keeps within its
    # side of the budget. The split is of the functional cycle (1,111 ps =
    # 800 + 278 + 33 ps); in shift the lane ports have 2 ns each way, the
    # top's scan inputs themselves arrive 2 ns after the clock, and the
    # flat paths' setup and hold below are the check. Run release_40d5ce9's
    # ECO layout reached the lanes' scan_in pins 2,055 to 2,253 ps after
    # the mean in shift, against a setup slack of 3,584 ps.
    if {$corner eq "SS" && $mode eq "func" && $used > $budget} {
      fail [format "%s %s %s pin %s arrives %.1f ps after the mean register arrival, over the %s budget of %.0f ps" \
        $lane $group $label $worst_pin $used $side $budget]
    }
  }
  foreach {label pins} [list into $inputs "out of" $outputs] {
    foreach {check type} {setup max hold min} {
      set path [lindex [find_timing_paths -through $pins -path_delay $type] 0]
      if {$path eq ""} {
        puts $boundary_report "$lane $check $label: no path"
        continue
      }
      set slack [get_property $path slack]
      puts $boundary_report [format "%s worst %s %s: %.1f ps, %s to %s" $lane $check $label $slack \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
}
close $boundary_report

# ----------------------------------------------------------------------------
# Sensor pins
# ----------------------------------------------------------------------------

# Worst setup and hold at each sensor pin, and its clock pin's arrival
# against the mean register arrival of the top
set sensor [get_cells -quiet -filter "ref_name == droop_thermal_sensor" *]
set sensor_report [open $out/sensor.rpt w]
if {[llength $sensor] != 1} {
  fail "found [llength $sensor] sensor instances, not 1"
} else {
  set name [get_full_name $sensor]
  set top_times {}
  dict for {pin corners} [dict get $registers clk] {
    if {[llength [split [get_full_name $pin] /]] == 2} {
      lappend top_times [expr {1e12 * [lindex $corners 1]}]
    }
  }
  set clock_arrival [rise_arrival [get_pins $name/clk]]
  if {$clock_arrival eq "" || ![llength $top_times]} {
    fail "no clock arrival at $name/clk or at the top's registers"
  } else {
    puts $sensor_report [format "%s/clk arrival %.1f ps, top register mean %.1f ps, %.1f ps early" $name \
      $clock_arrival [expr {[tcl::mathop::+ {*}$top_times] / [llength $top_times]}] \
      [expr {[tcl::mathop::+ {*}$top_times] / [llength $top_times] - $clock_arrival}]]
  }
  set pins [lsort [lmap pin_object [get_pins $name/*] {get_full_name $pin_object}]]
  foreach pin $pins {
    if {$pin eq "$name/clk"} {
      continue
    }
    set line $pin
    foreach {check type} {setup max hold min} {
      set path [lindex [find_timing_paths -through [get_pins $pin] -path_delay $type] 0]
      if {$path eq ""} {
        append line "  $check none"
      } else {
        append line [format "  %s %.1f ps" $check [get_property $path slack]]
      }
    }
    puts $sensor_report $line
  }
}
close $sensor_report

# For the top's hold ECO: every endpoint with less than 40 ps of hold
# slack, with its slack in ps, one per line
set hold_list [setting HOLD_LIST ""]
if {$hold_list ne ""} {
  set channel [open $hold_list w]
  foreach path_end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max 40] {
    puts $channel [format "%s %.1f" [get_full_name [$path_end pin]] [get_property $path_end slack]]
  }
  close $channel
}

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "worst setup slack  %8.1f ps  (%s %s)" $setup $mode $corner]
puts [format "worst hold slack   %8.1f ps  (%s %s)" $hold $mode $corner]

if {$setup < 0} {
  fail [format "setup slack %.1f ps (see %s/setup.rpt)" $setup $out]
}
if {$hold < 0} {
  fail [format "hold slack %.1f ps (see %s/hold.rpt)" $hold $out]
}

finish
