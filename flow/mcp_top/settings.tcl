# ----------------------------------------------------------------------------
# settings.tcl  Top floorplan plan: slice column, strips, units, pins
# ----------------------------------------------------------------------------

# ============================================================================
# Placement grids
# ============================================================================
# The slices stand on steps of 1.728 um in x and 8.64 um in y, the least
# common multiples of the site, row and M3 to M7 track pitches. The top's
# rows and tracks then run on through each slice, and its edge pins lie on
# top tracks.
set site_width  0.054
set row_height  0.27
set x_step      1.728
set y_step      8.64
set core_margin 1.08

proc round_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc round_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

# ============================================================================
# Slice column
# ============================================================================
# The slice's outline is read from its own floorplan settings.
set slice_config [file join [file dirname [file normalize [info script]]] .. mcp_slice config.mk]
set config_file  [open $slice_config]
set config_text  [read $config_file]
close $config_file
if {![regexp -line {^export DIE_AREA\s*=\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $config_text -> \
        slice_llx slice_lly slice_urx slice_ury]} {
  error "settings: no DIE_AREA in $slice_config"
}
set slice_width  [expr {$slice_urx - $slice_llx}]
set slice_height [expr {$slice_ury - $slice_lly}]

# Six slices in one column on the east edge, slice 0 at the south. The
# pitch is the first y step that leaves at least 4 um between slices.
set slice_count  6
set min_channel  4.0
set max_channel  10.0
set slice_pitch  [round_up [expr {$slice_height + $min_channel}] $y_step]
set channel      [expr {$slice_pitch - $slice_height}]
set column_south $y_step
if {$channel > $max_channel} {
  error "settings: a channel of $channel um between slices, over $max_channel um"
}

set slice_ys {}
for {set index 0} {$index < $slice_count} {incr index} {
  lappend slice_ys [expr {$column_south + $index * $slice_pitch}]
}

# ============================================================================
# Outline
# ============================================================================
# The column sets the height. The width follows from the aspect ratio, less
# the east strip for the outbound port buffers, and the rest is the west
# strip for the top's own logic.
set aspect       1.8
set east_strip   5.0
set macro_halo   1.0

set die_height   [expr {[lindex $slice_ys end] + $slice_height + $column_south}]
set column_x     [round_down [expr {$die_height / $aspect - $east_strip - $slice_width}] $x_step]
set column_east  [expr {$column_x + $slice_width}]
set core_width   [round_up [expr {$column_east + $east_strip - 2 * $core_margin}] $site_width]
set die_width    [expr {$core_width + 2 * $core_margin}]

set die_area  [format "0 0 %.3f %.3f" $die_width $die_height]
set core_area [format "%.3f %.3f %.3f %.3f" $core_margin $core_margin \
  [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

# West strip, as far as the rows beside the slices' halo
set west_llx $core_margin
set west_urx [expr {$column_x - $macro_halo}]
set middle   [expr {$die_height / 2}]

# ============================================================================
# Units
# ============================================================================
# Placement region of each unit's registers, as name, instance pattern and
# box {llx lly urx ury}. The placer keeps every other cell out of a region,
# so the boxes leave a corridor along the west edge for the port buffers, a
# corridor beside the slices for the spine's repeaters, and room between
# them for the units' logic.
set pin_corridor   5.0
set spine_corridor 12.0
set unit_llx [expr {$west_llx + $pin_corridor}]
set unit_urx [expr {$west_urx - $spine_corridor}]

# The ingress and the launch register sit at mid-height beside the inbound
# pins, with the CRC logic between them. Each spine bank sits beside the
# middle slice of its three, as near the slices as the corridor allows, and
# the register block at the north end beside the APB pins.
set bank_width 28.0
set unit_plan [list \
  [list ingress   {u_ingress.*} \
     [list $unit_llx [expr {$middle - 60}] [expr {$unit_llx + 24}] [expr {$middle + 60}]]] \
  [list launch    {u_spine.u_launch.*} \
     [list [expr {$unit_urx - 20}] [expr {$middle - 25}] $unit_urx [expr {$middle + 25}]]] \
  [list south     {u_spine.u_south.*} \
     [list [expr {$unit_urx - $bank_width}] [lindex $slice_ys 1] \
           $unit_urx [expr {[lindex $slice_ys 1] + $slice_height}]]] \
  [list north     {u_spine.u_north.*} \
     [list [expr {$unit_urx - $bank_width}] [lindex $slice_ys 4] \
           $unit_urx [expr {[lindex $slice_ys 4] + $slice_height}]]] \
  [list registers {u_regs.*} \
     [list $unit_llx [lindex $slice_ys 5] [expr {$unit_llx + 40}] [expr {$die_height - $core_margin}]]] \
]

# ============================================================================
# Pins
# ============================================================================
# Interface, edge, share of the edge from its south end, port patterns. Each
# outbound link takes the east edge beside its own slice.
set pin_plan {
  {scan      west {0.00 0.10} {scan_en scan_in* scan_out*}}
  {clock     west {0.36 0.38} {core_clk core_rst_n}}
  {inbound   west {0.38 0.62} {in_*}}
  {apb_clock west {0.86 0.88} {apb_clk apb_rst_n}}
  {apb       west {0.88 1.00} {apb_p*}}
}
for {set index 0} {$index < $slice_count} {incr index} {
  set low  [format %.4f [expr {[lindex $slice_ys $index] / $die_height}]]
  set high [format %.4f [expr {([lindex $slice_ys $index] + $slice_height) / $die_height}]]
  lappend pin_plan [list link$index east [list $low $high] [list out${index}_*]]
}

# ============================================================================
# Power grid
# ============================================================================
# Bumps on a 50 um array centred on the die, in a checkerboard: VDD where
# the column and row numbers, counted from the south-west, add up to an
# even number, VSS where they add up to an odd one. Each rail then has a
# bump every 100 um along every column, its bumps in neighbouring columns
# are offset by 50 um, and both rails have bumps beside both edges, where
# the west strip's logic and the east strip's outbound buffers draw.
set bump_pitch   50.0
set bump_pad     16.0
set bump_columns [expr {int(floor(($die_width - $bump_pad) / $bump_pitch)) + 1}]
set bump_rows    [expr {int(floor(($die_height - $bump_pad) / $bump_pitch)) + 1}]
set bump_x0      [expr {($die_width - ($bump_columns - 1) * $bump_pitch) / 2}]
set bump_y0      [expr {($die_height - ($bump_rows - 1) * $bump_pitch) / 2}]

# Each bump lands on three M9 straps of its net, 2 um wide at a 7 um pitch,
# which span its 16 um pad.
set m9_width  2.0
set m9_pitch  7.0
set m9_straps [expr {int(floor(($bump_pad - $m9_width) / $m9_pitch)) + 1}]

# The net of the bump in a column and row
proc bump_net {column row} {
  return [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
}
