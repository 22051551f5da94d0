# ============================================================================
# route_report.tcl
# Applies the route fix stage's and the ECO's final rule to a router report
# ============================================================================

source flow/lib/drc_fix.tcl
require_clean_route $::env(REPORT) "Route report"
