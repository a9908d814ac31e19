# ----------------------------------------------------------------------------
# backend.mk  Slice settings from the clock tree to the final layout
# ----------------------------------------------------------------------------
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# ============================================================================
# Corners
# ============================================================================
# From the clock tree on, every repair sees the slow and the fast corner at
# once, the SRAMs with their typical views in both.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ============================================================================
# Timing repair
# ============================================================================
# Slack kept in hand for the routed wires, in ps. The repair after detailed
# routing takes them under names of its own, because the routing step drops
# the stock ones.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN  = 15
export ROUTE_SETUP_MARGIN = $(SETUP_SLACK_MARGIN)
export ROUTE_HOLD_MARGIN  = $(HOLD_SLACK_MARGIN)

# ============================================================================
# Clock tree
# ============================================================================
# LVT buffers gave about 80 ps less latency than RVT at the slow corner, and
# with it less of the variation that the port budgets pay on both sides of
# each port. The tree builder's own options come from the command line.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L \
                      BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L \
                      BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
export CTS_ARGS     = -sink_clustering_enable -repair_clock_nets \
                      -buf_list "$(CTS_BUF_LIST)" $(CTS_TOOL_ARGS)

export PRE_CTS_TCL            = $(HOOKS)/clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(HOOKS)/cts_repair.tcl

# ============================================================================
# Detailed routing
# ============================================================================
# The stock routing step does not bar cells, and the repair on the routed
# wires then put 1,302 HB1xp67 and HB2xp67 cells into the slice.
export PRE_DETAIL_ROUTE_TCL = $(HOOKS)/dont_use.tcl

# ============================================================================
# Final layout
# ============================================================================
# The drop on the supplies is judged at sign-off from the bumps, so the final
# report leaves out its own analysis, which feeds the grid everywhere.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
