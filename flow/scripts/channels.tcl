# ----------------------------------------------------------------------------
# channels.tcl  Pin channels opened for the interface flip-flops
# ----------------------------------------------------------------------------
# The macro placer leaves soft blockages in the gaps between macros. The pin
# channels must take the flip-flops beside the macro pins, so every blockage
# that does not enclose its own macro goes; the halos stay.
set block   [ord::get_db_block]
set removed 0

foreach blockage [$block getBlockages] {
  set inst [$blockage getInstance]
  if {$inst eq "NULL"} {
    continue
  }
  set box  [$blockage getBBox]
  set body [$inst getBBox]
  set encloses [expr {[$box xMin] <= [$body xMin] && [$box yMin] <= [$body yMin] \
    && [$box xMax] >= [$body xMax] && [$box yMax] >= [$body yMax]}]
  if {!$encloses} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}

utl::info FLW 941 "channels: $removed blockages between macros removed"
