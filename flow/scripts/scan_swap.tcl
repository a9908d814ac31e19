# ----------------------------------------------------------------------------
# scan_swap.tcl  Plain flip-flops replaced by their scan twins
# ----------------------------------------------------------------------------
set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 911 "scan swap: port scan_en has no net"
}

set exclude {}
if {[info exists ::env(SCAN_EXCLUDE)]} {
  set exclude $::env(SCAN_EXCLUDE)
}

proc excluded {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# ============================================================================
# Swap
# ============================================================================
# SDFH has the same D, CLK and QN as DFFHQN, so the function keeps its
# polarity. The masters differ in pins, so a new instance takes the old one's
# nets and name.
set swapped 0
set kept    {}

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master -> drive suffix]} {
    continue
  }
  set name [$inst getName]
  if {[excluded $name $exclude]} {
    lappend kept $name
    continue
  }

  set scan_master [$db findMaster SDFHx${drive}_$suffix]
  if {$scan_master eq "NULL"} {
    utl::error FLW 912 "scan swap: no scan twin for $master"
  }

  set twin [odb::dbInst_create $block $scan_master "${name}_scan_twin"]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$twin findITerm $pin] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $twin rename $name
  [$twin findITerm SE] connect $scan_enable
  incr swapped
}

# ============================================================================
# Flip-flops left without a twin
# ============================================================================
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] || [string match ASYNC* $master]} {
    if {[lsearch -exact $kept [$inst getName]] < 0} {
      utl::warn FLW 913 "scan swap: [$inst getName] ($master) has no scan twin"
    }
    incr plain
  }
}

utl::info FLW 914 "scan swap: $swapped flip-flops swapped, $plain left plain ([llength $kept] excluded by name)"
