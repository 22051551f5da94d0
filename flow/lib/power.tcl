# ============================================================================
# power.tcl
# Workload power estimate of a stage database
# ============================================================================

source flow/lib/open.tcl
set power_db  $::env(POWER_DB)
set power_dir $out_dir/power_[file rootname $power_db]
file mkdir $power_dir

read_db $out_dir/$power_db
read_timing_views TT

# Only stages with a built tree are estimated, so the tree's buffers and
# their activity count.
set ::clock_tree_built 1
read_mode_sdc func
set_propagated_clock [all_clocks]
set_parasitics

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Routed wires are extracted, and the global route's guides, which the
# database keeps from the route stage on, are estimated. The session never
# writes the database, since extraction drops the router's patches.
set parasitics placement
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    set parasitics extraction
    break
  }
  if {[llength [$net getGuides]]} {
    set parasitics global_routing
  }
}
switch $parasitics {
  extraction     { extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules }
  global_routing { estimate_parasitics -global_routing }
  placement      { estimate_parasitics -placement }
}
utl::report "Parasitics:   $parasitics"

# ----------------------------------------------------------------------------
# Workload activity
# ----------------------------------------------------------------------------

# The file names each register bit's flop and each macro and clock gate
# pin; the timer propagates the activity through the logic between them.
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)
report_activity_annotation

set annotated [dict create]
sta::with_output_to_variable listing { report_activity_annotation -report_annotated }
foreach line [split $listing "\n"] {
  if {[regexp {^ saif (\S+)$} $line -> pin]} {
    dict set annotated $pin 1
  }
}

proc annotated_share {label pins} {
  global annotated
  set found 0
  foreach pin $pins {
    if {[dict exists $annotated [get_full_name $pin]]} {
      incr found
    }
  }
  utl::report [format "Annotated %-18s %6d of %6d (%5.1f %%)" $label: $found [llength $pins] \
    [expr {100.0 * $found / max([llength $pins], 1)}]]
  if {$found == 0} {
    utl::error FLW 90 "No $label annotated from $::env(POWER_ACTIVITY)"
  }
}

annotated_share "register outputs" [get_pins -of_objects [all_registers -cells] -filter "direction == output"]
set signal_ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend signal_ports [get_ports [$bterm getName]]
  }
}
annotated_share "ports" $signal_ports
annotated_share "instance pins" [get_pins -hierarchical *]

# ----------------------------------------------------------------------------
# Power at TT
# ----------------------------------------------------------------------------

report_power -digits 3

# One row per instance, in W, in the columns of sign-off's table
set table [open $power_dir/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set scene [sta::cmd_scene]
foreach inst [get_cells *] {
  lassign [sta::instance_power $inst $scene] internal switching leakage total
  puts $table [format "%s\t%s\t%.9g\t%.9g\t%.9g\t%.9g" [string map {\\ {}} [get_full_name $inst]] \
    [get_property $inst ref_name] $internal $switching $leakage $total]
}
close $table

write_verilog $power_dir/netlist.v
utl::report "Instance power: $power_dir/instances.tsv, netlist $power_dir/netlist.v"
