# ============================================================================
# bounds.tcl
# Shortest and longest paths at a block's ports
# ============================================================================

source flow/lib/platform.tcl

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# The block's SDC is read without its port delays, drivers, loads and
# max-delay bounds, so that each port can be timed alone from the clock
# edge at its own pin. The values it gives are kept for the grid.
proc read_bounds_sdc {sdc_file} {
  global bounds_loads bounds_drivers
  set bounds_loads {}
  set bounds_drivers {}
  set held {set_input_delay set_output_delay set_load set_driving_cell set_max_delay}
  foreach command $held {
    rename ::$command ::bounds_held_$command
  }
  proc ::set_input_delay {args} {}
  proc ::set_output_delay {args} {}
  proc ::set_max_delay {args} {}
  proc ::set_load {args} {
    lappend ::bounds_loads [lindex $args end-1]
  }
  proc ::set_driving_cell {args} {
    lappend ::bounds_drivers $args
  }
  set status [catch {read_sdc $sdc_file} message]
  foreach command $held {
    rename ::$command {}
    rename ::bounds_held_$command ::$command
  }
  if {$status} {
    error "$sdc_file: $message"
  }
}

# One corner per session. Block views given as late are read for both
# paths, and their early views with -min on top of them.
proc read_bounds_design {db spef sdc corner block_libs early_libs} {
  global platform_dir sram_libs
  read_db $db
  source $platform_dir/liberty_suppressions.tcl
  foreach lib [concat [cell_libs $corner {LVT RVT SLVT}] $sram_libs $block_libs] {
    read_liberty $lib
  }
  foreach lib $early_libs {
    read_liberty -min $lib
  }
  read_spef $spef

  set ::clock_tree_built 1
  read_bounds_sdc $sdc
  set_propagated_clock [all_clocks]
  set_clock_uncertainty 0 [all_clocks]

  # Each input is timed against one clock at a time.
  foreach launch [all_clocks] {
    foreach capture [all_clocks] {
      if {$launch ne $capture} {
        set_false_path -from $launch -to $capture
      }
    }
  }
}

proc clock_ports {} {
  set ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend ports [get_full_name $source]
    }
  }
  return [lsort -unique $ports]
}

# Inputs held constant by the mode's case analysis, and inputs that drive
# nothing, are left out, because OpenSTA gives them zero slack both ways.
proc data_inputs {} {
  set clocks [clock_ports]
  set ports {}
  foreach port [get_ports -filter "direction == input" *] {
    if {[get_full_name $port] in $clocks || [sta::pin_sim_logic_value [port_pin $port]] in {0 1}} {
      continue
    }
    set edges [[lindex [[port_pin $port] vertices] 0] out_edge_iterator]
    set loaded [$edges has_next]
    $edges finish
    if {$loaded} {
      lappend ports $port
    }
  }
  return $ports
}

proc port_pin {port} {
  return [sta::get_port_pin $port]
}

# ----------------------------------------------------------------------------
# Input slews
# ----------------------------------------------------------------------------

# Slew of the SDC's driving cell at each input, in ps. The drivers are
# cleared afterwards, because their own delay must stay out of the arcs.
proc nominal_slews {} {
  global bounds_drivers
  foreach driver $bounds_drivers {
    set_driving_cell {*}$driver
  }
  set slews [dict create]
  foreach port [get_ports -filter "direction == input" *] {
    set pin [port_pin $port]
    set slew 0.0
    if {[llength $bounds_drivers]} {
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    dict set slews [get_full_name $port] $slew
    sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall all
  }
  return $slews
}

# A state scales the nominal slew of the clock inputs and of the data
# inputs by 0 or 1.
proc apply_slews {slews clock_scale data_scale} {
  set clocks [clock_ports]
  dict for {name slew} $slews {
    set scale [expr {$name in $clocks ? $clock_scale : $data_scale}]
    set_input_transition [expr {$scale * $slew}] [get_ports $name]
  }
}

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

# Earliest and latest arrival at a pin for each launching clock, in ps, as
# {clock {rise {min max} fall {min max}}}
proc clock_arrivals {pin} {
  set found [dict create]
  set vertex [lindex [$pin vertices] 0]
  foreach edge {rise fall} {
    foreach side {min max} {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        set clock [lindex [$path tag] 3]
        set time [sta::time_sta_ui [$path arrival]]
        if {[dict exists $found $clock $edge $side]} {
          set time [tcl::mathfunc::$side $time [dict get $found $clock $edge $side]]
        }
        dict set found $clock $edge $side $time
      }
      $paths finish
    }
  }
  return $found
}

# The SPEF is read again after each load, because OpenSTA keeps the
# reduced port nets of the first read and times a later set_load wrongly.
proc measure_outputs {channel spef loads slews clock_scales} {
  set outputs [get_ports -filter "direction == output" *]
  foreach load $loads {
    set_load $load $outputs
    if {$spef ne ""} {
      read_spef $spef
    }
    foreach clock_scale $clock_scales {
      apply_slews $slews $clock_scale 0
      sta::find_timing
      foreach port $outputs {
        set pin [port_pin $port]
        set name [get_full_name $port]
        dict for {clock edges} [clock_arrivals $pin] {
          foreach edge {rise fall} {
            if {![dict exists $edges $edge min] || ![dict exists $edges $edge max]} {
              continue
            }
            puts $channel [format "delay %s %s %s %g %s %.4f %.4f" $name $clock $clock_scale $load $edge \
              [dict get $edges $edge min] [dict get $edges $edge max]]
          }
        }
        foreach edge {rise fall} {
          puts $channel [format "transition %s %s %g %s %.4f %.4f" $name $clock_scale $load $edge \
            [get_property $pin slew_min_$edge] [get_property $pin slew_max_$edge]]
        }
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# With the input launched at the clock edge and no uncertainty, the hold
# requirement at the pin is minus the hold slack, and the setup requirement
# the period less the setup slack.
proc measure_inputs {channel slews states} {
  set inputs [data_inputs]
  foreach clock [all_clocks] {
    set clock_name [get_full_name $clock]
    set period [get_property $clock period]
    set_input_delay 0 -clock $clock $inputs
    foreach state $states {
      lassign $state clock_scale data_scale
      apply_slews $slews $clock_scale $data_scale
      sta::find_timing
      foreach port $inputs {
        set pin [port_pin $port]
        set name [get_full_name $port]
        foreach edge {rise fall} {
          set hold [get_property $pin slack_min_$edge]
          if {[string is double -strict $hold] && abs($hold) < 1e9} {
            puts $channel [format "hold %s %s %s/%s %s %.4f" $name $clock_name $clock_scale $data_scale $edge [expr {-$hold}]]
          }
          set setup [get_property $pin slack_max_$edge]
          if {[string is double -strict $setup] && abs($setup) < 1e9} {
            puts $channel [format "setup %s %s %s/%s %s %.4f" $name $clock_name $clock_scale $data_scale $edge [expr {$period - $setup}]]
          }
        }
      }
    }
  }
}
