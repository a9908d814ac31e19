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
# Spare cells
# ============================================================================
# Every spare of the final layout is in its planned cluster, at its planned
# size, with its inputs tied by its cluster and its output open. The check
# must also fail on a copy of the slice with one spare's output on a net.
$(CHECKS)/%/spares.txt: $(BUILD)/%/final.def scripts/spares.py flow/%/spare_plan.txt
	mkdir -p $(@D)
	source $(BUILD)/$*/flow_vars.sh
	python3 scripts/spares.py check --plan flow/$*/spare_plan.txt --sites $(BUILD)/$*/results/spare_sites.txt \
	  --def $< --lefs $$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS --out $(@D)/spares_list.txt | tee $@.new
	mv $@.new $@

$(CHECKS)/mcp_slice/spares_fault.txt: $(BUILD)/mcp_slice/final.def tests/spares/plant_fault.py \
                                      scripts/spares.py flow/mcp_slice/spare_plan.txt
	mkdir -p $(@D)/spares_fault
	source $(BUILD)/mcp_slice/flow_vars.sh
	python3 tests/spares/plant_fault.py --def $< --spare spare_egress0_00 --pin Y \
	  --out $(@D)/spares_fault/final.def > $@.new
	if python3 scripts/spares.py check --plan flow/mcp_slice/spare_plan.txt \
	     --sites $(BUILD)/mcp_slice/results/spare_sites.txt --def $(@D)/spares_fault/final.def \
	     --lefs $$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS --out $(@D)/spares_fault/list.txt >> $@.new; then
	  cat $@.new
	  echo "spares fault: the check passed a spare with its output on a net"
	  exit 1
	fi
	grep -q 'spare_egress0_00: output Y on net' $@.new
	echo "spares fault: the check failed on the planted output, as it must" >> $@.new
	cat $@.new
	mv $@.new $@

# Layout pictures with a ring round each spare cluster. The cells are drawn
# without wires, once with the spares and once without, at four times the
# picture's width, since the picture tool leaves out cells of a few pixels,
# and the rings go round the difference.
$(BUILD)/%/final_spares.png: $(BUILD)/%/final.def $(BUILD)/%/final.png scripts/spares.py \
                             $(HOOKS)/spare_picture.tcl
	source $(BUILD)/$*/flow_vars.sh
	work=$(@D)/spare_picture
	mkdir -p $$work
	python3 scripts/spares.py picture-defs --def $< --out-dir $$work
	width=$$(identify -format %w $(@D)/final.png)
	height=$$(identify -format %h $(@D)/final.png)
	for variant in final nospares; do
	  layout=$$work/nospares.def
	  [ $$variant = final ] && layout=$<
	  PICTURE_LEFS="$$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS" PICTURE_DEF=$$layout PICTURE_WIDTH=$$((4 * width)) \
	  PICTURE=$$work/cells_$$variant.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit $(HOOKS)/spare_picture.tcl > $$work/$$variant.log 2>&1
	done
	convert $$work/cells_final.png $$work/cells_nospares.png -compose difference -composite \
	  -colorspace gray -threshold 5% -resize "$${width}x$${height}!" -threshold 0 $$work/spares.png
	convert $$work/spares.png -morphology Dilate Disk:$$((width / 150)) $$work/outer.png
	convert $$work/spares.png -morphology Dilate Disk:$$((width / 220)) $$work/inner.png
	convert $$work/outer.png $$work/inner.png -compose minus_src -composite -colorspace sRGB \
	  -type TrueColorAlpha -fill '#ff2020' -opaque white -transparent black $$work/rings.png
	convert $(@D)/final.png $$work/rings.png -composite $@

# ============================================================================
# Targets
# ============================================================================
.PHONY: slice-scan top-scan rtl-xprop top-xprop slice-slvt top-slvt bist-netlist netchecks spares spare-pictures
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

# ============================================================================
# The testbench at each bank-group count
# ============================================================================
# The RTL takes G from the package, and its row arithmetic for G = 2 and 4
# exists only there. Every run of the testbench, at G = 2, 3 and 4, from RTL
# with the model's cases for each G; and the runs must fail on each planted
# fault of tests/groups/faults.txt.
GROUPS_INPUTS := scripts/groups_bench.py design.json tb/mcp_tb_pkg.sv tb/mcp_tb.sv model/gen_cases.py \
                 model/mcp_model.py model/crc.py $(MACRO_MODELS) tools/netsim.mk
GROUPS_ARGS    = --cells $(CELL_MODELS) --models $(MACRO_MODELS) --simulator "$(GROUPS_BENCH_SIM)"

$(CHECKS)/rtl/groups_bench.txt: $(RTL) $(GROUPS_INPUTS)
	mkdir -p $(@D)
	python3 scripts/groups_bench.py $(GROUPS_ARGS) --work $(@D)/groups | tee $@.new
	mv $@.new $@

$(CHECKS)/rtl/groups_faults.txt: $(RTL) $(GROUPS_INPUTS) tests/groups/faults.txt
	mkdir -p $(@D)
	python3 scripts/groups_bench.py $(GROUPS_ARGS) --faults tests/groups/faults.txt --work $(@D)/groups_faults \
	  | tee $@.new
	mv $@.new $@

.PHONY: groups-bench
groups-bench: $(CHECKS)/rtl/groups_bench.txt $(CHECKS)/rtl/groups_faults.txt

# ============================================================================
# Listed-miss gate of the flat timing step
# ============================================================================
# The gate on listed figures made worse and better, on which it must fail and
# pass (tests/misses/gate_test.py). Runs every time.
.PHONY: misses-gate
misses-gate:
	mkdir -p $(CHECKS)/flow
	python3 tests/misses/gate_test.py --script scripts/listed_misses.py | tee $(CHECKS)/flow/misses_gate.txt

slice-scan: $(CHECKS)/mcp_slice/scan_shift.txt
top-scan:   $(CHECKS)/mcp_top/scan_shift.txt
rtl-xprop:  $(CHECKS)/rtl/xprop_reset.txt
top-xprop:  $(CHECKS)/mcp_top/xprop_reset.txt
slice-slvt: $(CHECKS)/mcp_slice/slvt_share.txt
top-slvt:   $(CHECKS)/mcp_top/slvt_share.txt
bist-netlist: $(CHECKS)/port/bist_netlist.txt
netchecks:  slice-scan top-scan rtl-xprop top-xprop slice-slvt top-slvt bist-netlist
spares:     $(CHECKS)/mcp_slice/spares.txt $(CHECKS)/mcp_top/spares.txt $(CHECKS)/mcp_slice/spares_fault.txt
spare-pictures: $(BUILD)/mcp_slice/final_spares.png $(BUILD)/mcp_top/final_spares.png
