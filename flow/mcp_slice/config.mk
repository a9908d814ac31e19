# ----------------------------------------------------------------------------
# config.mk  Slice partition settings for the stock flow
# ----------------------------------------------------------------------------
LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
HOOKS     := $(abspath $(LEVEL_DIR)/../scripts)

export DESIGN_NAME     = mcp_slice
export DESIGN_NICKNAME = mcp_slice
export PLATFORM        = asap7
export LEVEL_SETTINGS  = $(LEVEL_DIR)/settings.tcl

# ============================================================================
# Libraries
# ============================================================================
# Flip-flops, clock gates and the clock tree use the first Vt.
export CORNER       = WC
export ASAP7_USE_VT = RVT LVT SLVT

MACROS = fakeram_256x128 fakeram_256x64 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach m,$(MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# DFFHQx4 and DFFLQx4 have no scan twin, and flip-flops stay on the first Vt.
# Synthesis also bars latches and the scan flip-flops, which the scan swap
# puts in.
LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* \
                  DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL \
                  SDF*_ASAP7_75t_L SDF*_ASAP7_75t_SL
SYNTH_DONT_USE  = $(LAYOUT_DONT_USE) SDF* DHL* DLL*

# ============================================================================
# Floorplan
# ============================================================================
# Core width from the macro row: a 10 um west channel, 14 columns of
# 16.72 um (234.08), six 10 um pin channels and seven 1 um gaps between
# backs make 311.08 um, and the egress east of the row takes 27.93 um:
# 339.012 um (6,278 sites).
# Core height from the area: the first synthesis gives 4,449 um2 of cells,
# the scan swap adds 673, taps 194, and the tree and repair 8 to 24%, so
# about 6,100 um2 routed. With 19,312 um2 of macros, 63% needs 40,340 um2,
# which at the row's width is 119.07 um (441 rows): the 84 um row and a
# logic strip of 35 um. Die = core with 1.08 um on every side.
export DIE_AREA  = 0 0 341.172 121.23
export CORE_AREA = 1.08 1.08 340.092 120.15

export PRE_FLOORPLAN_TCL    = $(HOOKS)/dont_use.tcl
export MACRO_PLACEMENT_TCL  = $(HOOKS)/macro_row.tcl
export MACRO_PLACE_HALO     = 1 1
export POST_MACRO_PLACE_TCL = $(HOOKS)/channels.tcl
export PRE_TAPCELL_TCL      = $(HOOKS)/port_regions.tcl
export TAPCELL_TCL          = $(HOOKS)/taps.tcl
export PDN_TCL              = $(HOOKS)/grid.tcl
export POST_PDN_TCL         = $(HOOKS)/pin_edge_vias.tcl

# ============================================================================
# Scan
# ============================================================================
export POST_FLOORPLAN_TCL            = $(HOOKS)/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(HOOKS)/scan_stitch.tcl

# Synchronizer stages stay off the chains, by instance pattern. The slice
# has none.
export SCAN_EXCLUDE                  =

# ============================================================================
# Placement
# ============================================================================
export PRE_IO_PLACEMENT_TCL             = $(HOOKS)/pins.tcl
export POST_GLOBAL_PLACE_TCL            = $(HOOKS)/port_regions.tcl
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
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M6
