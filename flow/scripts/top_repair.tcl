# ----------------------------------------------------------------------------
# top_repair.tcl  Cell bars ahead of the placement repair
# ----------------------------------------------------------------------------

# The stock repair step after placement loads the design without the cell
# bars, and would size cells down to the weak and delay cells that the
# platform bars. They are set again here.
set_dont_use $::env(DONT_USE_CELLS)
