# ----------------------------------------------------------------------------
# cts_repair.tcl  Port budgets on the built tree, then timing repair
# ----------------------------------------------------------------------------

# ============================================================================
# Constraints on the tree
# ============================================================================
# Once the tree is built, the constraints count the port budgets from the
# mean clock arrival. The budgets read before it have no reference pin and
# would stay beside the new ones, so they are removed first.
foreach clock [all_clocks] {
  unset_input_delay -clock $clock [all_inputs -no_clocks]
  unset_output_delay -clock $clock [all_outputs]
}
set ::clock_tree_built 1
read_sdc $::env(REPAIR_SDC)
estimate_parasitics -placement

# ============================================================================
# Scan enable
# ============================================================================
source [file join [file dirname [info script]] scan_enable.tcl]

# ============================================================================
# Setup and hold at both corners
# ============================================================================
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
