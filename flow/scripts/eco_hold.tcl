# ----------------------------------------------------------------------------
# eco_hold.tcl  Routed-layout ECO for hold and setup misses
# ----------------------------------------------------------------------------
# The routed repair buffers a hold miss at the register's input, which also
# delays every other path into that register, and its hold buffers come in
# steps of about 40 ps at the slow corner. On the spine inputs, where hold at
# the fast corner and setup at the slow one leave a narrow window, it either
# stopped short or overshot. This stage mends what is left, in four moves:
# faster threshold voltages on hold buffers of paths that miss setup, larger
# repeaters on such paths where the level's settings ask for them, slower
# threshold voltages or larger sizes on buffers of paths that miss hold, and
# new buffers on the missing branch alone. Each move stands only if the
# other check keeps its margin.
# A level whose sign-off finds hold misses at the typical corner too
# repairs with that corner loaded.
set corners {slow fast}
if {[info exists ::env(ECO_TYP_LIBS)]} {
  lappend corners typ
}
source [file join [file dirname [info script]] corner_modes.tcl]
set libs [read_corner_libs $corners ECO]
read_db $::env(ECO_DB)
set block [ord::get_db_block]
source $::env(ECO_RC)

# Both corners read the extracted parasitics, as the stage reports do, and
# each reads the constraints in a mode of its own (corner_modes.tcl).
extract_parasitics -ext_model_file $::env(ECO_RCX)
set spef [file rootname $::env(ECO_DB_OUT)].in.spef
write_spef $spef
read_spef -name extracted $spef
set ::clock_tree_built 1
define_corner_modes $corners $libs $::env(ECO_SDC) extracted

# Margins, buffer and routing layers of the level
set setup_ports 1
set sizing_passes 1
source $::env(ECO_SETTINGS)
if {![info exists sizing_margin]} {
  set sizing_margin $setup_margin
}
set most_buffers 6

# ============================================================================
# Faster hold buffers on the paths that now miss setup
# ============================================================================
# Hold repair on the spine inputs can leave more delay than the window
# between hold at the fast corner and setup at the slow one allows. Each
# hold buffer on a path under the setup margin is moved to a faster
# threshold voltage of the same size, which keeps its footprint and wires,
# as long as the hold slack through it stays above the hold margin.
proc worst_hold_through {pin} {
  set worst 1e9
  foreach corner $::corners {
    set paths [find_timing_paths -through $pin -path_delay min -scene $corner]
    if {[llength $paths] > 0} {
      set worst [expr {min($worst, [get_property [lindex $paths 0] slack])}]
    }
  }
  return $worst
}

# Where the buffer feeds several registers, the one clocked earliest sets
# setup and the one clocked latest sets hold. The swap may then take hold
# under the margin by up to the loan, which the hold pass below pays back
# on the late register's own branch.
set ::hold_loan $hold_loan
set swapped 0
set setup_paths {}
if {$setup_pass} {
  set setup_paths [find_timing_paths -path_delay max -scene slow -group_path_count 10000 \
                     -endpoint_path_count 1 -slack_max $setup_margin]
}
foreach path $setup_paths {
  set end_pin [get_property $path endpoint]
  if {!$setup_ports && [get_property $end_pin is_port]} {
    continue
  }
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set cell [$pin instance]
    if {![string match hold* [get_full_name $cell]] || [[$block findInst [get_full_name $cell]] isDoNotTouch]} {
      continue
    }
    set master [get_property $cell ref_name]
    foreach faster [list [regsub {_R$} $master _L] [regsub {_(R|L)$} $master _SL]] {
      if {$faster eq $master || [llength [get_lib_cells -quiet */$faster]] == 0} {
        continue
      }
      set before [get_property $cell ref_name]
      replace_cell $cell [lindex [get_lib_cells */$faster] 0]
      if {[worst_hold_through $pin] < $hold_margin - $::hold_loan} {
        replace_cell $cell [lindex [get_lib_cells */$before] 0]
        break
      }
      incr swapped
    }
    set slack [get_property [lindex [find_timing_paths -to $end_pin -path_delay max -scene slow] 0] slack]
    if {$slack >= $setup_margin} {
      break
    }
  }
}
utl::info FLW 995 "eco: $swapped hold buffers moved to a faster threshold voltage"

# ============================================================================
# Larger repeaters on long paths that miss setup
# ============================================================================
# At the top, the repair left two-input-strength repeaters with 120 to
# 140 ps of slew on the spine's longest runs to slices 0 and 5. Each buffer
# or inverter on a path under the setup margin, other than one into an
# output port, takes the next larger size of its own threshold voltage while
# the path gains and hold keeps its margin.
set global_route_started 0
set touched {}
set movable {}

# Fillers come out and incremental global routing starts before the first
# change of a footprint or a new buffer.
proc begin_changes {} {
  global global_route_started fillers block min_layer max_layer min_clock_layer
  if {$global_route_started} {
    return
  }
  set fillers {}
  foreach inst [$block getInsts] {
    if {[string match FILLER_* [$inst getName]]} {
      lappend fillers [[$inst getMaster] getName]
    }
  }
  set fillers [lsort -unique $fillers]
  remove_fillers
  set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
  global_route -start_incremental
  set global_route_started 1
}

proc next_sizes {master} {
  if {![regexp {^(BUF|INV)x([0-9]+)(f?)_ASAP7_75t_(R|L|SL)$} $master -> kind size suffix vt]} {
    return {}
  }
  set larger {}
  foreach step {3 4 5 6 8 10 12 16} {
    if {$step <= $size} {
      continue
    }
    foreach name [list ${kind}x${step}_ASAP7_75t_$vt ${kind}x${step}f_ASAP7_75t_$vt] {
      if {[llength [get_lib_cells -quiet */$name]] > 0} {
        lappend larger $name
        break
      }
    }
  }
  return [lrange $larger 0 1]
}

# ============================================================================
# Slice clock pins
# ============================================================================
# At the top each slice's clock pin is driven by a buffer of its own
# (top_cts_repair.tcl), and routing leaves the pins up to 35 ps apart. A
# slice clocked late misses setup on its outbound ports, which take no
# repair cells, and one clocked early leaves less of the period to the
# spine. Each slice's buffer takes the cell from the level's list that gives
# the best worst setup slack over the slice's outbound and response paths at
# the slow corner, while every hold check of those paths and of the spine
# inputs keeps the margin at every corner. Setup on the spine inputs is left
# to the larger repeaters below: the spine runs to the far slices gain more
# there than a later clock at one slice would give them, and a later slice
# widens the link port registers' clock spread.
proc slice_clock_slacks {slice} {
  set index [string range $slice end end]
  set selections [list \
    setup_hold [list -to [get_ports out${index}_*]] \
    hold       [list -through [get_pins -filter "direction == input" $slice/*]] \
    setup_hold [list -through [get_pins -filter "direction == output" "$slice/cfg_* $slice/ev_*"]]]
  set setup 1e9
  set hold 1e9
  # The search gives the worst path of each path group, and the register
  # block's APB groups can come first in its list: the worst is taken over
  # them all.
  foreach {checks selection} $selections {
    if {$checks eq "setup_hold"} {
      foreach path [find_timing_paths -path_delay max -scene slow {*}$selection -group_path_count 1] {
        set setup [expr {min($setup, [get_property $path slack])}]
      }
    }
    foreach corner $::corners {
      foreach path [find_timing_paths -path_delay min -scene $corner {*}$selection -group_path_count 1] {
        set hold [expr {min($hold, [get_property $path slack])}]
      }
    }
  }
  return [list $setup $hold]
}

set reclocked 0
if {[info exists slice_clock_cells]} {
  foreach slice [lsort [lmap cell [get_cells -quiet u_slice*] {get_full_name $cell}]] {
    set clock_net [get_nets -of_objects [get_pins $slice/core_clk]]
    set driver [get_pins -quiet -of_objects $clock_net -filter "direction == output"]
    set cell [get_cells -quiet -of_objects $driver]
    if {[llength $cell] != 1 || ![string match delay_* [get_full_name $cell]]} {
      utl::error FLW 979 "eco: no clock buffer of its own at the clock pin of $slice"
    }
    set name [get_full_name $cell]
    begin_changes
    set master [get_property $cell ref_name]
    lassign [slice_clock_slacks $slice] best_setup hold
    set first_setup $best_setup
    set best $master
    foreach candidate $slice_clock_cells {
      if {$candidate eq $master} {
        continue
      }
      replace_cell $cell [lindex [get_lib_cells */$candidate] 0]
      lassign [slice_clock_slacks $slice] setup hold
      if {$setup > $best_setup + 0.5 && $hold >= $hold_margin} {
        set best_setup $setup
        set best $candidate
      }
    }
    replace_cell $cell [lindex [get_lib_cells */$best] 0]
    if {$best ne $master} {
      incr reclocked
      set odb_inst [$block findInst $name]
      dict set movable $name 1
      foreach iterm [$odb_inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
          lappend touched [$iterm getNet]
        }
      }
    }
    utl::info FLW 980 [format "eco: %s clock buffer %s, worst setup %.1f ps, was %s at %.1f ps" \
      $slice $best $best_setup $master $first_setup]
  }
}
utl::info FLW 978 "eco: $reclocked slice clock buffers changed"

# ============================================================================
# Clock of the inbound capture registers
# ============================================================================
# The link port registers (the ingress registers that take in_*, and the
# slices' outbound registers) share one clock allowance (make
# top-port-clock). The slices' pins are clocked late on purpose, since the
# outbound nets take no hold repair, and the tree's runs to the far slices
# are long wires whose delay hardly shrinks at the fast corner. The capture
# registers then stand earliest at both corners. Where the level asks for
# it, one buffer from its list is put ahead of the capture registers' part
# of the tree: ahead of those children of the deepest buffer that clocks
# them all which clock any of them. The buffer taken is the one that gives
# the least spread between the capture registers and the slices' registers
# at the worse corner, as long as setup from the registers that it delays
# keeps the setup margin or what it had, and hold into them from other
# registers keeps the hold margin or what it had. Inbound ports that then
# miss hold are mended by the hold pass below, which may lengthen their kept
# hold chains where the level names them in kept_hold_ports.
proc clock_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    utl::error FLW 975 "eco: no core_clk arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

# Latest clock arrival inside a slice after its clock pin, from the slice's
# view at each corner (its max_clock_tree_path at the slew at the pin)
set slice_tree_tables {}
proc slice_tree_delay {corner slew} {
  if {![dict exists $::slice_tree_tables $corner]} {
    dict set ::slice_tree_tables $corner [slice_tree_table $corner]
  }
  lassign [dict get $::slice_tree_tables $corner] index values
  for {set i 1} {$i < [llength $index]} {incr i} {
    if {$slew <= [lindex $index $i] || $i == [llength $index] - 1} {
      set x0 [lindex $index [expr {$i - 1}]]
      set x1 [lindex $index $i]
      set y0 [lindex $values [expr {$i - 1}]]
      set y1 [lindex $values $i]
      return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
    }
  }
}

# The slew index and rise values of the slice view's max_clock_tree_path
proc slice_tree_table {corner} {
  foreach file $::env(ECO_[string toupper $corner]_LIBS) {
    if {![string match *mcp_slice* [file tail $file]]} {
      continue
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)} $text -> template values]} {
      utl::error FLW 974 "eco: no max_clock_tree_path in $file"
    }
    set at [string first "lu_table_template($template)" $text]
    if {$at >= 0} {
      set at [string first "index_1(\"" $text $at]
    }
    if {$at < 0} {
      utl::error FLW 964 "eco: no index of $template in $file"
    }
    set end [string first "\"" $text [expr {$at + 9}]]
    set index [string range $text [expr {$at + 9}] [expr {$end - 1}]]
    if {[llength [split $index ,]] < 2 || [llength [split $index ,]] != [llength [split $values ,]]} {
      utl::error FLW 963 "eco: max_clock_tree_path table of $file not read"
    }
    return [list [split $index ,] [split $values ,]]
  }
  utl::error FLW 973 "eco: no slice view among the libraries of the $corner corner"
}

proc clock_driver {pin} {
  set net [get_nets -of_objects $pin]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1 || [get_property $driver is_port]} {
    return ""
  }
  return [$driver instance]
}

# Register clock pins below a clock buffer
proc clock_registers {cell} {
  set registers {}
  set todo [list $cell]
  while {[llength $todo] > 0} {
    set current [lindex $todo 0]
    set todo [lrange $todo 1 end]
    set net [get_nets -of_objects [get_pins -of_objects $current -filter "direction == output"]]
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {[get_property $load is_register_clock]} {
        lappend registers $load
      } elseif {[regexp {^BUFx} [get_property [$load instance] ref_name]]} {
        lappend todo [$load instance]
      }
    }
  }
  return $registers
}

# Spread of the link port registers' clock at each corner: the capture
# registers' own arrivals, and each slice's pin arrival with its view's
# latest internal arrival. Returns {corner spread ...}.
proc link_spreads {captures} {
  set spreads {}
  foreach corner $::corners {
    set arrivals [lmap pin $captures {clock_arrival $pin $corner}]
    set low  [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    foreach slice [get_cells -quiet u_slice*] {
      set pin [get_pins [get_full_name $slice]/core_clk]
      set late [expr {[clock_arrival $pin $corner] + [slice_tree_delay $corner [get_property $pin slew_max]]}]
      set high [expr {max($high, $late)}]
    }
    dict set spreads $corner [expr {$high - $low}]
  }
  return $spreads
}

proc worst_spread {spreads} {
  return [tcl::mathfunc::max {*}[dict values $spreads]]
}

# Setup from the delayed registers at the slow corner, and hold into them
# from registers at every corner
proc delayed_slacks {registers} {
  set setup 1e9
  foreach path [find_timing_paths -path_delay max -scene slow -from $registers -group_path_count 1] {
    set setup [expr {min($setup, [get_property $path slack])}]
  }
  set hold 1e9
  set cells [lmap pin $registers {get_full_name [$pin instance]}]
  foreach corner $::corners {
    foreach path [find_timing_paths -path_delay min -scene $corner -from [all_registers -clock_pins] \
                    -to [get_cells $cells] -group_path_count 1] {
      set hold [expr {min($hold, [get_property $path slack])}]
    }
  }
  return [list $setup $hold]
}

if {[info exists capture_clock_cells]} {
  set captures {}
  foreach path [find_timing_paths -path_delay max -scene slow -from [get_ports in_*] \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    if {[get_property $end is_port]} {
      continue
    }
    set cell [$end instance]
    if {[get_property $cell is_sequential]} {
      dict set captures [get_full_name $cell] [get_pins -of_objects $cell -filter "is_register_clock"]
    }
  }
  set capture_pins [dict values $captures]
  if {[llength $capture_pins] == 0} {
    utl::error FLW 972 "eco: no registers take the inbound ports"
  }

  # The deepest buffer above every capture register
  set chain {}
  set cell [clock_driver [lindex $capture_pins 0]]
  while {$cell ne "" && [regexp {^BUFx} [get_property $cell ref_name]]} {
    lappend chain $cell
    set cell [clock_driver [get_pins -of_objects $cell -filter "direction == input"]]
  }
  set common ""
  foreach cell $chain {
    set below [lmap pin [clock_registers $cell] {get_full_name $pin}]
    set all 1
    foreach pin $capture_pins {
      if {[lsearch -exact $below [get_full_name $pin]] < 0} {
        set all 0
        break
      }
    }
    if {$all} {
      set common $cell
      break
    }
  }
  if {$common eq ""} {
    utl::error FLW 969 "eco: no clock buffer above all inbound capture registers"
  }

  # Its children that clock capture registers, and the registers below them
  set capture_names [lmap pin $capture_pins {get_full_name $pin}]
  set children {}
  set delayed {}
  set net [get_nets -of_objects [get_pins -of_objects $common -filter "direction == output"]]
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {![regexp {^BUFx} [get_property [$load instance] ref_name]]} {
      continue
    }
    set below [clock_registers [$load instance]]
    foreach pin $below {
      if {[lsearch -exact $capture_names [get_full_name $pin]] >= 0} {
        lappend children $load
        lappend delayed {*}$below
        break
      }
    }
  }

  set spreads [link_spreads $capture_pins]
  lassign [delayed_slacks $delayed] setup_before hold_before
  utl::info FLW 968 [format "eco: inbound capture clock below %s, %d registers under %d buffers; spread %s; setup %.1f ps, hold %.1f ps" \
    [get_full_name $common] [llength $delayed] [llength $children] \
    [join [lmap {corner spread} $spreads {format "%s %.1f ps" $corner $spread}] ", "] $setup_before $hold_before]

  # The buffer stands among the children, so that its output net stays short.
  set xs {}
  set ys {}
  foreach load $children {
    lassign [[$block findInst [get_full_name [$load instance]]] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set dbu [$block getDbUnitsPerMicron]
  set location [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}] \
                     [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]]
  set best ""
  set best_spread [worst_spread $spreads]
  begin_changes
  set buffer [insert_buffer -buffer_cell [lindex $capture_clock_cells 0] -load_pins $children -location $location \
                -buffer_name capture_clock -net_name capture_clock_net]
  set cell [get_cells [$buffer getName]]
  foreach candidate $capture_clock_cells {
    replace_cell $cell [lindex [get_lib_cells */$candidate] 0]
    set spreads [link_spreads $capture_pins]
    lassign [delayed_slacks $delayed] setup hold
    utl::info FLW 967 [format "eco: inbound capture clock buffer %s: spread %s; setup %.1f ps, hold %.1f ps" $candidate \
      [join [lmap {corner spread} $spreads {format "%s %.1f ps" $corner $spread}] ", "] $setup $hold]
    if {[worst_spread $spreads] < $best_spread - 1.0 && $setup >= min($setup_margin, $setup_before)
        && $hold >= min($hold_margin, $hold_before)} {
      set best $candidate
      set best_spread [worst_spread $spreads]
    }
  }
  if {$best ne ""} {
    replace_cell $cell [lindex [get_lib_cells */$best] 0]
    lappend touched [[$buffer findITerm A] getNet] [[$buffer findITerm Y] getNet]
    dict set movable [$buffer getName] 1
  } else {
    # No buffer served: its loads go back to the net that it took them from.
    set input_net  [[$buffer findITerm A] getNet]
    set output_net [[$buffer findITerm Y] getNet]
    foreach iterm [$output_net getITerms] {
      if {[$iterm getInst] ne $buffer} {
        $iterm disconnect
        $iterm connect $input_net
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output_net
  }
  utl::info FLW 965 [format "eco: inbound capture clock buffer %s, worst spread %.1f ps" \
    [expr {$best eq "" ? "none" : $best}] $best_spread]
}

# A level may ask for further passes, which find the paths again and reach
# the cells whose drivers the pass before made larger.
set upsized 0
for {set sizing_pass 0} {$setup_sizing && $sizing_pass < $sizing_passes} {incr sizing_pass} {
  set sizing_paths [find_timing_paths -path_delay max -scene slow -group_path_count 10000 \
                      -endpoint_path_count 1 -slack_max $sizing_margin]
  foreach path $sizing_paths {
    set end_pin [get_property $path endpoint]
    if {[get_property $end_pin is_port]} {
      continue
    }
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
        continue
      }
      set cell [$pin instance]
      set odb_inst [$block findInst [get_full_name $cell]]
      if {$odb_inst eq "NULL" || [$odb_inst isDoNotTouch] || [get_property $cell is_sequential]} {
        continue
      }
      set master [get_property $cell ref_name]
      set slack [get_property [lindex [find_timing_paths -to $end_pin -path_delay max -scene slow] 0] slack]
      foreach larger [next_sizes $master] {
        begin_changes
        replace_cell $cell [lindex [get_lib_cells */$larger] 0]
        set gained [get_property [lindex [find_timing_paths -to $end_pin -path_delay max -scene slow] 0] slack]
        if {$gained <= $slack + 0.5 || [worst_hold_through $pin] < $hold_margin} {
          replace_cell $cell [lindex [get_lib_cells */$master] 0]
          continue
        }
        incr upsized
        dict set movable [$odb_inst getName] 1
        foreach iterm [$odb_inst getITerms] {
          if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            lappend touched [$iterm getNet]
          }
        }
        break
      }
      if {[get_property [lindex [find_timing_paths -to $end_pin -path_delay max -scene slow] 0] slack] >= $sizing_margin} {
        break
      }
    }
  }
}
utl::info FLW 996 "eco: $upsized repeaters made larger"

# ============================================================================
# Hold misses and their branch pins
# ============================================================================
# Worst hold path into a pin over both corners
proc worst_hold_path {pin} {
  set worst ""
  foreach corner $::corners {
    set paths [find_timing_paths -to $pin -path_delay min -scene $corner]
    if {[llength $paths] > 0 && ($worst eq "" || [get_property [lindex $paths 0] slack] < [get_property $worst slack])} {
      set worst [lindex $paths 0]
    }
  }
  return $worst
}

proc setup_through {pin} {
  set worst 1e9
  foreach corner $::corners {
    set paths [find_timing_paths -through $pin -path_delay max -scene $corner]
    if {[llength $paths] > 0} {
      set worst [expr {min($worst, [get_property [lindex $paths 0] slack])}]
    }
  }
  return $worst
}

# The input pin of the cell that drives the endpoint, on the worst hold path
proc branch_pin {path} {
  set pins [lmap point [get_property $path points] {get_property $point pin}]
  if {[llength $pins] < 3} {
    return ""
  }
  set pin [lindex $pins end-2]
  if {[get_property $pin direction] ne "input" || [get_property $pin is_register_clock]} {
    return ""
  }
  return $pin
}

# Ends under the hold margin at either corner, each mended up to it
set misses {}
foreach corner $corners {
  foreach path [find_timing_paths -path_delay min -scene $corner -group_path_count 10000 \
                  -endpoint_path_count 1 -slack_max $hold_margin] {
    set end [get_full_name [get_property $path endpoint]]
    if {![dict exists $misses $end]} {
      dict set misses $end $path
    }
  }
}
utl::info FLW 991 "eco: [dict size $misses] endpoints under $hold_margin ps of hold"

# The inbound hold chains that the routed repair keeps as they stand
# (top_cts_repair.tcl) are dont_touch. Where a level names its ports in
# kept_hold_ports, an end that such a port reaches under the margin has the
# cells and nets of its path released, so that the passes below can make
# its buffers slower or add one. The other kept chains stay as they are.
set released 0
if {[info exists kept_hold_ports]} {
  dict for {end path} $misses {
    set start [get_property $path startpoint]
    if {![get_property $start is_port] || ![string match $kept_hold_ports [get_full_name $start]]} {
      continue
    }
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set cell [$pin instance]
      if {[get_property $cell is_sequential]} {
        continue
      }
      set odb_inst [$block findInst [get_full_name $cell]]
      if {$odb_inst ne "NULL" && [$odb_inst isDoNotTouch]} {
        $odb_inst setDoNotTouch 0
        incr released
      }
      set net [[$block findInst [get_full_name $cell]] findITerm [get_property $pin lib_pin_name]]
      if {$net ne "NULL" && [$net getNet] ne "NULL" && [[$net getNet] isDoNotTouch]} {
        [$net getNet] setDoNotTouch 0
      }
    }
  }
}
utl::info FLW 962 "eco: $released cells of kept inbound hold chains released"

# ============================================================================
# Buffers on each branch, one at a time
# ============================================================================
set inserted 0
set resized 0
set left {}
set count 0
if {[dict size $misses] > 0} {
  begin_changes
}

dict for {end path} $misses {
  set end_pin [get_pins $end]
  set added 0
  while {$added < $most_buffers} {
    set path [worst_hold_path $end_pin]
    if {$path eq "" || [get_property $path slack] >= $hold_margin} {
      break
    }
    # A buffer already on the path is made slower first, by a slower
    # threshold voltage of the same size or a larger size: steps of 3 to
    # 5 ps at the fast corner, where a new buffer adds 12 ps and costs
    # about 28 ps of setup.
    set slowed 0
    foreach point [get_property $path points] {
      set out [get_property $point pin]
      if {[get_property $out direction] ne "output"} {
        continue
      }
      set cell [$out instance]
      set master [get_property $cell ref_name]
      if {[[$block findInst [get_full_name $cell]] isDoNotTouch]} {
        continue
      }
      if {![regexp {^BUFx([0-9]+)f?_ASAP7_75t_(R|L|SL)$} $master -> size vt]} {
        continue
      }
      set candidates {}
      if {$vt eq "SL"} {
        lappend candidates [regsub {_SL$} $master _L]
      }
      if {$vt ne "R"} {
        lappend candidates [regsub {_(L|SL)$} $master _R]
      }
      foreach larger {3 4} {
        if {$larger > $size} {
          lappend candidates BUFx${larger}_ASAP7_75t_R
        }
      }
      set before_hold [get_property [worst_hold_path $end_pin] slack]
      foreach candidate $candidates {
        if {[llength [get_lib_cells -quiet */$candidate]] == 0} {
          continue
        }
        replace_cell $cell [lindex [get_lib_cells */$candidate] 0]
        if {[setup_through $out] < $setup_margin || [get_property [worst_hold_path $end_pin] slack] <= $before_hold} {
          replace_cell $cell [lindex [get_lib_cells */$master] 0]
          continue
        }
        set slowed 1
        incr resized
        set odb_inst [$block findInst [get_full_name $cell]]
        dict set movable [$odb_inst getName] 1
        foreach iterm [$odb_inst getITerms] {
          if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            lappend touched [$iterm getNet]
          }
        }
        break
      }
      if {$slowed} {
        break
      }
    }
    if {$slowed} {
      continue
    }

    set pin [branch_pin $path]
    if {$pin eq "" || [setup_through $pin] < $setup_margin} {
      break
    }
    set load [$block findInst [get_full_name [$pin instance]]]
    if {[$load isDoNotTouch] || [[[$load findITerm [get_property $pin lib_pin_name]] getNet] isDoNotTouch]} {
      break
    }

    # The buffer stands at the cell that it feeds, so that its wires stay short.
    set load [[$block findInst [get_full_name [$pin instance]]] getLocation]
    set location [list [expr {[lindex $load 0] / double([$block getDbUnitsPerMicron])}] \
                       [expr {[lindex $load 1] / double([$block getDbUnitsPerMicron])}]]
    set name [get_full_name $pin]
    set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins $pin -location $location \
                  -buffer_name eco_hold_$count -net_name eco_hold_net_$count]
    incr count

    # A buffer that takes the setup slack through the branch under the
    # margin is taken out again, and the end is left as it stands.
    if {[setup_through [get_pins $name]] < $setup_margin} {
      set undone [get_cells -quiet [$buffer getName]]
      if {[llength $undone] != 1} {
        utl::error FLW 994 "eco: buffer [$buffer getName] not found to take out"
      }
      remove_buffers $undone
      break
    }
    incr added
    incr inserted
    lappend touched [[$buffer findITerm A] getNet] [[$buffer findITerm Y] getNet]
  }
  set path [worst_hold_path $end_pin]
  if {$path ne "" && [get_property $path slack] < 0} {
    lappend left [format "%s (%.1f ps after %d buffers)" $end [get_property $path slack] $added]
  }
}
utl::info FLW 992 "eco: $inserted buffers inserted, $resized buffers made slower"
foreach miss $left {
  utl::warn FLW 993 "eco: hold still missed at $miss"
}

# ============================================================================
# Legalize and route the changed nets
# ============================================================================
if {$global_route_started} {
  set routing [$block getInsts]
  foreach inst $routing {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_hold_* [$inst getName]] \
        && ![dict exists $movable [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst $routing {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  foreach net [lsort -unique $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
    -verbose 0
  filler_placement $fillers
  global_connect
}

write_db $::env(ECO_DB_OUT)
