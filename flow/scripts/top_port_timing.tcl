# ----------------------------------------------------------------------------
# top_port_timing.tcl  Port slack of the flat top or its model
# ----------------------------------------------------------------------------
set source $::env(PORTS_SOURCE)
set out    $::env(PORTS_OUT)
set mode   [expr {[info exists ::env(PORTS_MODE)] ? $::env(PORTS_MODE) : "func"}]
if {$mode ni {func shift}} {
  error "port timing: unknown mode $mode"
}

# ============================================================================
# Design
# ============================================================================
foreach lib $::env(PORTS_LIBS) {
  read_liberty $lib
}

if {$source eq "flat"} {
  foreach lef $::env(PORTS_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(PORTS_SLICE_NETLIST)
  read_verilog $::env(PORTS_TOP_NETLIST)
  link_design -hier mcp_top
} else {
  # The model stands as the one instance of a wrapper with the top's own
  # ports, so that both sessions name the ports alike.
  set netlist [open $::env(PORTS_TOP_NETLIST)]
  set declarations {}
  set connections {}
  set names {}
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*endmodule} $line]} {
      break
    }
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
      lappend declarations "  $direction $range$name;"
      lappend connections "    .$name\($name\)"
      lappend names $name
    }
  }
  close $netlist
  if {[llength $names] == 0} {
    error "port timing: no ports found in $::env(PORTS_TOP_NETLIST)"
  }
  set wrapper $out.wrapper.v
  set file [open $wrapper w]
  puts $file "module mcp_top_model ([join $names {, }]);"
  puts $file [join $declarations \n]
  puts $file "  mcp_top u_port (\n[join $connections ,\n]\n  );"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design mcp_top_model
}

# ============================================================================
# Constraints
# ============================================================================
# The same in both sessions: the port delays count from the clock port, with
# no driver on the inputs and no derates, because the model holds the
# design's own delays alone. The link ports are timed in the functional
# mode, and the scan ports in shift mode, at the modes' clocks and port
# delays.
if {$mode eq "func"} {
  create_clock -name core_clk -period 640   [get_ports core_clk]
  create_clock -name apb_clk  -period 10000 [get_ports apb_clk]
  set_clock_uncertainty -setup 19.2 [get_clocks core_clk]
  set_clock_uncertainty -setup 300  [get_clocks apb_clk]
  set_case_analysis 0 [get_ports scan_en]
  set inbound  [get_ports in_*]
  set outbound [get_ports out*]
  set in_max   256
  set out_max  320
} else {
  create_clock -name core_clk -period 10000 [get_ports core_clk]
  create_clock -name apb_clk  -period 10000 [get_ports apb_clk]
  set_clock_uncertainty -setup 300 [get_clocks {core_clk apb_clk}]
  set_case_analysis 1 [get_ports scan_en]
  set inbound  [get_ports scan_in*]
  set outbound [get_ports scan_out*]
  set in_max   4000
  set out_max  4000
}
set_clock_uncertainty -hold 8.0 [get_clocks {core_clk apb_clk}]
set_propagated_clock [all_clocks]

set_input_delay  -clock core_clk -max $in_max  $inbound
set_input_delay  -clock core_clk -min 0        $inbound
set_output_delay -clock core_clk -max $out_max $outbound
set_output_delay -clock core_clk -min 0        $outbound
set_load 4 $outbound

if {$source eq "flat"} {
  read_spef $::env(PORTS_TOP_SPEF)
  foreach index {0 1 2 3 4 5} {
    read_spef -path u_slice$index $::env(PORTS_SLICE_SPEF)
  }
}

# ============================================================================
# Slack at each port
# ============================================================================
proc write_slacks {filename} {
  global inbound outbound
  set file [open $filename w]
  puts $file [format "%-24s %10s %10s" port setup_ps hold_ps]
  foreach port [concat $inbound $outbound] {
    set setup [get_property $port slack_max]
    set hold  [get_property $port slack_min]
    puts $file [format "%-24s %10.1f %10.1f" [get_full_name $port] $setup $hold]
  }
  close $file
}

write_slacks $out.txt

# Again with the 5% derates of the mode's constraints: on every cell and
# net of the flat layout, and on the delay arcs alone of the model, whose
# checks already hold them.
if {$source eq "flat"} {
  set_timing_derate -early -cell_delay 0.95
  set_timing_derate -late  -cell_delay 1.05
  set_timing_derate -early -net_delay  0.95
  set_timing_derate -late  -net_delay  1.05
} else {
  set_timing_derate -early -cell_delay 0.95 [get_cells u_port]
  set_timing_derate -late  -cell_delay 1.05 [get_cells u_port]
}
write_slacks ${out}_derated.txt
