# ----------------------------------------------------------------------------
# place_report.tcl  Timing, decision paths and use of the placed design
# ----------------------------------------------------------------------------
set reports $::env(REPORT_DIR)
file mkdir $reports

foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(REPORT_DB)
read_sdc $::env(REPORT_SDC)
source $::env(REPORT_RC)
estimate_parasitics -placement

# ============================================================================
# Slack at the slow corner
# ============================================================================
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_limits.rpt

set wns [worst_slack -max]
set tns [total_negative_slack -max]

# ============================================================================
# Decision paths into the copy buffer's macros
# ============================================================================
# The registers that drive the macros' enables are the write and read
# decisions. Paths into them carry the occupancy selection, paths out of
# them the enables themselves.
set enables [get_pins -quiet -of_objects [get_cells -quiet *u_buffer.u_group*] \
  -filter "name == ce_in || name == we_in"]
set deciders [get_fanin -to $enables -startpoints_only -only_cells]
set decider_data [get_pins -quiet -of_objects $deciders -filter "direction == input && name != CLK"]

report_checks -path_delay max -through $decider_data -group_path_count 10 -digits 1 \
  > $reports/place_decision.rpt
report_checks -path_delay max -to $enables -group_path_count 10 -digits 1 \
  > $reports/place_enable.rpt

set enable_slack none
foreach pin $enables {
  set slack [get_property $pin slack_max]
  if {$enable_slack eq "none" || $slack < $enable_slack} {
    set enable_slack $slack
  }
}

# ============================================================================
# Use of the core
# ============================================================================
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]

set std_area   0.0
set macro_area 0.0
set cells 0
set flops 0
set slvt  0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set std_area [expr {$std_area + $area}]
  set name [$master getName]
  if {[string match TAPCELL* $name]} {
    continue
  }
  incr cells
  if {[string match SDF* $name] || [string match DFF* $name]} {
    incr flops
  }
  if {[string match *_SL $name]} {
    incr slvt
  }
}

set summary [open $reports/place_summary.txt w]
puts $summary [format "%-22s %s" wns_ps [format %.1f $wns]]
puts $summary [format "%-22s %s" tns_ps [format %.1f $tns]]
puts $summary [format "%-22s %s" enable_slack_ps [format %.1f $enable_slack]]
puts $summary [format "%-22s %d" cells $cells]
puts $summary [format "%-22s %d" flops $flops]
puts $summary [format "%-22s %.1f" slvt_pct [expr {100.0 * $slvt / $cells}]]
puts $summary [format "%-22s %.0f" core_um2 $core_area]
puts $summary [format "%-22s %.0f" std_cells_um2 $std_area]
puts $summary [format "%-22s %.0f" macros_um2 $macro_area]
puts $summary [format "%-22s %.1f" utilization_pct [expr {100.0 * ($std_area + $macro_area) / $core_area}]]
close $summary

write_def $::env(REPORT_DEF)
