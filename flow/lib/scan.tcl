# ============================================================================
# scan.tcl
# Netlist link and scan flop swap
# ============================================================================

source flow/lib/open.tcl

read_physical_views
read_timing_views SS
read_verilog $out_dir/synth.v
link_design $block

# ----------------------------------------------------------------------------
# Synthesized area
# ----------------------------------------------------------------------------

# Kept in the database, because the floorplan is sized from the area before
# the scan swap.
set db_block [ord::get_db_block]
set cell_area 0.0
foreach inst [$db_block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  }
}
set cell_area [expr {$cell_area / pow([$db_block getDbUnitsPerMicron], 2)}]
odb::dbDoubleProperty_create $db_block synth_cell_area $cell_area
utl::report [format "Synthesized cell area: %.1f um2" $cell_area]

# ----------------------------------------------------------------------------
# Scan flop swap
# ----------------------------------------------------------------------------

# Synchronizer stages stay plain flops: a scan path into the first stage
# would make the chain depend on an asynchronous input.
set sync_file [open $out_dir/sync_flops.txt]
set sync_lines [split [string trim [read $sync_file]] \n]
close $sync_file
set sync_flops {}
foreach line $sync_lines {
  lappend sync_flops [join [lrange [split $line /] 1 end] /]
}

set scan_enable [$db_block findNet scan_en]
set swapped 0
set kept 0

foreach inst [$db_block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFFHQNx[0-9])_ASAP7_75t_(\w+)$} $master_name -> flop vt]} {
    continue
  }
  set name [$inst getName]
  if {[string map {\\ {}} $name] in $sync_flops} {
    incr kept
    continue
  }
  set twin [[ord::get_db] findMaster [dict get $scan_twins $flop]_ASAP7_75t_$vt]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $db_block $twin $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

utl::report "Scan flops: $swapped swapped, $kept synchronizer stages kept"
if {[llength $sync_flops] != $kept} {
  utl::error FLW 1 "Found $kept of [llength $sync_flops] synchronizer stages"
}

write_db $out_dir/scan.odb
