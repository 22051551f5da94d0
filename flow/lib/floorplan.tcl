# ============================================================================
# floorplan.tcl
# Floorplan and power grid stage
# ============================================================================

source flow/lib/open.tcl
source flow/lib/tracks.tcl
open_stage scan.odb

source flow/$block/floorplan.tcl
source flow/$block/pdn.tcl

write_db $out_dir/floorplan.odb
