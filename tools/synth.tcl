# ----------------------------------------------------------------------------
# synth.tcl  Synthesis of one level at the slow corner
# ----------------------------------------------------------------------------
set top    $::env(SYNTH_TOP)
set outdir $::env(SYNTH_OUT)

set_thread_count $::env(SYNTH_THREADS)

# ============================================================================
# Libraries
# ============================================================================
# The first file sets the time unit (ps); the macros' views come last, in ns.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
flow_source $::env(SYNTH_WIRE_RC)

set_tie_cells -high $::env(SYNTH_TIE_HIGH) -low $::env(SYNTH_TIE_LOW) -per_port

# ============================================================================
# Design
# ============================================================================
read_rtl -top $top {*}$::env(SYNTH_RTL)

# Registers keep their source names and polarity for the scan swap and the
# register-by-register checks.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# An always-enabled clock gate would be dropped as a buffer without this.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates] > 0} {
  set_dont_touch $clock_gates
}

# ============================================================================
# Build
# ============================================================================
synthesize -effort $::env(SYNTH_EFFORT)

write_netlist $outdir/synth.v

# ============================================================================
# Reports
# ============================================================================
report_results        > $outdir/synth_results.txt
report_estimate       > $outdir/synth_estimate.txt
report_cell_usage     > $outdir/synth_cells.txt
report_checks -path_count 20 > $outdir/synth_paths.txt
report_self_check     > $outdir/synth_self_check.txt

# Memories and hardened blocks (the slice at the top) count as macros, not
# as cells, and their area stays out of the cell area. The memories' views
# do not mark them as macros, so they are also taken by name.
set macros [get_cells -filter "is_macro || is_memory || ref_name =~ fakeram*"]
set cells  [delete_from_list [get_cells *] $macros]
set flops  [get_cells -filter "ref_name =~ DFF* || ref_name =~ SDF*"]
set gates  [get_cells -filter "ref_name =~ ICG*"]
set ties   [get_cells -filter "ref_name =~ TIE*"]

set slvt 0
set area 0.0
foreach cell $cells {
  if {[string match *_SL [get_property $cell ref_name]]} {
    incr slvt
  }
  set area [expr {$area + [get_property $cell area]}]
}

set count_file [open $outdir/synth_counts.txt w]
puts $count_file [format "%-16s %d" cells [llength $cells]]
puts $count_file [format "%-16s %d" flops [llength $flops]]
puts $count_file [format "%-16s %d" clock_gates [llength $gates]]
puts $count_file [format "%-16s %d" macros [llength $macros]]
puts $count_file [format "%-16s %d" ties [llength $ties]]
puts $count_file [format "%-16s %d" slvt_cells $slvt]
puts $count_file [format "%-16s %.1f" cell_area_um2 $area]
close $count_file
