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
