# ----------------------------------------------------------------------------
# rules.mk  Top-level stages on the hardened slice's views
# ----------------------------------------------------------------------------
TOP := $(BUILD)/mcp_top

# ============================================================================
# Slice views
# ============================================================================
# The slice's hand-off views come from its own routed layout: abstract,
# timing views, GDS, netlist, parasitics and scan chains. SLICE_VIEWS may
# point elsewhere, and then the top takes those views as they stand.
SLICE_VIEWS     ?= $(BUILD)/mcp_slice/views
SLICE_VIEW_LEF  := $(SLICE_VIEWS)/mcp_slice.lef
SLICE_VIEW_LIB  := $(SLICE_VIEWS)/mcp_slice_slow.lib
SLICE_VIEW_FAST := $(SLICE_VIEWS)/mcp_slice_fast.lib
SLICE_VIEW_ALL  := $(SLICE_VIEW_LEF) $(addprefix $(SLICE_VIEWS)/, \
                   mcp_slice_slow.lib mcp_slice_fast.lib mcp_slice_typ.lib \
                   mcp_slice_slow.slack mcp_slice_fast.slack mcp_slice_typ.slack \
                   mcp_slice.gds mcp_slice.v mcp_slice.spef scan_chains.txt)

ifeq ($(abspath $(SLICE_VIEWS)),$(abspath $(BUILD)/mcp_slice/views))
$(SLICE_VIEW_ALL): $(BUILD)/mcp_slice/views/manifest.txt
endif

# The top closes on the slice's timing views with each input's setup and
# hold checks, and each configuration and event output's clock-to-output
# delays, moved by that port's own slack, clipped at zero. The top then meets
# the slice's port budgets, against which the slice itself is closed, rather
# than the slack that stands behind some of its ports. The outbound link's
# pins feed only the port buffers, and keep their real delays, so that the
# link is timed as the port's own budgets count it.
SLICE_TIMING_VIEWS := $(TOP)/slice_budget
SLICE_BUDGET_SLOW  := $(SLICE_TIMING_VIEWS)/mcp_slice_slow.lib
SLICE_BUDGET_FAST  := $(SLICE_TIMING_VIEWS)/mcp_slice_fast.lib
SLICE_BUDGET_TYP   := $(SLICE_TIMING_VIEWS)/mcp_slice_typ.lib

# The early sign-off checks of the placed top read the views of every corner.
top-early: $(SLICE_BUDGET_SLOW) $(SLICE_BUDGET_FAST) $(SLICE_BUDGET_TYP)

$(SLICE_TIMING_VIEWS)/mcp_slice_%.lib: $(SLICE_VIEWS)/mcp_slice_%.lib $(SLICE_VIEWS)/mcp_slice_%.slack \
                                       scripts/budget_view.py
	mkdir -p $(@D)
	python3 scripts/budget_view.py --lib $< --slacks $(word 2,$^) --outputs 'cfg_*' 'ev_*' --out $@.new
	mv $@.new $@

TOP_HOOKS := $(HOOKS)/dont_use.tcl $(HOOKS)/top_slices.tcl $(HOOKS)/top_regions.tcl $(HOOKS)/taps.tcl \
             $(HOOKS)/top_grid.tcl $(HOOKS)/bump_segments.tcl $(HOOKS)/strap_offset.tcl $(HOOKS)/top_scan_swap.tcl \
             $(HOOKS)/scan_swap.tcl

# ============================================================================
# Synthesis
# ============================================================================
# The slice is a library cell here, so its RTL is not built.
$(TOP)/synth.sha: $(SLICE_BUDGET_SLOW) FORCE
	$(call stamp,$(RTL) $(SDC_mcp_top) Makefile tools/synth.tcl tools/tools.mk flow/mcp_top/config.mk \
	  $(SLICE_BUDGET_SLOW),$(SYNTH_EFFORT))

# ============================================================================
# Floorplan
# ============================================================================
$(TOP)/floorplan.sha: $(TOP)/synth.v $(SLICE_VIEW_LEF) FORCE
	$(call stamp,$< $(SDC_mcp_top) flow/mcp_top/config.mk flow/mcp_top/settings.tcl \
	  flow/mcp_slice/config.mk $(TOP_HOOKS) Makefile tools/tools.mk $(SLICE_VIEW_LEF),$(CHAINS_mcp_top))

# ============================================================================
# Placement
# ============================================================================
$(TOP)/place.sha: $(TOP)/floorplan.odb FORCE
	$(call stamp,$< $(SDC_mcp_top) flow/mcp_top/config.mk flow/mcp_top/settings.tcl \
	  $(HOOKS)/top_scan_stitch.tcl $(HOOKS)/pins.tcl $(HOOKS)/dont_use.tcl $(HOOKS)/spares.tcl \
	  flow/mcp_top/spare_plan.txt scripts/spares.py Makefile tools/tools.mk \
	  $(SLICE_BUDGET_SLOW),$(CHAINS_mcp_top))

# Timing of the spine hops, the inbound ports and the outbound links, and
# the DEF for the picture and the early checks
$(TOP)/place.def: $(TOP)/place.odb $(HOOKS)/top_report.tcl
	source $(@D)/flow_vars.sh
	REPORT_LIBS="$$WC_NLDM_LIB_FILES $$ADDITIONAL_LIBS" REPORT_SDC=$(SDC_mcp_top) \
	REPORT_RC=$$SET_RC_TCL REPORT_DB=$< REPORT_DEF=$@ REPORT_DIR=$(@D)/reports \
	$(LAYOUT_SESSION) $(HOOKS)/top_report.tcl > $(@D)/place_report.log 2>&1
	cat $(@D)/reports/place_summary.txt

# Picture of the placed top
$(TOP)/place.png: $(TOP)/place.def $(HOOKS)/top_picture.tcl
	source $(@D)/flow_vars.sh
	PICTURE_LEFS="$$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS" PICTURE_DEF=$< PICTURE=$@ PICTURE_DENSITY=1 \
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit $(HOOKS)/top_picture.tcl \
	  > $(@D)/picture.log 2>&1

# ============================================================================
# Floorplan and scan check
# ============================================================================
# The slices' chains run through the top's low scan ports, each as long as
# the slice's own chain file says.
SLICE_CHAINS := $(SLICE_VIEWS)/scan_chains.txt

$(TOP)/floorplan_check.txt: $(TOP)/place.def scripts/check_floorplan.py $(SLICE_CHAINS)
	source $(@D)/flow_vars.sh
	python3 scripts/check_floorplan.py --def $< --config flow/mcp_top/config.mk \
	  --settings flow/mcp_top/settings.tcl --limits signoff/mcp_top.limits.toml --chains $(CHAINS_mcp_top) \
	  --blocks mcp_slice=$(SLICE_CHAINS) --lefs $$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS | tee $@.new
	mv $@.new $@

# ============================================================================
# Back end: clock tree, global and detailed routing, final layout
# ============================================================================
# The back-end stages read backend.mk, which adds the corners and the stage
# hooks to the top's settings. The constraints are read again after the
# tree under a name of their own.
TOP_BACKEND   := flow/mcp_top/config.mk flow/mcp_top/backend.mk flow/mcp_top/settings.tcl
TOP_REPORT    := $(HOOKS)/top_stage_report.tcl $(HOOKS)/corner_modes.tcl
TOP_CTS_HOOKS := $(HOOKS)/top_cts.tcl $(HOOKS)/top_cts_repair.tcl tools/top_layout.tcl $(TOP_REPORT)

top_flow = $(LAYOUT_MAKE) DESIGN_CONFIG=$(CURDIR)/flow/mcp_top/backend.mk \
           RESULTS_DIR=$(TOP)/results LOG_DIR=$(TOP)/logs REPORTS_DIR=$(TOP)/reports \
           OBJECTS_DIR=$(TOP)/objects DONT_USE_CELLS='$$(LAYOUT_DONT_USE)' \
           SLICE_VIEWS=$(abspath $(SLICE_VIEWS)) SLICE_TIMING_VIEWS=$(abspath $(SLICE_TIMING_VIEWS)) \
           TOP_SDC=$(abspath $(SDC_mcp_top))

# Timing at both corners on the extracted wires of a routed stage.
# Arguments: stage, database, parasitics file.
define top_routed_report
	source $(TOP)/flow_vars.sh
	REPORT_STAGE=$(1) REPORT_DB=$(2) REPORT_SPEF=$(3) REPORTS_DIR=$(TOP)/reports \
	REPORT_SLOW_LIBS="$$WC_NLDM_LIB_FILES $(abspath $(SLICE_BUDGET_SLOW))" \
	REPORT_FAST_LIBS="$$BC_NLDM_LIB_FILES $(abspath $(SLICE_BUDGET_FAST))" \
	REPORT_SDC=$(SDC_mcp_top) REPORT_RC=$$SET_RC_TCL REPORT_DONT_USE="$$LAYOUT_DONT_USE" \
	REPORT_RCX=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	$(LAYOUT_SESSION) $(HOOKS)/top_routed_report.tcl > $(TOP)/$(1)_report.log 2>&1
endef

# ----------------------------------------------------------------------------
# Clock tree, with setup and hold repair on the built tree
# ----------------------------------------------------------------------------
$(TOP)/cts.sha: $(TOP)/place.odb $(SLICE_BUDGET_SLOW) $(SLICE_BUDGET_FAST) FORCE
	$(call stamp,$< $(SDC_mcp_top) $(TOP_BACKEND) $(TOP_CTS_HOOKS) $(SLICE_BUDGET_SLOW) $(SLICE_BUDGET_FAST) \
	  flow/mcp_top/rules.mk Makefile tools/tools.mk,)

$(TOP)/cts.odb: $(TOP)/cts.sha
	cp $(TOP)/place.odb $(TOP)/results/3_place.odb
	$(top_flow) do-cts > $(TOP)/cts.log 2>&1
	cp $(TOP)/results/4_cts.sdc $(TOP)/cts.sdc
	cp $(TOP)/results/4_cts.odb $@
	cat $(TOP)/reports/top_cts_summary.txt

# ----------------------------------------------------------------------------
# Global routing, with repair on the global routes
# ----------------------------------------------------------------------------
# The overflow is the router's own total after its last pass.
$(TOP)/grt.sha: $(TOP)/cts.odb FORCE
	$(call stamp,$< $(TOP)/cts.sdc $(SDC_mcp_top) $(TOP_BACKEND) $(HOOKS)/top_grt_report.tcl $(TOP_REPORT) \
	  flow/mcp_top/rules.mk Makefile tools/tools.mk,)

# Repair on the global routes mends setup only. Their estimate once put one
# slice's clock pin 147 ps later than the routed wires did (543 against
# 429 ps at the slow corner), and the hold buffers added for it cost 40 ps
# of setup once routed. Hold is mended on extracted wires after routing.
$(TOP)/grt.odb: $(TOP)/grt.sha
	cp $(TOP)/cts.odb $(TOP)/results/4_cts.odb
	cp $(TOP)/cts.sdc $(TOP)/results/4_cts.sdc
	$(top_flow) HOLD_SLACK_MARGIN=-1000 do-5_1_grt > $(TOP)/grt.log 2>&1
	cp $(TOP)/results/5_1_grt.sdc $(TOP)/grt.sdc
	cp $(TOP)/results/5_1_grt.odb $@
	overflow=$$(awk '/^Total / {total = $$NF} END {print total}' $(TOP)/logs/5_1_grt.log)
	printf '%-28s %s\n' overflow "$${overflow:?no congestion total in the global route log}" \
	  >> $(TOP)/reports/top_grt_summary.txt
	cat $(TOP)/reports/top_grt_summary.txt

# ----------------------------------------------------------------------------
# Detailed routing with antenna repair, then filler cells in every gap
# ----------------------------------------------------------------------------
$(TOP)/route.sha: $(TOP)/grt.odb FORCE
	$(call stamp,$< $(TOP)/grt.sdc $(SDC_mcp_top) $(TOP_BACKEND) $(HOOKS)/top_routed_report.tcl $(TOP_REPORT) \
	  $(HOOKS)/dont_use.tcl tools/top_route_repair.tcl flow/mcp_top/rules.mk Makefile tools/tools.mk,)

$(TOP)/route.odb: $(TOP)/route.sha
	cp $(TOP)/grt.odb $(TOP)/results/5_1_grt.odb
	cp $(TOP)/grt.sdc $(TOP)/results/5_1_grt.sdc
	$(top_flow) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > $(TOP)/route.log 2>&1
	cp $(TOP)/results/5_route.sdc $(TOP)/route.sdc
	cp $(TOP)/results/5_route.odb $@
	rm -f $(TOP)/route.spef
	$(call top_routed_report,route,$@,$(TOP)/route.spef)
	cat $(TOP)/reports/top_route_summary.txt

# ----------------------------------------------------------------------------
# Hold misses that the routed repair leaves, mended as in the slice
# ----------------------------------------------------------------------------
$(TOP)/eco.sha: $(TOP)/route.odb $(SLICE_BUDGET_TYP) FORCE
	$(call stamp,$< $(TOP)/route.sdc $(SDC_mcp_top) $(TOP_BACKEND) $(HOOKS)/eco_hold.tcl flow/mcp_top/eco.tcl \
	  $(HOOKS)/top_routed_report.tcl $(TOP_REPORT) flow/mcp_top/rules.mk Makefile tools/tools.mk,)

$(TOP)/eco.odb: $(TOP)/eco.sha
	source $(TOP)/flow_vars.sh
	ECO_SLOW_LIBS="$$WC_NLDM_LIB_FILES $(abspath $(SLICE_BUDGET_SLOW))" \
	ECO_FAST_LIBS="$$BC_NLDM_LIB_FILES $(abspath $(SLICE_BUDGET_FAST))" \
	ECO_TYP_LIBS="$$TC_NLDM_LIB_FILES $(abspath $(SLICE_BUDGET_TYP))" \
	ECO_DB=$(TOP)/route.odb ECO_DB_OUT=$@ ECO_SDC=$(SDC_mcp_top) ECO_RC=$$SET_RC_TCL \
	ECO_RCX=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	ECO_SETTINGS=flow/mcp_top/eco.tcl $(LAYOUT_SESSION) $(HOOKS)/eco_hold.tcl > $(TOP)/eco.log 2>&1
	rm -f $(TOP)/eco.spef
	$(call top_routed_report,eco,$@,$(TOP)/eco.spef)
	cat $(TOP)/reports/top_eco_summary.txt

# ----------------------------------------------------------------------------
# Final database, DEF, netlist, parasitics and GDS
# ----------------------------------------------------------------------------
# The GDS takes the slice's own layout, whose SRAMs are empty cells in the
# kit.
$(TOP)/final.sha: $(TOP)/eco.odb $(SLICE_VIEWS)/mcp_slice.gds FORCE
	$(call stamp,$< $(TOP)/route.sdc $(SDC_mcp_top) $(TOP_BACKEND) $(HOOKS)/top_routed_report.tcl $(TOP_REPORT) \
	  $(SLICE_VIEWS)/mcp_slice.gds flow/mcp_top/rules.mk Makefile tools/tools.mk,)

$(TOP)/final.odb: $(TOP)/final.sha
	cp $(TOP)/eco.odb $(TOP)/results/5_route.odb
	cp $(TOP)/route.sdc $(TOP)/results/5_route.sdc
	$(top_flow) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report > $(TOP)/final.log 2>&1
	$(top_flow) do-gds > $(TOP)/gds.log 2>&1
	for kind in def v spef sdc gds; do cp $(TOP)/results/6_final.$$kind $(TOP)/final.$$kind; done
	cp $(TOP)/results/6_final.odb $@
	$(call top_routed_report,final,$@,$(TOP)/final.spef)
	cat $(TOP)/reports/top_final_summary.txt

$(TOP)/final.def $(TOP)/final.v $(TOP)/final.spef $(TOP)/final.gds: $(TOP)/final.odb

# Picture of the routed top
$(TOP)/final.png: $(TOP)/final.def $(HOOKS)/top_picture.tcl
	source $(@D)/flow_vars.sh
	PICTURE_LEFS="$$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS" PICTURE_DEF=$< PICTURE=$@ \
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit $(HOOKS)/top_picture.tcl \
	  > $(@D)/final_picture.log 2>&1

.PHONY: top-cts top-grt top-route top-eco top-final
top-cts:   $(TOP)/cts.odb
top-grt:   $(TOP)/grt.odb
top-route: $(TOP)/route.odb
top-eco:   $(TOP)/eco.odb
top-final: $(TOP)/final.odb $(TOP)/final.png $(SLICE_BUDGET_TYP)

# ============================================================================
# Flat timing of the top with the six routed slices
# ============================================================================
# Both levels' routed netlists, each slice's parasitics read under its
# instance, each corner in a timing mode of its own. The slice's pins are
# held to the budgets of its own constraints, and func mode also measures
# the clock at the top's port registers. The two modes run side by side.
SLICE_NETLIST := $(SLICE_VIEWS)/mcp_slice.v
SLICE_SPEF    := $(SLICE_VIEWS)/mcp_slice.spef
FLAT          := $(TOP)/flat
FLAT_SCRIPTS  := $(HOOKS)/top_flat_timing.tcl $(HOOKS)/port_clock.tcl $(HOOKS)/corner_modes.tcl

# Skew allowed among the in_* and out* port registers, and within each group
# of port registers. The slice's out_* budget holds 35 ps of lag behind the
# delay buffer at its clock pin and 40 ps of OCV on the top's tree beyond the
# top's own 320 ps, and the in_* budget holds no clock allowance.
FLAT_PORT_SKEW_PS := 75

SLICE_SLACKS  := $(SLICE_VIEWS)/mcp_slice_slow.slack $(SLICE_VIEWS)/mcp_slice_fast.slack

$(FLAT)/flat.sha: $(TOP)/final.odb $(SLICE_NETLIST) $(SLICE_SPEF) $(SLICE_SLACKS) FORCE
	$(call stamp,$(TOP)/final.v $(TOP)/final.spef $(SLICE_NETLIST) $(SLICE_SPEF) $(SLICE_SLACKS) $(SDC_mcp_top) \
	  constraints/mcp_top/shift.sdc $(SDC_mcp_slice) $(FLAT_SCRIPTS) flow/mcp_top/rules.mk tools/tools.mk,)

# The slice's netlist takes the cells' libraries and its SRAMs' views in
# place of the slice's own abstract and timing views.
SLICE_SRAMS    := fakeram_256x128 fakeram_256x64 fakeram7_256x32
SLICE_SRAM_LIB := $(foreach sram,$(SLICE_SRAMS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(sram).lib)
SLICE_SRAM_LEF := $(foreach sram,$(SLICE_SRAMS),$(FLOW_HOME)/platforms/asap7/lef/$(sram).lef)

define flat_environment
	source $(TOP)/flow_vars.sh
	export FLAT_SLOW_LIBS="$$WC_NLDM_LIB_FILES $(SLICE_SRAM_LIB)" FLAT_FAST_LIBS="$$BC_NLDM_LIB_FILES $(SLICE_SRAM_LIB)"
	lefs="$$TECH_LEF $$SC_LEF $(SLICE_SRAM_LEF)"
	for lef in $$ADDITIONAL_LEFS; do
	  if [ "$$lef" != "$(abspath $(SLICE_VIEW_LEF))" ]; then lefs="$$lefs $$lef"; fi
	done
	export FLAT_LEFS="$$lefs"
	export FLAT_SLICE_NETLIST=$(abspath $(SLICE_NETLIST)) FLAT_SLICE_SPEF=$(abspath $(SLICE_SPEF))
	export FLAT_TOP_NETLIST=$(TOP)/final.v FLAT_TOP_SPEF=$(TOP)/final.spef
	export FLAT_SLICE_SDC=$(SDC_mcp_slice) FLAT_SLICE_SLACKS=$(abspath $(SLICE_VIEWS))/mcp_slice
	export FLAT_PORT_SKEW_PS=$(FLAT_PORT_SKEW_PS)
endef

# The summaries are kept when a check fails, so that the misses can be read.
$(FLAT)/summary.txt: $(FLAT)/flat.sha
	$(flat_environment)
	export FLAT_REPORTS=$(FLAT)
	FLAT_MODE=func FLAT_SDC=$(SDC_mcp_top) $(LAYOUT_SESSION) $(HOOKS)/top_flat_timing.tcl \
	  > $(FLAT)/func.log 2>&1 & func=$$!
	FLAT_MODE=shift FLAT_SDC=constraints/mcp_top/shift.sdc $(LAYOUT_SESSION) $(HOOKS)/top_flat_timing.tcl \
	  > $(FLAT)/shift.log 2>&1 & shift=$$!
	failed=0
	wait $$func || failed=1
	wait $$shift || failed=1
	cat $(FLAT)/flat_func_summary.txt $(FLAT)/flat_shift_summary.txt > $(FLAT)/summary.last
	test $$failed -eq 0
	mv $(FLAT)/summary.last $@

.PHONY: top-flat
top-flat: $(FLAT)/summary.txt
	cat $<

# The port clock section alone, in a session of its own
$(FLAT)/port_clock.txt: $(FLAT)/flat.sha
	$(flat_environment)
	export FLAT_REPORTS=$(FLAT)/port_clock FLAT_ONLY=port_clock
	status=0
	FLAT_MODE=func FLAT_SDC=$(SDC_mcp_top) $(LAYOUT_SESSION) $(HOOKS)/top_flat_timing.tcl \
	  > $(FLAT)/port_clock.log 2>&1 || status=$$?
	cat $(FLAT)/port_clock/flat_func_summary.txt
	test $$status -eq 0
	cp $(FLAT)/port_clock/flat_func_summary.txt $@

.PHONY: top-port-clock
top-port-clock: $(FLAT)/port_clock.txt
	cat $<
