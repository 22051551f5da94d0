# ============================================================================
# place.tcl
# Timing-driven placement, scan stitching and repair
# ============================================================================

source flow/lib/open.tcl
source flow/lib/stitch.tcl
source flow/lib/spares.tcl
open_stage floorplan.odb

read_mode_sdc func
# The scan enable is left free while placing, so that repair builds its
# buffer tree. Under the case analysis it would stay one unbuffered net.
unset_case_analysis [get_ports scan_en]
set_parasitics
set_dont_use $place_dont_use
set_dont_use $fixed_vt_dont_use
set_dont_use $slvt_cells
set_routing_layers -signal $min_route_layer-$max_route_layer

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

set place_args [list -timing_driven -density $place_density]
if {[info exists place_routability] && $place_routability} {
  lappend place_args -routability_driven
}
global_placement {*}$place_args

# ----------------------------------------------------------------------------
# Macro port logic
# ----------------------------------------------------------------------------

# A cell on a macro's signal net that global placement put behind the macro
# is moved beside the pin that it serves, on the pin side, and legalized
# with the rest. Nets to more than a few cells, and cells on two macros'
# nets, are left where they are.
if {[info exists pin_side_macros]} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set offset [expr {round($pin_side_offset * $dbu)}]
  set owner  [dict create]
  set target [dict create]
  foreach macro [$block getInsts] {
    if {[[$macro getMaster] getName] ni $pin_side_macros} {
      continue
    }
    set box [$macro getBBox]
    set pin_x 0.0
    set pins 0
    foreach iterm [$macro getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        set pin_x [expr {$pin_x + [[$iterm getBBox] xMin]}]
        incr pins
      }
    }
    set east [expr {$pin_x / $pins > ([$box xMin] + [$box xMax]) / 2.0}]
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set cells {}
      foreach other [$net getITerms] {
        if {![[[$other getInst] getMaster] isBlock]} {
          lappend cells [$other getInst]
        }
      }
      if {[llength $cells] > $pin_side_net_cells} {
        continue
      }
      set pin_y [[$iterm getBBox] yMin]
      foreach cell $cells {
        set name [$cell getName]
        if {[dict exists $owner $name] && [dict get $owner $name] ne [$macro getName]} {
          dict set owner $name ""
          continue
        }
        dict set owner $name [$macro getName]
        set cell_box [$cell getBBox]
        set center [expr {([$cell_box xMin] + [$cell_box xMax]) / 2}]
        if {$east && $center < [$box xMax]} {
          dict set target $name [list [expr {[$box xMax] + $offset}] $pin_y]
        } elseif {!$east && $center > [$box xMin]} {
          dict set target $name [list [expr {[$box xMin] - $offset - [$cell_box getDX]}] $pin_y]
        }
      }
    }
  }
  set moved 0
  dict for {name location} $target {
    if {[dict get $owner $name] ne ""} {
      [$block findInst $name] setLocation {*}$location
      incr moved
    }
  }
  utl::report "Macro port logic: $moved cells moved to their macro's pin side"
}

# ----------------------------------------------------------------------------
# Broadcast registers
# ----------------------------------------------------------------------------

# A register named in broadcast_flops goes to the centroid of the pins that
# it drives, reached through buffers and inverters, and is legalized with
# the rest. Global placement leaves such a register beside the few cells
# of its own net, which may lie far from the logic that the broadcast
# reaches.
proc broadcast_loads {inst depth} {
  set loads {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      set cell [$load getInst]
      if {[regexp {^(BUF|INV|HB)} [[$cell getMaster] getName]] && $depth < 8} {
        lappend loads {*}[broadcast_loads $cell [expr {$depth + 1}]]
      } else {
        lappend loads $load
      }
    }
  }
  return $loads
}

if {[info exists broadcast_flops]} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  foreach name $broadcast_flops {
    set flop [$block findInst $name]
    if {$flop eq "NULL"} {
      utl::error FLW 94 "Broadcast register $name not found"
    }
    set loads [broadcast_loads $flop 0]
    if {![llength $loads]} {
      utl::error FLW 95 "Broadcast register $name drives no pins"
    }
    set xs {}
    set ys {}
    foreach load $loads {
      lassign [$load getAvgXY] found x y
      if {!$found} {
        set box [[$load getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      }
      lappend xs $x
      lappend ys $y
    }
    lassign [$flop getLocation] old_x old_y
    set box [$flop getBBox]
    set x [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs] - [$box getDX] / 2.0)}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys] - [$box getDY] / 2.0)}]
    $flop setLocation $x $y
    utl::report [format "Broadcast register %s: %d loads, moved from (%.1f, %.1f) to (%.1f, %.1f) um" \
      $name [llength $loads] [expr {$old_x / double($units)}] [expr {$old_y / double($units)}] \
      [expr {$x / double($units)}] [expr {$y / double($units)}]]
  }
}
write_db $out_dir/global.odb

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

if {[info exists spare_share]} {
  insert_spare_cells
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

if {![info exists scan_chain_order]} {
  set scan_chain_order height
}
if {![info exists scan_block_chain_flops]} {
  set scan_block_chain_flops 0
}
stitch_scan_chains $scan_chains $scan_chain_order $scan_block_chain_flops

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports
if {![info exists repair_design_args]} {
  set repair_design_args {}
}
repair_design {*}$repair_design_args

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------

# SLVT is freed only here, so that it goes where sizing and buffering in
# LVT and RVT fall short. Freeing it also frees the barred SLVT cells, so
# both bars are set again.
detailed_placement
estimate_parasitics -placement
unset_dont_use $slvt_cells
set_dont_use $place_dont_use
set_dont_use $fixed_vt_dont_use
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization $max_utilization

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
if {[info exists spare_share]} {
  write_spare_report $out_dir/spares.txt
}

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_vt_share

write_db $out_dir/placed.odb
