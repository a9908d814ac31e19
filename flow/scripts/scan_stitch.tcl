# ----------------------------------------------------------------------------
# scan_stitch.tcl  Scan chains stitched by location onto the scan ports
# ----------------------------------------------------------------------------
set block  [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

# The stock step places nothing here once all pins are placed.
if {[all_pins_placed]} {
  global_placement -skip_io -density $::env(PLACE_DENSITY)
}

# ============================================================================
# Scan flip-flops with their places
# ============================================================================
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend flops [list $inst $x $y]
  }
}
set count [llength $flops]
if {$count < $chains} {
  utl::error FLW 921 "scan stitch: $count scan flip-flops for $chains chains"
}

# ============================================================================
# Chain order
# ============================================================================
# Each chain takes one band of rows, runs east along the band's lower half
# and back west along its upper half, so that both of its ends lie near the
# scan ports on the west edge. Bands hold equal counts, within one.
set by_y  [lsort -integer -index 2 $flops]
set base  [expr {$count / $chains}]
set extra [expr {$count % $chains}]
set start 0
set order {}

for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$base + ($chain < $extra ? 1 : 0)}]
  set band   [lrange $by_y $start [expr {$start + $length - 1}]]
  set half   [expr {$length / 2}]
  set east   [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
  set west   [lsort -integer -decreasing -index 1 [lrange $band $half end]]
  lappend order [concat $east $west]
  incr start $length
}

# ============================================================================
# Connections
# ============================================================================
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 922 "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}

# A tie cell that drove a scan output in the RTL goes with its net.
proc free_output {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $bterm disconnect
  set drivers {}
  set others 0
  foreach iterm [$net getITerms] {
    if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      lappend drivers [$iterm getInst]
    } else {
      incr others
    }
  }
  if {$others == 0 && [llength [$net getBTerms]] == 0} {
    foreach tie $drivers {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}

set record [open $::env(SCAN_CHAIN_FILE) w]
puts $record [format "# %-6s %-8s %s" chain length "first and last flip-flop"]

for {set chain 0} {$chain < $chains} {incr chain} {
  set links [lindex $order $chain]
  set net [port_net $block "scan_in\[$chain\]"]
  foreach link $links {
    set inst [lindex $link 0]
    [$inst findITerm SI] connect $net
    set net [output_net $block $inst]
  }
  set out_name "scan_out\[$chain\]"
  free_output $block $out_name
  [$block findBTerm $out_name] connect $net

  puts $record [format "  %-6d %-8d %s %s" $chain [llength $links] \
    [[lindex $links 0 0] getName] [[lindex $links end 0] getName]]
}
close $record

# Every stage inverts, since SDFH has only QN, so a chain of odd length
# delivers scan_in inverted at scan_out.
utl::info FLW 923 "scan stitch: $count flip-flops on $chains chains of $base to [expr {$base + ($extra > 0)}]"
