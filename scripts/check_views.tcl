# ============================================================================
# check_views.tcl
# Read-back check of one level's hand-off views
# ============================================================================

source flow/lib/platform.tcl
set level  $::env(LEVEL)
set mode   $::env(MODE)
set corner $::env(CORNER)
set views [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "build/views"}]
set dir   $views/$level
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

proc finish {} {
  global failures level mode corner
  if {$failures} {
    puts "VIEWS FAIL $level $mode $corner ($failures failures)"
    exit 1
  }
  puts "VIEWS PASS $level $mode $corner"
  exit 0
}

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

set corners {SS TT FF}
set files [list $dir/$level.gds $dir/$level.lef $dir/$level.v $dir/$level.spef $dir/${level}_$mode.sdc]
foreach model_corner $corners {
  lappend files $dir/${level}_$model_corner.lib
}
foreach file $files {
  if {![file exists $file] || [file size $file] == 0} {
    fail "no view $file"
  }
}
if {$failures} {
  finish
}

set spef [open $dir/$level.spef]
set header [read $spef 200]
close $spef
if {[string first "*DESIGN \"$level\"" $header] < 0} {
  fail "$dir/$level.spef is not a SPEF of $level"
}

# The top's lanes and sensor are read as their own views, at the corner
# that the SDC is read at.
set block_lefs {}
set block_libs {}
if {$level eq "vpu_top"} {
  set block_lefs [list $views/vpu_lane/vpu_lane.lef $views/droop_thermal_sensor/droop_thermal_sensor.lef]
  set block_libs [list $views/vpu_lane/vpu_lane_$corner.lib $views/droop_thermal_sensor/droop_thermal_sensor_$corner.lib]
}

# ----------------------------------------------------------------------------
# Netlist and LEF
# ----------------------------------------------------------------------------

# The standard cells go first, because the first Liberty file sets the
# units of the SDC (ps, fF).
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat [cell_libs $corner {LVT RVT SLVT}] $sram_libs $block_libs] {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs $block_lefs] {
  read_lef $lef
}
read_verilog $dir/$level.v
link_design $level

# The abstract is read after linking, because its macro has the name of
# the linked design.
read_lef $dir/$level.lef
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  fail "$dir/$level.lef has no macro $level"
  finish
}

set lef_pins [dict create]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
  }
}
set ports [dict create]
foreach bterm [[ord::get_db_block] getBTerms] {
  dict set ports [$bterm getName] [string tolower [$bterm getIoType]]
}

dict for {port direction} $ports {
  if {![dict exists $lef_pins $port]} {
    fail "port $port has no pin in $level.lef"
  } elseif {[dict get $lef_pins $port] ne $direction} {
    fail "port $port is $direction in the netlist and [dict get $lef_pins $port] in $level.lef"
  }
}
dict for {pin direction} $lef_pins {
  if {![dict exists $ports $pin]} {
    fail "pin $pin of $level.lef is no port of the netlist"
  }
}
foreach supply {VDD VSS} {
  if {[$master findMTerm $supply] eq "NULL"} {
    fail "$level.lef has no $supply pin"
  }
}
puts "ports: [dict size $ports] in the netlist, [dict size $lef_pins] signal pins in $level.lef"

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

# Name, direction and width of each port, with buses as one entry
proc bus_width {port} {
  set width 0
  set members [$port member_iterator]
  while {[$members has_next]} {
    $members next
    incr width
  }
  $members finish
  return $width
}

set netlist_ports [dict create]
set iterator [[[sta::top_instance] cell] port_iterator]
while {[$iterator has_next]} {
  set port [$iterator next]
  set width [expr {[$port is_bus] ? [bus_width $port] : 1}]
  dict set netlist_ports [sta::get_name $port] "[sta::port_direction $port] $width"
}
$iterator finish

foreach model_corner $corners {
  set lib_file $dir/${level}_$model_corner.lib
  if {[catch {read_liberty $lib_file} message]} {
    fail "$lib_file can't be read: $message"
    continue
  }
  set cell [get_lib_cells -quiet ${level}_$model_corner/$level]
  if {$cell eq ""} {
    fail "$lib_file has no cell $level"
    continue
  }
  set lib_ports [dict create]
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_pwr_gnd]} {
      if {[$master findMTerm [$port name]] eq "NULL"} {
        fail "supply pin [$port name] of $lib_file is no pin of $level.lef"
      }
      continue
    }
    set width [expr {[$port is_bus] ? [bus_width $port] : 1}]
    dict set lib_ports [$port name] "[sta::liberty_port_direction $port] $width"
  }
  $iterator finish

  dict for {port shape} $netlist_ports {
    if {![dict exists $lib_ports $port]} {
      fail "port $port has no pin in $lib_file"
    } elseif {[dict get $lib_ports $port] ne $shape} {
      fail "port $port is ($shape) in the netlist and ([dict get $lib_ports $port]) in $lib_file"
    }
  }
  dict for {port shape} $lib_ports {
    if {[dict exists $netlist_ports $port]} {
      continue
    }
    set mterm [$master findMTerm $port]
    if {$mterm ne "NULL" && [$mterm getSigType] in {POWER GROUND}} {
      fail "supply $port is a signal pin ($shape) in $lib_file, not a pg_pin"
    } else {
      fail "pin $port of $lib_file is no port of the netlist"
    }
  }
  puts "$model_corner Liberty: [dict size $lib_ports] pins and buses, netlist [dict size $netlist_ports]"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# OpenSTA only warns about an object that matches nothing, so every STA
# message while the SDC is read is taken as a failure, and so is every
# warning of check_setup (unconstrained endpoints, ports without delays,
# unclocked registers, loops), which carry no message number.
set sdc_file $dir/${level}_$mode.sdc
if {[catch {tee -quiet -variable sdc_log [list read_sdc $sdc_file]} message]} {
  fail "$sdc_file can't be read: $message"
  finish
}
tee -quiet -variable setup_log [list check_setup -verbose]

# Spare flops have their clock pins tied, so they are the only unclocked
# registers that may be listed.
set lines [split "$sdc_log\n$setup_log" \n]
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  if {[regexp {^Warning: There (are|is) \d+ unclocked register} $line]} {
    set listed 0
    while {[regexp {^\s+(\S+)} [lindex $lines [expr {$index + 1}]] -> pin]} {
      incr index
      incr listed
      if {![string match spare_*/CLK $pin]} {
        fail "$sdc_file: unclocked register pin $pin"
      }
    }
    if {!$listed} {
      fail "$sdc_file: $line"
    }
    continue
  }
  if {[regexp {STA-\d+|^Warning} $line]} {
    fail "$sdc_file: $line"
  }
}
puts "$mode SDC read and checked at $corner: [llength [all_clocks]] clocks"

finish
