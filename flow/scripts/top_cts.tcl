# ----------------------------------------------------------------------------
# top_cts.tcl  Clock wires and barred cells ahead of the top's tree
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] dont_use.tcl]

# Settings of the layout tool's own, kept with its command lines
source $::env(TOP_LAYOUT_TCL)

# The platform's clock wire estimate is nearly three times M5's resistance,
# on which the tree's trunks run, and would make the tree build for delays
# that the routed wires do not have.
set_wire_rc -clock -layer M5
