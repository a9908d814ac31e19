# ----------------------------------------------------------------------------
# write_netlist.tcl  Netlist of a layout database for equivalence
# ----------------------------------------------------------------------------
read_db $::env(NETLIST_DB)

write_verilog $::env(NETLIST_OUT)

# ============================================================================
# Copy without the scan outputs
# ============================================================================
# The RTL ties the scan outputs to zero and the chains are stitched in
# layout, so these ports are left out of the comparison. Only the copy loses
# them, and the database is not saved.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match $::env(NETLIST_SCAN_OUT)* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}

write_verilog $::env(NETLIST_FUNCTIONAL_OUT)
