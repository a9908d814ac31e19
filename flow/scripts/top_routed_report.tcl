# ----------------------------------------------------------------------------
# top_routed_report.tcl  Top report on extracted wires after routing
# ----------------------------------------------------------------------------
set report_stage $::env(REPORT_STAGE)

# ============================================================================
# Design at the slow and fast corners
# ============================================================================
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env(REPORT_[string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(REPORT_DB)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
source $::env(REPORT_RC)

# ============================================================================
# Parasitics
# ============================================================================
# The kit has one set of extraction rules, so both corners read one file.
set spef $::env(REPORT_SPEF)
if {![file exists $spef]} {
  extract_parasitics -ext_model_file $::env(REPORT_RCX)
  write_spef $spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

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
