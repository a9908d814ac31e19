# ----------------------------------------------------------------------------
# top_routed_report.tcl  Top report on extracted wires after routing
# ----------------------------------------------------------------------------
set report_stage $::env(REPORT_STAGE)

# ============================================================================
# Design at the slow and fast corners
# ============================================================================
set corners {slow fast}
source [file join [file dirname [info script]] corner_modes.tcl]
set libs [read_corner_libs $corners REPORT]
read_db $::env(REPORT_DB)
source $::env(REPORT_RC)

# ============================================================================
# Parasitics and constraints
# ============================================================================
# The kit has one set of extraction rules, so both corners read one file.
# Each corner reads the constraints in a mode of its own (corner_modes.tcl).
set spef $::env(REPORT_SPEF)
if {![file exists $spef]} {
  extract_parasitics -ext_model_file $::env(REPORT_RCX)
  write_spef $spef
}
read_spef -name extracted $spef
set ::clock_tree_built 1
define_corner_modes $corners $libs $::env(REPORT_SDC) extracted

source [file join [file dirname [info script]] top_stage_report.tcl]

# ============================================================================
# Routing checks
# ============================================================================
# The router's own checker runs afresh, since the routed repair reroutes
# after the router's last report.
set drc_report $::env(REPORTS_DIR)/top_${report_stage}_drc.rpt
drt::check_drc -output_file $drc_report
set markers 0
set file [open $drc_report]
foreach line [split [read $file] \n] {
  if {[string match "*violation type*" $line]} {
    incr markers
  }
}
close $file

set file [open $::env(REPORTS_DIR)/top_${report_stage}_summary.txt a]
puts $file [format "%-28s %d" router_drc_violations $markers]
puts $file [format "%-28s %d" antenna_violations [check_antennas]]
close $file
