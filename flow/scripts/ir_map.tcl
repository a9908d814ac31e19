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

# The platform gives M8 and M9 no resistance. They take the 0.4 ohm a
# square that sign-off takes, where the extraction rules' values had made
# them 16% and 11% lower.
set_layer_rc -layer M8 -resistance 1.0e-2
set_layer_rc -layer M9 -resistance 1.0e-2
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

# Worst and mean drop over the pins of the voltage file, the worst at the
# pins of the SRAMs or hardened blocks, and the worst in each square tile of
# the picture
proc worst_drop {csv_path net supply macro_names tile} {
  set file [open $csv_path]
  gets $file header
  set worst -1.0
  set macro_worst -1.0
  set total 0.0
  set count 0
  set place {}
  set tiles [dict create]
  while {[gets $file line] >= 0} {
    set fields [split $line ,]
    lassign $fields name - - x y
    set volts [lindex $fields end]
    set drop [expr {$net eq "VSS" ? $volts : $supply - $volts}]
    set total [expr {$total + $drop}]
    incr count
    if {$drop > $worst} {
      set worst $drop
      set place [list $name $x $y]
    }
    if {[dict exists $macro_names $name]} {
      if {$drop > $macro_worst} {
        set macro_worst $drop
      }
      continue
    }
    set key [expr {int($x / $tile)}],[expr {int($y / $tile)}]
    if {![dict exists $tiles $key] || [dict get $tiles $key] < $drop} {
      dict set tiles $key $drop
    }
  }
  close $file
  if {$count == 0} {
    utl::error FLW 1004 "ir_map: no pin voltages in $csv_path"
  }
  if {$macro_worst < 0} {
    utl::error FLW 1006 "ir_map: no SRAM or block pin in $csv_path"
  }
  return [list $worst [expr {$total / $count}] $macro_worst $tiles {*}$place]
}

set tile $::env(IR_TILE)
set maps [dict create]
set scale_mv 0.0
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

  # Random payload toggles each flit bit in half of the cycles. No activity
  # file is read, so every net but the clocks takes that rate, which
  # overstates the control logic. The rate is set after the clocks, since it
  # is taken per cycle of the clock then in force.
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
    lassign [worst_drop $voltages $net $supply $macro_names $tile] worst mean macro_worst tiles inst x y
    dict set maps $net $tag [list $tiles $macro_worst $total_mw]
    set scale_mv [expr {max($scale_mv, $worst * 1e3)}]
    figure ${net}_${tag}_worst_mv [format %.2f [expr {$worst * 1e3}]]
    figure ${net}_${tag}_worst_pct [format %.2f [expr {100.0 * $worst / $supply}]]
    figure ${net}_${tag}_mean_mv [format %.2f [expr {$mean * 1e3}]]
    figure ${net}_${tag}_macro_pins_mv [format %.2f [expr {$macro_worst * 1e3}]]
    figure ${net}_${tag}_worst_at "$x $y $inst"
  }
}

# ============================================================================
# Pictures
# ============================================================================
# Each picture is a drawing of the worst drop in each tile, for the image
# tool to render. Both loads share one colour scale, up to the worst drop at
# 1.25 times peak. The SRAMs and blocks are drawn as boxes with the worst
# drop at their supply pins.
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set width  [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set pixels $::env(IR_PIXELS_PER_UM)
set legend 260

proc colour {fraction} {
  set fraction [expr {min(1.0, max(0.0, $fraction))}]
  set stops {{0.0 30 30 120} {0.25 40 120 230} {0.5 40 200 120} {0.75 240 220 40} {1.0 220 30 30}}
  for {set index 1} {$index < [llength $stops]} {incr index} {
    lassign [lindex $stops [expr {$index - 1}]] f0 r0 g0 b0
    lassign [lindex $stops $index] f1 r1 g1 b1
    if {$fraction <= $f1} {
      set t [expr {($fraction - $f0) / ($f1 - $f0)}]
      return [format "rgb(%d,%d,%d)" [expr {round($r0 + $t * ($r1 - $r0))}] \
        [expr {round($g0 + $t * ($g1 - $g0))}] [expr {round($b0 + $t * ($b1 - $b0))}]]
    }
  }
}

dict for {net by_tag} $maps {
  dict for {tag map} $by_tag {
    lassign $map tiles macro_worst total_mw
    set image_w [expr {round($width * $pixels) + $legend}]
    set image_h [expr {round($height * $pixels)}]
    set file [open $out_dir/${level}_${net}_$tag.mvg w]
    puts $file "viewbox 0 0 $image_w $image_h"
    puts $file "fill black rectangle 0,0 $image_w,$image_h"
    puts $file "fill rgb(40,40,40) rectangle 0,0 [expr {round($width * $pixels)}],$image_h"

    dict for {key drop} $tiles {
      lassign [split $key ,] column row
      set x0 [expr {round($column * $tile * $pixels)}]
      set x1 [expr {round(($column + 1) * $tile * $pixels) - 1}]
      set y1 [expr {$image_h - round($row * $tile * $pixels)}]
      set y0 [expr {$image_h - round(($row + 1) * $tile * $pixels) + 1}]
      puts $file "fill [colour [expr {$drop * 1e3 / $scale_mv}]] rectangle $x0,$y0 $x1,$y1"
    }

    foreach item $macro_insts {
      set box [[$block findInst [lindex $item 0]] getBBox]
      set x0 [expr {round([$box xMin] / double($dbu) * $pixels)}]
      set x1 [expr {round([$box xMax] / double($dbu) * $pixels)}]
      set y0 [expr {$image_h - round([$box yMax] / double($dbu) * $pixels)}]
      set y1 [expr {$image_h - round([$box yMin] / double($dbu) * $pixels)}]
      puts $file "fill rgb(90,90,90) stroke black rectangle $x0,$y0 $x1,$y1"
    }
    puts $file "stroke none"

    # Colour scale and title
    set bar_x [expr {round($width * $pixels) + 20}]
    set bar_top 60
    set bar_h [expr {$image_h - 120}]
    for {set step 0} {$step < 100} {incr step} {
      set y0 [expr {$bar_top + round($bar_h * (99 - $step) / 100.0)}]
      set y1 [expr {$bar_top + round($bar_h * (100 - $step) / 100.0)}]
      puts $file "fill [colour [expr {$step / 99.0}]] rectangle $bar_x,$y0 [expr {$bar_x + 30}],$y1"
    }
    foreach fraction {0.0 0.25 0.5 0.75 1.0} {
      set y [expr {$bar_top + round($bar_h * (1.0 - $fraction)) + 5}]
      puts $file [format "fill white font 'DejaVu-Sans' font-size 16 text %d,%d '%.1f mV'" \
        [expr {$bar_x + 38}] $y [expr {$fraction * $scale_mv}]]
    }
    puts $file [format "fill white font 'DejaVu-Sans' font-size 16 text %d,%d '%s %s %s'" \
      $bar_x 24 $level $net [string map {x1.00 peak x1.25 "1.25 x peak"} $tag]]
    puts $file [format "fill white font 'DejaVu-Sans' font-size 16 text %d,%d '%.1f mW'" \
      $bar_x 44 $total_mw]
    puts $file [format "fill white font 'DejaVu-Sans' font-size 16 text %d,%d 'box pins %.1f mV'" \
      $bar_x [expr {$image_h - 20}] [expr {$macro_worst * 1e3}]]
    close $file
  }
}

set file [open $out_dir/summary.txt w]
puts $file [join $summary \n]
close $file
puts [join $summary \n]
