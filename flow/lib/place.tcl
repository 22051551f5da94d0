# ============================================================================
# place.tcl
# Timing-driven placement, scan stitching and repair
# ============================================================================

source flow/lib/open.tcl
source flow/lib/stitch.tcl
source flow/lib/spares.tcl
open_stage floorplan.odb

read_mode_sdc func
# The scan enable is left free while placing, so that repair builds its
# buffer tree. Under the case analysis it would stay one unbuffered net.
unset_case_analysis [get_ports scan_en]
set_parasitics
set_dont_use $place_dont_use
set_dont_use $fixed_vt_dont_use
set_dont_use $slvt_cells
set_routing_layers -signal $min_route_layer-$max_route_layer

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

set place_args [list -timing_driven -density $place_density]
if {[info exists place_routability] && $place_routability} {
  lappend place_args -routability_driven
}
global_placement {*}$place_args
write_db $out_dir/global.odb

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

if {[info exists spare_share]} {
  insert_spare_cells
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

if {![info exists scan_chain_order]} {
  set scan_chain_order height
}
if {![info exists scan_block_chain_flops]} {
  set scan_block_chain_flops 0
}
stitch_scan_chains $scan_chains $scan_chain_order $scan_block_chain_flops

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports
if {![info exists repair_design_args]} {
  set repair_design_args {}
}
repair_design {*}$repair_design_args

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------

# SLVT is freed only here, so that it goes where sizing and buffering in
# LVT and RVT fall short. Freeing it also frees the barred SLVT cells, so
# both bars are set again.
detailed_placement
estimate_parasitics -placement
unset_dont_use $slvt_cells
set_dont_use $place_dont_use
set_dont_use $fixed_vt_dont_use
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization $max_utilization

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
if {[info exists spare_share]} {
  write_spare_report $out_dir/spares.txt
}

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_vt_share

write_db $out_dir/placed.odb
