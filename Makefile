# ----------------------------------------------------------------------------
# Makefile  Slice and top from RTL to layout
# ----------------------------------------------------------------------------
SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.ONESHELL:
.SUFFIXES:
.SECONDARY:
.DELETE_ON_ERROR:

.DEFAULT_GOAL := slice-place

include tools/tools.mk

BUILD := $(CURDIR)/build

# ============================================================================
# Sources and settings
# ============================================================================
RTL := rtl/mcp_pkg.sv $(filter-out rtl/mcp_pkg.sv,$(sort $(wildcard rtl/*.sv)))

package_value = $(shell sed -n 's/.*localparam int $(1) *= *\([0-9]*\);.*/\1/p' rtl/mcp_pkg.sv)

SDC_mcp_slice    ?= constraints/mcp_slice/func.sdc
SDC_mcp_top      ?= constraints/mcp_top/func.sdc
CHAINS_mcp_slice := $(call package_value,SCAN_SLICE_CHAINS)
CHAINS_mcp_top   := $(call package_value,SCAN_TOP_CHAINS)

HOOKS           := flow/scripts
FLOORPLAN_HOOKS := $(HOOKS)/dont_use.tcl $(HOOKS)/macro_row.tcl $(HOOKS)/channels.tcl $(HOOKS)/port_regions.tcl \
                   $(HOOKS)/taps.tcl $(HOOKS)/grid.tcl $(HOOKS)/strap_offset.tcl $(HOOKS)/pin_edge_vias.tcl \
                   $(HOOKS)/scan_swap.tcl
PLACE_HOOKS     := $(HOOKS)/scan_stitch.tcl $(HOOKS)/pins.tcl $(HOOKS)/port_regions.tcl \
                   $(HOOKS)/dont_use.tcl $(HOOKS)/spares.tcl

# Variables of the stock flow that synthesis and the sessions read
FLOW_VARS := WC_NLDM_LIB_FILES BC_NLDM_LIB_FILES TC_NLDM_LIB_FILES ADDITIONAL_LIBS \
             TECH_LEF SC_LEF ADDITIONAL_LEFS SET_RC_TCL TIEHI_CELL_AND_PORT \
             TIELO_CELL_AND_PORT SYNTH_DONT_USE LAYOUT_DONT_USE

# The stock flow for one level, with its results under build/LEVEL. A second
# argument names another settings file of the level.
flow = $(LAYOUT_MAKE) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/$(or $(2),config.mk) \
       RESULTS_DIR=$(BUILD)/$(1)/results LOG_DIR=$(BUILD)/$(1)/logs \
       REPORTS_DIR=$(BUILD)/$(1)/reports OBJECTS_DIR=$(BUILD)/$(1)/objects \
       DONT_USE_CELLS='$$(LAYOUT_DONT_USE)' SCAN_CHAINS=$(CHAINS_$(1)) \
       SCAN_CHAIN_FILE=$(BUILD)/$(1)/scan_chains.txt

# A stage runs again only when the content of its inputs changes. The stamp
# holds a hash of the input files and words, and is rewritten only when that
# hash changes.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# ============================================================================
# Synthesis
# ============================================================================
$(BUILD)/%/synth.sha: FORCE
	$(call stamp,$(RTL) $(SDC_$*) Makefile tools/synth.tcl tools/tools.mk flow/$*/config.mk,$(SYNTH_EFFORT))

$(BUILD)/%/flow_vars.sh: $(BUILD)/%/synth.sha
	$(call flow,$*) $(addprefix print-,$(FLOW_VARS)) \
	  | sed -n "s/^\([A-Z_0-9]*\): \(.*\)$$/export \1='\2'/p" > $@

# Synthesis follows the stamp through the settings file, which is rewritten
# only with it. Listed here as well, the stamp counted as changed on every
# run, because make reached it twice, and synthesis ran again each time.
$(BUILD)/%/synth.v: $(BUILD)/%/flow_vars.sh
	source $(@D)/flow_vars.sh
	SYNTH_TOP=$* SYNTH_OUT=$(@D) SYNTH_RTL="$(RTL)" SYNTH_SDC=$(SDC_$*) \
	SYNTH_SDC_DIR=/opt/signoff SYNTH_LIBS="$$WC_NLDM_LIB_FILES" \
	SYNTH_MACRO_LIBS="$$ADDITIONAL_LIBS" SYNTH_LEFS="$$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS" \
	SYNTH_WIRE_RC=$$SET_RC_TCL SYNTH_DONT_USE="$$SYNTH_DONT_USE" \
	SYNTH_TIE_HIGH="$$TIEHI_CELL_AND_PORT" SYNTH_TIE_LOW="$$TIELO_CELL_AND_PORT" \
	$(SYNTHESIZE) > $(@D)/synth.log 2>&1
	cat $(@D)/synth_counts.txt

# ============================================================================
# Floorplan: outline, scan swap, macro row, taps, power grid
# ============================================================================
$(BUILD)/%/floorplan.sha: $(BUILD)/%/synth.v FORCE
	$(call stamp,$< $(SDC_$*) flow/$*/config.mk flow/$*/settings.tcl $(FLOORPLAN_HOOKS) Makefile tools/tools.mk,$(CHAINS_$*))

$(BUILD)/%/floorplan.odb: $(BUILD)/%/floorplan.sha
	mkdir -p $(@D)/results
	cp $(@D)/synth.v $(@D)/results/1_2_yosys.v
	cp $(SDC_$*) $(@D)/results/1_2_yosys.sdc
	$(call flow,$*) do-1_synth do-floorplan > $(@D)/floorplan.log 2>&1
	cp $(@D)/results/2_floorplan.odb $@

# ============================================================================
# Placement: first placement, scan stitch, pins, timed placement, repair
# ============================================================================
$(BUILD)/%/place.sha: $(BUILD)/%/floorplan.odb FORCE
	$(call stamp,$< $(SDC_$*) flow/$*/config.mk flow/$*/settings.tcl $(PLACE_HOOKS) \
	  flow/$*/spare_plan.txt scripts/spares.py Makefile tools/tools.mk,$(CHAINS_$*))

# Setup repair on the placement closes what timed placement leaves, and its
# result stands as the stock flow's placed design for the later stages.
$(BUILD)/%/place.odb: $(BUILD)/%/place.sha
	$(call flow,$*) do-place do-3_6_place_repair_timing > $(@D)/place.log 2>&1
	cp $(@D)/results/3_6_place_repair_timing.odb $(@D)/results/3_place.odb
	cp $(@D)/results/3_place.odb $@

$(BUILD)/%/place.def: $(BUILD)/%/place.odb $(HOOKS)/place_report.tcl
	source $(@D)/flow_vars.sh
	REPORT_LIBS="$$WC_NLDM_LIB_FILES $$ADDITIONAL_LIBS" REPORT_SDC=$(SDC_$*) \
	REPORT_RC=$$SET_RC_TCL REPORT_DB=$< REPORT_DEF=$@ REPORT_DIR=$(@D)/reports \
	$(LAYOUT_SESSION) $(HOOKS)/place_report.tcl > $(@D)/place_report.log 2>&1
	cat $(@D)/reports/place_summary.txt

$(BUILD)/%/place.png: $(BUILD)/%/place.def $(HOOKS)/picture.tcl
	source $(@D)/flow_vars.sh
	PICTURE_LEFS="$$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS" PICTURE_DEF=$< PICTURE=$@ \
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit $(HOOKS)/picture.tcl \
	  > $(@D)/picture.log 2>&1

# ============================================================================
# Views for the level above: LEF, and Liberty for each corner
# ============================================================================
# Each corner's view is written in a session of its own, from constraints
# without set_driving_cell (SDC_VIEWS), because the timing model would count
# the driver of the clock port into every arc.
corner_libs_slow = $$WC_NLDM_LIB_FILES
corner_libs_fast = $$BC_NLDM_LIB_FILES
corner_libs_typ  = $$TC_NLDM_LIB_FILES

$(BUILD)/%/views.txt: $(BUILD)/%/place.odb $(HOOKS)/abstract.tcl
	source $(@D)/flow_vars.sh
	for corner in slow fast typ; do
	  case $$corner in
	    slow) libs="$(corner_libs_slow)" ;;
	    fast) libs="$(corner_libs_fast)" ;;
	    typ)  libs="$(corner_libs_typ)" ;;
	  esac
	  SDC_VIEWS=1 ABSTRACT_LIBS="$$libs $$ADDITIONAL_LIBS" ABSTRACT_SDC=$(SDC_$*) \
	  ABSTRACT_RC=$$SET_RC_TCL ABSTRACT_DB=$< ABSTRACT_CORNER=$$corner ABSTRACT_OUT=$(@D)/$* \
	  $(LAYOUT_SESSION) $(HOOKS)/abstract.tcl > $(@D)/abstract_$$corner.log 2>&1
	done
	ls $(@D)/$*.lef $(@D)/$*_slow.lib $(@D)/$*_fast.lib $(@D)/$*_typ.lib > $@

# ============================================================================
# Checks on the placed design
# ============================================================================
$(BUILD)/%/floorplan_check.txt: $(BUILD)/%/place.def scripts/check_floorplan.py
	source $(@D)/flow_vars.sh
	python3 scripts/check_floorplan.py --def $< --config flow/$*/config.mk \
	  --settings flow/$*/settings.tcl --limits signoff/$*.limits.toml --chains $(CHAINS_$*) \
	  --lefs $$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS | tee $@.new
	mv $@.new $@

# ============================================================================
# Slice back end: clock tree, global and detailed routing, final layout
# ============================================================================
SLICE          := $(BUILD)/mcp_slice
SLICE_SETTINGS := flow/mcp_slice/config.mk flow/mcp_slice/backend.mk flow/mcp_slice/settings.tcl
CTS_HOOKS      := $(HOOKS)/clock_tree.tcl $(HOOKS)/cts_repair.tcl $(HOOKS)/scan_enable.tcl
GRT_HOOKS      := $(HOOKS)/grt_scan_enable.tcl $(HOOKS)/scan_enable.tcl

# The back-end stages read backend.mk, which adds the corners and the stage
# hooks to the slice's settings. The constraints are read again after the
# tree, under a name of their own.
slice_flow = $(call flow,mcp_slice,backend.mk) REPAIR_SDC=$(abspath $(SDC_mcp_slice)) \
             CTS_TOOL_ARGS='$(LAYOUT_CTS_ARGS)' POST_DETAIL_ROUTE_TCL=$(LAYOUT_ROUTE_HOOK)

# Timing at each corner, clock tree, routing and use of the core after a
# stage, from its saved database. Arguments: stage, parasitics, and further
# settings of the report.
define stage_report
	source $(SLICE)/flow_vars.sh
	REPORT_STAGE=$(1) REPORT_DB=$(SLICE)/$(1).odb REPORT_PARASITICS=$(2) $(3) \
	REPORT_SLOW_LIBS="$$WC_NLDM_LIB_FILES $$ADDITIONAL_LIBS" \
	REPORT_FAST_LIBS="$$BC_NLDM_LIB_FILES $$ADDITIONAL_LIBS" \
	REPORT_TYP_LIBS="$$TC_NLDM_LIB_FILES $$ADDITIONAL_LIBS" \
	REPORT_SDC=$(SDC_mcp_slice) REPORT_RC=$$SET_RC_TCL REPORT_DONT_USE="$$LAYOUT_DONT_USE" \
	REPORT_DIR=$(SLICE)/reports \
	$(LAYOUT_SESSION) $(HOOKS)/stage_report.tcl > $(SLICE)/$(1)_report.log 2>&1
	cat $(SLICE)/reports/$(1)_summary.txt
endef

# Another make of this checkout may need the routed slice at the same time,
# and two runs of a stage in one results folder spoil each other. Each step
# below therefore holds a lock on the folder, and does nothing once it has
# the lock if the other run has brought its target up to date meanwhile.
# Arguments: target, prerequisites.
define slice_lock
	exec 9> $(SLICE)/backend.lock
	flock 9
	stale=0
	for input in $(2); do [ $(1) -nt $$input ] || stale=1; done
	[ $$stale -eq 1 ] || exit 0
endef

# Each stage starts from the database that the stage before saved, and saves
# its own with its constraints.
$(SLICE)/cts.sha: $(SLICE)/place.odb FORCE
	$(call stamp,$< $(SDC_mcp_slice) $(SLICE_SETTINGS) $(CTS_HOOKS) $(HOOKS)/stage_report.tcl $(HOOKS)/corner_modes.tcl \
	  Makefile tools/tools.mk,$(LAYOUT_CTS_ARGS))

$(SLICE)/cts.odb: $(SLICE)/cts.sha
	$(call slice_lock,$@,$^)
	cp $(SLICE)/place.odb $(SLICE)/results/3_place.odb
	$(slice_flow) do-cts > $(SLICE)/cts.log 2>&1
	cp $(SLICE)/results/4_cts.sdc $(SLICE)/cts.sdc
	cp $(SLICE)/results/4_cts.odb $@
	$(call stage_report,cts,placement)

$(SLICE)/grt.sha: $(SLICE)/cts.odb FORCE
	$(call stamp,$< $(SLICE)/cts.sdc $(SDC_mcp_slice) $(SLICE_SETTINGS) $(GRT_HOOKS) $(HOOKS)/stage_report.tcl $(HOOKS)/corner_modes.tcl \
	  Makefile tools/tools.mk,)

$(SLICE)/grt.odb: $(SLICE)/grt.sha
	$(call slice_lock,$@,$^)
	cp $(SLICE)/cts.odb $(SLICE)/results/4_cts.odb
	cp $(SLICE)/cts.sdc $(SLICE)/results/4_cts.sdc
	$(slice_flow) do-5_1_grt > $(SLICE)/grt.log 2>&1
	cp $(SLICE)/results/5_1_grt.sdc $(SLICE)/grt.sdc
	cp $(SLICE)/results/5_1_grt.odb $@
	$(call stage_report,grt,global_route,REPORT_CONGESTION=$(SLICE)/reports/congestion_post_recover_power.rpt)

# Detailed routing with antenna repair, then filler cells in every gap
$(SLICE)/route.sha: $(SLICE)/grt.odb FORCE
	$(call stamp,$< $(SLICE)/grt.sdc $(SDC_mcp_slice) $(SLICE_SETTINGS) $(HOOKS)/stage_report.tcl $(HOOKS)/corner_modes.tcl \
	  $(HOOKS)/dont_use.tcl $(LAYOUT_ROUTE_HOOK) Makefile tools/tools.mk,)

$(SLICE)/route.odb: $(SLICE)/route.sha
	$(call slice_lock,$@,$^)
	cp $(SLICE)/grt.odb $(SLICE)/results/5_1_grt.odb
	cp $(SLICE)/grt.sdc $(SLICE)/results/5_1_grt.sdc
	$(slice_flow) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > $(SLICE)/route.log 2>&1
	cp $(SLICE)/results/5_route.sdc $(SLICE)/route.sdc
	cp $(SLICE)/results/5_route.odb $@
	$(call stage_report,route,extract,REPORT_RCX=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules)

# Misses that the routed repair leaves, mended on the routed layout by the
# ECO with the settings of flow/mcp_slice/eco.tcl
$(SLICE)/eco.sha: $(SLICE)/route.odb FORCE
	$(call stamp,$< $(SLICE)/route.sdc $(SDC_mcp_slice) $(SLICE_SETTINGS) $(HOOKS)/eco_hold.tcl flow/mcp_slice/eco.tcl \
	  $(HOOKS)/stage_report.tcl $(HOOKS)/corner_modes.tcl Makefile tools/tools.mk,)

$(SLICE)/eco.odb: $(SLICE)/eco.sha
	$(call slice_lock,$@,$^)
	source $(SLICE)/flow_vars.sh
	ECO_SLOW_LIBS="$$WC_NLDM_LIB_FILES $$ADDITIONAL_LIBS" ECO_FAST_LIBS="$$BC_NLDM_LIB_FILES $$ADDITIONAL_LIBS" \
	ECO_DB=$(SLICE)/route.odb ECO_DB_OUT=$@ ECO_SDC=$(SDC_mcp_slice) ECO_RC=$$SET_RC_TCL \
	ECO_RCX=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	ECO_SETTINGS=flow/mcp_slice/eco.tcl $(LAYOUT_SESSION) $(HOOKS)/eco_hold.tcl > $(SLICE)/eco.log 2>&1
	$(call stage_report,eco,extract,REPORT_RCX=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules)

# Final database, DEF without routing obstructions, netlist and extracted
# parasitics
$(SLICE)/final.sha: $(SLICE)/eco.odb FORCE
	$(call stamp,$< $(SLICE)/route.sdc $(SDC_mcp_slice) $(SLICE_SETTINGS) $(HOOKS)/stage_report.tcl $(HOOKS)/corner_modes.tcl \
	  Makefile tools/tools.mk,)

$(SLICE)/final.odb $(SLICE)/final.def $(SLICE)/final.v $(SLICE)/final.spef &: $(SLICE)/final.sha
	$(call slice_lock,$(SLICE)/final.odb,$^)
	cp $(SLICE)/eco.odb $(SLICE)/results/5_route.odb
	cp $(SLICE)/route.sdc $(SLICE)/results/5_route.sdc
	$(slice_flow) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report > $(SLICE)/final.log 2>&1
	for kind in odb def v spef sdc; do cp $(SLICE)/results/6_final.$$kind $(SLICE)/final.$$kind; done
	$(call stage_report,final,spef,REPORT_SPEF=$(SLICE)/final.spef)

# GDS merged from the final DEF with the cells' layouts. The kit has no
# layout of the SRAMs, so they stay empty cells, as the platform allows.
$(SLICE)/final.gds: $(SLICE)/final.odb
	$(call slice_lock,$@,$^)
	$(slice_flow) do-gds > $(SLICE)/gds.log 2>&1
	cp $(SLICE)/results/6_final.gds $@

$(SLICE)/final.png: $(SLICE)/final.def $(HOOKS)/picture.tcl
	$(call slice_lock,$@,$^)
	source $(SLICE)/flow_vars.sh
	PICTURE_LEFS="$$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS" PICTURE_DEF=$< PICTURE=$@ \
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit $(HOOKS)/picture.tcl \
	  > $(SLICE)/final_picture.log 2>&1

# ============================================================================
# Hand-off views of the routed slice
# ============================================================================
# Liberty for each corner in a session of its own, from constraints without
# set_driving_cell, with the routed parasitics, and the LEF abstract. The
# GDS, netlist, parasitics, constraints and scan chains stand beside them,
# so that the top can take the folder as its slice views.
SLICE_VIEWS_OUT := $(SLICE)/views

$(SLICE_VIEWS_OUT)/manifest.txt: $(SLICE)/final.odb $(SLICE)/final.gds $(HOOKS)/abstract.tcl
	$(call slice_lock,$@,$^)
	mkdir -p $(@D)
	source $(SLICE)/flow_vars.sh
	for corner in slow fast typ; do
	  case $$corner in
	    slow) libs="$(corner_libs_slow)" ;;
	    fast) libs="$(corner_libs_fast)" ;;
	    typ)  libs="$(corner_libs_typ)" ;;
	  esac
	  SDC_VIEWS=1 ABSTRACT_LIBS="$$libs $$ADDITIONAL_LIBS" ABSTRACT_SDC=$(SDC_mcp_slice) \
	  ABSTRACT_RC=$$SET_RC_TCL ABSTRACT_DB=$< ABSTRACT_SPEF=$(SLICE)/final.spef \
	  ABSTRACT_CORNER=$$corner ABSTRACT_OUT=$(@D)/mcp_slice \
	  $(LAYOUT_SESSION) $(HOOKS)/abstract.tcl > $(@D)/abstract_$$corner.log 2>&1
	done
	cp $(SLICE)/final.gds $(@D)/mcp_slice.gds
	cp $(SLICE)/final.v $(@D)/mcp_slice.v
	cp $(SLICE)/final.spef $(@D)/mcp_slice.spef
	cp $(SDC_mcp_slice) $(@D)/mcp_slice.sdc
	cp $(SLICE)/scan_chains.txt $(@D)/scan_chains.txt
	cd $(@D)
	sha256sum mcp_slice.lef mcp_slice_slow.lib mcp_slice_fast.lib mcp_slice_typ.lib \
	  mcp_slice.gds mcp_slice.v mcp_slice.spef mcp_slice.sdc scan_chains.txt > $(@F)

.PHONY: slice-cts slice-grt slice-route slice-eco slice-final slice-gds slice-views
slice-cts:   $(SLICE)/cts.odb
slice-grt:   $(SLICE)/grt.odb
slice-route: $(SLICE)/route.odb
slice-eco:   $(SLICE)/eco.odb
slice-final: $(SLICE)/final.def $(SLICE)/final.gds $(SLICE)/final.png
slice-gds:   $(SLICE)/final.gds
slice-views: $(SLICE_VIEWS_OUT)/manifest.txt

# ============================================================================
# Targets by level
# ============================================================================
define level_targets
.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-abstract $(1)-check $(1)-early
$(1)-synth:     $(BUILD)/$(2)/synth.v
$(1)-floorplan: $(BUILD)/$(2)/floorplan.odb
$(1)-place:     $(BUILD)/$(2)/place.png
$(1)-abstract:  $(BUILD)/$(2)/views.txt
$(1)-check:     $(BUILD)/$(2)/floorplan_check.txt
$(1)-early:     $(BUILD)/$(2)/place.def
	signoff run signoff/$(2).toml --early $$< --out $(BUILD)/signoff_early/$(2)
endef

$(eval $(call level_targets,slice,mcp_slice))
$(eval $(call level_targets,top,mcp_top))

-include flow/mcp_top/rules.mk
include scripts/checks.mk

# ============================================================================
# Continuous integration
# ============================================================================
.PHONY: ci
ci:
	bash scripts/ci.sh

# ============================================================================
# Sign-off
# ============================================================================
# Both levels rebuilt to GDS, the sign-off command on the slice and then on
# the top, and the project's own checks, with a summary in build/signoff_all
.PHONY: signoff
signoff:
	bash scripts/signoff.sh
-include tools/equiv.mk
-include flow/ir.mk
-include flow/views.mk
