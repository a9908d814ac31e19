# ----------------------------------------------------------------------------
# stage_report.tcl  Timing, clock tree and routing after a back-end stage
# ----------------------------------------------------------------------------
set stage   $::env(REPORT_STAGE)
set reports $::env(REPORT_DIR)
file mkdir $reports

# ============================================================================
# Design at three corners
# ============================================================================
set corners {slow fast typ}
source [file join [file dirname [info script]] corner_modes.tcl]
set libs [read_corner_libs $corners REPORT]
read_db $::env(REPORT_DB)

set summary {}
proc figure {name value} {
  global summary
  lappend summary [format "%-26s %s" $name $value]
}

# ============================================================================
# Design rules of the routed wires
# ============================================================================
# The check runs before extraction, which drops the router's patches.
if {$::env(REPORT_PARASITICS) in {extract spef}} {
  set markers $reports/${stage}_drc.rpt
  drt::check_drc -output_file $markers
  set file [open $markers]
  figure router_violations [regexp -all -line {^violation type:} [read $file]]
  close $file
}

# ============================================================================
# Parasitics and constraints
# ============================================================================
# The tree is built, so the port budgets count from the mean arrival. Each
# corner reads the constraints in a mode of its own (corner_modes.tcl), on
# the extracted wires where there are any.
set ::clock_tree_built 1
switch $::env(REPORT_PARASITICS) {
  placement {
    define_corner_modes $corners $libs $::env(REPORT_SDC)
    source $::env(REPORT_RC)
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  global_route {
    define_corner_modes $corners $libs $::env(REPORT_SDC)
    source $::env(REPORT_RC)
    estimate_parasitics -global_routing
  }
  extract {
    source $::env(REPORT_RC)
    extract_parasitics -ext_model_file $::env(REPORT_RCX)
    write_spef $reports/$stage.spef
    read_spef -name extracted $reports/$stage.spef
    define_corner_modes $corners $libs $::env(REPORT_SDC) extracted
  }
  spef {
    source $::env(REPORT_RC)
    read_spef -name extracted $::env(REPORT_SPEF)
    define_corner_modes $corners $libs $::env(REPORT_SDC) extracted
  }
  default {
    utl::error FLW 961 "stage report: unknown parasitics $::env(REPORT_PARASITICS)"
  }
}

# ============================================================================
# Slack at the slow and fast corners
# ============================================================================
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 20 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
    > $reports/${stage}_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 20 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
    > $reports/${stage}_hold_$corner.rpt

  figure setup_wns_${corner}_ps [format %.1f [worst_slack -max -scene $corner]]
  figure setup_tns_${corner}_ps [format %.1f [total_negative_slack -max -scene $corner]]
  figure hold_wns_${corner}_ps  [format %.1f [worst_slack -min -scene $corner]]
  figure hold_tns_${corner}_ps  [format %.1f [total_negative_slack -min -scene $corner]]
}

# ============================================================================
# Slew, capacitance and fanout
# ============================================================================
# The timer takes a net under case analysis as settled and gives it no slew,
# so the limits are checked with the scan enable free.
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $reports/${stage}_limits.rpt
set file [open $reports/${stage}_limits.rpt]
figure limit_violations [regexp -all {\(VIOLATED\)} [read $file]]
close $file
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Clock arrival and slew
# ============================================================================
# Midpoint of the early and late arrival of the rising clock at each pin, in
# ps. A pin that the report does not give is an error, not a gap.
proc arrivals {pins corner} {
  set found {}
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      utl::error FLW 962 "stage report: no rising clock arrival at [get_full_name $pin]"
    }
    lappend found [expr {($early + $late) / 2.0}]
  }
  return $found
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Largest rising or falling slew at the pins
proc largest_slew {pins corner} {
  set worst 0.0
  foreach pin $pins {
    with_output_to_variable text [list report_slews -scenes $corner -digits 3 $pin]
    set pairs [regexp -all -inline {([0-9.]+):([0-9.]+)} $text]
    if {[llength $pairs] == 0} {
      utl::error FLW 963 "stage report: no slew at [get_full_name $pin]"
    }
    foreach {pair least most} $pairs {
      set worst [expr {max($worst, $most)}]
    }
  }
  return $worst
}

# Macros are taken from the database, since their views do not mark them.
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros [get_cells [$inst getName]]
  }
}
set flops        [get_cells -filter "is_sequential && !is_memory && !is_clock_gate"]
set flop_clocks  [get_pins -of_objects $flops -filter "is_register_clock"]
set macro_clocks [get_pins -of_objects $macros -filter "is_register_clock"]
set gates        [get_cells -filter "ref_name =~ ICG*"]
set gate_clocks  [get_pins -of_objects $gates -filter "name == CLK"]

# Registers behind an input or ahead of an output, whose arrival sets the
# port budgets
set port_cells [concat \
  [get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells] \
  [get_fanin -to [all_outputs] -startpoints_only -only_cells]]
set port_clocks [get_pins -quiet -of_objects [get_cells -quiet $port_cells] -filter "is_register_clock"]

set clock_report [open $reports/${stage}_clock.rpt w]
puts $clock_report [format "%-34s %8s %8s %8s %8s" group corner flops_ps srams_ps lead_ps]

foreach corner $corners {
  set flop_times [arrivals $flop_clocks $corner]
  figure clock_latency_${corner}_ps [format %.1f [mean $flop_times]]
  figure clock_spread_${corner}_ps \
    [format %.1f [expr {[tcl::mathfunc::max {*}$flop_times] - [tcl::mathfunc::min {*}$flop_times]}]]
  set offset 0.0
  set flop_mean [mean $flop_times]
  foreach time [arrivals $port_clocks $corner] {
    set offset [expr {max($offset, abs($time - $flop_mean))}]
  }
  figure port_offset_${corner}_ps [format %.1f $offset]
  figure clock_slew_${corner}_ps \
    [format %.1f [largest_slew [concat $flop_clocks $macro_clocks $gate_clocks] $corner]]

  # Each clock gate feeds one bank group's SRAMs, or the table. Its
  # interface registers are those that drive the SRAMs' inputs.
  set least_lead ""
  foreach gate $gates {
    set wrapper [regsub {u_clock_gate\.u_icg$} [get_full_name $gate] ""]
    set group_macros {}
    foreach macro $macros {
      if {[string first $wrapper [get_full_name $macro]] == 0} {
        lappend group_macros $macro
      }
    }
    set inputs [get_pins -of_objects $group_macros -filter "direction == input && !is_register_clock"]
    set drivers [get_fanin -to $inputs -startpoints_only -only_cells]
    set interface [get_pins -of_objects [get_cells -quiet $drivers] -filter "is_register_clock"]
    set group_clocks [get_pins -of_objects $group_macros -filter "is_register_clock"]

    set flops_mean [mean [arrivals $interface $corner]]
    set srams_mean [mean [arrivals $group_clocks $corner]]
    set lead [expr {$flops_mean - $srams_mean}]
    if {$least_lead eq "" || $lead < $least_lead} {
      set least_lead $lead
    }
    puts $clock_report [format "%-34s %8s %8.1f %8.1f %8.1f" [string trimright $wrapper .] \
      $corner $flops_mean $srams_mean $lead]
  }
  figure sram_lead_${corner}_ps [format %.1f $least_lead]
}
close $clock_report

# Hold at the SRAMs' inputs, the worst corner
set sram_inputs [get_pins -of_objects $macros -filter "direction == input && !is_register_clock"]
set sram_hold ""
foreach pin $sram_inputs {
  set slack [get_property $pin slack_min]
  if {$sram_hold eq "" || $slack < $sram_hold} {
    set sram_hold $slack
  }
}
figure sram_hold_wns_ps [format %.1f $sram_hold]

# ============================================================================
# Routing
# ============================================================================
# Overflow is the sum over the congested gcell edges of the last global
# route, as its report gives it.
if {[info exists ::env(REPORT_CONGESTION)]} {
  set overflow 0
  set edges 0
  set file [open $::env(REPORT_CONGESTION)]
  foreach line [split [read $file] "\n"] {
    if {[regexp {congestion:([0-9]+)} $line -> tracks]} {
      incr overflow $tracks
      incr edges
    } elseif {[string match *congestion* $line] && ![string match "violation type*" $line]} {
      utl::error FLW 964 "stage report: unread congestion line: $line"
    }
  }
  close $file
  figure overflow_tracks $overflow
  figure overflow_edges  $edges
}

if {$::env(REPORT_PARASITICS) in {extract spef}} {
  figure antenna_violations [check_antennas -report_file $reports/${stage}_antennas.rpt]
}

# ============================================================================
# Use of the core
# ============================================================================
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]

set used 0.0
set cells 0
set buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^(FILLER|DECAP)} $name]} {
    continue
  }
  set used [expr {$used + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master getType] eq "BLOCK" || [string match TAPCELL* $name]} {
    continue
  }
  incr cells
  if {[regexp {^(BUF|HB)} $name]} {
    incr buffers
  }
}
figure cells           $cells
figure buffers         $buffers
figure utilization_pct [format %.1f [expr {100.0 * $used / $core_area}]]

# ============================================================================
# Barred cells
# ============================================================================
# Every repair must keep to the cells that the flow bars. The clock gates
# that the RTL instantiates are the one exception, and fill cells do not
# count.
set barred {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $name] || [string match *u_clock_gate.u_icg [$inst getName]]} {
    continue
  }
  foreach pattern $::env(REPORT_DONT_USE) {
    if {[string match $pattern $name]} {
      lappend barred "[$inst getName] ($name)"
      break
    }
  }
}
figure barred_cells [llength $barred]

set file [open $reports/${stage}_summary.txt w]
puts $file [join $summary "\n"]
close $file

if {[llength $barred] > 0} {
  utl::error FLW 965 "stage report: [llength $barred] barred cells, such as [lindex $barred 0]"
}
