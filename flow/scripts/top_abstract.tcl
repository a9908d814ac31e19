# ----------------------------------------------------------------------------
# top_abstract.tcl  Timing view of the whole port at one corner and mode
# ----------------------------------------------------------------------------
set corner $::env(ABSTRACT_CORNER)
set out    $::env(ABSTRACT_OUT)

# ============================================================================
# Design: both levels' routed netlists, this corner's libraries alone
# ============================================================================
foreach lib $::env(ABSTRACT_LIBS) {
  read_liberty $lib
}
foreach lef $::env(ABSTRACT_LEFS) {
  read_lef $lef
}
read_verilog $::env(ABSTRACT_SLICE_NETLIST)
read_verilog $::env(ABSTRACT_TOP_NETLIST)
link_design -hier mcp_top

set ::clock_tree_built 1
read_sdc $::env(ABSTRACT_SDC)

# The platform has one set of extraction rules, so every corner reads the
# same parasitics.
read_spef $::env(ABSTRACT_TOP_SPEF)
foreach index {0 1 2 3 4 5} {
  if {[llength [get_cells -quiet u_slice$index]] != 1} {
    error "top abstract: no slice u_slice$index in the top netlist"
  }
  read_spef -path u_slice$index $::env(ABSTRACT_SLICE_SPEF)
}

# ============================================================================
# Timing model
# ============================================================================
# The model would count the clock's source latency into its arcs.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name [file tail $out]_$corner -cell_name mcp_top ${out}_$corner.lib
