# ----------------------------------------------------------------------------
# top_report.tcl  Timing by interface and use of the placed top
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
set worst_path [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1]
set worst_end  [get_full_name [get_property [lindex $worst_path 0] endpoint]]

# ============================================================================
# Paths by interface
# ============================================================================
# Each set of paths is named by where it starts and ends. A set that finds
# no path is reported as none, and counts as a fault in the summary.
set slice_inputs  [get_pins -of_objects [get_cells u_slice*] -filter "direction == input"]
set launch        [get_cells u_spine.u_launch.*]
set banks         [get_cells {u_spine.u_north.* u_spine.u_south.*}]
set ingress       [get_cells u_ingress.*]

set interfaces [list \
  [list inbound      [list -from [get_ports in_*] -to $ingress]] \
  [list launch_hop   [list -from $launch -to $banks]] \
  [list slice_hop    [list -from $banks -to $slice_inputs]] \
  [list outbound     [list -from [get_cells u_slice*] -to [get_ports out*]]] \
  [list apb          [list -from [get_ports apb_p*]]] \
]

set interface_slack {}
foreach interface $interfaces {
  lassign $interface name selection
  report_checks -path_delay max {*}$selection -group_path_count 5 \
    -fields {slew cap fanout} -digits 1 > $reports/place_$name.rpt
  set paths [find_timing_paths -path_delay max {*}$selection -sort_by_slack]
  if {[llength $paths] == 0} {
    lappend interface_slack $name none
  } else {
    lappend interface_slack $name [format %.1f [get_property [lindex $paths 0] slack]]
  }
}

# ============================================================================
# Use of the core
# ============================================================================
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]

set std_area   0.0
set macro_area 0.0
set cells 0
set flops 0
set slvt  0
set buffers 0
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
  if {[string match BUF* $name]} {
    incr buffers
  }
  if {[string match *_SL $name]} {
    incr slvt
  }
}

set summary [open $reports/place_summary.txt w]
puts $summary [format "%-22s %.3f x %.3f" die_um \
  [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts $summary [format "%-22s %s" wns_ps [format %.1f $wns]]
puts $summary [format "%-22s %s" wns_endpoint $worst_end]
puts $summary [format "%-22s %s" tns_ps [format %.1f $tns]]
foreach {name slack} $interface_slack {
  puts $summary [format "%-22s %s" ${name}_slack_ps $slack]
}
puts $summary [format "%-22s %d" cells $cells]
puts $summary [format "%-22s %d" flops $flops]
puts $summary [format "%-22s %d" buffers $buffers]
puts $summary [format "%-22s %.1f" slvt_pct [expr {100.0 * $slvt / $cells}]]
puts $summary [format "%-22s %.0f" core_um2 $core_area]
puts $summary [format "%-22s %.0f" std_cells_um2 $std_area]
puts $summary [format "%-22s %.0f" slices_um2 $macro_area]
puts $summary [format "%-22s %.1f" utilization_pct [expr {100.0 * ($std_area + $macro_area) / $core_area}]]
close $summary

write_def $::env(REPORT_DEF)

foreach {name slack} $interface_slack {
  if {$slack eq "none"} {
    utl::error FLW 971 "top report: no path for $name"
  }
}
