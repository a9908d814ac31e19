# ----------------------------------------------------------------------------
# rules.mk  Top-level stages on the hardened slice's views
# ----------------------------------------------------------------------------
TOP := $(BUILD)/mcp_top

# ============================================================================
# Slice views
# ============================================================================
# The slice's abstract and slow-corner timing view come from its own flow.
# SLICE_VIEWS may point elsewhere, and then the top takes those views as
# they stand.
SLICE_VIEWS     ?= $(BUILD)/mcp_slice
SLICE_VIEW_LEF  := $(SLICE_VIEWS)/mcp_slice.lef
SLICE_VIEW_LIB  := $(SLICE_VIEWS)/mcp_slice_slow.lib

ifeq ($(abspath $(SLICE_VIEWS)),$(abspath $(BUILD)/mcp_slice))
$(SLICE_VIEW_LEF) $(SLICE_VIEW_LIB): $(BUILD)/mcp_slice/views.txt
endif

TOP_HOOKS := $(HOOKS)/dont_use.tcl $(HOOKS)/top_slices.tcl $(HOOKS)/top_regions.tcl $(HOOKS)/taps.tcl \
             $(HOOKS)/top_grid.tcl $(HOOKS)/top_scan_swap.tcl $(HOOKS)/scan_swap.tcl

# ============================================================================
# Synthesis
# ============================================================================
# The slice is a library cell here, so its RTL is not built.
$(TOP)/synth.sha: $(SLICE_VIEW_LIB) FORCE
	$(call stamp,$(RTL) $(SDC_mcp_top) Makefile tools/synth.tcl tools/tools.mk flow/mcp_top/config.mk \
	  $(SLICE_VIEW_LIB),$(SYNTH_EFFORT))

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
	  $(HOOKS)/top_scan_stitch.tcl $(HOOKS)/pins.tcl $(HOOKS)/dont_use.tcl Makefile tools/tools.mk \
	  $(SLICE_VIEW_LIB),$(CHAINS_mcp_top))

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
	PICTURE_LEFS="$$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS" PICTURE_DEF=$< PICTURE=$@ \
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
