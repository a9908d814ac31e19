# ----------------------------------------------------------------------------
# top_layout.tcl  Layout tool settings for the top's back end
# ----------------------------------------------------------------------------
# Sourced ahead of the top's clock tree. The settings below are the layout
# tool's own and are kept in its database for the later stages.

# ============================================================================
# Repair
# ============================================================================
# The tool's repairs also cure crosstalk on nets into and over hardened
# blocks, which no limit of the top asks for. At the top that buffered
# nearly every spine net again after global routing (11,192 buffers) and
# left the east strip beside the slices too crowded to route, so the cures
# are turned off.
set_signoff_parts -noise_cures 0

# ============================================================================
# Clock tree
# ============================================================================
# The tree builder's own limits, added to the options of the stock step: a
# slew aim of 40 ps at the register pins and 30 ps of skew among the top's
# registers. With an aim of 50 ps the routed tree reached 70 ps at the slow
# corner, over sign-off's 60 ps; with 40 ps it stayed at 53 ps.
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -max_slew 40 -max_skew 30"
