# ----------------------------------------------------------------------------
# route_repair.tcl  Timing repair on the routed and extracted wires
# ----------------------------------------------------------------------------
# Global-route estimates put the clock tree about 15% later than extraction
# does, and the input ports pay 10% of the latency to variation on both
# sides, so their setup and hold windows looked narrower than they are and
# hold repair stopped short of its margin. The routed design is therefore
# repaired once more on its extracted wires, at both corners, and the nets
# that change are routed again.
repair_routed_timing \
  -setup_margin $::env(ROUTE_SETUP_MARGIN) \
  -hold_margin  $::env(ROUTE_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
