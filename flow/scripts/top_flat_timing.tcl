# ----------------------------------------------------------------------------
# top_flat_timing.tcl  Flat timing of the top with its six slices
# ----------------------------------------------------------------------------
set mode    $::env(FLAT_MODE)
set reports $::env(FLAT_REPORTS)
file mkdir $reports
set prefix  $reports/flat_$mode

# ============================================================================
# Design: both levels' routed netlists at the slow and fast corners
# ============================================================================
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env(FLAT_[string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}
foreach lef $::env(FLAT_LEFS) {
  read_lef $lef
}
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)

# The hierarchy stays, so that the slices' ports can be named and each
# slice's parasitics read under its instance.
link_design -hier mcp_top

set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)

# The slice's SRAMs have a typical view only, and the slice's own
# constraints give them 10% derates. The top's constraints do not name
# them, so the derates are set here as the slice sets them.
set srams [get_lib_cells */fakeram*]
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late  -cell_delay 1.10 $srams
set_timing_derate -early -cell_check 1.10 $srams
set_timing_derate -late  -cell_check 1.10 $srams

# The kit has one set of extraction rules, so both corners read one file.
set slices {}
foreach index {0 1 2 3 4 5} {
  if {[llength [get_cells -quiet u_slice$index]] != 1} {
    error "flat timing: no slice u_slice$index in the top netlist"
  }
  lappend slices u_slice$index
}
foreach corner {slow fast} {
  read_spef -corner $corner $::env(FLAT_TOP_SPEF)
  foreach slice $slices {
    read_spef -corner $corner -path $slice $::env(FLAT_SLICE_SPEF)
  }
}

set summary {}
proc figure {args} {
  global summary
  lappend summary [format "%-12s %-8s %-6s %-24s %s" {*}$args]
}

# ============================================================================
# Slack at each corner
# ============================================================================
foreach corner {slow fast} {
  figure $mode $corner all setup_wns_ps [format %.1f [worst_slack -max -scene $corner]]
  figure $mode $corner all setup_tns_ps [format %.1f [total_negative_slack -max -scene $corner]]
  figure $mode $corner all hold_wns_ps  [format %.1f [worst_slack -min -scene $corner]]
  figure $mode $corner all hold_tns_ps  [format %.1f [total_negative_slack -min -scene $corner]]
  report_checks -path_delay max -scene $corner -group_path_count 5 -format full_clock_expanded \
    -digits 1 > ${prefix}_${corner}_setup.rpt
  report_checks -path_delay min -scene $corner -group_path_count 5 -format full_clock_expanded \
    -digits 1 > ${prefix}_${corner}_hold.rpt
}

# ============================================================================
# Paths across the boundary
# ============================================================================
# Bank registers to the slices' spine capture and configuration registers,
# slice responses and events back to the banks, and slice output registers
# to the outbound ports. A set that finds no path is a fault.
set banks [get_cells {u_spine.u_north.* u_spine.u_south.*}]
set missing {}
close [open ${prefix}_boundary.rpt w]
foreach slice $slices {
  set index [string range $slice end end]
  set sets [list \
    spine    [list -from $banks -through [get_pins $slice/spine_*]] \
    config   [list -from $banks -through [get_pins -filter "direction == input" $slice/cfg_*]] \
    response [list -through [get_pins -filter "direction == output" "$slice/cfg_* $slice/ev_*"] -to $banks] \
    outbound [list -through [get_pins $slice/out_*] -to [get_ports out${index}_*]] \
  ]
  foreach {name selection} $sets {
    foreach {kind corner label} {max slow setup max fast setup min slow hold min fast hold} {
      set paths [find_timing_paths -path_delay $kind -scene $corner {*}$selection -group_path_count 1]
      if {[llength $paths] == 0} {
        lappend missing "$slice $name"
        continue
      }
      figure $mode $corner $slice ${name}_${label}_ps [format %.1f [get_property [lindex $paths 0] slack]]
    }
    report_checks -path_delay max -scene slow {*}$selection -group_path_count 1 \
      -format full_clock_expanded -digits 1 >> ${prefix}_boundary.rpt
    report_checks -path_delay min -scene fast {*}$selection -group_path_count 1 \
      -format full_clock_expanded -digits 1 >> ${prefix}_boundary.rpt
  }
}

# ============================================================================
# Port budgets of the slice against the top's arrivals
# ============================================================================
# The slice's constraints count each port delay from the mean clock arrival
# at the slice's own registers. Against that mean, the latest arrival at an
# input pin is the input delay that the top really gives, and the output
# delay that the top really leaves is the period less the uncertainty and
# the time from that mean to the latest required time at the pin. The
# budgets hold in functional mode at the slow corner.
proc arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set latest ""
  foreach {match early late} [regexp -all -inline {[rf] ([-0-9.]+):([-0-9.]+)} $text] {
    if {$latest eq "" || $late > $latest} {
      set latest $late
    }
  }
  return $latest
}

# Earliest arrival at a pin, over both edges
proc earliest {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set first ""
  foreach {match early late} [regexp -all -inline {[rf] ([-0-9.]+):([-0-9.]+)} $text] {
    if {$first eq "" || $early < $first} {
      set first $early
    }
  }
  return $first
}

# Mean clock latency of each slice's own registers, SRAMs left out
proc slice_latencies {slices corner} {
  foreach slice $slices {
    set sum($slice) 0.0
    set count($slice) 0
  }
  foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    set slice [lindex [split [get_full_name $pin] /] 0]
    if {![info exists count($slice)] || [string match fakeram* [get_property [$pin instance] ref_name]]} {
      continue
    }
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      set sum($slice) [expr {$sum($slice) + ($early + $late) / 2}]
      incr count($slice)
    }
  }
  set means {}
  foreach slice $slices {
    if {$count($slice) == 0} {
      error "flat timing: no clocked register in $slice"
    }
    dict set means $slice [expr {$sum($slice) / $count($slice)}]
  }
  return $means
}

# Setup uncertainty of core_clk in functional mode, as both levels set it
set period [get_property [get_clocks core_clk] period]
set uncertainty 19.2
set budgets {spine_* input 400 cfg_* input 370 cfg_* output 320 ev_* output 320 out_* output 420}
set min_budgets {spine_* 0 cfg_* 0}
set budget_lines {}
foreach corner {slow fast} {
  set means [slice_latencies $slices $corner]
  foreach slice $slices {
    set mean [dict get $means $slice]
    figure $mode $corner $slice register_latency_ps [format %.1f $mean]
    if {$mode ne "func"} {
      continue
    }

    # Minimum input delays at both corners: the earliest arrival less the
    # mean, against the least delay that the slice's constraints take.
    foreach {pattern budget} $min_budgets {
      set least ""
      set least_pin ""
      foreach pin [get_pins -filter "direction == input" $slice/$pattern] {
        set early [earliest $pin $corner]
        if {$early eq ""} {
          continue
        }
        set delay [expr {$early - $mean}]
        if {$least eq "" || $delay < $least} {
          set least $delay
          set least_pin [get_full_name $pin]
        }
      }
      if {$least eq ""} {
        lappend missing "$slice $pattern minimum budget"
        continue
      }
      lappend budget_lines [format "%-12s %-8s %-10s %-7s %8.1f %8d %8.1f  %s" $mode $corner $slice/$pattern \
        input_min $least $budget [expr {$least - $budget}] $least_pin]
    }
    if {$corner ne "slow"} {
      continue
    }
    foreach {pattern direction budget} $budgets {
      set worst ""
      set worst_pin ""
      foreach pin [get_pins -filter "direction == $direction" $slice/$pattern] {
        set late [arrival $pin $corner]
        if {$late eq ""} {
          continue
        }
        if {$direction eq "input"} {
          set delay [expr {$late - $mean}]
        } else {
          set slack [get_property $pin slack_max]
          set delay [expr {$period + $mean - $uncertainty - ($late + $slack)}]
        }
        if {$worst eq "" || $delay > $worst} {
          set worst $delay
          set worst_pin [get_full_name $pin]
        }
      }
      if {$worst eq ""} {
        lappend missing "$slice $pattern budget"
        continue
      }
      lappend budget_lines [format "%-12s %-8s %-10s %-7s %8.1f %8d %8.1f  %s" $mode $corner $slice/$pattern \
        $direction $worst $budget [expr {$budget - $worst}] $worst_pin]
    }
  }
}

# ============================================================================
# Summary
# ============================================================================
set file [open ${prefix}_summary.txt w]
puts $file [format "%-12s %-8s %-6s %-24s %s" mode corner scope figure value]
puts $file [join $summary \n]
if {[llength $budget_lines] > 0} {
  puts $file ""
  puts $file [format "%-12s %-8s %-10s %-7s %8s %8s %8s  %s" mode corner ports side "real_ps" "budget" "margin" "worst pin"]
  puts $file [join $budget_lines \n]
}
close $file

if {[llength $missing] > 0} {
  error "flat timing: nothing found for [join $missing {, }]"
}
