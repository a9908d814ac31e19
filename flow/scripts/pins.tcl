# ----------------------------------------------------------------------------
# pins.tcl  Pin regions by interface and edge
# ----------------------------------------------------------------------------
source $::env(LEVEL_SETTINGS)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

set width  [expr {([$die xMax] - [$die xMin]) / double($dbu)}]
set height [expr {([$die yMax] - [$die yMin]) / double($dbu)}]
set sides  {west left east right south bottom north top}

set planned {}
foreach entry $pin_plan {
  lassign $entry interface edge span patterns

  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  if {[llength $names] == 0} {
    utl::error FLW 931 "pins: interface $interface matches no port"
  }

  if {$edge eq "west" || $edge eq "east"} {
    set length $height
  } else {
    set length $width
  }
  set low  [format %.3f [expr {[lindex $span 0] * $length}]]
  set high [format %.3f [expr {[lindex $span 1] * $length}]]

  set_io_pin_constraint -pin_names $names -region [dict get $sides $edge]:$low-$high
  lappend planned {*}$names
  utl::info FLW 932 "pins: $interface, [llength $names] ports on the $edge edge from $low to $high um"
}

# ============================================================================
# Every signal port must be in the plan
# ============================================================================
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set hits [llength [lsearch -all -exact $planned $name]]
  if {$hits != 1} {
    utl::error FLW 933 "pins: port $name is in $hits interfaces"
  }
}
