# ----------------------------------------------------------------------------
# pin_edge_vias.tcl  Supply vias kept clear of macro signal pins (POST_PDN_TCL)
# ----------------------------------------------------------------------------

# The grid drops an M4 to M5 via wherever an M5 strap crosses a macro's M4
# supply pins. Its M4 pad is 104 nm wide, so a via whose centre lies less
# than about 92 nm inside the macro from the inner edge of its signal pins
# comes within 40 nm of the wires that the router brings onto those pins,
# and breaks M4 spacing (M4.S.2). strap_offset.tcl keeps strap centres out
# of most of that band, but no single offset at the 2.7 um pitch clears all
# bands of the slice at the full 92 nm. This hook takes out the supply
# vias whose centre lies in the band from 100 nm over the pins to 120 nm
# into the macro. The strap stays; the macro's supply pins are still fed
# by the other straps that cross it, six or more a net.

proc remove_pin_edge_vias {} {
  set block [ord::get_db_block]
  set dbu   [expr {double([$block getDbUnitsPerMicron])}]
  set removed 0
  set macros 0
  set supplies {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      lappend supplies $net
    }
  }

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
    set ibox [$inst getBBox]
    # The pin edge and the direction into the macro
    if {abs($pin_llx - [$ibox xMin] / $dbu) < 1e-6} {
      set edge $pin_urx
      set inward 1
    } else {
      set edge $pin_llx
      set inward -1
    }
    incr macros

    foreach net $supplies {
      foreach swire [$net getSWires] {
        set doomed {}
        foreach sbox [$swire getWires] {
          if {![$sbox isVia]} {
            continue
          }
          set via [$sbox getBlockVia]
          if {$via eq "NULL"} {
            set via [$sbox getTechVia]
          }
          if {[[$via getBottomLayer] getName] ne "M4"} {
            continue
          }
          set xc [expr {([$sbox xMin] + [$sbox xMax]) / 2.0}]
          set yc [expr {([$sbox yMin] + [$sbox yMax]) / 2.0}]
          if {$yc < [$ibox yMin] || $yc > [$ibox yMax]} {
            continue
          }
          set depth [expr {($xc / $dbu - $edge) * $inward}]
          if {$depth > -0.100 && $depth < 0.120} {
            lappend doomed $sbox
          }
        }
        foreach sbox $doomed {
          odb::dbSBox_destroy $sbox
          incr removed
        }
      }
    }
  }
  utl::info FLW 986 [format "grid: %d M4-M5 supply vias removed within 120 nm of the signal pin edges of %d macros" \
    $removed $macros]
}

remove_pin_edge_vias
