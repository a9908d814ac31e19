# ----------------------------------------------------------------------------
# clock_tree.tcl  Clock wire values and the SRAMs' lead on the tree
# ----------------------------------------------------------------------------

# Clock nets are routed on M4 to M6, so they are estimated as M5 rather than
# by the platform's mean over all layers.
set_wire_rc -clock -layer M5

# ============================================================================
# SRAMs ahead of their interface registers
# ============================================================================
# Every SRAM input needs 55 ps of hold (50 ps derated by 10%), which the
# clock-to-output of the write-data, address and enable registers beside
# the macros does not give at the fast corner. Each bank group's SRAMs, and
# the table, are therefore clocked ahead of their interface registers rather
# than given hold buffers. This clock lead is asked for as a negative latency
# on the SRAM clock pins, at the slow corner, and the tree builder builds it
# as skew and then removes the latency. The clock gate of each group sits in
# that branch, so the group's gate is balanced with its SRAMs and not with
# the registers. The read path gains this lead, and the enables lose it from
# the slack that their central decision registers have. Asked 90 ps, the
# routed tree gave about 75 ps at the slow corner and 55 ps at the fast one,
# and left about 35 ps of hold at the SRAM inputs.
set sram_lead 90

set sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend sram_clocks {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "is_register_clock"]
  }
}
set_clock_latency [expr {-$sram_lead}] $sram_clocks
utl::info FLW 971 "clock tree: [llength $sram_clocks] SRAM clock pins asked $sram_lead ps ahead"
