# ----------------------------------------------------------------------------
# ir_sources.tcl  Supply feed points of both levels from the top
# ----------------------------------------------------------------------------
source $::env(LEVEL_SETTINGS)

set out_dir $::env(IR_OUT)
file mkdir $out_dir

# ============================================================================
# Routed top: slices, M8 straps, M9 straps, M6 to M7 vias
# ============================================================================
set def_file [open $::env(IR_TOP_DEF)]
set units    1000.0
set section  ""
set net      ""
set slices   {}
set m7_width 0
array set m8_ys   {VDD {} VSS {}}
array set m9_xs   {VDD {} VSS {}}
array set landing {VDD {} VSS {}}

while {[gets $def_file line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> value]} {
    set units [expr {double($value)}]
  } elseif {[regexp {^(COMPONENTS|SPECIALNETS|NETS) } $line -> section]} {
    continue
  } elseif {[regexp {^END (COMPONENTS|SPECIALNETS)} $line]} {
    set section ""
  } elseif {$section eq "COMPONENTS"} {
    if {[regexp {^\s*- (\S+) mcp_slice \+ \S+ \( (-?\d+) (-?\d+) \) (\S+)} $line -> name x y orient]} {
      lappend slices [list $name $x $y $orient]
    }
  } elseif {$section eq "SPECIALNETS"} {
    if {[regexp {^\s*- (\S+)} $line -> net]} {
      continue
    }
    if {$net ni {VDD VSS}} {
      continue
    }
    if {[regexp {(?:ROUTED|NEW) M6 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) via6_7} $line -> x y]} {
      lappend landing($net) [list $x $y]
    } elseif {[regexp {(?:ROUTED|NEW) M7 (\d+) \+ SHAPE STRIPE \( \d+ \d+ \) \(} $line -> width]} {
      set m7_width $width
    } elseif {[regexp {(?:ROUTED|NEW) M8 \d+ \+ SHAPE STRIPE \( \d+ (\d+) \) \( \d+ (\d+) \)} $line -> y0 y1]} {
      if {$y0 == $y1} {
        lappend m8_ys($net) [expr {$y0 / $units}]
      }
    } elseif {[regexp {(?:ROUTED|NEW) M9 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)} $line -> x0 y0 x1 y1]} {
      if {$x0 == $x1} {
        lappend m9_xs($net) [list [expr {$x0 / $units}] [expr {min($y0, $y1) / $units}] [expr {max($y0, $y1) / $units}]]
      }
    }
  }
}
close $def_file

if {[llength $slices] != $slice_count} {
  error "ir_sources: [llength $slices] slices in the top, $slice_count planned"
}
foreach name {VDD VSS} {
  if {[llength $m8_ys($name)] == 0 || [llength $m9_xs($name)] == 0 || [llength $landing($name)] == 0} {
    error "ir_sources: $name has no M8 straps, M9 straps or M7 landings in the top"
  }
}

proc write_points {path points size} {
  set file [open $path w]
  foreach point $points {
    puts $file [format "%.3f %.3f %.3f" {*}$point $size]
  }
  close $file
}

# ============================================================================
# Top: the bumps
# ============================================================================
# Each bump feeds the M9 straps of its net under it over its whole pad. The
# feed points for sign-off are the pad's M8 crossings on those straps' centre
# lines, which are the grid's own nodes under the pad. A bump's net follows
# its column and row (bump_net, a checkerboard).
set tolerance 0.01
array set bump_points {VDD {} VSS {}}
array set pad_points  {VDD {} VSS {}}
for {set column 0} {$column < $bump_columns} {incr column} {
  set x [expr {$bump_x0 + $column * $bump_pitch}]
  for {set row 0} {$row < $bump_rows} {incr row} {
    set name [bump_net $column $row]
    set y [expr {$bump_y0 + $row * $bump_pitch}]
    lappend bump_points($name) [list $x $y]

    set pad_straps {}
    foreach strap [lsort -unique $m9_xs($name)] {
      lassign $strap strap_x low high
      if {abs($strap_x - $x) <= $bump_pad / 2.0 + $tolerance
          && $low <= $y - $bump_pad / 2.0 && $high >= $y + $bump_pad / 2.0} {
        lappend pad_straps $strap_x
      }
    }
    set pad_straps [lsort -real -unique $pad_straps]
    if {[llength $pad_straps] == 0} {
      error [format "ir_sources: no %s M9 strap under the whole pad of the bump at (%.3f, %.3f) um" $name $x $y]
    }

    set crossings 0
    foreach strap_y [lsort -real -unique $m8_ys($name)] {
      if {abs($strap_y - $y) <= $bump_pad / 2.0 + $tolerance} {
        foreach strap_x $pad_straps {
          lappend pad_points($name) [list $strap_x $strap_y]
          incr crossings
        }
      }
    }
    if {$crossings == 0} {
      error [format "ir_sources: no %s M8 strap under the bump at (%.3f, %.3f) um" $name $x $y]
    }
  }
}

foreach name {VDD VSS} {
  write_points $out_dir/mcp_top_$name.points $bump_points($name) $bump_pad
}

# ============================================================================
# Slice: where the top's M7 straps land on its M6 straps
# ============================================================================
# The slices stand R0 in one column on the same strap pitch, so every slice
# sees the same landings. Only those that all six slices have are kept.
set width_dbu  [expr {round($slice_width * $units)}]
set height_dbu [expr {round($slice_height * $units)}]
foreach name {VDD VSS} {
  set common {}
  set first 1
  foreach slice $slices {
    lassign $slice inst_name origin_x origin_y orient
    if {$orient ne "N"} {
      error "ir_sources: $inst_name stands $orient, not R0"
    }
    set local {}
    foreach via $landing($name) {
      lassign $via x y
      set dx [expr {$x - $origin_x}]
      set dy [expr {$y - $origin_y}]
      if {$dx >= 0 && $dx <= $width_dbu && $dy >= 0 && $dy <= $height_dbu} {
        lappend local "$dx,$dy"
      }
    }
    if {$first} {
      set common [lsort -unique $local]
      set first 0
    } else {
      set kept {}
      foreach key $common {
        if {$key in $local} {
          lappend kept $key
        }
      }
      set missing [expr {[llength $common] - [llength $kept]}]
      set common $kept
      if {$missing > 0} {
        puts "ir_sources: $inst_name lacks $missing $name landings that the slices before it have"
      }
    }
  }
  if {[llength $common] == 0} {
    error "ir_sources: no $name landing is common to all slices"
  }

  set points {}
  foreach key $common {
    lassign [split $key ,] x y
    lappend points [list [expr {$x / $units}] [expr {$y / $units}]]
  }
  set slice_points($name) [lsort -real -index 1 [lsort -real -index 0 $points]]
  write_points $out_dir/mcp_slice_$name.points $slice_points($name) [expr {$m7_width / $units}]
}

# ============================================================================
# Sign-off feed points
# ============================================================================
proc toml_list {name layer points per_line} {
  set lines {}
  set line {}
  foreach point $points {
    lappend line [format {["%s", %.3f, %.3f]} $layer {*}$point]
    if {[llength $line] == $per_line} {
      lappend lines "  [join $line {, }],"
      set line {}
    }
  }
  if {[llength $line] > 0} {
    lappend lines "  [join $line {, }],"
  }
  return "sources.$name = \[\n[join $lines \n]\n\]"
}

set file [open $out_dir/mcp_top_sources.toml w]
puts $file [toml_list VDD M9 $pad_points(VDD) 4]
puts $file [toml_list VSS M9 $pad_points(VSS) 4]
close $file

set file [open $out_dir/mcp_slice_sources.toml w]
puts $file [toml_list VDD M6 $slice_points(VDD) 4]
puts $file [toml_list VSS M6 $slice_points(VSS) 4]
close $file

foreach name {VDD VSS} {
  puts [format "ir_sources: %s %d bumps (%d pad points), %d slice landings" $name \
    [llength $bump_points($name)] [llength $pad_points($name)] [llength $slice_points($name)]]
}
