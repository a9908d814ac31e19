# ----------------------------------------------------------------------------
# top_scan_swap.tcl  Scan swap of the top, with its exceptions kept
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] scan_swap.tcl]

# The swap replaces each flip-flop by a new instance under the old name, and
# the timing graph drops every exception that named the old one, such as the
# crossing bounds on the APB toggles and held words. Reading the constraints
# again puts them on the scan flip-flops.
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
