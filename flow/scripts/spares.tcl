# ----------------------------------------------------------------------------
# spares.tcl  Spare-cell clusters, added after global placement
# ----------------------------------------------------------------------------
source $::env(LEVEL_SETTINGS)

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc plan_lines {path} {
  set lines {}
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    set line [string trim [lindex [split $line "#"] 0]]
    if {$line ne ""} {
      lappend lines $line
    }
  }
  close $file
  return $lines
}

# ============================================================================
# Plan and sites
# ============================================================================
set kit {}
set functions {}
array set extra {}
foreach line [plan_lines $::env(SPARE_PLAN)] {
  switch [lindex $line 0] {
    kit      { lappend kit [lrange $line 1 2] }
    extra    { lappend extra([lindex $line 1]) [lrange $line 2 3] }
    function { lappend functions [lrange $line 1 3] }
  }
}
# Each cluster's centre comes from this global placement: the k-means
# centre of the registers that it serves, moved to the nearest point with
# room for the kit (scripts/spares.py).
set sites $::env(RESULTS_DIR)/spare_sites.txt
set placed $::env(RESULTS_DIR)/spare_placement.def
write_def $placed
exec python3 $::env(SPARE_SCRIPT) sites --plan $::env(SPARE_PLAN) --def $placed \
  --source "the global placement of $::env(DESIGN_NAME)" \
  --lefs $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS) --out $sites
file delete $placed

array set site {}
foreach line [plan_lines $sites] {
  set site([lindex $line 0]) [lrange $line 1 2]
}

# ============================================================================
# Rows near a site
# ============================================================================
set site_width [expr {round(0.054 * $dbu)}]
set row_height [expr {round(0.27 * $dbu)}]
set core [$block getCoreArea]

proc row_orient {y} {
  foreach row [[ord::get_db_block] getRows] {
    if {[lindex [$row getOrigin] 1] == $y} {
      return [$row getOrient]
    }
  }
  error "spares: no row at y = $y"
}

# ============================================================================
# Clusters
# ============================================================================
# Every input is tied, the gates' to two low ties and the flip-flops' to a
# third, with active-low set and reset on the high tie. The flip-flops hang
# on the clock net, so that the tree builder balances them with the rest
# and a change that uses one needs no new clock wiring. The gates and ties
# are dont_touch, so that repair and the placer keep them as they are. The
# flip-flops are not, because the tree builder stops on a dont_touch sink.
set created 0
foreach function $functions {
  lassign $function name count clock
  set clock_net [$block findNet $clock]
  if {$clock_net eq "NULL"} {
    error "spares: no clock net $clock"
  }
  for {set index 0} {$index < $count} {incr index} {
    set cluster $name$index
    if {![info exists site($cluster)]} {
      error "spares: no site for cluster $cluster"
    }
    lassign $site($cluster) centre_x centre_y

    set cells {}
    foreach entry [concat $kit [expr {[info exists extra($cluster)] ? $extra($cluster) : {}}]] {
      lassign $entry master_name number
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "spares: no cell $master_name"
      }
      for {set k 0} {$k < $number} {incr k} {
        lappend cells [list [format "spare_%s_%02d" $cluster [llength $cells]] $master]
      }
    }

    # Cells side by side on about five rows around the centre, clear of taps and
    # macros. They are placed FIRM, so that legalization moves the logic
    # around them and each cluster stays where it was planned.
    set total 0
    foreach cell $cells {
      incr total [[lindex $cell 1] getWidth]
    }
    set row_width [expr {$total / 4 + 4 * $site_width}]
    set base_y [expr {round(($centre_y * $dbu - [$core yMin]) / $row_height) * $row_height \
                      + [$core yMin]}]
    set left   [expr {round(($centre_x * $dbu - $row_width / 2 - [$core xMin]) / $site_width) \
                      * $site_width + [$core xMin]}]
    set fixed {}
    foreach inst [$block getInsts] {
      if {![$inst isFixed]} {
        continue
      }
      set box [$inst getBBox]
      set halo [expr {[[$inst getMaster] isBlock] ? round($macro_halo * $dbu) : 0}]
      if {[$box xMax] + $halo > $left - $row_width && [$box xMin] - $halo < $left + 3 * $row_width \
          && [$box yMax] + $halo > $base_y - 3 * $row_height && [$box yMin] - $halo < $base_y + 8 * $row_height} {
        lappend fixed [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
      }
    }
    set x $left
    set row 0
    set ties {}
    set loads {}
    foreach cell $cells {
      lassign $cell inst_name master
      set width [$master getWidth]
      while 1 {
        if {$x + $width > $left + $row_width} {
          set x $left
          incr row
        }
        set y [expr {$base_y + ($row - 2) * $row_height}]
        set blocked 0
        foreach box $fixed {
          lassign $box x0 y0 x1 y1
          if {$x < $x1 && $x + $width > $x0 && $y < $y1 && $y + $row_height > $y0} {
            set blocked $x1
            break
          }
        }
        if {!$blocked} {
          break
        }
        set x [expr {$blocked + ($site_width - ($blocked - [$core xMin]) % $site_width) % $site_width}]
      }
      if {$row > 7} {
        error "spares: no room for cluster $cluster"
      }
      set inst [odb::dbInst_create $block $master $inst_name]
      $inst setOrient [row_orient $y]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      incr x $width
      incr created

      if {[string match TIE* [$master getName]]} {
        lappend ties $inst
      } else {
        lappend loads $inst
      }
    }

    # Tie nets, two for the gates and one for the flip-flops
    set low {}
    set high {}
    foreach tie $ties {
      set net [odb::dbNet_create $block "[$tie getName]_tie"]
      [$tie findITerm [expr {[string match TIELO* [[$tie getMaster] getName]] ? "L" : "H"}]] connect $net
      if {[string match TIELO* [[$tie getMaster] getName]]} {
        lappend low $net
      } else {
        lappend high $net
      }
    }
    if {[llength $low] != 3 || [llength $high] < 1} {
      error "spares: cluster $cluster needs three low ties and a high one"
    }

    set gate 0
    foreach inst $loads {
      set master [$inst getMaster]
      if {[regexp {^(SDF|DFF)} [$master getName]]} {
        set tie_low [lindex $low 2]
      } else {
        set tie_low [lindex $low [expr {$gate % 2}]]
        incr gate
      }
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        set pin [$mterm getName]
        if {$pin eq "CLK" && $::env(SPARE_FLOP_CLOCK) eq "tree"} {
          [$inst findITerm $pin] connect $clock_net
        } elseif {$pin in {SETN RESETN}} {
          [$inst findITerm $pin] connect [lindex $high 0]
        } else {
          [$inst findITerm $pin] connect $tie_low
        }
      }
    }

    foreach inst [concat $ties $loads] {
      if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
      }
    }
    foreach net [concat $low $high] {
      $net setDoNotTouch 1
    }
  }
}

global_connect
utl::info FLW 982 "spares: $created spare cells in [array size site] clusters"
