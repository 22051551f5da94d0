# ============================================================================
# eco1.tcl
# ECO 1: droop-stop hold time on the released top
# ============================================================================

source flow/lib/open.tcl
source flow/lib/clock.tcl
set eco_dir $::env(ECO_DIR)
open_corners eco.odb {SS FF}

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

foreach corner {SS FF} {
  read_spef -corner $corner $out_dir/eco.spef
}
est::set_parasitics_src placement
utl::report "Release 1.0 layout:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The layout escapes the brackets of bus bits in names.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 90 "ECO 1: no instance $name"
  }
  return $inst
}

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 91 "ECO 1: no master $name"
  }
  return $master
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 92 "ECO 1: [$inst getName] has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
set net_pins [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  dict set net_pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
}

# The global router follows every edit from here on, so that the new and
# changed nets get guides. Edits made before this call leave their nets
# without guides, and the detailed router then leaves them open (129 nets
# on the first full run).
global_route -start_incremental

# ----------------------------------------------------------------------------
# Functional patch
# ----------------------------------------------------------------------------

# The patch comes from the frozen and the patched RTL's netlists
# (scripts/eco_cones). New nets keep the patched netlist's names with the
# prefix eco1_, and new registers and clock gates keep their register
# names, so that equivalence pairs them.
source $eco_dir/cones.tcl

set net_of [dict create]
set new_insts {}
set anchors [dict create]
set partner_candidates [dict create]

proc new_net {name} {
  global net_of block
  if {[dict exists $net_of $name]} {
    return [dict get $net_of $name]
  }
  set net [odb::dbNet_create $block [db_name $name]]
  if {$net eq "NULL"} {
    utl::error FLW 93 "ECO 1: net $name exists in the layout"
  }
  dict set net_of $name $net
  return $net
}

# Clock gates first, since flops behind them take their output.
# A new gate drives its eight registers directly, with no clock tree below
# it, and the resizer may not size clock gates. Synthesis gives ICGx1 (LVT),
# which drove the hold counter's flops at 83.3 ps of clock slew at TT
# against the limit of 60 (run release_2b38838). The gate swapped on that
# extracted layout gave, in RVT: ICGx1 98 ps, ICGx2 52, ICGx3 38, ICGx4 31.
# ICGx3 leaves margin for the wires of a new placement.
set eco_gate_master ICGx3
set ordered [concat [lsearch -all -inline -index 1 $eco_registers ICG*] \
  [lsearch -all -inline -not -index 1 $eco_registers ICG*]]
foreach entry $ordered {
  lassign $entry name synth_master output_pin output_net clock_kind clock_value
  if {[regexp {^(DFFHQNx[0-9])_ASAP7_75t_(\w+)$} $synth_master -> flop vt]} {
    set master [find_master [dict get $scan_twins $flop]_ASAP7_75t_$vt]
  } elseif {[regexp {^ICGx[0-9]+_ASAP7_75t_(\w+)$} $synth_master -> vt]} {
    set master [find_master ${eco_gate_master}_ASAP7_75t_$vt]
  } else {
    set master [find_master $synth_master]
  }
  set inst [odb::dbInst_create $block $master [db_name $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 94 "ECO 1: instance $name exists in the layout"
  }
  lappend new_insts $inst
  connect_pin $inst $output_pin [new_net $output_net]
  if {$clock_kind eq "net"} {
    connect_pin $inst CLK [new_net $clock_value]
  } else {
    set candidates {}
    foreach partner $clock_value {
      set partner_inst [$block findInst [db_name $partner]]
      if {$partner_inst ne "NULL"} {
        lappend candidates $partner_inst
      }
    }
    if {![llength $candidates]} {
      utl::error FLW 95 "ECO 1: no partner of $name in the layout"
    }
    dict set partner_candidates $name $candidates
  }
}

# Cone leaves are nets of the layout, or new ties
foreach entry $eco_leaves {
  lassign $entry name kind first second
  switch $kind {
    port {
      set bterm [$block findBTerm $first]
      if {$bterm eq "NULL"} {
        utl::error FLW 96 "ECO 1: no port $first"
      }
      dict set net_of $name [$bterm getNet]
    }
    const {
      set tie [odb::dbInst_create $block [find_master [expr {$first ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]] [db_name ${name}_tie]]
      lappend new_insts $tie
      connect_pin $tie [expr {$first ? "H" : "L"}] [new_net $name]
    }
    pin {
      if {[dict exists $net_of $name]} {
        continue
      }
      set inst [find_inst $first]
      set iterm [$inst findITerm $second]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error FLW 97 "ECO 1: leaf $first/$second has no net"
      }
      dict set net_of $name [$iterm getNet]
      dict lappend anchors $name $inst
    }
  }
}

foreach entry $eco_cells {
  lassign $entry name master pins
  set inst [odb::dbInst_create $block [find_master $master] [db_name $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 94 "ECO 1: instance $name exists in the layout"
  }
  lappend new_insts $inst
  foreach {pin net_name} $pins {
    connect_pin $inst $pin [new_net $net_name]
  }
}

# Endpoints that take the same new net may have been fed in release 1.0 by
# a buffer tree that feeds nothing else: the four lanes' stop flops and the
# top's copy hang on place2687, place2686 and place2685, whose routed nets
# cross the strip. Such a tree's root buffer takes the new net instead, so
# that the tree and its wires stay. Without this, the first full run
# removed the tree as dead, and repair built a new one on new long wires
# (run release_2b38838).
proc is_buffer {inst} {
  return [regexp {^BUF} [[$inst getMaster] getName]]
}

# The endpoint pins that a net reaches through buffers, or "" where it
# reaches anything else (a port, or a pin of another cell).
proc buffer_tree_leaves {net} {
  if {[llength [$net getBTerms]]} {
    return ""
  }
  set leaves {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          set below [buffer_tree_leaves [$output getNet]]
          if {$below eq ""} {
            return ""
          }
          lappend leaves {*}$below
        }
      }
    } else {
      lappend leaves [$iterm getName]
    }
  }
  return $leaves
}

proc struct_subtract {items others} {
  set rest {}
  foreach item $items {
    if {[lsearch -exact $others $item] < 0} {
      lappend rest $item
    }
  }
  return $rest
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set endpoint_groups [dict create]
foreach entry $eco_endpoints {
  lassign $entry name pin net_name
  if {$pin ne "CLK"} {
    dict lappend endpoint_groups $net_name [list $name $pin]
  }
}
set tree_endpoints [dict create]
set tree_roots 0
dict for {net_name group} $endpoint_groups {
  if {[llength $group] < 2} {
    continue
  }
  set wanted [lsort [lmap endpoint $group {
    lassign $endpoint name pin
    [[find_inst $name] findITerm $pin] getName
  }]]
  lassign [lindex $group 0] name pin
  set net [[[find_inst $name] findITerm $pin] getNet]
  set root ""
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "" || ![is_buffer $driver]} {
      break
    }
    set input [$driver findITerm A]
    set leaves [buffer_tree_leaves $net]
    if {$leaves eq "" || [llength [lsort -unique $leaves]] != [llength $leaves]} {
      break
    }
    if {[llength [struct_subtract $leaves $wanted]]} {
      break
    }
    set root $driver
    set net [$input getNet]
  }
  if {$root eq ""} {
    continue
  }
  set covered [lsort [buffer_tree_leaves [[$root findITerm Y] getNet]]]
  if {$covered ne $wanted} {
    continue
  }
  connect_pin $root A [new_net $net_name]
  incr tree_roots
  utl::report "Buffer tree of $net_name kept: [$root getName] takes the new net ([llength $wanted] endpoints)"
  foreach endpoint $group {
    dict set tree_endpoints $endpoint 1
  }
}

# The other changed endpoints move to their new cones. The old data net of
# each is left to the sweep below.
foreach entry $eco_endpoints {
  lassign $entry name pin net_name
  set inst [find_inst $name]
  if {$pin eq "CLK" && [lsearch -exact [lmap entry $eco_registers {lindex $entry 0}] $name] >= 0} {
    continue
  }
  if {[dict exists $tree_endpoints [list $name $pin]]} {
    continue
  }
  connect_pin $inst $pin [new_net $net_name]
}

# Every new net has a driver and a load
foreach {name net} $net_of {
  if {[$net getBTerms] ne ""} {
    continue
  }
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers != 1 || $loads == 0} {
    utl::error FLW 98 "ECO 1: net $name has $drivers drivers and $loads loads"
  }
}

# ----------------------------------------------------------------------------
# Dead logic
# ----------------------------------------------------------------------------

# Gates of the old cones that now drive nothing stay where they are, with
# their input wires: removing them changes the live nets that feed them, and
# each such net is routed again. On run release_2b38838 removal cost 46
# cells and 16 live nets rerouted beside the 43 nets that went with them,
# against a goal of 500 rerouted nets that the stage missed. They are
# listed; only the nets that they drove towards a changed endpoint lose
# their wires, since the endpoint pin left them.
set dead [dict create]
set pass_found 1
while {$pass_found} {
  set pass_found 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $dead [$inst getName]] || [$master isBlock] || [$master getType] ne "CORE" || [regexp {^(SDF|DFF|ICG|TIE)} [$master getName]]} {
      continue
    }
    set used 0
    set outputs 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      incr outputs
      set net [$iterm getNet]
      if {[llength [$net getBTerms]]} {
        set used 1
      }
      foreach other [$net getITerms] {
        if {$other ne $iterm && ![dict exists $dead [[$other getInst] getName]]} {
          set used 1
        }
      }
    }
    if {$used || !$outputs} {
      continue
    }
    dict set dead [$inst getName] 1
    incr pass_found
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
}
set removed {}
utl::report "ECO 1 netlist: [llength $new_insts] cells added, [dict size $dead] dead cells left in place"
set dead_file [open $eco_dir/dead_cells.txt w]
puts $dead_file [join [dict keys $dead] \n]
close $dead_file

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------

# Each new cell starts at the mean of the placed cells it connects to,
# found through the new cells between them, and is then legalized into
# free sites with every placed cell locked.
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set new_names [dict create]
foreach inst $new_insts {
  dict set new_names [$inst getName] $inst
}
set position [dict create]
set fixed_points [dict create]
foreach inst $new_insts {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getName] in {SE SI CLK}} {
      continue
    }
    set pins [$net getITerms]
    if {[llength $pins] > 40} {
      continue
    }
    foreach other $pins {
      set other_inst [$other getInst]
      if {[dict exists $new_names [$other_inst getName]]} {
        continue
      }
      if {[$other_inst isPlaced]} {
        lappend points [inst_center $other_inst]
      }
    }
  }
  dict set fixed_points [$inst getName] $points
}

# The top copy of the stop is the start for cells with no placed neighbour.
set home [inst_center [find_inst u_sensor_if.top_copy_q_reg]]
foreach inst $new_insts {
  dict set position [$inst getName] $home
}
for {set pass 0} {$pass < 30} {incr pass} {
  foreach inst $new_insts {
    set points [dict get $fixed_points [$inst getName]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getMTerm] getName] in {SE SI CLK}} {
        continue
      }
      foreach other [$net getITerms] {
        set other_name [[$other getInst] getName]
        if {$other_name ne [$inst getName] && [dict exists $new_names $other_name]} {
          lappend points [dict get $position $other_name]
        }
      }
    }
    if {[llength $points]} {
      set x 0.0
      set y 0.0
      foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
      }
      dict set position [$inst getName] [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
  }
}

# The fillers around each cell to be legalized give way. They are placed
# again in the gaps that remain, under a prefix of their own.
set fillers_removed 0

proc clear_fillers {insts radius} {
  global block fillers_removed
  set row [[lindex [$block getRows] 0] getSite]
  set row [expr {[$row getHeight] * 1.5}]
  set boxes {}
  foreach inst $insts {
    lassign [inst_center $inst] x y
    lappend boxes [list [expr {$x - $radius}] [expr {$y - $row}] [expr {$x + $radius}] [expr {$y + $row}]]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      continue
    }
    lassign [inst_center $inst] x y
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        odb::dbInst_destroy $inst
        incr fillers_removed
        break
      }
    }
  }
}

proc legalize {} {
  global block dbu
  set movable {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend movable $inst
    }
  }
  clear_fillers $movable [expr {int(3.0 * $dbu)}]
  detailed_placement
}

# Fillers are locked too but left out of the list, since some of them give
# way during legalization.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      lappend locked $inst
    }
  }
}
foreach inst $new_insts {
  lassign [dict get $position [$inst getName]] x y
  $inst setLocation [expr {int($x - [[$inst getMaster] getWidth] / 2.0)}] [expr {int($y - [[$inst getMaster] getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}
legalize
foreach inst $new_insts {
  lassign [inst_center $inst] x y
  utl::report [format "Placed %-44s at %7.2f %7.2f um" [$inst getName] [expr {$x / $dbu}] [expr {$y / $dbu}]]
}

# ----------------------------------------------------------------------------
# Clock and scan of the new registers
# ----------------------------------------------------------------------------

# Each new register and gate takes the clock net of the nearest scanned
# register on its clock in the patched netlist. Each new flop enters that
# register's chain just ahead of it, with the same scan enable.
proc nearest_scan_partner {inst candidates} {
  lassign [inst_center $inst] x y
  set best ""
  set best_distance 1e18
  foreach candidate $candidates {
    if {![string match SDF* [[$candidate getMaster] getName]]} {
      continue
    }
    lassign [inst_center $candidate] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 99 "ECO 1: no scanned partner for [$inst getName]"
  }
  return $best
}

# Flops behind a new gate take the gate's candidates for their chain.
proc scan_candidates {entry} {
  global ordered partner_candidates
  lassign $entry name synth_master output_pin output_net clock_kind clock_value
  if {$clock_kind eq "partners"} {
    return [dict get $partner_candidates $name]
  }
  return [scan_candidates [lsearch -inline -index 3 $ordered $clock_value]]
}

foreach entry $ordered {
  lassign $entry name synth_master output_pin output_net clock_kind clock_value
  set inst [find_inst $name]
  set partner [nearest_scan_partner $inst [scan_candidates $entry]]
  if {$clock_kind eq "partners"} {
    connect_pin $inst CLK [[$partner findITerm CLK] getNet]
    utl::report "Clock of $name from [$partner getName]"
  }
  # A new gate's test enable joins its neighbour's scan enable, which
  # carries the hold delay that the flow put at the port.
  if {![string match SDF* [[$inst getMaster] getName]]} {
    connect_pin $inst SE [[$partner findITerm SE] getNet]
    continue
  }
  set previous [[$partner findITerm SI] getNet]
  connect_pin $inst SE [[$partner findITerm SE] getNet]
  connect_pin $inst SI $previous
  connect_pin $partner SI [[$inst findITerm QN] getNet]
  utl::report "Scan: $name enters the chain ahead of [$partner getName]"
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_design {*}$repair_design_args
repair_timing -setup -max_utilization $max_utilization
repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $max_utilization

# No placed cell may move. A resized cell keeps its origin, so one that
# grew would overlap its neighbours and be moved by legalization (the first
# full run moved one by 0.05 um, which the frozen placement fails); it gets
# its old master back. Marking placed cells do-not-touch instead stopped
# repair with RSZ-3006, since no buffer may then go before their pins.
set resized 0
set reverted 0
foreach inst $locked {
  set original [find_master [lindex [dict get $before [$inst getName]] 2]]
  if {[$inst getMaster] eq $original} {
    continue
  }
  if {[[$inst getMaster] getWidth] > [$original getWidth]} {
    utl::report "Resize of [$inst getName] to [[$inst getMaster] getName] undone"
    $inst swapMaster $original
    incr reverted
  } else {
    incr resized
  }
}
utl::report "Cells resized in place: $resized, resizes undone: $reverted"
legalize
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# A net is routed again when its pins changed, or when a cell on it moved
# or changed master, since its old wire ends on pin shapes that are gone.
set changed [dict create]
set moved 0
foreach inst $locked {
  lassign [dict get $before [$inst getName]] location orient master
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient || [[$inst getMaster] getName] ne $master} {
    dict set changed [$inst getName] 1
  }
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    incr moved
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  set stale [expr {![dict exists $net_pins [$net getName]] || [dict get $net_pins [$net getName]] ne $pins}]
  foreach iterm [$net getITerms] {
    if {[dict exists $changed [[$iterm getInst] getName]]} {
      set stale 1
    }
  }
  if {!$stale} {
    continue
  }
  incr rerouted
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
    incr added
  }
}
utl::report "Fillers removed around new and resized cells: $fillers_removed"
utl::report "ECO 1 figures: cells added $added, dead cells left in place [dict size $dead], cells resized $resized, placed cells moved $moved, nets rerouted $rerouted"
global_route -end_incremental -allow_congestion -congestion_report_file $eco_dir/congestion_eco1.rpt

# ----------------------------------------------------------------------------
# Detailed route, fill and final database
# ----------------------------------------------------------------------------

write_db $eco_dir/eco1_edits.odb

# As in the hold ECO of the release: a net that the router cannot reach
# (DRT-1231) is routed again from scratch, at most three times more.
proc route_eco {route_args} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set text [utl::teeStringEnd]
    if {!$failed} {
      utl::report "ECO route finished in attempt $attempt"
      return
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
    if {$attempt > 3 || ![llength $pins]} {
      error "ECO detailed route failed in attempt $attempt: $message"
    }
    foreach {line pin} $pins {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        error "ECO detailed route: no instance for pin $pin"
      }
      set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      utl::report "ECO route attempt $attempt: $pin has no access point, wire of [$net getName] removed"
    }
  }
}

set route_args [list -output_drc $eco_dir/eco1_drc.rpt -verbose 1]
route_eco $route_args
if {[check_antennas -report_file $eco_dir/eco1_antenna.rpt]} {
  repair_antennas
  route_eco $route_args
  check_antennas -report_file $eco_dir/eco1_antenna.rpt
}
filler_placement -prefix ECO1_FILLER_ {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

write_db  $eco_dir/eco1.odb
write_def $eco_dir/eco1.def

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $eco_dir/eco1.v

# Slack on the changed layout, extracted again
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/eco1.spef
foreach corner {SS FF} {
  read_spef -corner $corner $eco_dir/eco1.spef
}
utl::report "ECO 1 layout:"
report_corner_slack
report_cells
