# ----------------------------------------------------------------------------
# dont_use.tcl  Barred cells for the repairs of the stock steps
# ----------------------------------------------------------------------------
# The stock floorplan and post-placement steps repair timing without reading
# DONT_USE_CELLS, and then size flip-flops onto other Vts and use barred
# cells. Each such step sources this first.
set_dont_use $::env(DONT_USE_CELLS)
