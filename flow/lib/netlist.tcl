# ============================================================================
# netlist.tcl
# Final netlist of a routed block
# ============================================================================

source flow/lib/open.tcl
read_db $out_dir/final.odb

# Fill and taps stay out, as in a logic netlist.
write_verilog -remove_cells [find_physical_only_masters] $out_dir/final.v
