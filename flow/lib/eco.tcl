# ============================================================================
# eco.tcl
# Hold repair on the routed and extracted block
# ============================================================================

source flow/lib/open.tcl
source flow/lib/clock.tcl
source flow/lib/drc_fix.tcl
open_corners final.odb {SS FF}

set ::clock_tree_built 1
read_mode_sdc func
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
set_propagated_clock [all_clocks]
set_parasitics
set_dont_use $place_dont_use
set_dont_use $fixed_vt_dont_use
set_dont_use $slvt_cells
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The routed block is extracted in a session of its own (extract.tcl).
# Extraction rewrites every wire and drops the router's patches, and the
# route of the edits then started from 680,515 violations at 30% of its
# first iteration. One set of extraction rules serves both corners.
# The nets that repair creates or changes are estimated from placement.
# Estimating every net first and then reading the SPEF stopped repair with
# EST-0104 (inconsistent parasitics state); reading the SPEF alone left the
# new nets on wire load models (EST-0027), and a slew buffer sized on them
# once put -125.5 ps on three scan_out paths. Naming the placement estimate
# as the source after the SPEF is read serves both (a probe on the routed
# lane: 3 slew and 21 hold buffers, no EST-0104 and no EST-0027).
foreach corner {SS FF} {
  read_spef -corner $corner $out_dir/final.spef
}
est::set_parasitics_src placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Port registers clocked early
# ----------------------------------------------------------------------------

# A register on a port's path must be clocked near the mean arrival, and
# the SRAMs' neighbours share the SRAMs' early leaf nets. Each register
# clocked more than the window before the mean gets delay buffers at its
# clock pin, one for each 20 ps or so, three at most.
#
# The registers are every one that a core or scan input reaches, and every
# one that reaches a core or scan output. A register's arrival is taken as
# the sign-off's clocks check takes it, the mean of its earliest and latest
# rising arrival at SS, against the mean of all registers. In release run
# 40d5ce9 the check failed on ld_word_data[218]_reg, the first register of
# a scan chain (from scan_in[16]), at 62.1 ps before the mean against
# 55.6 ps: this procedure had searched only the core ports, kept one
# startpoint for each output, and read each register's latest arrival of
# either edge (447.8 ps for that register, its falling edge; 390.7 ps
# rising as the check reads it).
proc rising_arrival {pin clock corner} {
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $arrivals $clock $corner]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $arrivals $clock $corner]]
}

proc delay_early_port_registers {clock window buffer} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inputs [get_ports -filter "direction == input" {disp_* ld_* st_* cmp_* scan_in*}]
  set outputs [get_ports -filter "direction == output" {disp_* ld_* st_* cmp_* scan_out*}]
  set registers {}
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    lappend registers [get_cells -quiet -of_objects $pin]
  }
  foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
    lappend registers [get_cells -quiet -of_objects $pin]
  }
  # Every arrival is read before the first buffer goes in.
  set mean [mean_clock_arrival $clock SS]
  set early {}
  set counted 0
  set seen [dict create]
  foreach inst $registers {
    if {$inst eq ""} {
      continue
    }
    set db_inst [sta::sta_to_db_inst $inst]
    set iterm [$db_inst findITerm CLK]
    if {$iterm eq "NULL" || [dict exists $seen [$db_inst getName]]} {
      continue
    }
    # A clock gate is early by design, and delaying it delays every
    # register behind it: on run final_02dd76e three buffers ahead of the
    # store data's gate (an endpoint of st_ready) put 120 port registers
    # over the port skew limit.
    if {[$db_inst findITerm GCLK] ne "NULL"} {
      continue
    }
    dict set seen [$db_inst getName] 1
    set arrival [rising_arrival [get_pins [$iterm getName]] $clock SS]
    if {$arrival eq ""} {
      continue
    }
    incr counted
    if {$arrival < $mean - $window} {
      lappend early [list $db_inst $iterm $arrival]
    }
  }
  foreach entry $early {
    lassign $entry db_inst iterm arrival
    set count [expr {min(3, int(ceil(($mean - $window - $arrival) / 20.0)))}]
    set location [lmap value [$db_inst getLocation] {expr {$value / double($dbu)}}]
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell $buffer -load_pins [list [$iterm getName]] -location $location \
        -buffer_name port_delay_buffer -net_name port_delay_net
    }
    puts [format "Port register %s: %.1f ps, %.1f ps before the mean, %d delay cells" \
      [$db_inst getName] $arrival [expr {$mean - $arrival}] $count]
  }
  set delayed [llength $early]
  utl::report [format "Port registers on %s: %d, delayed: %d, mean arrival %.1f ps" $clock $counted $delayed $mean]
}

# ----------------------------------------------------------------------------
# Block clock pins on the routed tree
# ----------------------------------------------------------------------------

# The clock stage brings each block's clock pin to the mean register
# arrival less the block's insertion on estimated wires. On the routed top
# of release run 2919f7f, flat timing at SS put the lanes' registers 19.3
# to 41.0 ps before the top's (against 10 ps at most), with the pins 20 to
# 40 ps earlier than at the clock stage. This session reads the pins' drivers
# 12 to 15 ps later than flat timing reads the pins on the same extraction,
# so the amount that each pin is moved is taken from the stage's flat timing
# (flat_detail/func_SS/lane_boundary.rpt), and only the result is read here.
# Delay cells go between each pin's buffer and the pin, so that only that
# short net is estimated again and the trunk keeps its extracted wire.
# Each cell is sized for the nearest arrival, and one that still leaves
# the pin further from its arrival is taken out again. A late pin is
# reported as it is.
proc flat_block_offsets {report} {
  if {![file exists $report]} {
    utl::error FLW 86 "no flat timing lane report $report"
  }
  set offsets [dict create]
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    if {[regexp {^(\S+) clock insertion .* register mean [-0-9.]+ ps, ([-+0-9.]+) ps from the top's} $line -> name offset]} {
      dict set offsets $name $offset
    }
  }
  close $channel
  return $offsets
}

proc block_pin_driver {name pin} {
  set iterm [[[ord::get_db_block] findInst $name] findITerm $pin]
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return $other
    }
  }
  utl::error FLW 84 "no driver on $name/$pin"
}

proc block_pin_arrival {name pin clock} {
  return [pin_arrival [get_pins [[block_pin_driver $name $pin] getName]] $clock]
}

proc trim_block_pins_routed {names pin clock offsets delay_cells step} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set largest 0.0
  foreach name $names {
    if {![dict exists $offsets $name]} {
      utl::error FLW 87 "flat timing gives no register arrival for $name"
    }
    set inst [$block findInst $name]
    set iterm [$inst findITerm $pin]
    lassign [$iterm getAvgXY] found x y
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    set before [block_pin_arrival $name $pin $clock]
    set target [expr {$before - [dict get $offsets $name]}]
    set count 0
    while {$count < 6} {
      set gap [expr {$target - [block_pin_arrival $name $pin $clock]}]
      if {$gap < $step / 2.0} {
        break
      }
      set source [$iterm getNet]
      insert_buffer -buffer_cell [lindex $delay_cells 0] -net [$source getName] -load_pins [list $name/$pin] \
        -location $location -buffer_name block_pin_delay -net_name block_pin_delay_net
      # Each new cell is sized for the nearest arrival before it is judged:
      # in release run 40d5ce9 lane 0 was 13.0 ps early, the first cell of
      # the list overshot by as much, and the lane was left without one
      # (-14.3 ps in the sign-off's flat timing, against 10 ps).
      set cell [[[block_pin_driver $name $pin] getInst] getName]
      set best [lindex $delay_cells 0]
      set best_gap [expr {abs($target - [block_pin_arrival $name $pin $clock])}]
      foreach master [lrange $delay_cells 1 end] {
        replace_cell $cell $master
        set trial [expr {abs($target - [block_pin_arrival $name $pin $clock])}]
        if {$trial < $best_gap} {
          set best $master
          set best_gap $trial
        }
      }
      replace_cell $cell $best
      if {abs($target - [block_pin_arrival $name $pin $clock]) >= $gap} {
        set net [$iterm getNet]
        set cell [[block_pin_driver $name $pin] getInst]
        $iterm disconnect
        $iterm connect $source
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $net
        break
      }
      incr count
    }
    set arrival [block_pin_arrival $name $pin $clock]
    set largest [expr {max($largest, abs($target - $arrival))}]
    utl::report [format "%s/%s: %d delay cells, driver at %.1f ps (%.1f before), aim %.1f ps (flat offset %+.1f ps)" \
      $name $pin $count $arrival $before $target [dict get $offsets $name]]
  }
  return $largest
}

# ----------------------------------------------------------------------------
# Block outputs over their load
# ----------------------------------------------------------------------------

# A block is timed with its SDC's output load, and the top's wire and pins
# on each block output must stay under it. On the routed top of release
# run 2919f7f, u_lane1/scan_out[3] drove 32.16 fF against the lane SDC's
# 30 fF. Each block output whose net carries more than the given load on
# the extraction gets a buffer at its pin, so that the block drives only
# that buffer; the net behind it is routed again.
proc net_load {net} {
  sta::redirect_string_begin
  report_net -digits 3 [get_full_name $net]
  set report [sta::redirect_string_end]
  if {![regexp {Total capacitance:\s*([0-9.]+)(?:-([0-9.]+))?} $report -> low high]} {
    utl::error FLW 88 "no capacitance in report_net of [get_full_name $net]"
  }
  if {$high eq ""} {
    return $low
  }
  return $high
}

proc buffer_block_outputs {master_name limit buffer} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set heavy {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set load [net_load [get_nets -of_objects [get_pins [$iterm getName]]]]
      if {$load > $limit} {
        lappend heavy [list $iterm $load]
      }
    }
  }
  foreach entry $heavy {
    lassign $entry iterm load
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell $buffer -net [[$iterm getNet] getName] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name block_output_buffer -net_name block_output_net
    utl::report [format "%s: %.2f fF, buffered at the pin" [$iterm getName] $load]
  }
  utl::report [format "Block outputs over %.1f fF: %d" $limit [llength $heavy]]
}

# ----------------------------------------------------------------------------
# Hold as flat timing reads it
# ----------------------------------------------------------------------------

# The lane's Liberty has one delay table per arc, its slowest, so hold from
# a lane output reads far better here than in flat timing of both levels:
# on the routed top of commit 8892561, g_capture[2].st_word[38]_reg/D had
# +26.0 ps at FF here and -21.4 ps flat, report_q[13]_reg/D +48.2 and
# -21.8 ps. The stage's flat timing of the detailed route lists every
# endpoint under 40 ps of hold slack in each mode and corner. Each top
# endpoint under the margin there gets, on its clock pin, the SDC's hold
# uncertainty plus the amount by which this session reads it better, so
# that the repair below works to flat timing's figure.
proc flat_hold_uncertainty {files margin base} {
  set flat [dict create]
  foreach file $files {
    if {![file exists $file]} {
      utl::error FLW 80 "no flat hold list $file"
    }
    set channel [open $file]
    foreach line [split [read $channel] \n] {
      if {[llength $line] != 2} {
        continue
      }
      lassign $line pin slack
      if {![dict exists $flat $pin] || $slack < [dict get $flat $pin]} {
        dict set flat $pin $slack
      }
    }
    close $channel
  }
  # The endpoints under the margin are found first, then timed here in one
  # pass, and only then given their uncertainty, since each change of
  # uncertainty makes the next query time the design again.
  set inside 0
  set pins {}
  set clock_pins [dict create]
  dict for {name slack} $flat {
    if {$slack >= $margin} {
      continue
    }
    if {[regexp {^u_lane[0-3]/} $name]} {
      incr inside
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_pins -quiet [string map {[ \[ ] \]} $name]]
    }
    if {$pin eq ""} {
      utl::error FLW 81 "flat hold endpoint $name not found"
    }
    set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/CLK]
    if {$clock_pin eq ""} {
      utl::error FLW 82 "flat hold endpoint $name has no CLK pin"
    }
    lappend pins $pin
    dict set clock_pins [get_full_name $pin] $clock_pin
  }
  set here [dict create]
  if {[llength $pins]} {
    foreach path_end [find_timing_paths -to $pins -path_delay min -group_path_count 1000000 -endpoint_path_count 1] {
      dict set here [get_full_name [$path_end pin]] [get_property $path_end slack]
    }
  }
  # A flop's D and SI share its clock pin, which takes the larger gap.
  set gaps [dict create]
  dict for {name clock_pin} $clock_pins {
    if {![dict exists $here $name]} {
      utl::error FLW 83 "flat hold endpoint $name has no hold path here"
    }
    set gap [expr {[dict get $here $name] - [dict get $flat $name]}]
    set clock_name [get_full_name $clock_pin]
    if {$gap > 0 && (![dict exists $gaps $clock_name] || $gap > [lindex [dict get $gaps $clock_name] 1])} {
      dict set gaps $clock_name [list $clock_pin $gap]
    }
  }
  set raised 0
  set largest 0.0
  dict for {clock_name entry} $gaps {
    lassign $entry clock_pin gap
    set_clock_uncertainty -hold [expr {$base + $gap}] $clock_pin
    set largest [expr {max($largest, $gap)}]
    incr raised
  }
  utl::report [format "Flat hold: %d endpoints under %.0f ps, %d clock pins given %.1f ps more at most, %d inside the lanes left out" \
    [expr {[dict size $clock_pins] + $inside}] $margin $raised $largest $inside]
}

# The lists come from the stage's flat timing (make top-eco), and 8 ps is
# the SDC's hold uncertainty.
set flat_hold_lists {}
foreach run {func_SS func_FF shift_SS shift_FF} {
  lappend flat_hold_lists $out_dir/flat_detail/hold_$run.txt
}
flat_hold_uncertainty $flat_hold_lists $eco_hold_margin 8
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------

# Only new and resized cells may move. The cells that were there are
# locked around the legalization and released after it.
remove_fillers
set block_db [ord::get_db_block]
set locked {}
set before [dict create]
foreach inst [$block_db getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set net_pins [dict create]
foreach net [$block_db getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  dict set net_pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
}

global_route -start_incremental
if {[info exists eco_port_window]} {
  delay_early_port_registers clk $eco_port_window $clock_delay_cell
}
if {[info exists eco_block_output_load]} {
  buffer_block_outputs vpu_lane $eco_block_output_load $eco_block_output_buffer
}
if {[info exists eco_block_pins]} {
  set offsets [flat_block_offsets $out_dir/flat_detail/func_SS/lane_boundary.rpt]
  set gap [trim_block_pins_routed $eco_block_pins clk clk $offsets $eco_block_delay_cells 20.0]
  utl::report [format "Block clock pins within %.1f ps of their arrival" $gap]
}
repair_design {*}$repair_design_args

# Setup on the extracted route. Release run 2919f7f's top lost 23 ps between
# its global route (-2.3 ps) and sign-off (-20.8 ps at SS): a clock gate's
# enable (u_store_engine.u_head_gate) driven by an AO32x1 over 19 fF of
# routed wire, at a 249 ps slew. Sizing and buffering here see that wire;
# hold is repaired after, so that setup repair cannot undo it.
if {[info exists eco_setup_margin]} {
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -max_utilization $max_utilization
  report_worst_slack -max -digits 1
}
repair_hold $eco_hold_margin $max_utilization

# A resized cell keeps its origin and grows over its neighbours, so it is
# legalized like the new cells.
set resized 0
foreach inst $locked {
  if {[[$inst getMaster] getName] ne [lindex [dict get $before [$inst getName]] 2]} {
    $inst setPlacementStatus PLACED
    incr resized
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# A net is routed again when its pins changed, or when a cell on it moved
# or changed master, since its old wire ends on pin shapes that are gone.
set changed [dict create]
foreach inst $locked {
  lassign [dict get $before [$inst getName]] location orient master
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient || [[$inst getMaster] getName] ne $master} {
    dict set changed [$inst getName] 1
  }
}
set rerouted 0
foreach net [$block_db getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  set stale [expr {![dict exists $net_pins [$net getName]] || [dict get $net_pins [$net getName]] ne $pins}]
  foreach iterm [$net getITerms] {
    if {[dict exists $changed [[$iterm getInst] getName]]} {
      set stale 1
    }
  }
  if {$stale} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
utl::report "Cells resized: $resized, changed after legalization: [dict size $changed]"
utl::report "Wires removed for rerouting: $rerouted"
global_route -end_incremental -allow_congestion -congestion_report_file $out_dir/congestion_eco.rpt

# ----------------------------------------------------------------------------
# Detailed route, fill and final database
# ----------------------------------------------------------------------------

# The edited database is saved, so that the route can be tried again
# without the repair.
write_db $out_dir/eco_edits.odb

# The route ends after eco_route_end_iteration iterations: in release run
# 40d5ce9 it stood on 342 violations from its fourth iteration to its
# 64th. The nets that the leftover violations name then lose their wires
# and are routed again, in eco_route_fix_rounds rounds of the same length:
# on that run's ECO database, one such round took the 342 to 9 in four
# iterations. What the router's report then names is reported, and the
# sign-off's routing and drc checks judge the layout (flow/lib/drc_fix.tcl).
proc route_eco {route_args report rounds} {
  set block [ord::get_db_block]
  route_retrying $route_args
  set violations [route_violations $report]
  for {set round 1} {[llength $violations] && $round <= $rounds} {incr round} {
    if {![llength [reroute_violations $block $violations $round]]} {
      break
    }
    route_retrying $route_args
    set violations [route_violations $report]
  }
  report_route_left $report "ECO route"
}

set route_args [list -output_drc $out_dir/eco_drc.rpt -verbose 1 -droute_end_iter $eco_route_end_iteration]
route_eco $route_args $out_dir/eco_drc.rpt $eco_route_fix_rounds
if {[check_antennas -report_file $out_dir/eco_antenna.rpt]} {
  repair_antennas
  route_eco $route_args $out_dir/eco_drc.rpt $eco_route_fix_rounds
  check_antennas -report_file $out_dir/eco_antenna.rpt
}
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

write_db  $out_dir/eco.odb
write_def $out_dir/eco.def

# Slack on the repaired layout, extracted again
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/eco.spef
foreach corner {SS FF} {
  read_spef -corner $corner $out_dir/eco.spef
}
report_corner_slack
report_cells
