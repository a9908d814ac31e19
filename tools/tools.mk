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
