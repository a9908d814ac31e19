# ----------------------------------------------------------------------------
# top_scan_stitch.tcl  Top scan chains by location, with a lockup latch
# ----------------------------------------------------------------------------
set block  [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

# ============================================================================
# Scan ports of the top's own chains
# ============================================================================
# The slices' chains take the low bits of scan_in and scan_out, and the
# top's own chains the highest.
set port_bits 0
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[[0-9]+\]$} [$bterm getName]]} {
    incr port_bits
  }
}
set first_bit [expr {$port_bits - $chains}]
if {$first_bit < 0} {
  utl::error FLW 961 "top scan stitch: $port_bits scan ports for $chains chains"
}

# ============================================================================
# Scan flip-flops by clock domain, with their places
# ============================================================================
# Before the clock tree every register clock pin sits on a clock port's net.
set clock_ports {core_clk apb_clk}
set flops [dict create core_clk {} apb_clk {}]
set clock_nets [dict create]

foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set domain ""
  if {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in $clock_ports} {
        set domain [$bterm getName]
      }
    }
  }
  if {$domain eq ""} {
    utl::error FLW 962 "top scan stitch: [$inst getName] is clocked by no clock port"
  }
  dict set clock_nets $domain $net

  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend flops $domain [list $inst $x $y]
}

set core_flops [dict get $flops core_clk]
set apb_flops  [dict get $flops apb_clk]
set count [expr {[llength $core_flops] + [llength $apb_flops]}]
if {$count < $chains} {
  utl::error FLW 963 "top scan stitch: $count scan flip-flops for $chains chains"
}

# ============================================================================
# Chain order
# ============================================================================
# The top's registers fill a tall west strip and its scan ports lie at the
# south end. Each chain takes one band of the strip from west to east, runs
# north along the band's west half and back south along its east half, so
# that both of its ends lie near the ports. Chains hold equal counts,
# within one.
#
# Chain 0 starts with the APB registers at the north end, then a lockup
# latch on apb_clk, then its core_clk band from north to south. The latch
# is open while apb_clk is low, so that a shift edge of core_clk that comes
# late cannot take the APB register's next bit.
set base  [expr {$count / $chains}]
set extra [expr {$count % $chains}]
if {[llength $apb_flops] >= $base} {
  utl::error FLW 964 "top scan stitch: [llength $apb_flops] APB registers do not fit one chain of $base"
}

set by_x  [lsort -integer -index 1 $core_flops]
set start 0
set order {}

for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$base + ($chain < $extra ? 1 : 0)}]
  if {$chain == 0} {
    set length [expr {$length - [llength $apb_flops]}]
  }
  set band [lrange $by_x $start [expr {$start + $length - 1}]]
  incr start $length

  if {$chain == 0} {
    set links [lsort -integer -decreasing -index 2 $apb_flops]
    if {[llength $links] > 0} {
      lappend links lockup
    }
    lappend links {*}[lsort -integer -decreasing -index 2 $band]
  } else {
    set half  [expr {$length / 2}]
    set north [lsort -integer -index 2 [lrange $band 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 2 [lrange $band $half end]]
    set links [concat $north $south]
  }
  lappend order $links
}

# ============================================================================
# Connections
# ============================================================================
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 965 "top scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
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
  set ties {}
  set others 0
  foreach iterm [$net getITerms] {
    if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      lappend ties [$iterm getInst]
    } else {
      incr others
    }
  }
  if {$others == 0 && [llength [$net getBTerms]] == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}

set lockup_master [[ord::get_db] findMaster $::env(SCAN_LOCKUP_CELL)]
if {$lockup_master eq "NULL"} {
  utl::error FLW 966 "top scan stitch: no lockup cell $::env(SCAN_LOCKUP_CELL)"
}

set record [open $::env(SCAN_CHAIN_FILE) w]
puts $record [format "# %-6s %-5s %-8s %s" chain port length "first and last flip-flop"]

for {set chain 0} {$chain < $chains} {incr chain} {
  set bit  [expr {$first_bit + $chain}]
  set net  [port_net $block "scan_in\[$bit\]"]
  set previous ""
  set flop_count 0

  foreach link [lindex $order $chain] {
    if {$link eq "lockup"} {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
      set box [$previous getBBox]
      $latch setLocation [$box xMin] [$box yMin]
      $latch setPlacementStatus PLACED
      [$latch findITerm CLK] connect [dict get $clock_nets apb_clk]
      [$latch findITerm D] connect $net
      set net [output_net $block $latch Q]
      set previous $latch
      continue
    }
    set inst [lindex $link 0]
    [$inst findITerm SI] connect $net
    set net [output_net $block $inst QN]
    set previous $inst
    incr flop_count
  }

  set out_name "scan_out\[$bit\]"
  free_output $block $out_name
  [$block findBTerm $out_name] connect $net

  set links [lindex $order $chain]
  puts $record [format "  %-6d %-5d %-8d %s %s" $chain $bit $flop_count \
    [[lindex $links 0 0] getName] [[lindex $links end 0] getName]]
}
close $record

global_connect

# Every stage inverts, since SDFH has only QN, so a chain of odd length
# delivers scan_in inverted at scan_out. The latch does not invert.
utl::info FLW 967 [format "top scan stitch: %d flip-flops (%d on apb_clk) on chains %d to %d of %d to %d, one lockup latch" \
  $count [llength $apb_flops] $first_bit [expr {$first_bit + $chains - 1}] $base [expr {$base + ($extra > 0)}]]
