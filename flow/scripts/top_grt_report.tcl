# ----------------------------------------------------------------------------
# top_grt_report.tcl  Top report on the global routes of its own stage
# ----------------------------------------------------------------------------
# The global routes live only in this session, so the report runs here.
estimate_parasitics -global_routing

set report_stage grt
source [file join [file dirname [info script]] top_stage_report.tcl]
