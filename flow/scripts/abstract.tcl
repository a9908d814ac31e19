# ----------------------------------------------------------------------------
# abstract.tcl  Timing view of one corner, and the LEF abstract
# ----------------------------------------------------------------------------
set corner $::env(ABSTRACT_CORNER)
set out    $::env(ABSTRACT_OUT)

foreach lib $::env(ABSTRACT_LIBS) {
  read_liberty $lib
}
read_db $::env(ABSTRACT_DB)

# A routed design is timed on its built tree and its extracted wires.
if {[info exists ::env(ABSTRACT_SPEF)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(ABSTRACT_SDC)
source $::env(ABSTRACT_RC)
if {[info exists ::env(ABSTRACT_SPEF)]} {
  read_spef $::env(ABSTRACT_SPEF)
} else {
  estimate_parasitics -placement
}

# The model would count the clock's source latency into its arcs.
set_clock_latency -source 0 [all_clocks]
write_timing_model ${out}_$corner.lib

# Each port's own setup and hold slack at this corner against its budget.
# The top's views hold the slice's ports to their budgets with them
# (scripts/budget_view.py), and flat timing subtracts them from the slack
# of the whole path to find what the top leaves of each budget.
set slack [open ${out}_$corner.slack w]
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  puts $slack [format "%-28s %-6s %s %s" [get_full_name $port] [get_property $port direction] \
    [get_property $port slack_max] [get_property $port slack_min]]
}
close $slack

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out.lef
}
