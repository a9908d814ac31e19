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
# Slack kept in hand, in ps. The spine inputs have narrow windows between
# setup at the slow corner and hold at the fast one, because their budgets
# pay 5% of the clock latency on both sides. Up to global routing the repairs
# keep no setup margin, since the estimates there are late. On the routed
# wires they keep 5 ps of setup. With 20 ps of hold asked before routing,
# the spine inputs kept up to 24 ps of hold and missed setup by 7 ps, so
# 10 ps was asked. With 10 ps the hold buffers on those inputs, 40 ps each
# at the slow corner, overshot and left up to 11 ps of setup misses on them
# once routed, so 5 ps is asked, and the ECO after routing mends what is
# left. The routing step drops the stock names, so the repair after it takes
# its margins under names of its own.
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN  = 5
export ROUTE_SETUP_MARGIN = 5
export ROUTE_HOLD_MARGIN  = 5

# ============================================================================
# Clock tree
# ============================================================================
# LVT buffers gave about 80 ps less latency than RVT at the slow corner, and
# with it less of the variation that the port budgets pay on both sides of
# each port. BUFx24 is left out: three of them, about 57 uA each, stood in
# adjacent rows beside the table and gave the slice its worst static drop
# (3.82 mV against 3.78). The tree builder's own options come from the
# command line.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L \
                      BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L \
                      BUFx16f_ASAP7_75t_L
# The leaf clusters are sized explicitly. Left to the builder, they grew
# from about 21 sinks to about 45 when the spare cells moved the placement
# a little, which raised the mean insertion delay by 42 ps and the largest
# slew at a register from 46 to 77 ps. The slice's clock-to-output then
# came out of the outbound budget of the top.
export CTS_ARGS     = -sink_clustering_enable -sink_clustering_size 20 -repair_clock_nets \
                      -buf_list "$(CTS_BUF_LIST)" $(CTS_TOOL_ARGS)

export PRE_CTS_TCL            = $(HOOKS)/clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(HOOKS)/cts_repair.tcl

# ============================================================================
# Global routing
# ============================================================================
# The scan enable is repaired once more on the global routes, since the
# step's own repairs leave a net under case analysis alone.
export POST_GLOBAL_ROUTE_TCL = $(HOOKS)/grt_scan_enable.tcl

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
