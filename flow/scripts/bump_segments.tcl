# ----------------------------------------------------------------------------
# bump_segments.tcl  M9 straps of one bump each (POST_PDN_TCL)
# ----------------------------------------------------------------------------
# The bumps form a checkerboard of VDD and VSS (bump_net in the level's
# settings), so each column holds bumps of both nets. The grid generator
# draws each column as three M9 straps of one net over the whole core; this
# hook cuts them into one segment a bump, on its bump's net, with a 2 um gap
# between segments (M9 spacing at that width is 1 um), and joins each
# segment to every M8 strap of its net that lies wholly under it, with the
# M8-M9 via array that the generator put at its own crossings. The supply
# pins of the top are its M9 straps, so the pin shapes follow the segments.
# The flow sources a hook inside a procedure, and the settings are global.
uplevel #0 [list source $::env(LEVEL_SETTINGS)]

proc bump_segments_shapes {net layer} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq $layer} {
        lappend shapes $sbox
      }
    }
  }
  return $shapes
}

proc bump_segments_vias {net bottom} {
  set vias {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} {
        set via [$sbox getTechVia]
      }
      if {[[$via getBottomLayer] getName] eq $bottom} {
        lappend vias $sbox
      }
    }
  }
  return $vias
}

proc cut_bump_segments {} {
  set block [ord::get_db_block]
  set tech  [[$block getDataBase] getTech]
  set dbu   [$block getDbUnitsPerMicron]
  set m9    [$tech findLayer M9]
  set gap   [expr {round(2.0 * $dbu)}]
  # V8 lies 20 nm inside M9 (V8.M9.EN.2); a margin of 0.1 um is kept.
  set margin [expr {round(0.1 * $dbu)}]
  set nets  [dict create VDD [$block findNet VDD] VSS [$block findNet VSS]]

  # The via array that the generator put at each M8-M9 crossing
  set template ""
  foreach sbox [bump_segments_vias [dict get $nets VDD] M8] {
    set template [$sbox getBlockVia]
    break
  }
  if {$template eq "" || $template eq "NULL"} {
    error "bump_segments: no generated M8-M9 via array on VDD to copy"
  }

  set segments [dict create VDD {} VSS {}]
  set removed  [dict create VDD {} VSS {}]
  set made_vias 0
  for {set column 0} {$column < $::bump_columns} {incr column} {
    set x_centre [expr {round(($::bump_x0 + $column * $::bump_pitch) * $dbu)}]
    set half_pad [expr {round(($::bump_pad / 2.0 + 0.01) * $dbu)}]
    set built [expr {$column % 2 == 0 ? "VDD" : "VSS"}]
    set net   [dict get $nets $built]

    # The generator's straps under the column, and their vias to M8
    set straps {}
    foreach sbox [bump_segments_shapes $net M9] {
      set xc [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      if {abs($xc - $x_centre) <= $half_pad} {
        lappend straps $sbox
      }
    }
    if {[llength $straps] != $::m9_straps} {
      error "bump_segments: [llength $straps] $built M9 straps under column $column, $::m9_straps planned"
    }
    set extents {}
    foreach sbox $straps {
      lappend extents [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      dict lappend removed $built [list [$sbox xMin] [$sbox xMax]]
    }
    set doomed $straps
    foreach sbox [bump_segments_vias $net M8] {
      set xc [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      if {abs($xc - $x_centre) <= $half_pad} {
        lappend doomed $sbox
      }
    }
    foreach sbox $doomed {
      odb::dbSBox_destroy $sbox
    }

    # One segment a bump on the bump's net, and its vias to the M8 straps
    # of that net that lie wholly under it
    set pitch [expr {round($::bump_pitch * $dbu)}]
    for {set row 0} {$row < $::bump_rows} {incr row} {
      set name [bump_net $column $row]
      set seg_net [dict get $nets $name]
      set swire [lindex [$seg_net getSWires] 0]
      set y_centre [expr {round(($::bump_y0 + $row * $::bump_pitch) * $dbu)}]
      set m8 {}
      foreach sbox [bump_segments_shapes $seg_net M8] {
        lappend m8 [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
      foreach extent $extents {
        lassign $extent xl yl xh yh
        set low  [expr {$row == 0 ? $yl : $y_centre - $pitch / 2 + $gap / 2}]
        set high [expr {$row == $::bump_rows - 1 ? $yh : $y_centre + $pitch / 2 - $gap / 2}]
        odb::dbSBox_create $swire $m9 $xl $low $xh $high STRIPE
        dict lappend segments $name [list $xl $low $xh $high]
        set x_mid [expr {($xl + $xh) / 2}]
        foreach strap $m8 {
          lassign $strap sxl syl sxh syh
          if {$sxl <= $xl && $sxh >= $xh && $syl >= $low + $margin && $syh <= $high - $margin} {
            odb::dbSBox_create $swire $template $x_mid [expr {($syl + $syh) / 2}] STRIPE
            incr made_vias
          }
        }
      }
    }
  }

  # Supply pins: the M9 shapes of each net, the segments in place of the
  # generator's straps
  foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "bump_segments: no $name supply pin"
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set keep 1
        foreach span [dict get $removed $name] {
          if {[$box xMin] == [lindex $span 0] && [$box xMax] == [lindex $span 1]} {
            set keep 0
          }
        }
        if {$keep} {
          lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    foreach box $boxes {
      odb::dbBox_create $bpin {*}$box
    }
    foreach segment [dict get $segments $name] {
      odb::dbBox_create $bpin $m9 {*}$segment
    }
    $bpin setPlacementStatus FIRM
  }

  utl::info FLW 987 [format "grid: M9 cut into one segment a bump, %d on VDD and %d on VSS, with %d M8-M9 vias" \
    [llength [dict get $segments VDD]] [llength [dict get $segments VSS]] $made_vias]
}

cut_bump_segments
