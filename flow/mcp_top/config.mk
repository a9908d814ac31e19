# ----------------------------------------------------------------------------
# config.mk  Top-level settings for the stock flow
# ----------------------------------------------------------------------------
LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
HOOKS     := $(abspath $(LEVEL_DIR)/../scripts)

export DESIGN_NAME     = mcp_top
export DESIGN_NICKNAME = mcp_top
export PLATFORM        = asap7
export LEVEL_SETTINGS  = $(LEVEL_DIR)/settings.tcl

# ============================================================================
# Libraries
# ============================================================================
# Flip-flops, clock gates and the clock tree use the first Vt.
export CORNER       = WC
export ASAP7_USE_VT = RVT LVT SLVT

# The slice is a hardened block, read as its abstract and its slow-corner
# timing view, both written from the routed slice. The timing views that the
# top closes on hold each slice input to its port budget.
SLICE_VIEWS        ?= $(abspath $(LEVEL_DIR)/../../build/mcp_slice/views)
SLICE_TIMING_VIEWS ?= $(abspath $(LEVEL_DIR)/../../build/mcp_top/slice_budget)
export ADDITIONAL_LEFS = $(abspath $(SLICE_VIEWS))/mcp_slice.lef
export ADDITIONAL_LIBS = $(abspath $(SLICE_TIMING_VIEWS))/mcp_slice_slow.lib

# DFFHQx4 and DFFLQx4 have no scan twin, and flip-flops stay on the first Vt.
# Synthesis also bars latches and the scan flip-flops, which the scan swap
# and the lockup latch put in.
LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* \
                  DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL \
                  SDF*_ASAP7_75t_L SDF*_ASAP7_75t_SL
SYNTH_DONT_USE  = $(LAYOUT_DONT_USE) SDF* DHL* DLL*

# ============================================================================
# Floorplan
# ============================================================================
# Outline and core from the plan, which derives them from the slice outline
plan_value = $(shell echo 'source $(LEVEL_DIR)/settings.tcl; puts $$$(1)' | tclsh)

export DIE_AREA  := $(call plan_value,die_area)
export CORE_AREA := $(call plan_value,core_area)
ifeq ($(strip $(DIE_AREA)),)
$(error the top outline could not be derived from $(LEVEL_DIR)/settings.tcl)
endif

export PRE_FLOORPLAN_TCL    = $(HOOKS)/dont_use.tcl
export MACRO_PLACEMENT_TCL  = $(HOOKS)/top_slices.tcl
export MACRO_PLACE_HALO     = 1 1
export POST_MACRO_PLACE_TCL = $(HOOKS)/top_regions.tcl
export TAPCELL_TCL          = $(HOOKS)/taps.tcl
export PDN_TCL              = $(HOOKS)/top_grid.tcl
export POST_PDN_TCL         = $(HOOKS)/bump_segments.tcl

# ============================================================================
# Scan
# ============================================================================
# The reset and crossing synchronizers stay plain flip-flops.
export POST_FLOORPLAN_TCL            = $(HOOKS)/top_scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(HOOKS)/top_scan_stitch.tcl
export SCAN_EXCLUDE                  = u_core_reset.* u_apb_reset.* u_regs.u_crossing.u_*_sync.*
export SCAN_LOCKUP_CELL              = DLLx1_ASAP7_75t_R

# ============================================================================
# Placement
# ============================================================================
export PRE_IO_PLACEMENT_TCL             = $(HOOKS)/pins.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(HOOKS)/dont_use.tcl
export IO_PLACER_H                      = M4 M6
export IO_PLACER_V                      = M5
export PLACE_DENSITY                    = 0.55
export SKIP_REPORT_METRICS              = 1

# ============================================================================
# Spare cells
# ============================================================================
# Clusters of spare gates and flip-flops, added after global placement, so
# that a later logic change can be made in metal alone.
export PRE_RESIZE_TCL = $(HOOKS)/spares.tcl
export SPARE_PLAN     = $(LEVEL_DIR)/spare_plan.txt
export SPARE_SCRIPT   = $(abspath $(LEVEL_DIR)/../../scripts/spares.py)

# The spare flip-flops' clock pins: on the clock tree (tree) or tied low (tie)
export SPARE_FLOP_CLOCK ?= tree

# ============================================================================
# Routing layers
# ============================================================================
# M8 and M9 carry the supply alone.
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7
