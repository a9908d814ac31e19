# ----------------------------------------------------------------------------
# top_slices.tcl  Slice column on the east edge, found by query
# ----------------------------------------------------------------------------
source $::env(LEVEL_SETTINGS)

set block [ord::get_db_block]

# ============================================================================
# Slices by name
# ============================================================================
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mcp_slice"} {
    lappend slices $inst
  }
}
if {[llength $slices] != $slice_count} {
  utl::error FLW 941 "slices: [llength $slices] instances of mcp_slice, $slice_count planned"
}

# ============================================================================
# Column
# ============================================================================
# Slice N drives outN_*, so slice 0 takes the south end and slice 5 the north.
for {set index 0} {$index < $slice_count} {incr index} {
  set inst [$block findInst u_slice$index]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "mcp_slice"} {
    utl::error FLW 942 "slices: no slice u_slice$index"
  }

  set master [$inst getMaster]
  set width  [expr {[$master getWidth] / double([$block getDbUnitsPerMicron])}]
  set height [expr {[$master getHeight] / double([$block getDbUnitsPerMicron])}]
  if {abs($width - $slice_width) > 0.001 || abs($height - $slice_height) > 0.001} {
    utl::error FLW 943 "slices: the slice view is $width x $height um, the plan $slice_width x $slice_height um"
  }

  set y [lindex $slice_ys $index]
  place_macro -macro_name u_slice$index -location [list $column_x $y] -orientation R0
  $inst setPlacementStatus FIRM
  utl::info FLW 944 [format "slices: u_slice%d at (%.3f, %.3f)" $index $column_x $y]
}

utl::info FLW 945 [format "slices: column %.3f um east of the core edge, channels %.3f um, east strip %.3f um" \
  [expr {$column_x - $core_margin}] $channel [expr {$die_width - $column_east}]]
