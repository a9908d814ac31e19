# ----------------------------------------------------------------------------
# ir_map.tcl  Static IR drop at peak and 1.25 times peak
# ----------------------------------------------------------------------------
set level   $::env(IR_LEVEL)
set out_dir $::env(IR_OUT)
file mkdir $out_dir

# ============================================================================
# Routed design
# ============================================================================
foreach lef $::env(IR_LEFS) {
  read_lef $lef
}

# Only the standard cells' Liberty is read. The SRAMs and the hardened
# slices draw the power set below, and no view of theirs adds to it.
foreach lib $::env(IR_LIBS) {
  read_liberty $lib
}
read_def $::env(IR_DEF)
read_sdc $::env(IR_SDC)
source $::env(IR_RC)

# The platform gives M8 and M9 no resistance, so they take the values of
# the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
read_spef $::env(IR_SPEF)

set block [ord::get_db_block]
set supply $::env(IR_SUPPLY)
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

# ============================================================================
# Peak-workload power
# ============================================================================
# SRAMs: accessed power in the cycles of an access, idle power in the rest
set idle_mw $::env(IR_SRAM_IDLE_MW)
array set macro_mw {}
foreach {master accessed_mw access_share} $::env(IR_SRAMS) {
  set macro_mw($master) [expr {$accessed_mw * $access_share + $idle_mw * (1.0 - $access_share)}]
}

# Hardened blocks: the peak power of their own map
if {[info exists ::env(IR_BLOCK_SUMMARY)]} {
  set file [open $::env(IR_BLOCK_SUMMARY)]
  set text [read $file]
  close $file
  if {![regexp -line {^total_mw\s+(\S+)} $text -> block_mw]} {
    utl::error FLW 1001 "ir_map: no total_mw in $::env(IR_BLOCK_SUMMARY)"
  }
  set macro_mw($::env(IR_BLOCK_MASTER)) $block_mw
}

set macro_insts {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[info exists macro_mw($master)]} {
    lappend macro_insts [list [$inst getName] $master]
  }
}
if {[llength $macro_insts] == 0} {
  utl::error FLW 1002 "ir_map: no instance of [array names macro_mw] in $level"
}

# ============================================================================
# Feed points
# ============================================================================
# One source a line: centre, square size and voltage
foreach {net volts} [list VDD $supply VSS 0] {
  set points_file [open $::env(IR_POINTS)/${level}_$net.points]
  set vsrc_file   [open $out_dir/$net.vsrc w]
  set count 0
  while {[gets $points_file line] >= 0} {
    lassign $line x y size
    puts $vsrc_file "$x, $y, $size, $volts"
    incr count
  }
  close $points_file
  close $vsrc_file
  if {$count == 0} {
    utl::error FLW 1003 "ir_map: no $net feed points for $level"
  }
}

# ============================================================================
# Drop per net and load
# ============================================================================
set base_periods {}
foreach clock [all_clocks] {
  lappend base_periods [list [get_name $clock] [get_property $clock period] \
    [get_property $clock sources]]
}

set summary {}
proc figure {name value} {
  global summary
  lappend summary [format "%-26s %s" $name $value]
}

figure level        $level
figure supply_v     [format %.3f $supply]
figure activity     "$::env(IR_ACTIVITY) on every net but the clocks (estimate)"

# Worst and mean drop over the pins of the voltage file, and the worst at
# the pins of the SRAMs or hardened blocks
proc worst_drop {csv_path net supply macro_names} {
  set file [open $csv_path]
  gets $file header
  set worst -1.0
  set macro_worst -1.0
  set total 0.0
  set count 0
  set place {}
  while {[gets $file line] >= 0} {
    set fields [split $line ,]
    set volts [lindex $fields end]
    set drop [expr {$net eq "VSS" ? $volts : $supply - $volts}]
    set total [expr {$total + $drop}]
    incr count
    if {$drop > $worst} {
      set worst $drop
      set place [list [lindex $fields 0] [lindex $fields 3] [lindex $fields 4]]
    }
    if {$drop > $macro_worst && [dict exists $macro_names [lindex $fields 0]]} {
      set macro_worst $drop
    }
  }
  close $file
  if {$count == 0} {
    utl::error FLW 1004 "ir_map: no pin voltages in $csv_path"
  }
  if {$macro_worst < 0} {
    utl::error FLW 1006 "ir_map: no SRAM or block pin in $csv_path"
  }
  return [list $worst [expr {$total / $count}] $macro_worst {*}$place]
}

set macro_names [dict create]
foreach item $macro_insts {
  dict set macro_names [lindex $item 0] 1
}

foreach scale $::env(IR_SCALES) {
  set tag [format x%.2f $scale]

  # Static drop is linear in current. The clocks run at scale times their
  # frequency, which scales every cell's switching and internal power, and
  # the SRAMs and blocks take scale times their power. Leakage stays.
  foreach clock $base_periods {
    lassign $clock name period sources
    create_clock -name $name -period [expr {$period / $scale}] $sources
  }

  # Random payload toggles each flit bit in half of the cycles. The
  # testbench gives no activity file yet, so every net but the clocks takes
  # that rate, which overstates the control logic. The rate is set after the
  # clocks, since it is taken per cycle of the clock then in force.
  set_power_activity -global -activity $::env(IR_ACTIVITY)

  # SRAMs and blocks
  set macro_total 0.0
  foreach item $macro_insts {
    lassign $item name master
    set watts [expr {$macro_mw($master) * $scale * 1e-3}]
    set_pdnsim_inst_power -inst $name -power $watts
    set macro_total [expr {$macro_total + $watts}]
  }

  set power_report $out_dir/power_$tag.rpt
  report_power > $power_report
  set file [open $power_report]
  set text [read $file]
  close $file
  if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> cells_w]} {
    utl::error FLW 1005 "ir_map: no total in $power_report"
  }
  set total_mw [expr {($cells_w + $macro_total) * 1e3}]
  figure cells_mw_$tag [format %.1f [expr {$cells_w * 1e3}]]
  figure macro_mw_$tag [format %.1f [expr {$macro_total * 1e3}]]
  figure total_mw_$tag [format %.1f $total_mw]
  if {$scale == 1.0} {
    figure total_mw [format %.1f $total_mw]
  }

  foreach net {VDD VSS} {
    set voltages $out_dir/${net}_$tag.csv
    analyze_power_grid -net $net -vsrc $out_dir/$net.vsrc -voltage_file $voltages \
      -error_file $out_dir/${net}_$tag.err
    lassign [worst_drop $voltages $net $supply $macro_names] worst mean macro_worst inst x y
    figure ${net}_${tag}_worst_mv [format %.2f [expr {$worst * 1e3}]]
    figure ${net}_${tag}_worst_pct [format %.2f [expr {100.0 * $worst / $supply}]]
    figure ${net}_${tag}_mean_mv [format %.2f [expr {$mean * 1e3}]]
    figure ${net}_${tag}_macro_pins_mv [format %.2f [expr {$macro_worst * 1e3}]]
    figure ${net}_${tag}_worst_at "$x $y $inst"

    # Drop map on the rails, one colour scale for each picture
    if {[info exists ::env(IR_PICTURES)]} {
      gui::set_heatmap IRDrop Net $net
      gui::set_heatmap IRDrop Layer M1
      gui::set_heatmap IRDrop GridX $::env(IR_TILE)
      gui::set_heatmap IRDrop GridY $::env(IR_TILE)
      gui::set_heatmap IRDrop ShowLegend 1
      gui::set_heatmap IRDrop Alpha 200
      gui::set_heatmap IRDrop rebuild
      save_image -width $::env(IR_IMAGE_WIDTH) \
        -display_option [list "Heat Maps/IR Drop" true] \
        -display_option {Nets/Signal false} \
        -display_option {Nets/Clock false} \
        -display_option {Nets/Power false} \
        -display_option {Nets/Ground false} \
        -display_option {Misc/Instances/Names false} \
        $out_dir/${level}_${net}_$tag.png
    }
  }
}

set file [open $out_dir/summary.txt w]
puts $file [join $summary \n]
close $file
puts [join $summary \n]
