# ----------------------------------------------------------------------------
# port_clock.tcl  Clock insertion delay at the top's port registers
# ----------------------------------------------------------------------------
# Sourced by top_flat_timing.tcl once the flat design is timed in one mode
# for each corner.

# ============================================================================
# Port registers
# ============================================================================
# Clock pin of each register of a clock, by instance
proc clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    dict set pins [get_full_name [$pin instance]] $pin
  }
  return $pins
}

# Clock pins of the registers at one end of the paths that find_timing_paths
# gives for the selection, one path for each endpoint
proc path_registers {end selection clocked scene} {
  set found {}
  set paths [find_timing_paths -path_delay max -scene $scene {*}$selection \
    -group_path_count 100000 -endpoint_path_count 1]
  foreach path $paths {
    set pin [get_property $path $end]
    if {[catch {get_full_name [$pin instance]} instance]} {
      continue
    }
    if {[dict exists $clocked $instance]} {
      dict set found $instance [dict get $clocked $instance]
    }
  }
  return $found
}

set scene [lindex $corners 0]
set core_pins [clock_pins core_clk]
set apb_pins  [clock_pins apb_clk]
set apb_in  [get_ports -filter "direction == input" apb_p*]
set apb_out [get_ports -filter "direction == output" apb_p*]

# The ingress capture registers take in_*, each slice's outbound registers
# drive out* through its out_* pins, and the register block meets APB on
# both sides.
set port_groups [list \
  in_*  core_clk [path_registers endpoint [list -from [get_ports in_*]] $core_pins $scene] \
  out*  core_clk [path_registers startpoint [list -through [get_pins u_slice*/out_*] -to [get_ports out*]] \
    $core_pins $scene] \
  apb_* apb_clk  [dict merge [path_registers endpoint [list -from $apb_in] $apb_pins $scene] \
    [path_registers startpoint [list -to $apb_out] $apb_pins $scene]] \
]
foreach {group clock registers} $port_groups {
  if {[dict size $registers] == 0} {
    lappend missing "$group port registers"
  }
}

# ============================================================================
# Insertion delay at each corner
# ============================================================================
# Each register counts midway between its early and late clock arrival,
# as the sign-off reference does.
proc insertion_delays {registers clock scene} {
  set delays {}
  dict for {instance pin} $registers {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      error "port clock: no $clock arrival at [get_full_name $pin]"
    }
    dict set delays $instance [expr {($early + $late) / 2}]
  }
  return $delays
}

proc spread {values} {
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list $low $mean $high [expr {$high - $low}]]
}

# The limit is the clock offset that the port budgets leave room for. It is
# set by the rule beside the budgets' derivation.
set skew_limit $::env(FLAT_PORT_SKEW_PS)

set clock_lines {}
set group_means {}
foreach corner $corners {
  set link_values {}
  foreach {group clock registers} $port_groups {
    if {[dict size $registers] == 0} continue
    set delays [insertion_delays $registers $clock $corner]
    set values [dict values $delays]
    lassign [spread $values] low mean high skew
    dict set group_means $corner $group $mean
    if {$group ne "apb_*"} {
      lappend link_values {*}$values
    }
    set check [expr {$skew > $skew_limit ? "FAIL" : "ok"}]
    if {$check eq "FAIL"} {
      lappend failures [format "%s %s port registers: skew %.1f ps over %s ps" $corner $group $skew $skew_limit]
    }
    set early [lindex [lsort -real -stride 2 -index 1 $delays] 0]
    set late  [lindex [lsort -real -stride 2 -index 1 -decreasing $delays] 0]
    lappend clock_lines [format "%-8s %-10s %-8s %5d %8.1f %8.1f %8.1f %8.1f %6s  %-4s  %s, %s" $corner $group \
      $clock [dict size $registers] $low $mean $high $skew $skew_limit $check $early $late]
  }
  if {[llength $link_values] > 0} {
    lassign [spread $link_values] low mean high skew
    set check [expr {$skew > $skew_limit ? "FAIL" : "ok"}]
    if {$check eq "FAIL"} {
      lappend failures [format "%s in_* and out* port registers: skew %.1f ps over %s ps" $corner $skew $skew_limit]
    }
    lappend clock_lines [format "%-8s %-10s %-8s %5d %8.1f %8.1f %8.1f %8.1f %6s  %-4s" $corner "in_*+out*" \
      core_clk [llength $link_values] $low $mean $high $skew $skew_limit $check]
  }
}

lappend port_lines "Clock insertion delay at the port registers, from the clock port (midway between early and late)."
lappend port_lines [format "%-8s %-10s %-8s %5s %8s %8s %8s %8s %6s  %-4s  %s" corner group clock count min_ps \
  mean_ps max_ps skew_ps limit check "earliest, latest register"]
lappend port_lines {*}$clock_lines

# ============================================================================
# Link ports against the port registers' clock
# ============================================================================
# A mode for each corner times in_* and out* from the mean insertion delay of
# their own port registers: the constraints are read before the tree counts,
# so their budgets stand on the clock edge, and each budget is then moved by
# its group's mean. Ports that had a reference pin could not be given new
# delays, so these modes never take one.
set link_groups {in_* in out* out}
foreach corner $corners {
  set port_mode ${corner}_ports
  set_mode $port_mode
  define_scene $port_mode -mode $port_mode -liberty [dict get $libs $corner]
  read_corner_parasitics $port_mode $slices
  set ::clock_tree_built 0
  read_sdc -mode $port_mode $::env(FLAT_SDC)
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  write_sdc -mode $port_mode -digits 3 ${prefix}_${port_mode}.sdc
  set top_budgets [external_delays ${prefix}_${port_mode}.sdc]

  foreach {group side} $link_groups {
    if {![dict exists $group_means $corner $group]} continue
    set mean [dict get $group_means $corner $group]
    foreach kind {max min} {
      set by_value {}
      foreach port [get_ports $group] {
        set name [get_full_name $port]
        if {![dict exists $top_budgets $name ${side}_$kind]} {
          lappend missing "$name ${side}_$kind budget"
          continue
        }
        dict lappend by_value [dict get $top_budgets $name ${side}_$kind] $port
      }
      dict for {budget ports} $by_value {
        if {$side eq "in"} {
          set_input_delay -clock core_clk -$kind [expr {$budget + $mean}] $ports
        } else {
          set_output_delay -clock core_clk -$kind [expr {$budget - $mean}] $ports
        }
      }
    }
  }
}

set margin_lines {}
close [open ${prefix}_port_clock.rpt w]
foreach corner $corners {
  set port_mode ${corner}_ports
  foreach {group side} $link_groups {
    if {$side eq "in"} {
      set selection [list -from [get_ports $group]]
    } else {
      set selection [list -to [get_ports $group]]
    }
    set margins {}
    foreach kind {max min} {
      set paths [find_timing_paths -path_delay $kind -scene $port_mode {*}$selection -group_path_count 1]
      if {[llength $paths] == 0} {
        lappend missing "$group $kind paths at $corner"
        lappend margins "" ""
        continue
      }
      set path [lindex $paths 0]
      set port_end [expr {$side eq "in" ? "startpoint" : "endpoint"}]
      lappend margins [get_property $path slack] [get_full_name [get_property $path $port_end]]
    }
    lassign $margins setup setup_pin hold hold_pin
    set check ok
    foreach {label value} [list setup $setup hold $hold] {
      if {$value ne "" && $value < 0} {
        set check FAIL
        lappend failures [format "%s %s %s margin %.1f ps against the port registers' clock" $corner $group \
          $label $value]
      }
    }
    lappend margin_lines [format "%-8s %-6s %8.1f %8.1f %8.1f  %-4s  %s, %s" $corner $group \
      [dict get $group_means $corner $group] $setup $hold $check $setup_pin $hold_pin]
    report_checks -path_delay max -scene $port_mode {*}$selection -group_path_count 1 \
      -format full_clock_expanded -digits 1 >> ${prefix}_port_clock.rpt
    report_checks -path_delay min -scene $port_mode {*}$selection -group_path_count 1 \
      -format full_clock_expanded -digits 1 >> ${prefix}_port_clock.rpt
  }
}

lappend port_lines ""
lappend port_lines "Link ports against the top's budgets, counted from the mean insertion delay of each group's port registers."
lappend port_lines [format "%-8s %-6s %8s %8s %8s  %-4s  %s" corner ports clock_ps setup_ps hold_ps check \
  "worst setup, hold port"]
lappend port_lines {*}$margin_lines
