# ============================================================================
# liberty_view_arcs.tcl
# Arcs of a block's early and late Liberty views, as OpenSTA reads them
# ============================================================================

source flow/lib/bounds.tcl

set block   $::env(BLOCK)
set grid    $::env(ARCS_GRID)
set out     $::env(ARCS_OUT)
set wrapper $::env(ARCS_WRAPPER)

# The late view is the block's cell, and the early one is read with -min
# beside it, as an integrator reads them.
read_liberty -max $::env(LATE_LIB)
read_liberty -min $::env(EARLY_LIB)
set cell [lindex [get_lib_cells */$block] 0]
if {$cell eq ""} {
  puts "Error: no cell $block in $::env(LATE_LIB)"
  exit 1
}

# ----------------------------------------------------------------------------
# Wrapper netlist
# ----------------------------------------------------------------------------

# One instance of the block, each port tied to a port of the same name
set declarations {}
set connections {}
set iterator [$cell liberty_port_iterator]
while {[$iterator has_next]} {
  set port [$iterator next]
  if {[$port is_pwr_gnd]} {
    continue
  }
  set name [$port name]
  set direction [sta::liberty_port_direction $port]
  set range ""
  if {[$port is_bus]} {
    set bits {}
    set members [$port member_iterator]
    while {[$members has_next]} {
      regexp {\[(\d+)\]$} [[$members next] name] -> bit
      lappend bits $bit
    }
    $members finish
    set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
  }
  lappend declarations "  $direction $range$name;"
  lappend connections ".$name\($name\)"
}
$iterator finish

set channel [open $wrapper w]
puts $channel "module bounds_wrapper ([join [lmap connection $connections {regsub {^\.(\w+)\(.*} $connection {\1}}] {, }]);"
puts $channel [join $declarations \n]
puts $channel "  $block u_block ([join $connections {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $wrapper
link_design bounds_wrapper

# ----------------------------------------------------------------------------
# Clocks and loads of the database measurement
# ----------------------------------------------------------------------------

set loads {}
set channel [open $grid]
while {[gets $channel line] >= 0} {
  switch [lindex $line 0] {
    clock {
      lassign $line - name port period
      create_clock -name $name -period $period [get_ports $port]
    }
    delay {
      lappend loads [lindex $line 4]
    }
  }
}
close $channel
set loads [lsort -real -unique $loads]
if {![llength [all_clocks]] || ![llength $loads]} {
  puts "Error: $grid names no clock or no load"
  exit 1
}
foreach launch [all_clocks] {
  foreach capture [all_clocks] {
    if {$launch ne $capture} {
      set_false_path -from $launch -to $capture
    }
  }
}

# ----------------------------------------------------------------------------
# Arcs
# ----------------------------------------------------------------------------

set channel [open $out w]
measure_outputs $channel "" $loads {} {0}
measure_inputs $channel {} {{0 0}}
close $channel
puts "view arcs written to $out"
