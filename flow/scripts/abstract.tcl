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

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out.lef
}
