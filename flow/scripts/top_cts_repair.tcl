# ----------------------------------------------------------------------------
# top_cts_repair.tcl  Port budgets on the tree, then setup and hold repair
# ----------------------------------------------------------------------------

# ============================================================================
# Slice clock pins
# ============================================================================
# The tree balances each slice by its insertion delay at the slow corner,
# yet at the fast corner the slices' output registers still led the top's
# registers, and the outbound ports missed hold by 15 ps. Those nets take no
# repair cells, so the slices are clocked later instead, by a short chain of
# buffers beside each slice's clock pin. One RVT buffer moved the slice
# pins from 340 to 372 ps at the slow corner in the tree's own report.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach slice [lsort [lmap cell [get_cells u_slice*] {get_full_name $cell}]] {
  set iterm [[$block findInst $slice] findITerm core_clk]
  set box   [$iterm getBBox]
  set x     [expr {[$box xMin] / double($dbu)}]
  set y     [expr {[$box yMin] / double($dbu)}]
  set index 0
  foreach cell $::env(TOP_SLICE_CLOCK_CELLS) {
    incr index
    insert_buffer -buffer_cell $cell -load_pins [get_pins $slice/core_clk] \
      -location [list [expr {$x - 1.5 * $index}] $y] \
      -buffer_name delay_$slice -net_name clock_$slice
  }
}
detailed_placement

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
