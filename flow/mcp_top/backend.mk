# ----------------------------------------------------------------------------
# backend.mk  Top settings from the clock tree to the final layout
# ----------------------------------------------------------------------------
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# ============================================================================
# Corners
# ============================================================================
# From the clock tree on, every repair sees the slow and the fast corner at
# once, with each corner's timing view of the slice.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(abspath $(SLICE_TIMING_VIEWS))/mcp_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(abspath $(SLICE_TIMING_VIEWS))/mcp_slice_fast.lib

# Settings of the layout tool's own
export TOP_LAYOUT_TCL = $(abspath $(LEVEL_DIR)/../../tools/top_layout.tcl)

# ============================================================================
# Clock tree
# ============================================================================
# The tree balances the top's registers against the slices' insertion delay,
# which the slice's timing views give. Three choices keep that balance at the
# fast corner too, where the outbound ports have their hold checks:
# - RVT buffers, whose delay falls from the slow to the fast corner about as
#   much as the slice's own tree and output path do. With LVT buffers the
#   top's registers came out 60 ps late against the slices at the fast
#   corner, and the hold buffers at the outbound ports crowded the east strip.
# - At most 100 um between two cells of the tree. Longer spans had up to
#   150 ps of wire delay on the global routes, which the tree had not built
#   for.
# - No non-default rule on the tree's nets. With double spacing the router
#   detoured some of them among the supply straps, and the routed registers
#   of the north half came out 65 ps later than those of the south half,
#   where the tree had built them within 10 ps.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R \
                      BUFx10_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx12f_ASAP7_75t_R \
                      BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R
export CTS_ARGS     = -sink_clustering_enable -repair_clock_nets -distance_between_buffers 100 \
                      -apply_ndr none -buf_list "$(CTS_BUF_LIST)"

# Cells in front of each slice's clock pin after the tree, nearest the pin
# last, to clock the slices a little after the top's registers
export TOP_SLICE_CLOCK_CELLS = BUFx2_ASAP7_75t_R

export PRE_CTS_TCL            = $(HOOKS)/top_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(HOOKS)/top_cts_repair.tcl

# ============================================================================
# Timing repair
# ============================================================================
# The repairs before routing pad the inbound ports 15 to 20 ps past the hold
# margin at the fast corner, so their chains are trimmed back after the tree
# to the second margin, which covers what the ends lose to the routed wires.
export HOLD_SLACK_MARGIN       = 10
export TOP_INBOUND_HOLD_MARGIN = 9

# ============================================================================
# Global routing
# ============================================================================
export POST_GLOBAL_ROUTE_TCL = $(HOOKS)/top_grt_report.tcl

# ============================================================================
# Detailed routing
# ============================================================================
# Setup and hold are repaired once more on the extracted wires. The stock
# routing step bars no cells, and that repair then put 2,368 HB1xp67 and
# HB2xp67 cells into the top.
export PRE_DETAIL_ROUTE_TCL  = $(HOOKS)/dont_use.tcl
export POST_DETAIL_ROUTE_TCL = $(abspath $(LEVEL_DIR)/../../tools/top_route_repair.tcl)
export TOP_RCX_RULES         = $(PLATFORM_DIR)/rcx_patterns.rules

# ============================================================================
# Final layout
# ============================================================================
# The drop on the supply is judged at sign-off from the bumps, so the final
# report leaves out its own analysis, which would stop at the straps on M8
# and M9 that the platform gives no resistance.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =

# The slice's GDS goes into the merge. Its SRAMs have no layout in the kit
# and stay empty cells, as the platform allows.
export ADDITIONAL_GDS = $(abspath $(SLICE_VIEWS))/mcp_slice.gds
