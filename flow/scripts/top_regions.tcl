# ----------------------------------------------------------------------------
# top_regions.tcl  Placement regions of the top's units
# ----------------------------------------------------------------------------
source $::env(LEVEL_SETTINGS)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ============================================================================
# One region and group a unit
# ============================================================================
# The regions are inclusive: a unit's registers stay inside its box, and
# other cells may still enter it. Logic without a register name follows
# its registers by wire length.
array set grouped {}
foreach unit $unit_plan {
  lassign $unit name pattern box
  lassign $box llx lly urx ury

  set members {}
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    if {[string match $pattern $inst_name] && ![info exists grouped($inst_name)]} {
      lappend members $inst
      set grouped($inst_name) $name
    }
  }
  if {[llength $members] == 0} {
    utl::error FLW 951 "regions: unit $name ($pattern) matches no instance"
  }

  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [to_dbu $llx] [to_dbu $lly] [to_dbu $urx] [to_dbu $ury]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }

  set area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  }
  utl::info FLW 952 [format "regions: %-10s %5d cells, %7.1f um2 in (%.2f %.2f) (%.2f %.2f), %.1f%% full" \
    $name [llength $members] $area $llx $lly $urx $ury \
    [expr {100.0 * $area / (($urx - $llx) * ($ury - $lly))}]]
}
