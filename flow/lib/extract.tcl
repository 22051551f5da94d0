# ============================================================================
# extract.tcl
# Parasitics of the routed block for the hold ECO
# ============================================================================

source flow/lib/open.tcl
read_db $out_dir/final.odb

# Extraction rewrites every wire of the database and drops the router's
# patches, so this session writes the SPEF only and never the database.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/final.spef
