# ----------------------------------------------------------------------------
# port_regions.tcl  Interface registers kept beside their pins
# ----------------------------------------------------------------------------
source $::env(LEVEL_SETTINGS)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc is_register {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match SDF* $master] || [string match DFF* $master]}]
}

# Registers behind an input port or ahead of an output port, and the buffers
# and inverters between them and the port
proc port_cells {bterm} {
  set found {}
  set nets [list [$bterm getNet]]
  set seen {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [lsearch -exact $seen $net] >= 0} {
      continue
    }
    lappend seen $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin  [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {[is_register $inst] && ($pin eq "D" || $pin eq "QN")} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        lappend found $inst
        set other [expr {$pin eq "A" ? "Y" : "A"}]
        lappend nets [[$inst findITerm $other] getNet]
      }
    }
  }
  return $found
}

# ============================================================================
# One inclusive region along each edge
# ============================================================================
# The floorplan makes the regions with their registers. Run again after
# global placement, the script adds the port buffers, which the detailed
# placement then moves into the region.
foreach entry $port_regions {
  lassign $entry edge depth patterns

  set members {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend members {*}[port_cells $bterm]
        break
      }
    }
  }
  set members [lsort -unique $members]

  set region [$block findRegion ${edge}_ports]
  if {$region eq "NULL"} {
    set span [expr {round($depth * $dbu)}]
    if {$edge eq "west"} {
      set box [list [$core xMin] [$core yMin] [expr {[$core xMin] + $span}] [$core yMax]]
    } else {
      set box [list [expr {[$core xMax] - $span}] [$core yMin] [$core xMax] [$core yMax]]
    }
    set region [odb::dbRegion_create $block ${edge}_ports]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$box
    odb::dbGroup_create $region ${edge}_ports
  }

  set group [$block findGroup ${edge}_ports]
  set added 0
  foreach inst $members {
    if {[$inst getGroup] eq "NULL"} {
      $group addInst $inst
      incr added
    }
  }
  utl::info FLW 951 "port regions: $added cells added within $depth um of the $edge edge"
}
