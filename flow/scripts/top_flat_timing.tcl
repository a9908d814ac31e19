# ----------------------------------------------------------------------------
# top_flat_timing.tcl  Flat timing of the top with its six slices
# ----------------------------------------------------------------------------
set mode    $::env(FLAT_MODE)
set reports $::env(FLAT_REPORTS)
file mkdir $reports
set prefix  $reports/flat_$mode

# FLAT_ONLY=port_clock runs the port clock section alone (make top-port-clock).
set only ""
if {[info exists ::env(FLAT_ONLY)]} {
  set only $::env(FLAT_ONLY)
}

source [file join [file dirname [info script]] corner_modes.tcl]

# External delays of each port in a file from write_sdc, as a dictionary
# {port {in_max ps in_min ps out_max ps out_min ps}}. A line that sets a
# delay and is not understood stops the run.
proc external_delays {file} {
  set delays {}
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {![regexp {^set_(input|output)_delay } $line -> direction]} {
      continue
    }
    set side [string range $direction 0 [expr {$direction eq "input" ? 1 : 2}]]
    if {![regexp {^set_\w+ ([-0-9.]+) .*\[get_ports \{([^\}]+)\}\]$} $line -> value ports]
        && ![regexp {^set_\w+ ([-0-9.]+) .*\[get_ports ([^\s\]]+)\]$} $line -> value ports]} {
      error "flat timing: unread line in $file: $line"
    }
    set kinds {max min}
    if {[regexp { -max } $line]} {
      set kinds max
    } elseif {[regexp { -min } $line]} {
      set kinds min
    }
    foreach port $ports {
      foreach kind $kinds {
        dict set delays $port ${side}_$kind $value
      }
    }
  }
  close $channel
  return $delays
}

# ============================================================================
# Slice budgets, from the slice's own constraints
# ============================================================================
# The slice is linked alone first and its constraints are written back out,
# so that each port's budget is the one that the slice is timed with.
set corners {slow fast}
set libs [read_corner_libs $corners FLAT]
foreach lef $::env(FLAT_LEFS) {
  read_lef $lef
}
read_verilog $::env(FLAT_SLICE_NETLIST)
link_design mcp_slice
read_sdc $::env(FLAT_SLICE_SDC)
write_sdc -digits 3 ${prefix}_slice_budgets.sdc
set slice_budgets [external_delays ${prefix}_slice_budgets.sdc]

# ============================================================================
# Design: both levels' routed netlists, one mode for each corner
# ============================================================================
# The hierarchy stays, so that the slices' ports can be named and each
# slice's parasitics read under its instance. Linking the top drops the
# slice's constraints.
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier mcp_top

set slices {}
foreach index {0 1 2 3 4 5} {
  if {[llength [get_cells -quiet u_slice$index]] != 1} {
    error "flat timing: no slice u_slice$index in the top netlist"
  }
  lappend slices u_slice$index
}

# Each corner reads the parasitics and the constraints in a mode of its own,
# as corner_modes.tcl does. Parasitics read under a name keep only the last
# file, so each scene reads the top's file and the slices' by -corner. The
# kit has one set of extraction rules, so both corners read one file.
proc read_corner_parasitics {scene slices} {
  read_spef -corner $scene $::env(FLAT_TOP_SPEF)
  foreach slice $slices {
    read_spef -corner $scene -path $slice $::env(FLAT_SLICE_SPEF)
  }
}

# The top's constraints count its port budgets from the register nearest
# the mean clock arrival at the top's own registers, as in the top's
# sign-off, where the slices are timed by their views. Read flat, the
# slices' registers would join that mean and move the reference into them,
# so while the constraints are read the timer lists the top's registers
# alone.
proc read_top_constraints {corner sdc} {
  rename ::all_registers ::flat_all_registers
  proc ::all_registers {args} {
    lmap pin [::flat_all_registers {*}$args] {
      if {[regexp {^u_slice[0-9]+/} [get_full_name $pin]]} continue
      set pin
    }
  }
  set failed [catch {read_sdc_one_scene $corner $sdc} message options]
  rename ::all_registers {}
  rename ::flat_all_registers ::all_registers
  if {$failed} {
    return -options $options $message
  }
}

set ::clock_tree_built 1
foreach corner $corners {
  set_mode $corner
  define_scene $corner -mode $corner -liberty [dict get $libs $corner]
  read_corner_parasitics $corner $slices
  read_top_constraints $corner $::env(FLAT_SDC)
}

set summary {}
proc figure {args} {
  global summary
  lappend summary [format "%-12s %-8s %-8s %-24s %s" {*}$args]
}
set failures {}

# ============================================================================
# Slack at each corner
# ============================================================================
if {$only eq ""} {
  foreach corner $corners {
    figure $mode $corner all setup_wns_ps [format %.1f [worst_slack -max -scene $corner]]
    figure $mode $corner all setup_tns_ps [format %.1f [total_negative_slack -max -scene $corner]]
    figure $mode $corner all hold_wns_ps  [format %.1f [worst_slack -min -scene $corner]]
    figure $mode $corner all hold_tns_ps  [format %.1f [total_negative_slack -min -scene $corner]]
    report_checks -path_delay max -scene $corner -group_path_count 5 -format full_clock_expanded \
      -digits 1 > ${prefix}_${corner}_setup.rpt
    report_checks -path_delay min -scene $corner -group_path_count 5 -format full_clock_expanded \
      -digits 1 > ${prefix}_${corner}_hold.rpt
  }
}

# ============================================================================
# Paths across the boundary
# ============================================================================
# Bank registers to the slices' spine capture and configuration registers,
# slice responses and events back to the banks, and slice output registers
# to the outbound ports. A set that finds no path is a fault.
set missing {}
if {$only eq ""} {
  set banks [get_cells {u_spine.u_north.* u_spine.u_south.*}]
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
}

# ============================================================================
# Port clock of the top
# ============================================================================
set port_lines {}
if {$mode eq "func"} {
  source [file join [file dirname [info script]] port_clock.tcl]
}

# ============================================================================
# Slice port budgets against the top's arrivals
# ============================================================================
# The slice's views list each port's own slack against its budget at each
# corner. The slack of the whole path through a slice pin here, less that
# port's own slack, is what the top leaves of the budget: positive where it
# delivers an input inside the budget, or takes less of an output's. Both
# slacks count the clock at the slice's registers as sign-off does, with the
# common part of the tree credited. An arrival less the registers' mean clock
# latency would not credit it, and at the slow corner that counts the OCV on
# the top's shared tree, about 40 ps, against the top.

# Port, direction, setup and hold slack of the slice alone at one corner
proc read_slice_slacks {file} {
  set slacks {}
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[llength $line] != 4 || [lindex $line 1] ni {input output}} {
      close $channel
      error "flat timing: unread line in $file: $line"
    }
    lassign $line port direction setup hold
    dict set slacks $port [list $setup $hold]
  }
  close $channel
  if {[dict size $slacks] == 0} {
    error "flat timing: no slacks in $file"
  }
  return $slacks
}

# Worst slack of the paths through a pin at one corner, or INF
proc path_slack {pin kind scene} {
  set paths [find_timing_paths -through $pin -path_delay $kind -scene $scene -group_path_count 1]
  if {[llength $paths] == 0} {
    return INF
  }
  return [get_property [lindex $paths 0] slack]
}

# Mean clock latency of each slice's own registers, SRAMs left out
proc slice_latencies {slices scene} {
  foreach slice $slices {
    set sum($slice) 0.0
    set count($slice) 0
  }
  foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    set slice [lindex [split [get_full_name $pin] /] 0]
    if {![info exists count($slice)] || [string match fakeram* [get_property [$pin instance] ref_name]]} {
      continue
    }
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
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

# Port groups of the slice, with the sides that are checked. The outbound
# link's pins feed only the port buffers of the east strip, so the link is
# held to the top's own port budgets instead, from the clock of its port
# registers (port_clock.tcl).
set groups {
  spine_*     input  {in_max in_min}
  cfg_*       input  {in_max in_min}
  core_rst_n  input  {in_max in_min}
  cfg_*       output {out_max out_min}
  ev_*        output {out_max out_min}
}

set budget_lines {}
set misses {}
if {$only eq ""} {
  foreach corner $corners {
    set means [slice_latencies $slices $corner]
    set own [read_slice_slacks $::env(FLAT_SLICE_SLACKS)_$corner.slack]
    foreach slice $slices {
      figure $mode $corner $slice register_latency_ps [format %.1f [dict get $means $slice]]
    }
    if {$mode ne "func"} {
      continue
    }
    foreach slice $slices {
      foreach {pattern direction sides} $groups {
        foreach side $sides {
          set kind [expr {[string match *_max $side] ? "max" : "min"}]
          set worst ""
          set over 0
          set unused 0
          foreach pin [get_pins -filter "direction == $direction" $slice/$pattern] {
            set port [lindex [split [get_full_name $pin] /] end]
            if {![dict exists $slice_budgets $port $side] || ![dict exists $own $port]} {
              lappend missing "$slice/$port $side budget or own slack"
              continue
            }
            set budget [dict get $slice_budgets $port $side]
            set own_slack [lindex [dict get $own $port] [expr {$kind eq "max" ? 0 : 1}]]
            set whole [path_slack $pin $kind $corner]
            if {$own_slack eq "INF" || $whole eq "INF"} {
              incr unused
              continue
            }
            set margin [expr {$whole - $own_slack}]
            switch $side {
              in_max  { set real [expr {$budget - $margin}] }
              in_min  { set real [expr {$budget + $margin}] }
              out_max { set real [expr {$budget - $margin}] }
              out_min { set real [expr {$budget + $margin}] }
            }
            if {$margin < 0} {
              incr over
              lappend misses [format "%-8s %-7s %8.1f %8.1f %8.1f  %s" $corner $side $real $budget $margin \
                [get_full_name $pin]]
            }
            if {$worst eq "" || $margin < $worst} {
              set worst $margin
              set worst_line [list $real $budget $margin [get_full_name $pin]]
            }
          }
          if {$worst eq ""} {
            lappend missing "$slice $pattern $side"
            continue
          }
          lassign $worst_line real budget margin pin
          set status [expr {$over > 0 ? "FAIL" : "ok"}]
          if {$over > 0} {
            lappend failures "$corner $slice/$pattern $side: $over pins outside the budget"
          }
          lappend budget_lines [format "%-12s %-8s %-20s %-7s %8.1f %8.1f %8.1f %5d %6d  %-4s  %s" $mode $corner \
            $slice/$pattern $side $real $budget $margin $over $unused $status $pin]
        }
      }
    }
  }
}

# ============================================================================
# Summary
# ============================================================================
set file [open ${prefix}_summary.txt w]
if {[llength $summary] > 0} {
  puts $file [format "%-12s %-8s %-8s %-24s %s" mode corner scope figure value]
  puts $file [join $summary \n]
}
if {[llength $budget_lines] > 0} {
  puts $file ""
  puts $file "Slice pins against the slice's budgets: the top's real delay is the budget less the slack of the whole path"
  puts $file "through the pin and plus the slice's own slack at that port (worst pin of each group; unused: pins without a path)."
  puts $file [format "%-12s %-8s %-20s %-7s %8s %8s %8s %5s %6s  %-4s  %s" mode corner ports side real_ps budget \
    margin over unused check "worst pin"]
  puts $file [join $budget_lines \n]
}
if {[llength $port_lines] > 0} {
  puts $file ""
  puts $file [join $port_lines \n]
}
puts $file ""
foreach failure $failures {
  puts $file "FAIL $failure"
}
foreach item $missing {
  puts $file "FAIL nothing found for $item"
}
if {[llength $budget_lines] + [llength $port_lines] > 0 && [llength $failures] + [llength $missing] == 0} {
  puts $file "PASS"
}
close $file

set file [open ${prefix}_budget_misses.txt w]
puts $file [format "%-8s %-7s %8s %8s %8s  %s" corner side real_ps budget margin pin]
if {[llength $misses] > 0} {
  puts $file [join $misses \n]
}
close $file

if {[llength $missing] > 0} {
  error "flat timing: nothing found for [join $missing {, }]"
}
if {[llength $failures] > 0} {
  error "flat timing: [llength $failures] checks failed, see ${prefix}_summary.txt"
}
