# ============================================================================
# route_report.tcl
# Reads a router report as the route fix stage and the ECO do
# ============================================================================

source flow/lib/drc_fix.tcl
report_route_left $::env(REPORT) "Route report"
