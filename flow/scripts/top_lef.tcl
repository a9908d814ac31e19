# ----------------------------------------------------------------------------
# top_lef.tcl  LEF abstract of the routed top
# ----------------------------------------------------------------------------
read_db $::env(ABSTRACT_DB)

write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
