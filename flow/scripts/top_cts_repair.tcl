# ----------------------------------------------------------------------------
# top_cts_repair.tcl  Port budgets on the tree, then setup and hold repair
# ----------------------------------------------------------------------------

# ============================================================================
# Constraints on the built tree
# ============================================================================
# The port budgets count from the mean clock arrival at the registers, which
# only the built tree gives. The delays of the ideal clock go first, so that
# none stays beside its new reference.
foreach clock [all_clocks] {
  unset_input_delay  -clock $clock [all_inputs]
  unset_output_delay -clock $clock [all_outputs]
}
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

# ============================================================================
# Repair at both corners
# ============================================================================
repair_timing_helper
detailed_placement
estimate_parasitics -placement

set report_stage cts
source [file join [file dirname [info script]] top_stage_report.tcl]
