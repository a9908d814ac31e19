# ----------------------------------------------------------------------------
# tools.mk  Command lines of the synthesis and layout tools
# ----------------------------------------------------------------------------

# ============================================================================
# Programs
# ============================================================================
SYNTH_EXE  := gatesyn
LAYOUT_EXE := $(shell command -v laypnr)

# ============================================================================
# Threads
# ============================================================================
# Fixed counts, so that a run repeats exactly.
SYNTH_THREADS   := 4
LAYOUT_THREADS  := 8
SESSION_THREADS := 4

# ============================================================================
# Synthesis
# ============================================================================
# The script takes its settings from SYNTH_* in the environment.
SYNTH_EFFORT := medium
SYNTHESIZE    = SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
                $(SYNTH_EXE) tools/synth.tcl

# ============================================================================
# Layout
# ============================================================================
# The stock flow's make, with the layout tool as its engine
LAYOUT_MAKE    = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                 OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(LAYOUT_THREADS)

# One script in one session of the layout tool
LAYOUT_SESSION = $(LAYOUT_EXE) -exit -no_splash -threads $(SESSION_THREADS)

# ============================================================================
# Clock tree
# ============================================================================
# Options of the layout tool's tree builder beside the stock ones. Latencies
# set on pins are built as skew, which gives the SRAMs their lead, and the
# rest of the tree is held within 40 ps of skew. Without the bound the
# builder spends skew on the data paths, and the port registers leave the
# mean arrival.
LAYOUT_CTS_ARGS := -latency_as_skew -max_skew 40

# ============================================================================
# Routing
# ============================================================================
# Hook after detailed routing: repair on the extracted wires with the tool's
# own command, which extracts, repairs and routes again in rounds.
LAYOUT_ROUTE_HOOK := $(CURDIR)/tools/route_repair.tcl
