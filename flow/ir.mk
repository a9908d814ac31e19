# ----------------------------------------------------------------------------
# ir.mk  Static IR maps of both levels
# ----------------------------------------------------------------------------
IR := $(BUILD)/ir

# ============================================================================
# Loads and supply
# ============================================================================
# The maps are drawn at peak and at 1.25 times peak, at the slow corner's
# supply, which the timing targets also use.
IR_SCALES   := 1.00 1.25
IR_SUPPLY   := 0.63
IR_ACTIVITY := 0.5

# SRAM power: accessed power in mW, and the share of cycles with an access
# at peak. Each slice writes one bank group and reads another in every
# cycle, so each copy-buffer macro is accessed in two cycles of three, and
# the table is read for every flit.
IR_SRAM_IDLE_MW := 0.1
IR_SRAMS        := fakeram_256x128 3.0 0.6667 \
                   fakeram_256x64  1.0 0.6667 \
                   fakeram7_256x32 1.0 1.0

# ============================================================================
# Feed points
# ============================================================================
# The bumps of the top and the landings of its M7 straps on the slice, both
# read from the routed top. The same points stand in the sign-off
# configurations.
IR_SOURCES := $(IR)/sources

$(IR_SOURCES)/sources.txt: $(BUILD)/mcp_top/final.def flow/scripts/ir_sources.tcl flow/mcp_top/settings.tcl
	mkdir -p $(@D)
	LEVEL_SETTINGS=flow/mcp_top/settings.tcl IR_TOP_DEF=$< IR_OUT=$(@D) \
	  tclsh flow/scripts/ir_sources.tcl > $@.new
	mv $@.new $@
	cat $@

# ============================================================================
# Maps
# ============================================================================
# Figures and drawings come from the layout tool's session, and the image
# tool renders the drawings, because the layout tool draws no picture.
# Arguments: level, LEF files, output folder.
ir_map_env = IR_LEVEL=$(1) IR_LEFS="$(2)" IR_OUT=$(3) IR_LIBS="$$WC_NLDM_LIB_FILES" \
             IR_DEF=$(BUILD)/$(1)/final.def IR_SPEF=$(BUILD)/$(1)/final.spef IR_SDC=$(SDC_$(1)) \
             IR_RC=$$SET_RC_TCL IR_POINTS=$(IR_SOURCES) IR_SUPPLY=$(IR_SUPPLY) \
             IR_ACTIVITY=$(IR_ACTIVITY) IR_SCALES="$(IR_SCALES)" \
             IR_SRAM_IDLE_MW=$(IR_SRAM_IDLE_MW) IR_SRAMS="$(IR_SRAMS)"

# The layout that a map was drawn on, by the hash of its DEF
ir_layout = printf '%-26s %s\n' layout_sha256 $$(sha256sum $(BUILD)/$(1)/final.def | cut -c1-16) >> $(@D)/summary.txt

# Pictures of the drop maps, to build/ir
define ir_pictures
	for drawing in $(@D)/*.mvg; do convert mvg:$$drawing $${drawing%.mvg}.png; done
	cp $(@D)/*.png $(IR)/
endef

IR_INPUTS = $(IR_SOURCES)/sources.txt flow/scripts/ir_map.tcl flow/ir.mk

# ----------------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------------
IR_SLICE_LEFS = $$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS

$(IR)/mcp_slice/summary.txt: $(BUILD)/mcp_slice/final.def $(BUILD)/mcp_slice/final.spef $(IR_INPUTS)
	source $(BUILD)/mcp_slice/flow_vars.sh
	$(call ir_map_env,mcp_slice,$(IR_SLICE_LEFS),$(@D)) IR_TILE=2 IR_PIXELS_PER_UM=5 \
	  $(LAYOUT_SESSION) flow/scripts/ir_map.tcl > $(@D).log 2>&1
	$(call ir_layout,mcp_slice)
	$(ir_pictures)

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
# Each slice draws the peak power of the slice's own map. The top takes the
# slice's hand-off abstract in place of any other that its settings name.
IR_TOP_LEFS = $$TECH_LEF $$SC_LEF $$(echo $$ADDITIONAL_LEFS | tr ' ' '\n' | grep -v 'mcp_slice\.lef$$') \
              $(abspath $(SLICE_VIEW_LEF))
IR_TOP_BLOCK = IR_BLOCK_MASTER=mcp_slice IR_BLOCK_SUMMARY=$(IR)/mcp_slice/summary.txt

$(IR)/mcp_top/summary.txt: $(BUILD)/mcp_top/final.def $(BUILD)/mcp_top/final.spef $(SLICE_VIEW_LEF) \
                           $(IR)/mcp_slice/summary.txt $(IR_INPUTS)
	source $(BUILD)/mcp_top/flow_vars.sh
	$(call ir_map_env,mcp_top,$(IR_TOP_LEFS),$(@D)) $(IR_TOP_BLOCK) IR_TILE=4 IR_PIXELS_PER_UM=2 \
	  $(LAYOUT_SESSION) flow/scripts/ir_map.tcl > $(@D).log 2>&1
	$(call ir_layout,mcp_top)
	$(ir_pictures)

.PHONY: ir-sources slice-ir top-ir
ir-sources: $(IR_SOURCES)/sources.txt
slice-ir:   $(IR)/mcp_slice/summary.txt
top-ir:     $(IR)/mcp_top/summary.txt

# ----------------------------------------------------------------------------
# Top's whole grid with the slices' current spread over their landings
# ----------------------------------------------------------------------------
# Sign-off's solver loads each slice at one node near its centre, so the top's
# drop is also solved on its whole grid, M1 to M9, with every top cell at its
# own followpin and each slice's sign-off power spread over its landings. It
# reads both levels' sign-off runs. BLAS runs on one thread so that the sums,
# and the figures, repeat exactly.
.PHONY: top-ir-upper
top-ir-upper:
	source $(BUILD)/mcp_top/flow_vars.sh
	OPENBLAS_NUM_THREADS=1 OMP_NUM_THREADS=1 python3 scripts/top_ir_grid.py \
	  --def $(BUILD)/mcp_top/final.def --lef $(IR_TOP_LEFS) --rc $$SET_RC_TCL \
	  --config signoff/mcp_top.toml --limits signoff/mcp_top.limits.toml \
	  --top-power $(BUILD)/signoff/mcp_top/power/instances.tsv --top-report $(BUILD)/signoff/mcp_top/report.json \
	  --slice-report $(BUILD)/signoff/mcp_slice/report.json --slice-lef $(SLICE_VIEW_LEF) \
	  --maps $(IR)/mcp_top_grid
