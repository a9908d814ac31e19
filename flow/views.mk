# ----------------------------------------------------------------------------
# views.mk  Hand-off views of the slice and the top
# ----------------------------------------------------------------------------
# The final layouts of both levels and the slice's own timing views are read
# from the build folders. Each may point elsewhere, such as a snapshot of the
# routed levels, and is then taken as it stands.
VIEWS           ?= $(BUILD)/views
VIEWS_SLICE_RUN ?= $(BUILD)/mcp_slice
VIEWS_TOP_RUN   ?= $(BUILD)/mcp_top

VIEWS_SLICE := $(VIEWS)/mcp_slice
VIEWS_TOP   := $(VIEWS)/mcp_top
VIEWS_LOGS  := $(VIEWS)/logs

VIEWS_CORNERS := slow typ fast
VIEWS_MODES   := func shift

# The platform has one set of extraction rules, so the flow's one SPEF of
# each level serves every corner.
VIEWS_SPEF_NOTE := one SPEF for the slow, typical and fast corners, from the platform's only extraction rules

# ============================================================================
# Slice
# ============================================================================
# The LEF and the Liberty of each corner are those that the slice's own
# views rule wrote from the routed slice, one corner a session.
SLICE_VIEW_TYP   := $(SLICE_VIEWS)/mcp_slice_typ.lib
VIEWS_SLICE_LIBS := $(SLICE_VIEW_LIB) $(SLICE_VIEW_TYP) $(SLICE_VIEW_FAST)

ifeq ($(abspath $(SLICE_VIEWS)),$(abspath $(BUILD)/mcp_slice/views))
$(SLICE_VIEW_TYP): $(BUILD)/mcp_slice/views/manifest.txt
endif

VIEWS_SLICE_FILES := mcp_slice.gds mcp_slice.lef $(foreach corner,$(VIEWS_CORNERS),mcp_slice_$(corner).lib) \
                     mcp_slice.v mcp_slice.spef $(foreach mode,$(VIEWS_MODES),mcp_slice_$(mode).sdc)

$(VIEWS_SLICE)/manifest.txt: $(VIEWS_SLICE_RUN)/final.gds $(VIEWS_SLICE_RUN)/final.def $(VIEWS_SLICE_RUN)/final.v \
                             $(VIEWS_SLICE_RUN)/final.spef $(SLICE_VIEW_LEF) $(VIEWS_SLICE_LIBS) \
                             $(foreach mode,$(VIEWS_MODES),constraints/mcp_slice/$(mode).sdc) \
                             scripts/check_views.py scripts/views_manifest.py
	mkdir -p $(@D)
	cp $(VIEWS_SLICE_RUN)/final.gds $(@D)/mcp_slice.gds
	cp $(SLICE_VIEW_LEF) $(@D)/mcp_slice.lef
	for corner in $(VIEWS_CORNERS); do cp $(SLICE_VIEWS)/mcp_slice_$$corner.lib $(@D)/; done
	cp $(VIEWS_SLICE_RUN)/final.v $(@D)/mcp_slice.v
	cp $(VIEWS_SLICE_RUN)/final.spef $(@D)/mcp_slice.spef
	for mode in $(VIEWS_MODES); do cp constraints/mcp_slice/$$mode.sdc $(@D)/mcp_slice_$$mode.sdc; done
	python3 scripts/check_views.py --level mcp_slice --gds $(@D)/mcp_slice.gds --lef $(@D)/mcp_slice.lef \
	  --def $(VIEWS_SLICE_RUN)/final.def --lib $(foreach corner,$(VIEWS_CORNERS),$(@D)/mcp_slice_$(corner).lib) \
	  --empty 'fakeram*' --sides west east --clock core_clk --inputs 'spine_*' --outputs 'out_*' \
	  | tee $(@D)/check.txt
	python3 scripts/views_manifest.py --level mcp_slice --folder $(@D) --note "$(VIEWS_SPEF_NOTE)" \
	  $(VIEWS_SLICE_FILES) > $@.new
	mv $@.new $@

# ============================================================================
# Top: timing model of the whole port at each corner
# ============================================================================
# Both levels' routed netlists are timed flat, with each slice's parasitics
# read under its instance, so the arcs run through the slices' own cells.
# The constraints lose their driving cells, which the model would count
# into every arc through the clock port.
VIEWS_FLAT_INPUTS := $(VIEWS_SLICE_RUN)/final.v $(VIEWS_SLICE_RUN)/final.spef \
                     $(VIEWS_TOP_RUN)/final.v $(VIEWS_TOP_RUN)/final.spef

# Library and LEF lists of the flat sessions. The slice's abstract gives
# way to its netlist and SRAMs.
define views_flat_setup
	source $(VIEWS_TOP_RUN)/flow_vars.sh
	lefs="$$TECH_LEF $$SC_LEF $(SLICE_SRAM_LEF)"
	for lef in $$ADDITIONAL_LEFS; do
	  if [ "$$(basename $$lef)" != mcp_slice.lef ]; then lefs="$$lefs $$lef"; fi
	done
endef

$(VIEWS_LOGS)/mcp_top_model_%.sdc: constraints/mcp_top/%.sdc
	mkdir -p $(@D)
	sed '/^ *set_driving_cell /d' $< > $@.new
	if grep -q set_driving_cell $@.new; then echo "views: $@ keeps a driving cell" >&2; exit 1; fi
	mv $@.new $@

# A timing model of the whole port at one corner ($*) in one mode.
# Arguments: the model's file name before the corner, mode.
define top_model
	mkdir -p $(@D)
	$(views_flat_setup)
	ABSTRACT_CORNER=$* ABSTRACT_OUT=$(@D)/$(1) ABSTRACT_LIBS="$(corner_libs_$*) $(SLICE_SRAM_LIB)" \
	ABSTRACT_LEFS="$$lefs" ABSTRACT_SDC=$(VIEWS_LOGS)/mcp_top_model_$(2).sdc \
	ABSTRACT_SLICE_NETLIST=$(VIEWS_SLICE_RUN)/final.v ABSTRACT_SLICE_SPEF=$(VIEWS_SLICE_RUN)/final.spef \
	ABSTRACT_TOP_NETLIST=$(VIEWS_TOP_RUN)/final.v ABSTRACT_TOP_SPEF=$(VIEWS_TOP_RUN)/final.spef \
	$(LAYOUT_SESSION) $(HOOKS)/top_abstract.tcl > $(VIEWS_LOGS)/top_abstract_$(2)_$*.log 2>&1
endef

$(VIEWS_TOP)/mcp_top_%.lib: $(VIEWS_FLAT_INPUTS) $(VIEWS_LOGS)/mcp_top_model_func.sdc $(HOOKS)/top_abstract.tcl
	$(call top_model,mcp_top,func)

# The shift mode's views, for the chip's scan timing: scan_en held at 1 and
# the scan ports timed at the shift clock
VIEWS_TOP_SHIFT_LIBS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_TOP)/mcp_top_shift_$(corner).lib)

$(VIEWS_TOP_SHIFT_LIBS): $(VIEWS_TOP)/mcp_top_shift_%.lib: $(VIEWS_FLAT_INPUTS) $(VIEWS_LOGS)/mcp_top_model_shift.sdc \
                                                         $(HOOKS)/top_abstract.tcl
	$(call top_model,mcp_top_shift,shift)

# ============================================================================
# Top: abstract, layout, netlist, parasitics and constraints
# ============================================================================
$(VIEWS_TOP)/mcp_top.lef: $(VIEWS_TOP_RUN)/final.odb $(HOOKS)/top_lef.tcl
	mkdir -p $(@D) $(VIEWS_LOGS)
	ABSTRACT_DB=$< ABSTRACT_LEF=$@ $(LAYOUT_SESSION) $(HOOKS)/top_lef.tcl > $(VIEWS_LOGS)/top_lef.log 2>&1

# The top's final GDS already holds the slice's layout, which the check
# below compares with the slice's own GDS.
$(VIEWS_TOP)/mcp_top.gds: $(VIEWS_TOP_RUN)/final.gds
	mkdir -p $(@D)
	cp $< $@

# The whole port in one netlist: the slice's module, then the top's
$(VIEWS_TOP)/mcp_top.v: $(VIEWS_SLICE_RUN)/final.v $(VIEWS_TOP_RUN)/final.v
	mkdir -p $(@D)
	cat $^ > $@

$(VIEWS_TOP)/mcp_top.spef: $(VIEWS_TOP_RUN)/final.spef
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_TOP)/mcp_top_%.sdc: constraints/mcp_top/%.sdc
	mkdir -p $(@D)
	cp $< $@

# ============================================================================
# Top: each corner's model against flat timing on the port paths
# ============================================================================
# Both sessions time the ports under the same constraints, the flat layout
# with the mode's 5% derates and the model with them on its delay arcs, as
# the chip's constraints would set them, with the corner's libraries alone.
# 3 ps is above what table lookup leaves, and far below a driving cell
# counted into the model (25 ps), a missing derate (45 ps) or a fast model
# that took the slow corner's delays.
VIEWS_MODEL_TOLERANCE_PS := 3

# One corner's ($*) model against flat timing in one mode.
# Arguments: the model, mode, input ports, output ports, title.
define model_check
	$(views_flat_setup)
	export PORTS_TOP_NETLIST=$(VIEWS_TOP_RUN)/final.v PORTS_MODE=$(2)
	PORTS_SOURCE=flat PORTS_OUT=$(VIEWS_LOGS)/ports_flat_$(2)_$* PORTS_LIBS="$(corner_libs_$*) $(SLICE_SRAM_LIB)" \
	PORTS_LEFS="$$lefs" PORTS_SLICE_NETLIST=$(VIEWS_SLICE_RUN)/final.v PORTS_SLICE_SPEF=$(VIEWS_SLICE_RUN)/final.spef \
	PORTS_TOP_SPEF=$(VIEWS_TOP_RUN)/final.spef \
	$(LAYOUT_SESSION) $(HOOKS)/top_port_timing.tcl > $(VIEWS_LOGS)/ports_flat_$(2)_$*.log 2>&1
	PORTS_SOURCE=model PORTS_OUT=$(VIEWS_LOGS)/ports_model_$(2)_$* PORTS_LIBS=$(1) \
	$(LAYOUT_SESSION) $(HOOKS)/top_port_timing.tcl > $(VIEWS_LOGS)/ports_model_$(2)_$*.log 2>&1
	python3 scripts/compare_port_timing.py --flat $(VIEWS_LOGS)/ports_flat_$(2)_$*_derated.txt \
	  --model $(VIEWS_LOGS)/ports_model_$(2)_$*_derated.txt --tolerance-ps $(VIEWS_MODEL_TOLERANCE_PS) \
	  --inputs '$(3)' --outputs '$(4)' --title "$(5)" | tee $@.new
	mv $@.new $@
endef

$(VIEWS_TOP)/model_check_%.txt: $(VIEWS_TOP)/mcp_top_%.lib $(VIEWS_FLAT_INPUTS) $(HOOKS)/top_port_timing.tcl \
                                scripts/compare_port_timing.py
	$(call model_check,$<,func,in_*,out*,mcp_top_$*.lib against the flat layout at the $* corner)

# The shift models against flat timing on the scan ports, in shift mode
VIEWS_SHIFT_CHECKS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_TOP)/model_check_shift_$(corner).txt)

$(VIEWS_SHIFT_CHECKS): $(VIEWS_TOP)/model_check_shift_%.txt: $(VIEWS_TOP)/mcp_top_shift_%.lib $(VIEWS_FLAT_INPUTS) \
                                                           $(HOOKS)/top_port_timing.tcl scripts/compare_port_timing.py
	$(call model_check,$<,shift,scan_in*,scan_out*,mcp_top_shift_$*.lib against the flat layout at the $* corner in shift mode)

$(VIEWS_TOP)/model_check.txt: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_TOP)/model_check_$(corner).txt) \
                              $(VIEWS_SHIFT_CHECKS)
	cat $^ > $@

# ============================================================================
# Top: checks and manifest
# ============================================================================
# The supply pins must lie on the layer that the bumps land on, which the
# sign-off configuration's feed points name.
VIEWS_TOP_FILES := mcp_top.gds mcp_top.lef $(foreach corner,$(VIEWS_CORNERS),mcp_top_$(corner).lib) \
                   $(foreach corner,$(VIEWS_CORNERS),mcp_top_shift_$(corner).lib) \
                   mcp_top.v mcp_top.spef $(foreach mode,$(VIEWS_MODES),mcp_top_$(mode).sdc)

$(VIEWS_TOP)/manifest.txt: $(addprefix $(VIEWS_TOP)/,$(VIEWS_TOP_FILES)) $(VIEWS_TOP)/model_check.txt \
                           $(VIEWS_SLICE_RUN)/final.gds $(VIEWS_TOP_RUN)/final.def signoff/mcp_top.toml \
                           scripts/check_views.py scripts/views_manifest.py
	python3 scripts/check_views.py --level mcp_top --gds $(@D)/mcp_top.gds --lef $(@D)/mcp_top.lef \
	  --def $(VIEWS_TOP_RUN)/final.def --lib $(foreach corner,$(VIEWS_CORNERS),$(@D)/mcp_top_$(corner).lib) \
	  --block mcp_slice=$(VIEWS_SLICE_RUN)/final.gds:6 --empty 'fakeram*' --sides west east \
	  --bumps signoff/mcp_top.toml --clock core_clk --inputs 'in_*' --outputs 'out*' \
	  --shift-lib $(VIEWS_TOP_SHIFT_LIBS) --shift-inputs 'scan_in*' --shift-outputs 'scan_out*' \
	  --shift-clocks core_clk apb_clk | tee $(@D)/check.txt
	python3 scripts/views_manifest.py --level mcp_top --folder $(@D) --note "$(VIEWS_SPEF_NOTE)" \
	  --note "mcp_top.spef holds the top's own nets, and mcp_slice.spef is read under each of u_slice0 to u_slice5" \
	  $(VIEWS_TOP_FILES) > $@.new
	mv $@.new $@

.PHONY: views
views: $(VIEWS_SLICE)/manifest.txt $(VIEWS_TOP)/manifest.txt
	cat $(VIEWS_SLICE)/manifest.txt $(VIEWS_TOP)/manifest.txt
