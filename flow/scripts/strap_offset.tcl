# ----------------------------------------------------------------------------
# strap_offset.tcl  M5 strap offset clear of pin edges and row ends
# ----------------------------------------------------------------------------

# Offset (from the core's west edge to the first strap's centre) of a
# VDD and VSS strap pair that keeps both straps out of two kinds of band,
# by the widest clearance found in 3 nm steps over one pitch:
#  - a macro's signal pin edge, from 12 nm outside to 87 nm inside. A strap
#    there gets its via onto the macro's M4 supply pins within 40 nm of the
#    signal pins, which breaks M4 spacing (M4.S.2) against their wires.
#  - the end cell of each row. The grid generator leaves out the via stack
#    from M2 to M5 wherever it meets the cell's own metal, so a strap over a
#    row end reached only every fifth rail there, and the pin channels'
#    edge rows gave the slice its worst drop.
proc strap_offset {pitch width spacing} {
  set block [ord::get_db_block]
  set dbu   [expr {double([$block getDbUnitsPerMicron])}]
  set core_llx [expr {[[$block getCoreArea] xMin] / $dbu}]
  set half [expr {$width / 2.0}]

  # Bands for the strap's centre line, in um
  set bands {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    set pin_llx 1e9
    set pin_urx -1e9
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
        continue
      }
      set box [$iterm getBBox]
      set pin_llx [expr {min($pin_llx, [$box xMin] / $dbu)}]
      set pin_urx [expr {max($pin_urx, [$box xMax] / $dbu)}]
    }
    if {$pin_llx > $pin_urx} {
      continue
    }
    if {abs($pin_llx - [[$inst getBBox] xMin] / $dbu) < 1e-6} {
      lappend bands [expr {$pin_urx - 0.036}] [expr {$pin_urx + 0.063}]
    } else {
      lappend bands [expr {$pin_llx - 0.063}] [expr {$pin_llx + 0.036}]
    }
  }

  set end_width [expr {[[[ord::get_db] findMaster $::env(TAP_CELL_NAME)] getWidth] / $dbu}]
  set ends {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend ends [expr {[$box xMin] / $dbu}] 1 [expr {[$box xMax] / $dbu}] -1
  }
  foreach {edge inward} [lsort -unique -stride 2 -real -index 0 $ends] {
    set inner [expr {$edge + $inward * $end_width}]
    lappend bands [expr {min($edge, $inner) - $half - 0.02}] [expr {max($edge, $inner) + $half + 0.02}]
  }

  set best_offset ""
  set best -1e9
  for {set step 0} {$step * 0.003 < $pitch} {incr step} {
    set offset [expr {$step * 0.003}]
    set clearance 1e9
    foreach centre [list $offset [expr {$offset + $width + $spacing}]] {
      foreach {low high} $bands {
        set middle [expr {($low + $high) / 2.0}]
        set near [expr {$core_llx + $centre + round(($middle - $core_llx - $centre) / $pitch) * $pitch}]
        set clearance [expr {min($clearance, max($low - $near, $near - $high))}]
      }
    }
    if {$clearance > $best + 1e-9} {
      set best $clearance
      set best_offset $offset
    }
  }
  if {$best < 0.005} {
    utl::error FLW 982 [format "grid: no M5 offset at a %.2f um pitch clears %d bands (best %.3f um)" \
      $pitch [expr {[llength $bands] / 2}] $best]
  }
  utl::info FLW 983 [format "grid: M5 offset %.3f um clears %d pin and row-end bands by %.3f um" \
    $best_offset [expr {[llength $bands] / 2}] $best]
  return $best_offset
}

# Offsets of extra strap pairs at row ends that the regular pitch leaves
# more than 1 um from a strap inside the row. The rails are thin (about
# 60 ohm over 2 um of M1 and M2 together), so a clock buffer at such a
# dead end dropped 5 mV where the rest of its row dropped 3. Each extra
# pair stands just inside the row's end cell, clear of the regular straps.
proc edge_strap_offsets {pitch width spacing offset} {
  set block [ord::get_db_block]
  set dbu   [expr {double([$block getDbUnitsPerMicron])}]
  set core  [$block getCoreArea]
  set core_llx [expr {[$core xMin] / $dbu}]
  set core_urx [expr {[$core xMax] / $dbu}]
  set end_width [expr {[[[ord::get_db] findMaster $::env(TAP_CELL_NAME)] getWidth] / $dbu}]
  set pair [expr {2 * $width + $spacing}]

  # Row ends and the direction into the row
  set ends {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend ends [expr {[$box xMin] / $dbu}] 1 [expr {[$box xMax] / $dbu}] -1
  }

  set extra {}
  foreach {edge inward} [lsort -unique -stride 2 -real -index 0 $ends] {
    # The first position inside the end cell, as the offset of the pair
    if {$inward > 0} {
      set first [expr {$edge + $end_width + 0.02 + $width / 2.0 - $core_llx}]
    } else {
      set first [expr {$edge - $end_width - 0.02 - $width / 2.0 - ($width + $spacing) - $core_llx}]
    }

    # Nearest regular strap centre inside the row, beyond the end cell
    set nearest 1e9
    set clash 0
    for {set k [expr {int(floor(($first - $offset) / $pitch)) - 1}]} {$k <= int(floor(($first - $offset) / $pitch)) + 2} {incr k} {
      foreach centre [list [expr {$offset + $k * $pitch}] [expr {$offset + $k * $pitch + $width + $spacing}]] {
        set depth [expr {($core_llx + $centre - $edge) * $inward}]
        if {$depth > $end_width} {
          set nearest [expr {min($nearest, $depth)}]
        }
        # A new pair needs its spacing from every regular strap.
        if {$centre > $first - $width - $spacing - 1e-6 && $centre < $first + $pair + $spacing + $width / 2.0 + 1e-6} {
          set clash 1
        }
      }
    }
    if {$nearest > 1.0 && !$clash && $core_llx + $first > $core_llx && $core_llx + $first + $pair < $core_urx} {
      lappend extra [format %.3f $first]
    }
  }
  utl::info FLW 984 "grid: [llength $extra] extra M5 pairs at row ends"
  return $extra
}
