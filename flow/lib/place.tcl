# ============================================================================
# place.tcl
# Timing-driven placement and scan stitching
# ============================================================================

source flow/lib/open.tcl
source flow/lib/stitch.tcl
open_stage floorplan.odb

read_mode_sdc func
# The scan enable is left free while placing, so that repair builds its
# buffer tree. Under the case analysis it would stay one unbuffered net.
unset_case_analysis [get_ports scan_en]
set_parasitics
set_dont_use $place_dont_use
set_routing_layers -signal $min_route_layer-$max_route_layer

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -density $place_density
write_db $out_dir/global.odb

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

stitch_scan_chains $scan_chains

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports
repair_design

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db $out_dir/placed.odb
