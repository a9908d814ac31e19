# ----------------------------------------------------------------------------
# top_stage_report.tcl  Top timing, clock tree and use after a stage
# ----------------------------------------------------------------------------
# The caller has loaded the design at the slow and fast corners, with the
# parasitics of its stage, and names the stage in report_stage.
set reports $::env(REPORTS_DIR)
file mkdir $reports
set prefix $reports/top_$report_stage

set summary [list [format "%-28s %s" stage $report_stage]]

# ============================================================================
# Slack at each corner
# ============================================================================
foreach corner {slow fast} {
  report_checks -path_delay max -scene $corner -group_path_count 10 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > ${prefix}_setup_$corner.rpt
  report_checks -path_delay min -scene $corner -group_path_count 10 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > ${prefix}_hold_$corner.rpt

  lappend summary [format "%-28s %.1f" setup_wns_${corner}_ps [worst_slack -max -scene $corner]]
  lappend summary [format "%-28s %.1f" setup_tns_${corner}_ps [total_negative_slack -max -scene $corner]]
  lappend summary [format "%-28s %.1f" hold_wns_${corner}_ps [worst_slack -min -scene $corner]]
  lappend summary [format "%-28s %.1f" hold_tns_${corner}_ps [total_negative_slack -min -scene $corner]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_limits.rpt

# ============================================================================
# Paths across the slice boundary
# ============================================================================
# Setup at the slow corner and hold at the fast one, by where they cross.
# A set that finds no path is a fault of the report.
set slices [get_cells -filter "ref_name == mcp_slice" u_slice*]
set interfaces [list \
  spine_in  [list -through [get_pins u_slice*/spine_*]] \
  config_in [list -through [get_pins -filter "direction == input" u_slice*/cfg_*]] \
  slice_out [list -from $slices -to [get_cells u_spine.*]] \
  outbound  [list -from $slices -to [get_ports out*]] \
]
set missing {}
foreach {name selection} $interfaces {
  foreach {kind corner} {max slow min fast} {
    set paths [find_timing_paths -path_delay $kind -scene $corner {*}$selection -group_path_count 1]
    set label [expr {$kind eq "max" ? "setup" : "hold"}]
    if {[llength $paths] == 0} {
      lappend missing $name
      lappend summary [format "%-28s none" ${name}_${label}_${corner}_ps]
    } else {
      lappend summary [format "%-28s %.1f" ${name}_${label}_${corner}_ps [get_property [lindex $paths 0] slack]]
    }
  }
  report_checks -path_delay max -scene slow {*}$selection -group_path_count 3 \
    -format full_clock_expanded -digits 1 > ${prefix}_$name.rpt
}

# ============================================================================
# Clock tree
# ============================================================================
# Mean latency of the top's own core_clk registers, and the latency at each
# slice's clock pin, whose tree inside the slice adds its insertion delay.
proc mean_latency {pins corner} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      set sum [expr {$sum + ($early + $late) / 2}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : "none"}]
}

set register_pins {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  if {![string match u_slice* [get_full_name $pin]]} {
    lappend register_pins $pin
  }
}
foreach corner {slow fast} {
  lappend summary [format "%-28s %.1f" register_latency_${corner}_ps [mean_latency $register_pins $corner]]
  set latencies {}
  foreach slice [get_cells -filter "ref_name == mcp_slice" u_slice*] {
    lappend latencies [mean_latency [get_pins -of_objects $slice -filter "name == core_clk"] $corner]
  }
  lappend summary [format "%-28s %.1f to %.1f" slice_pin_latency_${corner}_ps \
    [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies]]
}

# Slew at every register, latch and slice clock pin, at the worse corner
set clock_pins [concat [all_registers -clock_pins] [get_pins u_slice*/core_clk]]
set worst_slew 0.0
set worst_pin ""
foreach pin $clock_pins {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
lappend summary [format "%-28s %.1f at %s" clock_pin_slew_ps $worst_slew $worst_pin]

# ============================================================================
# Cells
# ============================================================================
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cells 0
set buffers 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" || [$master isFiller] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match BUF* [$master getName]]} {
    incr buffers
  }
  set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}
lappend summary [format "%-28s %d" cells $cells]
lappend summary [format "%-28s %d" buffers $buffers]
lappend summary [format "%-28s %.0f" cell_area_um2 $area]

# ============================================================================
# Barred cells
# ============================================================================
# Every repair must keep to the cells that the flow bars. Fillers, decaps
# and taps do not count.
if {[info exists ::env(REPORT_DONT_USE)]} {
  set patterns $::env(REPORT_DONT_USE)
} else {
  set patterns $::env(DONT_USE_CELLS)
}
if {[llength $patterns] == 0} {
  utl::error FLW 992 "top report: no list of barred cells"
}
set barred {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
    continue
  }
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      lappend barred "[$inst getName] ($name)"
      break
    }
  }
}
lappend summary [format "%-28s %d" barred_cells [llength $barred]]

set file [open ${prefix}_summary.txt w]
puts $file [join $summary \n]
close $file

if {[llength $missing] > 0} {
  utl::error FLW 991 "top report: no path across the slice boundary for [lsort -unique $missing]"
}
if {[llength $barred] > 0} {
  utl::error FLW 993 "top report: [llength $barred] barred cells, such as [lindex $barred 0]"
}
