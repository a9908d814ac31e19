# ----------------------------------------------------------------------------
# macro_row.tcl  Macro row on the north edge, found by query
# ----------------------------------------------------------------------------
source $::env(LEVEL_SETTINGS)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_llx [expr {[$core xMin] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]

# Site width in x, and the M4 pitch in y so that the pins of every macro lie
# on M4 tracks.
set x_grid 0.054
set y_grid 0.048

proc snap {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# One instance of this master whose path matches, else a stop. Patterns
# take * alone, and brackets stand for themselves; the database keeps the
# escapes of bus brackets in names, which the pattern leaves out.
proc find_macro {master pattern} {
  set literal [string map {[ \\[ ] \\]} $pattern]
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set path [string map {\\ ""} [$inst getName]]
    if {[[$inst getMaster] getName] eq $master && [string match $literal $path]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 901 "macro row: $master $pattern matches [llength $found] instances"
  }
  return [lindex $found 0]
}

# ============================================================================
# Place the row
# ============================================================================
set x $core_llx
set previous ""
set placed {}

foreach unit $macro_row {
  set orient [lindex $unit 0]
  set macros {}
  foreach {master pattern} [lrange $unit 1 end] {
    lappend macros [find_macro $master $pattern]
  }

  # A pin channel lies before every R0 unit and after every MY unit.
  if {$previous eq ""} {
    set x [expr {$x + $west_channel}]
  } elseif {$previous eq "MY" || $orient eq "R0"} {
    set x [expr {$x + $pin_channel}]
  } else {
    set x [expr {$x + $back_gap}]
  }

  set width 0.0
  foreach inst $macros {
    set width [expr {max($width, [[$inst getMaster] getWidth] / double($dbu))}]
  }

  # Stack from the core's north edge down, aligned on the pin side.
  set top $core_ury
  foreach inst $macros {
    set macro_width  [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set macro_height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    if {$orient eq "R0"} {
      set llx $x
    } else {
      set llx [expr {$x + $width - $macro_width}]
    }
    set lly [snap [expr {$top - $macro_height}] $y_grid]
    place_macro -macro_name [$inst getName] -location [list [snap $llx $x_grid] $lly] -orientation $orient
    $inst setPlacementStatus FIRM
    lappend placed $inst
    set top [expr {$lly - $stack_gap}]
  }

  set x [expr {$x + $width}]
  set previous $orient
}

# ============================================================================
# Every macro must be in the plan
# ============================================================================
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" && [lsearch -exact $placed $inst] < 0} {
    utl::error FLW 902 "macro row: [$inst getName] is not in the plan"
  }
}

set row_end [expr {$x}]
utl::info FLW 903 "macro row: [llength $placed] macros, east end at [format %.3f $row_end] um"
