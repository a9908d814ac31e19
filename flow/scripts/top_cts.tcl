# ----------------------------------------------------------------------------
# top_cts.tcl  Barred cells and kept nets ahead of the top's tree
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] dont_use.tcl]

# Settings that belong to the layout tool itself
source $::env(TOP_LAYOUT_TCL)

# The east strip beside the slices is 5 um wide and holds the outbound port
# buffers alone. A repair buffer on an outbound net crowds it past what the
# router can cross, so these nets keep their port buffers only, and their
# timing is set by the tree.
set outbound [get_nets -of_objects [concat [get_pins u_slice*/out_*] [get_ports out*]]]
set_dont_touch $outbound
utl::info FLW 981 "top clock tree: [llength $outbound] outbound nets kept from repair"

