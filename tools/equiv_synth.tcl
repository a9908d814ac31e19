# ----------------------------------------------------------------------------
# equiv_synth.tcl  Synthesis rerun that keeps the stages for eqcheck
# ----------------------------------------------------------------------------
# The flow's own script runs unchanged, with -stages added to its synthesize
# call. The stages do not change the netlist, and the rule that runs this
# compares the netlist with the flow's byte for byte.
rename synthesize synthesize_plain
proc synthesize {args} {
  synthesize_plain {*}$args -stages $::env(EQUIV_STAGES)
}

source [file join [file dirname [info script]] synth.tcl]
