# ----------------------------------------------------------------------------
# top_grid.tcl  Top power grid: M1 and M2 rails, M5 to M9 straps, slices
# ----------------------------------------------------------------------------
source $::env(LEVEL_SETTINGS)

# ============================================================================
# Supplies
# ============================================================================
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================
# The supply pins of the top are its M9 straps, one under each bump column.
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails and the lower straps serve the strips and channels as in the slice.
# In the west strip M5 at 2.7 um closes 16% of the tracks, where the spine's
# north-south runs use at most 508 of the 1,850 at any cut.
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
source [file join [file dirname [info script]] strap_offset.tcl]
set m5_offset [strap_offset 2.7 0.12 0.072]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset $m5_offset
foreach extra [edge_strap_offsets 2.7 0.12 0.072 $m5_offset] {
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset $extra -number_of_straps 1
}

# Every second M6 pair continues one of the slices' own, whose first pair
# lies 6.28 um above each slice's origin. The slice pitch is a whole number
# of M6 pitches, so one offset serves all six, and no top strap ends in
# front of a slice's M6 pins on its west edge.
set m6_pitch 5.4
if {abs(fmod($slice_pitch / $m6_pitch + 0.5, 1.0) - 0.5) > 1e-6} {
  error "top_grid: slice pitch $slice_pitch um is no multiple of the $m6_pitch um M6 pitch"
}
set m6_offset [expr {fmod([lindex $slice_ys 0] + 6.28 - $core_margin, $m6_pitch)}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset $m6_offset

# The core grid's M7 serves the strips and channels. Its straps are 0.288 um
# wide, the one M7 width for which the kit has a V6 bar as wide as the strap
# (M7_M6widePWR1p152). The kit's sign-off deck flags every V6 narrower than
# its M7, and a 0.544 um strap took 21 such cuts at each M6 crossing. Two
# pairs every 10.8 um give each net 0.576 um of M7 where one 0.544 um pair
# gave 0.544 um, and close 24 of the 169 M7 tracks there, which leaves 86%
# of M7 to the spine's north-south runs in the west strip.
add_pdn_stripe -grid core -layer M7 -width 0.288 -pitch 5.4 -offset 2.4

# M8 and M9 carry no signals. M8 stays under its 2 um width limit and below
# the 1.805 um at which it would need two cuts a via, and straps over 1 um
# wide need 1 um between them. M8 takes the M6 pitch, with the gap between
# its straps over each M6 pair. Where an M8 strap of the other net lay over
# the end of an M7 strap in a channel, the grid generator added two thin
# V6 arrays beside the full one, and the router flagged 448 cut spacing
# faults between them.
set m6_pair_centre [expr {$m6_offset + (0.288 + 0.096) / 2}]
set m8_gap_centre  [expr {(1.6 + 1.1) / 2}]
set m8_offset      [expr {fmod($m6_pair_centre - $m8_gap_centre + $m6_pitch, $m6_pitch)}]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch $m6_pitch -offset $m8_offset

# Each bump lands on three M9 straps of its net, 2 um wide at a 7 um pitch
# (settings), which span the 16 um landing pad, so that the bump feeds the
# grid over the pad and not at a point. One strap as wide as the pad breaks
# the kit's 2 um maximum M9 width (M9.W.5). At a 3.5 um pitch the grid
# generator left out every second strap. The generator draws each column's
# straps on one net over the whole core, VDD on the even columns, and
# bump_segments.tcl then cuts them into one segment a bump on the bump's
# net, since the bumps form a checkerboard. The offsets run from the core
# edge to a strap's centre line.
for {set strap 0} {$strap < $m9_straps} {incr strap} {
  set m9_offset [expr {$bump_x0 - $core_margin + ($strap - ($m9_straps - 1) / 2.0) * $m9_pitch}]
  add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$bump_pitch - $m9_width}] \
    -pitch [expr {2 * $bump_pitch}] -offset $m9_offset -starts_with POWER
}

# Vias above M6 stand at the cut pitches that the kit's spacing rules need,
# since the default arrays put the V6 bars too close and the V8 cuts off the
# grid that the GDS needs. A V6 bar via has one column, so only its 0.08 um
# row pitch matters.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.322 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

utl::info FLW 981 [format "grid: %d by %d bumps from (%.3f, %.3f) at %.0f um, in a checkerboard of VDD and VSS" \
  $bump_columns $bump_rows $bump_x0 $bump_y0 $bump_pitch]

# ============================================================================
# Slices
# ============================================================================
# Each slice's supply pins are its M6 straps. Over the slices M7 carries
# next to no signals, so its straps there are twice as dense as in the core
# grid, with the same V6 bars, and land on each of the slice's M6 pins every
# 2.7 um along the pin.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells mcp_slice \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid slices -layer M7 -width 0.288 -pitch 2.7 -offset 2.4
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.322 0.08}
add_pdn_connect -grid slices -layers {M7 M8}
