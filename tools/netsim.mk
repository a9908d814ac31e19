# ----------------------------------------------------------------------------
# netsim.mk  Simulator command lines of the netlist and reset checks
# ----------------------------------------------------------------------------

# ============================================================================
# Simulator
# ============================================================================
# Four states throughout. The cell models' specify blocks are left out, so
# cells switch in zero time. Threads and seed are fixed so that a run repeats.
NETSIM_THREADS := 4
NETSIM_SEED    := 1
NETSIM_BASE     = poppy sim -nospecify --threads $(NETSIM_THREADS) --seed $(NETSIM_SEED)

# Each command ends in -f and takes the file list that the check writes.
SCAN_SHIFT_SIM  = $(NETSIM_BASE) --top scan_shift_tb -f
XPROP_RESET_SIM = $(NETSIM_BASE) --top xprop_reset_tb -f

# The BIST runs take the top-level testbench, which sets no time scale of its
# own, so it is given the one that the bench is written for.
BIST_NETLIST_SIM = $(NETSIM_BASE) --timescale 1ns/1ps --top bist_netlist_tb -f

# The top-level testbench at each bank-group count, from RTL. The bench sets
# no time scale of its own either.
GROUPS_BENCH_SIM = $(NETSIM_BASE) --timescale 1ns/1ps --top mcp_tb -f
