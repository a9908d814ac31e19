# ----------------------------------------------------------------------------
# checks.mk  Scan shift, reset, BIST, SLVT and event counter checks
# ----------------------------------------------------------------------------
include tools/netsim.mk

CHECKS       := $(BUILD)/netcheck
CELL_MODELS  := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
MACRO_MODELS := tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv tb/models/fakeram7_256x32.sv
SLVT_LIMIT   := 25

# ============================================================================
# Netlists of the routed levels
# ============================================================================
$(CHECKS)/%/final.v: $(BUILD)/%/final.odb scripts/scan_shift.tcl
	mkdir -p $(@D)
	NETLIST_DB=$< NETLIST_OUT=$@ $(LAYOUT_SESSION) scripts/scan_shift.tcl > $(@D)/netlist.log 2>&1

# ============================================================================
# Scan shift
# ============================================================================
SCAN_INPUTS := scripts/scan_shift.py tests/scan/scan_shift_tb.sv $(MACRO_MODELS) tools/netsim.mk

$(CHECKS)/mcp_slice/scan_shift.txt: $(CHECKS)/mcp_slice/final.v $(BUILD)/mcp_slice/scan_chains.txt $(SCAN_INPUTS)
	python3 scripts/scan_shift.py --netlist $< --chains $(BUILD)/mcp_slice/scan_chains.txt \
	  --cells $(CELL_MODELS) --models $(MACRO_MODELS) --testbench tests/scan/scan_shift_tb.sv \
	  --simulator "$(SCAN_SHIFT_SIM)" --work $(@D)/scan | tee $@.new
	mv $@.new $@

# The slices' chains pass through the hardened blocks, so the top runs with
# the slice's own routed netlist in each of them.
$(CHECKS)/mcp_top/scan_shift.txt: $(CHECKS)/mcp_top/final.v $(CHECKS)/mcp_slice/final.v \
                                  $(BUILD)/mcp_top/scan_chains.txt $(BUILD)/mcp_slice/scan_chains.txt $(SCAN_INPUTS)
	python3 scripts/scan_shift.py --netlist $< --chains $(BUILD)/mcp_top/scan_chains.txt \
	  --slice-netlist $(CHECKS)/mcp_slice/final.v --slice-chains $(BUILD)/mcp_slice/scan_chains.txt \
	  --cells $(CELL_MODELS) --models $(MACRO_MODELS) --testbench tests/scan/scan_shift_tb.sv \
	  --simulator "$(SCAN_SHIFT_SIM)" --work $(@D)/scan | tee $@.new
	mv $@.new $@

# ============================================================================
# Unknown outputs after reset
# ============================================================================
XPROP_INPUTS := scripts/xprop_reset.py tests/xprop/xprop_reset_tb.sv $(MACRO_MODELS) tools/netsim.mk

$(CHECKS)/rtl/xprop_reset.txt: $(RTL) $(XPROP_INPUTS)
	mkdir -p $(@D)
	python3 scripts/xprop_reset.py --rtl $(RTL) --cells $(CELL_MODELS) --models $(MACRO_MODELS) \
	  --testbench tests/xprop/xprop_reset_tb.sv --simulator "$(XPROP_RESET_SIM)" --work $(@D)/xprop | tee $@.new
	mv $@.new $@

$(CHECKS)/mcp_top/xprop_reset.txt: $(CHECKS)/mcp_top/final.v $(CHECKS)/mcp_slice/final.v $(XPROP_INPUTS)
	python3 scripts/xprop_reset.py --netlist $< --slice-netlist $(CHECKS)/mcp_slice/final.v \
	  --cells $(CELL_MODELS) --models $(MACRO_MODELS) --testbench tests/xprop/xprop_reset_tb.sv \
	  --simulator "$(XPROP_RESET_SIM)" --work $(@D)/xprop | tee $@.new
	mv $@.new $@

# ============================================================================
# SLVT share
# ============================================================================
$(CHECKS)/mcp_slice/slvt_share.txt: $(BUILD)/mcp_slice/final.def scripts/slvt_share.py
	mkdir -p $(@D)
	python3 scripts/slvt_share.py --def $< --limit $(SLVT_LIMIT) | tee $@.new
	mv $@.new $@

# At the top the limit holds for the whole port, with each slice counted.
$(CHECKS)/mcp_top/slvt_share.txt: $(BUILD)/mcp_top/final.def $(BUILD)/mcp_slice/final.def scripts/slvt_share.py
	mkdir -p $(@D)
	python3 scripts/slvt_share.py --def $< --block mcp_slice=$(BUILD)/mcp_slice/final.def \
	  --limit $(SLVT_LIMIT) | tee $@.new
	mv $@.new $@

# ============================================================================
# Memory BIST of the whole port
# ============================================================================
# Every slice runs as the slice's own final netlist inside the top's. The
# locations are those of the faults that the macro models plant for each run
# of the testbench, as the BIST first meets them.
BIST_FAULTS := bist=0:group2 bist_fault=0:group1,1:group0,3:group0,5:group1
BIST_BENCH  := tests/bist/bist_macro_monitor.sv tests/bist/bist_slice_monitor.sv \
               tests/bist/bist_apb_monitor.sv tests/bist/bist_netlist_tb.sv

$(CHECKS)/port/bist_netlist.txt: $(BUILD)/mcp_top/final.v $(BUILD)/mcp_slice/final.v scripts/bist_netlist.py \
                                 $(BIST_BENCH) tb/mcp_tb_pkg.sv tb/mcp_tb.sv rtl/mcp_pkg.sv $(MACRO_MODELS) tools/netsim.mk
	mkdir -p $(@D)
	python3 scripts/bist_netlist.py --netlist $< --slice-netlist $(BUILD)/mcp_slice/final.v \
	  --cells $(CELL_MODELS) --models $(MACRO_MODELS) --package rtl/mcp_pkg.sv \
	  --bench tb/mcp_tb_pkg.sv tb/mcp_tb.sv --testbench $(BIST_BENCH) --expect $(BIST_FAULTS) \
	  --simulator "$(BIST_NETLIST_SIM)" --work $(@D)/bist | tee $@.new
	mv $@.new $@

# ============================================================================
# Targets
# ============================================================================
.PHONY: slice-scan top-scan rtl-xprop top-xprop slice-slvt top-slvt bist-netlist netchecks
# ============================================================================
# Event counter: its rules proved over every state
# ============================================================================
# No simulation reaches the all-ones count (2^32 events), so the counter's
# rules, saturation included, are proved by induction from any state, and
# the same proof must fail on a copy that wraps at all ones.
$(CHECKS)/rtl/counter_proof.txt: rtl/mcp_event_counter.sv tests/formal/event_counter_formal.sv scripts/counter_proof.py
	mkdir -p $(@D)
	python3 scripts/counter_proof.py --rtl $< --work $(@D)/counter_proof | tee $@.new
	grep -q '^PASS' $@.new
	mv $@.new $@

.PHONY: counter-proof
counter-proof: $(CHECKS)/rtl/counter_proof.txt

slice-scan: $(CHECKS)/mcp_slice/scan_shift.txt
top-scan:   $(CHECKS)/mcp_top/scan_shift.txt
rtl-xprop:  $(CHECKS)/rtl/xprop_reset.txt
top-xprop:  $(CHECKS)/mcp_top/xprop_reset.txt
slice-slvt: $(CHECKS)/mcp_slice/slvt_share.txt
top-slvt:   $(CHECKS)/mcp_top/slvt_share.txt
bist-netlist: $(CHECKS)/port/bist_netlist.txt
netchecks:  slice-scan top-scan rtl-xprop top-xprop slice-slvt top-slvt bist-netlist
