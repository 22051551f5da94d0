# ============================================================================
# netlist.tcl
# Final netlist of a routed block
# ============================================================================

source flow/lib/open.tcl
# A block with a hold ECO names its database in NETLIST_DB.
set netlist_db final.odb
if {[info exists ::env(NETLIST_DB)]} {
  set netlist_db $::env(NETLIST_DB)
}
read_db $out_dir/$netlist_db

# Fill, taps and endcaps stay out, as in a logic netlist.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical_only [$master getName]
    }
  }
}
set netlist_file $out_dir/final.v
if {[info exists ::env(NETLIST_OUT)]} {
  set netlist_file $::env(NETLIST_OUT)
}
write_verilog -remove_cells $physical_only $netlist_file
