# ----------------------------------------------------------------------------
# grt_scan_enable.tcl  Scan enable repair on the global routes
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
global_route -start_incremental
source [file join [file dirname [info script]] scan_enable.tcl]
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
