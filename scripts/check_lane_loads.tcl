# ============================================================================
# check_lane_loads.tcl
# The top's load on each lane output against the lane SDC's output load
# ============================================================================

# The lane is timed with the load of its SDC's set_load on every output;
# the top's wires and pins on a lane output must not exceed it (finding F2
# of the design review). The load is read at SS from the top's routed
# database and its extracted parasitics, as the top's net on the lane pin
# gives it: the top's wire and the pins it drives, the lane pin left out.

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set ::env(BLOCK) vpu_top
set ::env(BLOCK_DIR) [setting TOP_DIR build/vpu_top]
source flow/lib/open.tcl

set top_db   [setting TOP_DB build/vpu_top/eco.odb]
set top_spef [setting TOP_SPEF build/signoff/vpu_top/parasitics/SS.spef]
set lane_sdc [setting LANE_SDC flow/vpu_lane/func.sdc]

proc stop {message} {
  puts "FAIL $message"
  puts "LANE LOADS FAIL"
  exit 1
}

foreach file [list $top_db $top_spef $lane_sdc] {
  if {![file exists $file]} {
    stop "no file $file"
  }
}
set channel [open $lane_sdc]
set text [read $channel]
close $channel
if {![regexp -line {^\s*set_load\s+([0-9.]+)\s+\[all_outputs\]} $text -> limit]} {
  stop "no set_load on all outputs in $lane_sdc"
}

read_db $top_db
read_timing_views SS
read_spef $top_spef

set worst 0.0
set worst_pin ""
set outputs 0
set over 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "vpu_lane"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set net [get_nets -of_objects $pin]
    sta::redirect_string_begin
    report_net -digits 3 [get_full_name $net]
    set report [sta::redirect_string_end]
    if {![regexp {Total capacitance:\s*([0-9.]+)(?:-([0-9.]+))?} $report -> low high]} {
      stop "no capacitance in report_net of [get_full_name $net]"
    }
    if {$high eq ""} {
      set high $low
    }
    # report_net counts the loads' pins and the wire, not the driving pin.
    set load $high
    incr outputs
    if {$load > $limit} {
      incr over
      puts [format "over: %s %.2f fF" [get_full_name $pin] $load]
    }
    if {$load > $worst} {
      set worst $load
      set worst_pin [get_full_name $pin]
    }
  }
}
if {$outputs == 0} {
  stop "no lane output in $top_db"
}
puts [format "lane outputs: %d, heaviest top load %.2f fF at %s, lane SDC load %s fF, %d over" \
  $outputs $worst $worst_pin $limit $over]
if {$over} {
  puts "LANE LOADS FAIL"
  exit 1
}
puts "LANE LOADS PASS"
exit 0
