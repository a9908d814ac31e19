# ----------------------------------------------------------------------------
# scan_shift.tcl  Verilog netlist of a routed level
# ----------------------------------------------------------------------------
read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_OUT)
