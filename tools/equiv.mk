# ----------------------------------------------------------------------------
# equiv.mk  Equivalence of the flow's netlists with the RTL
# ----------------------------------------------------------------------------

# ============================================================================
# Checker
# ============================================================================
EQUIV_THREADS := 4
EQUIV_WALL_S  := 900

# ============================================================================
# Levels
# ============================================================================
EQUIV_CLOCKS_mcp_slice := core_clk
EQUIV_CLOCKS_mcp_top   := core_clk apb_clk

# The top compares each slice at its pins. The slice's timing view stays out
# of the top's libraries, since a library cell of the box's name is refused.
EQUIV_BOXES_mcp_top        := mcp_slice
EQUIV_MACRO_LIBS_mcp_slice := $$ADDITIONAL_LIBS

# Only the slice gets the stages of synthesis as hints. The top's stages hold
# the slice as a library cell, so the checker can read none of them.
EQUIV_HINTS_mcp_slice := synth/stages

# ============================================================================
# Flow settings
# ============================================================================
# The rules read the libraries and synthesis settings that the flow wrote
# down, and never ask make to bring the flow up to date: they prove what the
# flow last built.
equiv_settings = test -f $(BUILD)/$(1)/flow_vars.sh || { echo "equiv $(1): no flow settings, run synthesis first" >&2; exit 1; }; \
                 source $(BUILD)/$(1)/flow_vars.sh

# ============================================================================
# References
# ============================================================================
# ref.v is the RTL as it stands. ref_functional.v lacks the scan outputs.
equiv_ref = $(SYNTH_EXE) ref --top $(1) $$(printf -- '--lib %s ' $$WC_NLDM_LIB_FILES $(EQUIV_MACRO_LIBS_$(1))) \
            $(addprefix --blackbox ,$(EQUIV_BOXES_$(1)))

$(BUILD)/%/equiv/in/ref.v: $(RTL) tools/equiv.mk
	$(call equiv_settings,$*)
	mkdir -p $(@D)
	$(call equiv_ref,$*) -o $@ --findings $@.found $(RTL) > $(@D)/ref.log 2>&1
	$(call equiv_ref,$*) --remove-port scan_out -o $(@D)/ref_functional.v \
	  --findings $(@D)/ref_functional.v.found $(RTL) >> $(@D)/ref.log 2>&1

# ============================================================================
# Stages of synthesis
# ============================================================================
# The flow's synthesis runs again with its stages kept, whenever the flow's
# netlist or settings change. The stages only guide the search, so a netlist
# that differs from the flow's is reported, not refused.
$(BUILD)/%/equiv/stages.sha: FORCE
	$(call stamp,$(BUILD)/$*/synth.v $(BUILD)/$*/flow_vars.sh $(RTL) tools/synth.tcl tools/equiv_synth.tcl,$(SYNTH_EFFORT))

$(BUILD)/%/equiv/synth/synth.v: $(BUILD)/%/equiv/stages.sha
	$(call equiv_settings,$*)
	rm -rf $(@D)
	mkdir -p $(@D)
	EQUIV_STAGES=$(@D)/stages SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_TOP=$* SYNTH_OUT=$(@D) SYNTH_RTL="$(RTL)" SYNTH_SDC=$(SDC_$*) \
	SYNTH_SDC_DIR=/opt/signoff SYNTH_LIBS="$$WC_NLDM_LIB_FILES" \
	SYNTH_MACRO_LIBS="$$ADDITIONAL_LIBS" SYNTH_LEFS="$$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS" \
	SYNTH_WIRE_RC=$$SET_RC_TCL SYNTH_DONT_USE="$$SYNTH_DONT_USE" \
	SYNTH_TIE_HIGH="$$TIEHI_CELL_AND_PORT" SYNTH_TIE_LOW="$$TIELO_CELL_AND_PORT" \
	$(SYNTH_EXE) tools/equiv_synth.tcl > $(@D)/synth.log 2>&1
	if cmp -s $@ $(BUILD)/$*/synth.v; then
	  echo "stages of a synthesis equal to build/$*/synth.v" | tee $(@D)/stages.txt
	else
	  echo "stages of a synthesis that differs from build/$*/synth.v" | tee $(@D)/stages.txt
	fi

# ============================================================================
# Proofs
# ============================================================================
# $(1) level, then the prover's arguments
equiv_prove = $(call equiv_settings,$(1)); \
              EQUIV_BUILD=$(BUILD) EQUIV_LIBS="$$WC_NLDM_LIB_FILES $(EQUIV_MACRO_LIBS_$(1))" \
              EQUIV_CLOCKS="$(EQUIV_CLOCKS_$(1))" EQUIV_HINTS="$(EQUIV_HINTS_$(1))" \
              EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) \
              EQUIV_LAYOUT_SESSION="$(LAYOUT_SESSION)" tools/equiv_prove.sh $(1) $(2)

# The last netlist of a level, latest stage first
EQUIV_SOURCES := final.odb place.odb synth.v

# The planted fault turns the first AND2x2 into an OR2x2
EQUIV_FAULT := AND2x2_ASAP7_75t_R OR2x2_ASAP7_75t_R

# level-equiv proves the last netlist, level-equiv-synth the synthesized one,
# and level-equiv-fault shows that one changed gate in the last netlist fails.
define equiv_targets
.PHONY: $(1)-equiv $(1)-equiv-synth $(1)-equiv-fault
$(1)-equiv $(1)-equiv-synth $(1)-equiv-fault: $(BUILD)/$(2)/equiv/in/ref.v \
  $(if $(EQUIV_HINTS_$(2)),$(BUILD)/$(2)/equiv/synth/synth.v)

$(1)-equiv:
	$$(call equiv_prove,$(2),$(EQUIV_SOURCES))

$(1)-equiv-synth:
	$$(call equiv_prove,$(2),synth.v)

$(1)-equiv-fault:
	$$(call equiv_prove,$(2),--fault $(EQUIV_FAULT) $(EQUIV_SOURCES))
endef

$(eval $(call equiv_targets,slice,mcp_slice))
$(eval $(call equiv_targets,top,mcp_top))
