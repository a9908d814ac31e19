# ----------------------------------------------------------------------------
# top_cts_repair.tcl  Port budgets on the tree, then setup and hold repair
# ----------------------------------------------------------------------------

# ============================================================================
# Slice clock pins
# ============================================================================
# The tree balances each slice by its insertion delay at the slow corner,
# yet at the fast corner the slices' output registers still led the top's
# registers, and the outbound ports missed hold by 15 ps. Those nets take no
# repair cells, so the slices are clocked later instead, by a short chain of
# buffers beside each slice's clock pin. One RVT buffer moved the slice
# pins from 340 to 372 ps at the slow corner in the tree's own report.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach slice [lsort [lmap cell [get_cells u_slice*] {get_full_name $cell}]] {
  set iterm [[$block findInst $slice] findITerm core_clk]
  set box   [$iterm getBBox]
  set x     [expr {[$box xMin] / double($dbu)}]
  set y     [expr {[$box yMin] / double($dbu)}]
  set index 0
  foreach cell $::env(TOP_SLICE_CLOCK_CELLS) {
    incr index
    insert_buffer -buffer_cell $cell -load_pins [get_pins $slice/core_clk] \
      -location [list [expr {$x - 1.5 * $index}] $y] \
      -buffer_name delay_$slice -net_name clock_$slice
  }
}
detailed_placement

# ============================================================================
# Constraints on the built tree
# ============================================================================
# The port budgets count from the mean clock arrival at the registers, which
# only the built tree gives. The delays of the ideal clock go first, so that
# none stays beside its new reference.
foreach clock [all_clocks] {
  unset_input_delay  -clock $clock [all_inputs]
  unset_output_delay -clock $clock [all_outputs]
}
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

# ============================================================================
# Repair at both corners
# ============================================================================
repair_timing_helper
detailed_placement
estimate_parasitics -placement

# ============================================================================
# Inbound hold chains
# ============================================================================
# Each inbound port needs about 60 ps of hold delay at the fast corner, and
# the repair pads it 15 to 20 ps further, one buffer more than the input
# budget leaves room for at the slow corner. The chains are trimmed back to
# the trim margin, removing the largest buffers first and making smaller
# those that must stay. They are then kept as they stand, because a later
# hold repair also pads ends that meet its margin narrowly.
set trim_margin  $::env(TOP_INBOUND_HOLD_MARGIN)
set large_buffer BUFx4_ASAP7_75t_R
set small_buffer BUFx2_ASAP7_75t_R
set trimmed {}
set resized {}
set kept {}
foreach port [get_ports in_*] {
  set path [lindex [find_timing_paths -path_delay min -scene fast -from $port -group_path_count 1] 0]
  set slack [get_property $path slack]
  set chain {}
  set input_arrival ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {![string match BUF* [get_property $cell ref_name]]} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      set input_arrival [get_property $point arrival]
    } elseif {$input_arrival ne ""} {
      lappend chain [list $cell [expr {[get_property $point arrival] - $input_arrival}]]
    }
  }

  # The first buffer is the port's own
  set hold_buffers [lrange $chain 1 end]
  foreach entry [lsort -real -decreasing -index 1 $hold_buffers] {
    lassign $entry cell delay
    if {$slack - $delay >= $trim_margin} {
      lappend trimmed $cell
      set slack [expr {$slack - $delay}]
      continue
    }
    if {[get_property $cell ref_name] eq $large_buffer && $slack - $delay / 3 >= $trim_margin} {
      lappend resized $cell
      set slack [expr {$slack - $delay / 3}]
    }
    lappend kept $cell
  }
}
if {[llength $trimmed] > 0} {
  remove_buffers {*}$trimmed
}
foreach cell $resized {
  replace_cell $cell $small_buffer
}
estimate_parasitics -placement
set_dont_touch $kept
set_dont_touch [get_nets -of_objects [concat [get_ports in_*] [get_pins -of_objects $kept]]]

set inbound_setup [find_timing_paths -path_delay max -scene slow -from [get_ports in_*] -group_path_count 1]
set inbound_hold  [find_timing_paths -path_delay min -scene fast -from [get_ports in_*] -group_path_count 1]
utl::info FLW 982 [format "top clock tree: inbound hold buffers %d trimmed, %d made smaller, %d kept; inbound setup %.1f ps slow, hold %.1f ps fast" \
  [llength $trimmed] [llength $resized] [llength $kept] [get_property $inbound_setup slack] [get_property $inbound_hold slack]]

set report_stage cts
source [file join [file dirname [info script]] top_stage_report.tcl]
