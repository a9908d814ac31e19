# ----------------------------------------------------------------------------
# settings.tcl  Slice floorplan plan: macro row, channels, pins
# ----------------------------------------------------------------------------

# ============================================================================
# Macro row
# ============================================================================
# One unit per column, west to east, as orientation then master and instance
# pattern for each macro from the top down. R0 puts the pins on the west
# edge, MY on the east edge, so an MY unit and the R0 unit after it face
# each other across one pin channel. The first unit faces the west channel
# and the last the egress. Patterns take * alone; brackets are literal.
set macro_row {
  {R0 fakeram7_256x32 *u_table*u_macro fakeram_256x64 *u_group[0].u_header}
  {MY fakeram_256x128 *u_group[0].u_payload0}
  {R0 fakeram_256x128 *u_group[0].u_payload1}
  {MY fakeram_256x128 *u_group[0].u_payload2}
  {R0 fakeram_256x128 *u_group[0].u_payload3}
  {MY fakeram_256x128 *u_group[1].u_payload0}
  {R0 fakeram_256x128 *u_group[1].u_payload1}
  {MY fakeram_256x128 *u_group[1].u_payload2}
  {R0 fakeram_256x128 *u_group[1].u_payload3}
  {MY fakeram_256x64 *u_group[1].u_header fakeram_256x64 *u_group[2].u_header}
  {R0 fakeram_256x128 *u_group[2].u_payload0}
  {MY fakeram_256x128 *u_group[2].u_payload1}
  {R0 fakeram_256x128 *u_group[2].u_payload2}
  {MY fakeram_256x128 *u_group[2].u_payload3}
}

# Widths in um
set west_channel  10.0
set pin_channel   10.0
set back_gap      1.0
set macro_halo    1.0

# Two macros stacked in one column leave two M4 pitches between them, since
# M4 keeps 0.072 um from wide metal. Abutted, the lowest M4 pin of the upper
# macro lay 0.048 um above the lower one's top edge, and its wire broke M4
# spacing there. With one pitch, the two macros' own M4 broke it instead.
set stack_gap     0.096

# Band for the placed design's use of the core (cells, taps and macros). The
# routed target is 0.63; placement lands below it by what the clock tree and
# repair add.
set utilization {0.58 0.66}

# ============================================================================
# Pins
# ============================================================================
# Registers that take an input or drive an output of these ports, and the
# port buffers, stay within so many um of the edge: edge, depth, patterns.
# On the west the depth is the pin channel in front of the table, so that no
# port net has to cross the table or the gap beside it.
set port_regions {
  {west  9.0 {spine_* cfg_* ev_*}}
  {east 20.0 {out_*}}
}

# Interface, edge, share of the edge from its south end, port patterns
set pin_plan {
  {spine  west {0.00 1.00} {spine_*}}
  {config west {0.00 1.00} {cfg_*}}
  {events west {0.00 1.00} {ev_*}}
  {clock  west {0.40 0.60} {core_clk core_rst_n}}
  {scan   west {0.00 0.25} {scan_en scan_in* scan_out*}}
  {link   east {0.00 1.00} {out_*}}
}
